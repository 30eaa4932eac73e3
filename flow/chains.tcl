# The next scan input on a net: a scan flop's SCD or the lockup latch's D, also behind the buffers
# delay cells and inverters that repair puts on the chain
proc next_link {net depth} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_master)} { return $iterm }
  }
  if {$depth > 40} { return NULL }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_link [$output getNet] [expr {$depth + 1}]]
          if {$found ne "NULL"} { return $found }
        }
      }
    }
  }
  return NULL
}
