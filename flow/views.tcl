source flow/settings.tcl
set level $::env(FLOW_LEVEL)
set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)
file mkdir $views

# One corner a session. With both loaded, the fast model took the slow corner's minimum periods.
if {$corner ni {slow fast}} { error "views: FLOW_CORNER is $corner, not slow or fast" }
read_libraries $corner
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Parasitics of this corner as sign-off scales them, which the model is timed with and the chip gets
source flow/corners.tcl
write_corner_spef $::env(FLOW_SPEF) $corner $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# Functional constraints with the built tree, without the port drivers, since the top's own cells drive
# these ports. A driving cell can't be unset once read, so set_driving_cell does nothing while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# Timing model
write_timing_model -library_name ${level}_$corner -cell_name [$block getName] $views/${level}_$corner.lib
puts "views: $views/${level}_$corner.lib and .spef"

# Views that do not change with the corner, from the slow session
if {$corner eq "slow"} {
  # Abstract. Used layers are blocked whole, and the supply pins stay on TopMetal1.
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # Netlist without fill, and the constraints as read. The antenna diodes stay, as in the SPEF and the GDS.
  write_verilog -remove_cells [get_lib_cells $fill_cells] $views/$level.v
  write_sdc -no_timestamp $views/$level.sdc

  # Signal pins at the centres of their shapes
  set pins [open $views/${level}_pins.csv w]
  puts $pins "name,direction,layer,x,y"
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $pins [format "%s,%s,%s,%.3f,%.3f" $name [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] [db_microns $x] [db_microns $y]]
      }
    }
  }
  close $pins
  puts "views: $views/$level.lef, .v, .sdc and _pins.csv"
}
