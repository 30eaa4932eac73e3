# Kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# LEF as sign-off reads it: the flow platform's, whose via rules the DEF names (the kit's technology LEF
# calls them otherwise), and the kit's for a macro that the platform lacks
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs [lmap master $macro_masters {
  expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/sg13g2_sram/lef/$master.lef"}
}]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  {*}[lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  {*}[lmap master $macro_masters { string cat $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib }]]
set flow_sdc constraints/flow.sdc
set top kangri_mud

# Cells kept out of placement and repair
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set core_margin 12.0
# Outlines of RTL freeze, which the frozen netlist's 1.906 mm2 of cells and 2.299 mm2 of macros gave at 61 % (base)
# and 66 % (revision B). The chip's floorplan holds them, so a later RTL change keeps them and the utilization rises.
set die_height 2420.52
set base_die_width 2904.96
set revb_die_width 2686.56
# Channels by the buses that leave them: about 300 wires from a 512x64 pair and 150 from a 256x32 pair. The
# global router finds some 2.6 horizontal tracks a micron at a mouth on Metal1, Metal3 and Metal5 after the
# adjustments, so the pairs need some 115 and 58 um. The east column then leaves some 40 um to the core's
# edges, which the east strip's wires need; a wider track channel closed them.
set macro_channel 120.0
set track_channel 60.0
set macro_keepout 4.0
# Twice the keep-out, so that no rows stand between the track pairs, where no strap reaches them
set track_block_gap 8.0
# Least gap between one pair and the next above it, where the macros' top edges meet. The kit's NW.b1 wants
# 1.8 um of PWell between NWells of different nets. The sign-off DRC read the NWells along two facing top
# edges as different nets, and the track pairs' gap of 0.58 um under the soft pair above them broke the rule
# along the whole edge, while the 2.88 um gaps between the other pairs did not
set pair_gap 2.0
# Routing room at the columns' outer sides. Logic that reads bit i of all three sample pairs lands at
# that bit's x above or below the column, and its wires pass the column on its west side; the east strip
# holds the LLR output and the decoder ports, and the same kind of wires on the east side.
set west_corridor 80.0
set east_strip 250.0
set mouth_depth 30.0
set pin_tracks 2
set east_pin_span 240.0
# Region of the intake: gap from the west column, and the density of its registers
set intake_strip {100.0 0.5}

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.6
set macro_strap_width 2.4
set macro_strap_pitch 40.0

# Routing
set signal_layers Metal1-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
set scan_chains 12
set hclk_chain 11
set scan_twins {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set lockup_master sg13g2_dllrq_1
set scan_buffer sg13g2_buf_4
set scan_fanout 8
set tie_fanout 8

# Placement and repair
set place_density 0.60
set setup_margin 0.05
set hold_margin 0.05
# Slew and load kept in hand by repair for the wires that routing adds: the SRAM inputs' limit of 0.595 ns
# at the slow corner was missed by up to 0.85 ns after routing
set slew_margin 20
set cap_margin 10
set port_buffer sg13g2_buf_4

# Crowds that get room in placement, so that their wires find tracks: the feeder's window of track words,
# which six 8:1 multiplexers a bit read, and the regenerator's input stage of 128-bit registers and
# multiplexers in the east strip, beside the decoder streams. Their registers and the first levels of the
# cells they drive get crowd_padding free sites on each side.
set crowd_patterns {u_feeder.ring* u_regen.input_beat_* u_regen.matched_data* u_regen.entry_data* u_regen.issue_data*}
set crowd_depth 2
set crowd_padding 2

# Clock tree: the kit's fanout limit of 8 binds its cells too. The SRAMs' clock pins are taken early, so that
# the read (up to 7.1 ns with the derate) has time into the capture bank. Hold into the SRAMs needs a wider margin.
set clock_fanout 8
set clock_max_skew 0.15
# Tree cells. A one- or two-strength leaf on a long wire came 0.24 ns after every other register (the scan
# lockup latch, alone on its branch), so the tree takes four and up.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set sram_clock_lead 0.5
set clock_trim_buffer sg13g2_buf_4
set tree_hold_margin 0.1

# Reading a stage: the libraries, a database and the flow's constraints. Up to the clock tree only the
# slow corner is timed; from the tree on the fast one too, for hold.
proc read_libraries {{corners slow}} {
  if {$corners eq "slow"} {
    foreach lib $::slow_libs { read_liberty $lib }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] { read_liberty -corner $corner $lib }
  }
}

