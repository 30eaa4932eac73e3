# Hand-off views of one level read back in a fresh session
source flow/settings.tcl
set level $::env(FLOW_LEVEL)
set views $::env(FLOW_VIEWS)
set readback $::env(FLOW_READBACK)
set part $::env(FLOW_PART)
set corner $::env(FLOW_CORNER)
set kit_tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
file mkdir $readback
set failures 0

proc verdict {name ok detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc view {suffix} {
  set path $::views/$::level$suffix
  if {![file exists $path]} { error "no view $path" }
  return $path
}

# Ports timed in the block and in its model, one or two of each interface. Each gets its input or output
# delay at 0 ns from the clock edge at the port, so that a slack is the port's own share of the period.
set clock_of {
  smp_tvalid clk smp_tdata[0] clk ext_tvalid clk ext_tdata[0] clk llr_tready clk scan_in[0] clk
  ahb_hsel hclk ahb_hwdata[0] hclk
  smp_tready clk llr_tvalid clk llr_tdata[0] clk ext_tready clk rpt_valid clk rpt_data[0] clk scan_out[0] clk
  ahb_hrdata[0] hclk ahb_irq hclk scan_out[11] hclk
}
set tolerance 0.025

proc port_slacks {} {
  set slacks {}
  dict for {name clock} $::clock_of {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0.0 -clock $clock $port
      set side -from
    } else {
      set_output_delay 0.0 -clock $clock $port
      set side -to
    }
    foreach {check delay} {setup max hold min} {
      set path [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
      dict set slacks $name.$check [expr {[llength $path] ? [get_property $path slack] : "none"}]
    }
  }
  return $slacks
}

if {$part eq "abstract"} {
  # Abstract with the kit's technology LEF
  read_lef $kit_tech_lef
  read_lef [view .lef]
  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} { error "[view .lef] holds no macro $top" }
  set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $micron}]
  set height [expr {[$master getHeight] / $micron}]
  set supplies {}
  set signals {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [[$box getTechLayer] getName] }
      }
      dict set supplies [$mterm getName] $shapes
    } else {
      dict set signals [$mterm getName] $mterm
    }
  }
  set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  verdict lef.macro [expr {[$master getType] eq "BLOCK" && [dict size $signals]}] \
    [format "%s, CLASS %s, %.2f x %.2f um, %d signal pins, obstructions on %s" $top [$master getType] \
      $width $height [dict size $signals] [join $blocked {, }]]
  foreach net {VDD VSS} {
    set layers [expr {[dict exists $supplies $net] ? [lsort -unique [dict get $supplies $net]] : {}}]
    verdict lef.$net [expr {$layers eq "TopMetal1"}] \
      "[expr {[dict exists $supplies $net] ? [llength [dict get $supplies $net]] : 0}] shapes on [join $layers {, }]"
  }

  # Pin list against the abstract: same pins, each on its LEF layer with a shape centred on its place
  set pins [open [view _pins.csv]]
  set header [gets $pins]
  set listed {}
  set misplaced {}
  while {[gets $pins line] >= 0} {
    lassign [split $line ,] name direction layer x y
    dict set listed $name 1
    if {![dict exists $signals $name]} { lappend misplaced "$name not in the LEF"; continue }
    set found 0
    foreach mpin [[dict get $signals $name] getMPins] {
      foreach box [$mpin getGeometry] {
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        if {[[$box getTechLayer] getName] eq $layer && abs($centre_x - $x) < 0.001 && abs($centre_y - $y) < 0.001} { set found 1 }
      }
    }
    if {!$found} { lappend misplaced "$name not at ($x, $y) on $layer" }
  }
  close $pins
  foreach name [dict keys $signals] {
    if {![dict exists $listed $name]} { lappend misplaced "$name not in the pin list" }
  }
  verdict pins.lef [expr {$header eq "name,direction,layer,x,y" && [dict size $listed] && ![llength $misplaced]}] \
    "[dict size $listed] pins listed, [llength $misplaced] off the LEF [lrange $misplaced 0 4]"

  # Netlist against the kit's cells, then its ports against the abstract
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $macro_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
  foreach lib $slow_libs { read_liberty $lib }
  read_verilog [view .v]
  link_design $top
  set block [ord::get_db_block]
  set macros 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros } else { incr cells }
  }
  set differ {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $signals $name]} {
      lappend differ "$name not in the LEF"
    } elseif {[$bterm getIoType] ne [[dict get $signals $name] getIoType]} {
      lappend differ "$name [$bterm getIoType] in the netlist"
    }
  }
  verdict netlist [expr {$cells && $macros == 18 && [$block getBTerms] ne "" && ![llength $differ] &&
    [llength [$block getBTerms]] == [dict size $signals]}] \
    "$cells standard cells and $macros macros, [llength [$block getBTerms]] ports, [llength $differ] unlike the LEF [lrange $differ 0 4]"

  # Wrapper that holds the block as one cell, for its timing model
  set netlist [open [view .v]]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> kind range name]} {
      lappend declarations $kind [string trim $range] $name
    } elseif {[regexp {^\s*(wire|\w+\s+\S+\s*\()} $line] && [llength $declarations]} {
      break
    }
  }
  close $netlist
  set names [lmap {kind range name} $declarations { set name }]
  set wrapper [open $readback/wrapper.v w]
  puts $wrapper "module ${level}_wrapper ([join $names {, }]);"
  foreach {kind range name} $declarations { puts $wrapper "  $kind [string trim "$range $name"];" }
  puts $wrapper "  $top u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  set bits 0
  foreach {kind range name} $declarations {
    incr bits [expr {[regexp {\[(\d+):(\d+)\]} $range -> high low] ? abs($high - $low) + 1 : 1}]
  }
  verdict wrapper [expr {$bits == [llength [$block getBTerms]]}] "[llength $names] ports of $bits bits from the netlist's header"

} elseif {$part eq "timing"} {
  # The routed database with the hand-off parasitics and constraints
  if {$corner ni {slow fast}} { error "read_views: FLOW_CORNER is $corner, not slow or fast" }
  read_libraries $corner
  read_db $::env(FLOW_INPUT)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  read_lef [view .lef]
  set master [[ord::get_db] findMaster $top]
  verdict die [expr {$master ne "NULL" && [$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [format "routed database %.2f x %.2f um, the same as the LEF's size" [db_microns [$die dx]] [db_microns [$die dy]]]

  set message ""
  if {![catch { read_spef [view _$corner.spef] } message]} {
    sta::with_output_to_variable message { report_parasitic_annotation }
  }
  set counted [regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $message -> missing partial]
  verdict spef [expr {$counted && !$missing && !$partial}] [expr {$counted ?
    "$missing drivers unannotated, $partial in part" : "not read or counted: [string trim $message]"}]

  read_sdc [view .sdc]
  sta::with_output_to_variable text { report_worst_slack -max -digits 3 }
  set found [regexp {worst slack max (\S+)} $text -> setup]
  sta::with_output_to_variable text { report_worst_slack -min -digits 3 }
  incr found [regexp {worst slack min (\S+)} $text -> hold]
  verdict sdc.$corner [expr {[llength [all_clocks]] == 2 && $found == 2}] [expr {$found == 2 ?
    "clocks [join [lmap clock [all_clocks] { get_name $clock }] {, }], worst setup $setup ns, worst hold $hold ns" : "no worst slack"}]

  # Port slacks of the block itself, in place of the views' budgets
  set ports [get_ports [dict keys $clock_of]]
  unset_input_delay [get_ports [lmap {name clock} $clock_of { expr {[get_property [get_ports $name] direction] eq "input" ? $name : [continue]} }]]
  unset_output_delay [get_ports [lmap {name clock} $clock_of { expr {[get_property [get_ports $name] direction] eq "output" ? $name : [continue]} }]]
  set slacks [port_slacks]
  set figures [open $readback/block_$corner.txt w]
  dict for {name slack} $slacks { puts $figures "$name $slack" }
  close $figures
  verdict block.$corner [expr {"none" ni [dict values $slacks]}] "[dict size $slacks] port slacks written to block_$corner.txt"

} elseif {$part eq "model"} {
  # Timing model of one corner as the only cell of the wrapper, with the block's clocks, uncertainty and
  # derates, and the clock tree taken as built
  if {$corner ni {slow fast}} { error "read_views: FLOW_CORNER is $corner, not slow or fast" }
  read_lef $kit_tech_lef
  read_lef [view .lef]
  read_liberty [view _$corner.lib]
  if {![file exists $readback/wrapper.v]} { error "no $readback/wrapper.v: read the abstract first" }
  read_verilog $readback/wrapper.v
  link_design ${level}_wrapper
  set cell [get_lib_cells ${level}_$corner/$top]
  set unlike {}
  foreach port [get_ports *] {
    set pin [get_lib_pins -quiet ${level}_$corner/$top/[get_name $port]]
    if {$pin eq "" || [get_property $pin direction] ne [get_property $port direction]} { lappend unlike [get_name $port] }
  }
  verdict liberty.$corner [expr {$cell ne "" && ![llength $unlike]}] \
    "${level}_$corner, [llength [get_ports *]] ports of the netlist, [llength $unlike] without a like pin [lrange $unlike 0 4]"

  set ::kmud_mode func
  set ::clock_tree_built 1
  source constraints/clocks.sdc
  set_load 0.020 [all_outputs]
  set slacks [port_slacks]

  # Against the routed block's own port slacks of this corner
  set block_slacks {}
  if {[file exists $readback/block_$corner.txt]} {
    set figures [open $readback/block_$corner.txt]
    while {[gets $figures line] >= 0} { dict set block_slacks {*}$line }
    close $figures
  }
  set table [open $readback/compare_$corner.txt w]
  puts $table [format "%-22s %10s %10s %10s" port.check block model difference]
  set largest 0.0
  set worst ""
  set compared 0
  dict for {name slack} $slacks {
    set own [expr {[dict exists $block_slacks $name] ? [dict get $block_slacks $name] : "none"}]
    if {$own eq "none" || $slack eq "none"} {
      puts $table [format "%-22s %10s %10s" $name $own $slack]
      set largest Inf
      set worst $name
      continue
    }
    set difference [expr {$slack - $own}]
    puts $table [format "%-22s %10.3f %10.3f %+10.3f" $name $own $slack $difference]
    incr compared
    if {abs($difference) > $largest} {
      set largest [expr {abs($difference)}]
      set worst $name
    }
  }
  close $table
  set shown [expr {$largest eq "Inf" ? "no slack for $worst" : "largest difference [format %.3f $largest] ns ($worst)"}]
  verdict model.$corner [expr {$compared && $compared == [dict size $slacks] && $largest <= $tolerance}] \
    [format "%d of %d port slacks against the routed block's, %s, up to %.3f ns" $compared [dict size $slacks] $shown $tolerance]

} else {
  error "read_views: FLOW_PART is $part, not abstract, timing or model"
}

if {$failures} { error "$failures view checks failed" }
