# Sign-off times the slow corner with the extracted capacitance times 1.12 and the fast corner with 0.88, so the
# ECO and the hand-off views use the same scaled wires
set corner_capacitance {slow 1.12 fast 0.88}

proc write_corner_spef {spef corner target} {
  exec python3 flow/spef_scale.py $spef [dict get $::corner_capacitance $corner] $target
}
