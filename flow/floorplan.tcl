source flow/settings.tcl
read_libraries
read_lefs
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_timing_setup
source flow/outline.tcl

# Synthesis buffers go: placement and repair buffer by place
remove_buffers

# Frozen netlist's area, foretold from the synthesized one: each flop becomes its scan twin, the tied
# pins share tie cells tie_fanout at a time, each tied port has its own, and scan adds the lockup latch
# with its tie and the scan_en buffer tree. The scan_out ports lose their ties to the chains. Grouping
# within the channel fences adds a few tie cells (some 100 um2) that this leaves out.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
set tied_pins 0
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[dict exists $scan_twins $master]} {
    set cell_area [expr {$cell_area + [area_of [dict get $scan_twins $master]]}]
    incr flops
  } elseif {[string match sg13g2_tie* $master]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set pins [expr {[llength [$net getITerms]] - 1}]
      set ports [llength [lmap term [$net getBTerms] { expr {[string match scan_out* [$term getName]] ? [continue] : $term} }]]
      incr tied_pins $pins
      incr ties [expr {($pins + $tie_fanout - 1) / $tie_fanout + $ports}]
    }
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set cell_area [expr {$cell_area + ($ties + 1) * [area_of sg13g2_tielo] + [area_of $lockup_master]}]
set tree_buffers 0
for {set level [expr {int(ceil($flops / double($scan_fanout)))}]} {$level > 1} {set level [expr {int(ceil($level / double($scan_fanout)))}]} {
  incr tree_buffers $level
}
set cell_area [expr {$cell_area + ($tree_buffers + 1) * [area_of $scan_buffer]}]
puts [format "frozen netlist, foretold: %.0f um2 of cells (%d flops, %d tie cells for %d tied pins, %d scan_en buffers), %.0f um2 of macros" \
  $cell_area $flops $ties $tied_pins $tree_buffers $macro_area]

# Die: the outline of RTL freeze, and the utilization that this netlist will give in it
set m $core_margin
set die_width $base_die_width
set core_height [expr {$die_height - 2 * $m}]
set core_width [expr {$die_width - 2 * $m}]
puts [format "utilization foretold %.2f %% (%s %% at RTL freeze)" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $::env(FLOW_UTILIZATION)]
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]
puts [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

read_core
make_cell_tracks
set_routing

# Macro columns
place_west_column
set east_column_x0 [place_east_column [expr {$core_x1 - $east_strip}]]
set west_channels [channels u_sample_mem]
set east_channels [concat [channels u_soft_mem] [channels u_track_mem]]
puts "west channels: $west_channels"
puts "east column from x = $east_column_x0"

# Keep-outs: no rows within macro_keepout of a macro; soft blockages at the channel mouths; fences in the channels
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout
block_mouths [concat $west_channels $east_channels]
fence_channels [concat $west_channels $east_channels]

# The intake's registers stand at the column's east side, beside the middle channel, where the sample
# wires arrive over the macros and the write buses leave for the three channels
guide_intake [lindex $west_channels 1]

# Pins. North and south pins keep their places in revision B, so they stay 100 um inside its east edge.
set north_south_limit [expr {$revb_die_width - 100.0}]
set west_box [lindex $west_channels 1]
set west_x1 [lindex $west_box 2]
set smp_pins [concat [bus smp_tdata 32] smp_tuser smp_tvalid smp_tlast smp_tready]
place_pins_on_faces $smp_pins west Metal3 [lmap name [lrange $west_box 4 5] { $block findInst $name }]

# East pins in two compact groups beside the east strip, which holds the LLR output and the regenerator's
# input: the LLR group where the northern two soft pairs meet, the ext group where the southern two meet
set soft_channels [lsort -real -decreasing -index 1 [channels u_soft_mem]]
set llr_pins [concat [bus llr_tdata 128] [bus llr_tuser 15] llr_tvalid llr_tlast llr_tready]
set ext_pins [concat [bus ext_tdata 128] [bus ext_tuser 14] ext_tvalid ext_tlast ext_tready]
foreach {pins first} [list $llr_pins 0 $ext_pins 2] {
  set middle [expr {([lindex $soft_channels $first 1] + [lindex $soft_channels [expr {$first + 1}] 3]) / 2}]
  place_pin_row $pins east Metal3 [expr {$middle - $east_pin_span / 2}] [expr {$middle + $east_pin_span / 2}]
}

set ahb_pins [concat ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hwdata 32] ahb_hready \
  [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp ahb_irq]
set report_pins [concat rpt_valid rpt_last [bus rpt_data 32]]
place_pin_row [concat $ahb_pins $report_pins] north Metal4 $core_x0 $west_x1

set centre_x [expr {($west_x1 + min($east_column_x0, $north_south_limit)) / 2}]
set south_pins [concat [bus scan_in 12] scan_en test_mode rst_n clk hclk hresetn [bus scan_out 12]]
place_pin_row $south_pins south Metal4 [expr {$centre_x - 60}] [expr {$centre_x + 60}]

foreach term [$block getBTerms] {
  set box [[lindex [$term getBPins] 0] getBBox]
  set side_y [db_microns [$box yMin]]
  if {($side_y < 1 || $side_y > $die_height - 1) && [db_microns [$box xMax]] > $north_south_limit} {
    error "[$term getName] lies within 100 um of revision B's east edge ($north_south_limit um)"
  }
}

# Outline and pin places for revision B
set outline [open $::env(FLOW_BUILD)/outline.txt w]
puts $outline [list $die_width $die_height $core_margin]
close $outline
set pins [open $::env(FLOW_BUILD)/pins.txt w]
foreach term [$block getBTerms] {
  set bpin [lindex [$term getBPins] 0]
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  puts $pins [list [$term getName] [$layer getName] [db_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [db_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $pins

save_stage floorplan
