# Holds a level's last stage to what CI asks of the flow: every endpoint constrained, every constraint
# matching something, a buffer at each port, legal macros, connected supplies, no overflow, no negative
# slack, no slew or capacitance miss and no router DRC. A failure that signoff/pending lists under
# flow.LEVEL.ITEM (a key without a colon, since the sign-off command reads NAME:CHECK keys) is printed and let pass.
source flow/settings.tcl
read_libraries
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set level $::env(FLOW_LEVEL)
set log $::env(FLOW_LOG)

source flow/pending.tcl
set pending [read_pending]

set failures 0
proc verdict {item ok detail} {
  set key flow.$::level.$item
  if {$ok} {
    puts [format "ok   %-36s %s" $key $detail]
  } elseif {[dict exists $::pending $key]} {
    puts [format "open %-36s %s (pending: %s)" $key $detail [dict get $::pending $key]]
  } else {
    puts [format "FAIL %-36s %s" $key $detail]
    incr ::failures
  }
}

# The flow's constraints leave no endpoint unconstrained, and every mode's match what they name
proc read_constraints {sdc} {
  set text ""
  sta::with_output_to_variable text { read_sdc $sdc }
  lmap line [split $text "\n"] {
    expr {[regexp {not found|does nothing|matches nothing} $line] ? "[file tail $sdc]: [string trim $line]" : [continue]}
  }
}
set unmatched [read_constraints $flow_sdc]
source $platform/setRC.tcl
set text ""
sta::with_output_to_variable text { check_setup -unconstrained_endpoints }
set unconstrained [expr {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] ? $count : 0}]
verdict unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
foreach sdc {constraints/func.sdc constraints/shift.sdc} { lappend unmatched {*}[read_constraints $sdc] }
verdict sdc [expr {![llength $unmatched]}] "[llength $unmatched] unmatched [lrange $unmatched 0 1]"

# A buffer at every port that switches
set unbuffered [unbuffered_ports]
verdict ports [expr {![llength $unbuffered]}] "[llength $unbuffered] ports without a buffer [lrange $unbuffered 0 3]"

# Macros inside the core, on the manufacturing grid, fixed, at R0 or MX and clear of one another
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set ok [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
                && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$macro getOrient] in {R0 MX}
                && [$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      set ok 0
    }
  }
  if {!$ok} { lappend illegal [$macro getName] }
}
verdict macros [expr {[llength $macros] && ![llength $illegal]}] "[llength $macros] macros, illegal: [expr {[llength $illegal] ? [lrange $illegal 0 3] : {none}}]"

# Supplies: every supply pin on its net, and each net's shapes joined
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_pins }
  }
}
set grids {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend grids "$net: $message" }
}
verdict supply [expr {!$open_pins && ![llength $grids]}] "$open_pins supply pins unconnected, grid faults: [expr {[llength $grids] ? $grids : {none}}]"

# Overflow and slack as the stage's log gives them
set text [read [open $log]]
# The last count stands, which after an ECO is that of its last round
set overflow -1
foreach {line tracks} [regexp -all -inline -line {^overflow (?:after eco round \d+ )?(\d+) tracks} $text] {
  set overflow $tracks
}
verdict overflow [expr {$overflow == 0}] "overflow of $overflow tracks after the stage's last routing"

# Slack and limits as the stage last gives them, after its own repairs
set setups [regexp -all -inline -line {^wns (\S+) ns, tns (\S+) ns \(setup} $text]
lassign [expr {[llength $setups] ? [lrange $setups end-1 end] : {none none}}] setup tns
verdict setup [expr {$setup ne "none" && $setup >= 0}] "setup wns $setup ns, tns $tns ns"
set holds [regexp -all -inline -line {^wns (\S+) ns, tns \S+ ns \(hold} $text]
set hold [expr {[llength $holds] ? [lindex $holds end] : "none"}]
verdict hold [expr {$hold ne "none" && $hold >= 0}] "hold wns $hold ns"
set limits [regexp -all -inline -line {^limits (\d+) slew and (\d+) capacitance} $text]
lassign [expr {[llength $limits] ? [lrange $limits end-1 end] : {none none}}] slew capacitance
verdict limits [expr {$slew eq "0" && $capacitance eq "0"}] "$slew slew and $capacitance capacitance violations"
set drc [expr {[regexp -line {^router drc (\d+) violations} $text -> count] ? $count : "none"}]
verdict drc [expr {$drc eq "0"}] "router drc $drc violations"

if {$failures} { error "$failures flow checks failed at $level" }
