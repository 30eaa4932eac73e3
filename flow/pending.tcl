# Open items from the project's pending list, as a dict from key to reason
proc read_pending {} {
  set pending {}
  if {![file exists signoff/pending]} { return $pending }
  set channel [open signoff/pending]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
  }
  return $pending
}
