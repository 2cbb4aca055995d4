# Lines of the global router's log that the trial route keeps in its report:
# the overflow summary, the total and the per-layer rows of laypnr's
# congestion table. Called from flow/stages/route_trial.tcl.

proc route_summary {route_log} {
  set kept {}
  foreach line [split $route_log "\n"] {
    if {[regexp {GRT-9038|GRT-9011|GRT-0018|^Total|^M[1-7] } $line]} {
      lappend kept $line
    }
  }
  return $kept
}
