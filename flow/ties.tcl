source flow/settings.tcl
open_stage $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Pins as {x y iterm}, in groups of at most tie_fanout and exactly ceil(n / tie_fanout) groups, by halving
# along the longer side
proc tie_groups {pins} {
  set count [expr {([llength $pins] + $::tie_fanout - 1) / $::tie_fanout}]
  if {$count <= 1} { return [list $pins] }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pins [lsort -integer -index [expr {$wide ? 0 : 1}] $pins]
  set split [expr {$::tie_fanout * ($count / 2)}]
  concat [tie_groups [lrange $pins 0 $split-1]] [tie_groups [lrange $pins $split end]]
}

proc new_tie {master name x y} {
  set tie [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
  $tie setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $tie setPlacementStatus PLACED
  return $tie
}

# Synthesis leaves one tie cell for each value. The tied pins are grouped within each fence and outside
# them, each group gets a tie cell at its centroid, which joins the group's fence, and each tied port
# gets one of its own at the port.
set ties [lmap inst [$block getInsts] { expr {[string match sg13g2_tie* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set made 0
foreach old $ties {
  set master [$old getMaster]
  set net [driven_net $old]
  if {$net eq "NULL"} continue
  set loads [loads_of $net]
  set ports [$net getBTerms]
  if {[llength $loads] <= $tie_fanout && ![llength $ports]} continue

  set fenced {}
  foreach iterm $loads { dict lappend fenced [fence_of $iterm] [concat [lrange [$iterm getAvgXY] 1 2] $iterm] }
  dict for {fence pins} $fenced {
    foreach group [tie_groups $pins] {
      set iterms [lmap pin $group { lindex $pin 2 }]
      set tie [new_tie $master tie_[incr made] {*}[pin_centroid $iterms]]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [driven_net $tie]
      }
      if {$fence ne "NULL"} { $fence addInst $tie }
    }
  }
  foreach port $ports {
    set box [[lindex [$port getBPins] 0] getBBox]
    set tie [new_tie $master tie_[incr made] [$box xCenter] [$box yCenter]]
    $port disconnect
    $port connect [driven_net $tie]
  }
  odb::dbInst_destroy $old
  odb::dbNet_destroy $net
}
global_connect
puts "ties: $made cells for [llength $ties] tie nets, at most $tie_fanout pins each"

save_stage ties
