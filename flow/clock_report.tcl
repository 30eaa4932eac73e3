# Clock tree of a routed database by clock and corner: registers, insertion delay, spread and SRAM clock lead
source flow/settings.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_INPUT) {slow fast}
set failures 0

# Open items of this level, by key, from the project's pending list
source flow/pending.tcl
set pending [read_pending]

# A miss that the pending list holds under flow.LEVEL.NAME stands as open
proc verdict {name ok detail} {
  set key flow.$::env(FLOW_LEVEL).$name
  if {!$ok && [dict exists $::pending $key]} {
    puts [format "open %-20s %s (pending: %s)" $name $detail [dict get $::pending $key]]
    return
  }
  puts [format "%-4s %-20s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# Extracted wires at both corners, for every driver of the database
set spef $::env(FLOW_SPEF)
set message ""
if {![catch {foreach corner {slow fast} { read_spef -corner $corner $spef }} message]} {
  sta::with_output_to_variable message { report_parasitic_annotation }
}
set counted [regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $message -> missing partial]
verdict parasitics [expr {$counted && !$missing && !$partial}] [expr {$counted ?
  "[file tail $spef], $missing drivers unannotated, $partial in part" : "[file tail $spef] not read or counted: [string trim $message]"}]

# Rise arrival of a clock at a pin, midway between early and late so that the derates drop out, as the
# tree stage measures the SRAM lead. It is empty where the clock does not reach the pin.
proc clock_arrival {pin clock corner} {
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# Mean insertion at the slow corner, since the derates on the clock paths grow with it
set insertion_limit {clk 3.5 hclk 2.5}
# Spread of register arrivals, paid by the paths between registers, and small for hclk's short tree
set spread_limit {clk 1.0 hclk 0.3}
# SRAM clocks 0.5 ns ahead of the registers within 0.2 ns at the slow corner, for the 7.1 ns read into the
# capture bank. The lead shrinks with the tree at the fast corner, where it only costs the capture bank hold
# margin, so there it must stay ahead and under the same ceiling.
set lead_window {slow {0.3 0.7} fast {0.0 0.7}}
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]

foreach clock {clk hclk} {
  # Flops and the lockup latch. A register pin on the port's own net means no tree stands before it.
  set registers {}
  set names {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
    lappend registers $pin
    dict set names [get_full_name $pin] 1
  }
  set latches [llength [all_registers -clock $clock -clock_pins -level_sensitive]]
  set on_port 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] {
    if {[dict exists $names [get_full_name $pin]]} { incr on_port }
  }
  set propagated [get_property [get_clocks $clock] is_propagated]

  foreach corner {slow fast} {
    set arrivals {}
    set missed 0
    foreach pin $registers {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival eq "" || $arrival <= 0} { incr missed; continue }
      lappend arrivals $arrival
    }
    verdict $clock.$corner.registers [expr {[llength $registers] && !$missed && $propagated && !$on_port}] \
      [format "%d flops and %d %s, %s clock, %d without a propagated arrival, %d on the port's net" [expr {[llength $registers] - $latches}] \
        $latches [expr {$latches == 1 ? "latch" : "latches"}] [expr {$propagated ? "propagated" : "ideal"}] $missed $on_port]

    set found [llength $arrivals]
    if {$found} {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / $found}]
    }
    set limit [dict get $insertion_limit $clock]
    verdict $clock.$corner.insertion [expr {$found && ($corner ne "slow" || $mean <= $limit)}] [expr {$found ?
      [format "min %.3f, mean %.3f, max %.3f ns%s" $low $mean $high [expr {$corner eq "slow" ? " (mean up to $limit ns)" : ""}]] : "no arrivals"}]
    set limit [dict get $spread_limit $clock]
    verdict $clock.$corner.spread [expr {$found && $high - $low <= $limit}] \
      [expr {$found ? [format "%.3f ns (up to %s ns)" [expr {$high - $low}] $limit] : "no arrivals"}]

    # The tree's own aim at the slow corner, an open item while the pending list holds it
    if {$clock eq "clk" && $corner eq "slow"} {
      set key flow.$::env(FLOW_LEVEL).clock_spread
      set ok [expr {$found && $high - $low <= $::clock_max_skew}]
      set detail [expr {$found ? [format "%.3f ns (aim %s ns)" [expr {$high - $low}] $::clock_max_skew] : "no arrivals"}]
      if {!$ok && [dict exists $pending $key]} {
        puts [format "open %-20s %s (pending: %s)" $clock.$corner.tree-aim $detail [dict get $pending $key]]
      } else {
        verdict $clock.$corner.tree-aim $ok $detail
      }
    }

    # Lead of each SRAM clock pin over the registers' mean arrival
    if {$clock ne "clk"} continue
    set leads {}
    foreach pin $sram_clocks {
      set arrival [clock_arrival $pin $clock $corner]
      if {$found && $arrival ne ""} { lappend leads [expr {$mean - $arrival}] }
    }
    lassign [dict get $lead_window $corner] lead_low lead_high
    if {[llength $leads]} {
      set detail [format "%d of 18 pins, %.3f to %.3f ns (%s to %s ns)" [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $lead_low $lead_high]
    } else {
      set detail "[llength $sram_clocks] pins, no leads"
    }
    verdict $clock.$corner.sram-lead [expr {[llength $sram_clocks] == 18 && [llength $leads] == 18 &&
      [tcl::mathfunc::min {*}$leads] > $lead_low && [tcl::mathfunc::max {*}$leads] <= $lead_high}] $detail
  }
}

if {$failures} { error "$failures clock checks failed" }