proc read_lefs {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
}

proc open_stage {db {corners slow}} {
  read_libraries $corners
  read_db $db
  read_timing_setup
  set_routing
}

proc read_timing_setup {} {
  read_sdc $::flow_sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc set_routing {} {
  set_routing_layers -signal $::signal_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# A crowd: the instances that match its patterns and depth levels of the cells that they drive
proc crowd_cells {patterns depth} {
  set front {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns { if {[string match $pattern [$inst getName]]} { lappend front $inst } }
  }
  set cells [dict create]
  for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      if {[[$inst getMaster] isBlock] || [dict exists $cells $inst]} continue
      dict set cells $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend next {*}[lmap load [loads_of [$iterm getNet]] { $load getInst }] }
      }
    }
    set front $next
  }
  dict keys $cells
}

# Room beside each crowd
proc pad_crowds {} {
  set cells [crowd_cells $::crowd_patterns $::crowd_depth]
  set_placement_padding -instances [lmap inst $cells { $inst getName }] -left $::crowd_padding -right $::crowd_padding
  puts "crowds: [llength $cells] cells padded by $::crowd_padding sites a side"
}

# Ports that switch and meet anything but buffers or hold delay cells (antenna diodes aside): clock
# sources, unread inputs and tied outputs are left out
proc unbuffered_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    set masters [lsearch -all -inline -not $masters $::antenna_diode]
    if {![llength $masters] || [lsearch -all -inline -not -glob $masters sg13g2_tie*] eq ""} continue
    set others [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $masters sg13g2_buf_*] sg13g2_dlygate*]
    if {[llength $others]} { lappend found [$bterm getName] }
  }
  return $found
}

# Overflow from a global router's congestion report: tracks short and the gcell edges over capacity
proc overflow_of {report} {
  set edges 0
  set missing 0
  if {[file exists $report]} {
    foreach {match usage} [regexp -all -inline {congestion:(\d+)} [read [open $report]]] {
      incr edges
      incr missing $usage
    }
  }
  return "$missing tracks on $edges gcell edges"
}

# Standard cells without fill, their area and the utilization of the core with the macros
proc report_cells {} {
  set block [ord::get_db_block]
  set count 0
  set area 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[db_microns [$master getWidth]] * [db_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
      incr count
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[db_microns [$core dx]] * [db_microns [$core dy]]}]
  puts [format "cells %d, %.0f um2, utilization %.1f %%" $count $area [expr {100 * ($area + $macros) / $core_area}]]
}

proc save_stage {name} {
  set out $::env(FLOW_BUILD)/$name.odb
  write_db $out.tmp
  file rename -force $out.tmp $out
}

# Macros by master and instance name: a dict of index to instance
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "^${pattern}_(\\d+)\[./\]u_macro\$" [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Nets and pins
proc driven_net {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
  return NULL
}

proc loads_of {net} { lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} } }

proc pin_centroid {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The fence of a pin: its cell's, or for a macro pin the fence that it faces; NULL outside fences.
# A macro's pins lie just inside its edge, which is the fence's, so the fence is widened by the keep-out.
proc fence_of {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return [$inst getGroup] }
  lassign [$iterm getAvgXY] found x y
  set margin [db_units $::macro_keepout]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] - $margin <= $x && $x <= [$box xMax] + $margin && [$box yMin] - $margin <= $y && $y <= [$box yMax] + $margin} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

# Cells that only drive into one channel fence join it. Repair and clock buffers join no group, so the
# legaliser would else put them outside the fence, up to 500 um from the macro pins and flops they drive.
# Port buffers stay at their ports.
proc join_fences {} {
  set block [ord::get_db_block]
  set candidates [$block getInsts]
  set joined 0
  while {[llength $candidates]} {
    set next {}
    foreach inst $candidates {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      set fences {}
      set port 0
      set inputs {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]]} { set port 1 }
        if {![$iterm isOutputSignal]} {
          lappend inputs $net
          continue
        }
        foreach load [loads_of $net] { lappend fences [fence_of $load] }
      }
      set fences [lsort -unique $fences]
      if {$port || [llength $fences] != 1 || $fences eq "NULL" || [[$fences getRegion] getRegionType] ne "EXCLUSIVE"} continue
      $fences addInst $inst
      incr joined
      foreach net $inputs {
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend next [$iterm getInst] } }
      }
    }
    set candidates $next
  }
  puts "fences: $joined cells joined"
}

proc db_microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc db_units {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
