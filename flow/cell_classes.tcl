source flow/settings.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc area_of {master} { expr {[db_microns [$master getWidth]] * [db_microns [$master getHeight]]} }

# The frozen netlist's cells by name. Verilog escapes a name with a backslash and the database its
# brackets, so both are compared without backslashes.
set frozen [dict create]
set text [read [open $::env(FLOW_FROZEN)]]
foreach {match master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+(\S+)\s+\(} $text] {
  dict set frozen [string map {\\ {}} $name] $master
}
if {![dict size $frozen]} { error "no cells read from $::env(FLOW_FROZEN)" }

# Cells by class. The first rule that matches decides, and a cell that matches none fails the run.
# Cells of the frozen netlist before the scan swap carry the plain twin of their frozen master.
set classes {netlist resized clock_gate scan_lockup scan_enable tie clock_tree hold rebuffer remap fanout
             slew_cap sram_pin port antenna}
foreach class $classes {
  dict set cells $class 0
  dict set areas $class 0.0
  dict set frozen_areas $class 0.0
}
set plain_of [dict create]
foreach {plain scan} $scan_twins { dict set plain_of $scan $plain }
set present [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [string match sg13g2_fill* $master_name] || [string match sg13g2_decap* $master_name]} continue
  set name [string map {\\ {}} [$inst getName]]
  set net [driven_net $inst]
  set clock_net [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
  set frozen_master ""
  if {[dict exists $frozen $name]} {
    set frozen_master [dict get $frozen $name]
    dict set present $name 1
  }

  if {$master_name eq $antenna_diode || [string match ANTENNA_* $name]} {
    set class antenna
  } elseif {[string match *lgcp* $master_name]} {
    set class clock_gate
  } elseif {$master_name eq $lockup_master} {
    set class scan_lockup
  } elseif {[string match sg13g2_tie* $master_name]} {
    set class tie
  } elseif {$frozen_master ne ""} {
    if {[string match scan_en_tree_* $name]} {
      set class scan_enable
    } elseif {$master_name eq $frozen_master || ([dict exists $plain_of $frozen_master] && [dict get $plain_of $frozen_master] eq $master_name)} {
      set class netlist
    } else {
      set class resized
    }
  } elseif {$clock_net || [regexp {^clk(buf|inv|load)_} $name]} {
    set class clock_tree
  } elseif {[regexp {^hold\d+$} $name]} {
    set class hold
  } elseif {[regexp {^(rebuffer|split|clone)\d+$} $name]} {
    set class rebuffer
  } elseif {[regexp {^remap\d+$} $name]} {
    set class remap
  } elseif {[regexp {^fanout\d+$} $name]} {
    set class fanout
  } elseif {[regexp {^(load_slew|max_cap|max_length|wire)\d+$} $name]} {
    set class slew_cap
  } elseif {[regexp {^macro_pin_buffer\d*$} $name]} {
    set class sram_pin
  } elseif {[regexp {^(input|output)\d+$|^port_buffer\d*$} $name]} {
    set class port
  } else {
    lappend unknown "$name ($master_name)"
    continue
  }

  dict incr cells $class
  dict set areas $class [expr {[dict get $areas $class] + [area_of $master]}]
  if {$frozen_master ne ""} {
    set frozen_area [area_of [$db findMaster $frozen_master]]
    dict set frozen_areas $class [expr {[dict get $frozen_areas $class] + $frozen_area}]
  }
}

# One line a class: cells, area and the area that the same cells had in the frozen netlist (um2)
foreach class $classes {
  puts [format "class %-12s %7d %12.1f %12.1f" $class [dict get $cells $class] [dict get $areas $class] [dict get $frozen_areas $class]]
}

# Frozen cells that this database lacks: taken out by repair, or not yet made before the freeze
set absent 0
set absent_area 0.0
dict for {name master} $frozen {
  if {[dict exists $present $name]} continue
  incr absent
  set absent_area [expr {$absent_area + [area_of [$db findMaster $master]]}]
}
puts [format "absent %7d %12.1f" $absent $absent_area]

set count [tcl::mathop::+ {*}[dict values $cells]]
set area [tcl::mathop::+ {*}[dict values $areas]]
set macros 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macros [expr {$macros + [area_of [$inst getMaster]]}] }
}
set core [$block getCoreArea]
set core_area [expr {[db_microns [$core dx]] * [db_microns [$core dy]]}]
puts [format "total %7d %12.1f %.2f" [expr {$count + [llength $unknown]}] $area [expr {100 * ($area + $macros) / $core_area}]]

if {[llength $unknown]} {
  error "[llength $unknown] cells in no class, such as [lrange $unknown 0 4]"
}
