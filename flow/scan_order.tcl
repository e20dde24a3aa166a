# Flop order along a scan chain

# Serpentine order: strips 5.4 um tall from north to south, each walked
# east and west in turn, so that neighbours on a chain are neighbours on silicon
proc serpentine {flops} {
  set strip_height [ord::microns_to_dbu 5.4]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set strip [expr {-$y / $strip_height}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain may not end on the first stage of a synchronizer, whose output
# would then reach a port unsynchronized.
proc first_stage {flop} {
  return [regexp {stage1} [$flop getName]]
}

proc safe_end {flops} {
  set end [expr {[llength $flops] - 1}]
  if {[first_stage [lindex $flops $end]]} {
    set flops [lreplace $flops $end-1 $end [lindex $flops $end] [lindex $flops $end-1]]
  }
  return $flops
}
