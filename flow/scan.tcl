# Scan netlist queries shared by stitching and the layout check

proc location {inst} { list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter] }

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set inst [[driver_of $net] getInst]
    set iterm [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
  }
}

# Whether a register captures from the other clock within a few gates, as a synchroniser's first
# stage or a register of held crossing data does. A reset synchroniser's first stage loads a constant and
# takes the raw reset on its reset pin, so a tied D counts too.
proc crossing_end {inst} {
  set own [clock_port [$inst findITerm CLK]]
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [set source [driver_of $data]] ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
    return 1
  }
  set front [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [driver_of $net]] eq "NULL"} continue
      set cell [$driver getInst]
      if {[$cell findITerm CLK] ne "NULL" && ![[$cell getMaster] isBlock]} {
        if {[clock_port [$cell findITerm CLK]] ne $own} { return 1 }
        continue
      }
      foreach input [$cell getITerms] { if {[$input isInputSignal]} { lappend next $input } }
    }
    set front $next
  }
  return 0
}
