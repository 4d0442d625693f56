# Brodick-RMC top: M7's tracks for the global router
#
# The global router halves a layer's capacity over any macro obstruction on the layer below when the layer's default
# via covers more than 0.8 of its track pitch, and V7 covers 54 nm of M7's 64 nm tracks, so M7 kept 4 of its 9 tracks
# a gcell over the banks (see the backend settings). While the router sets its capacities, M7 is counted on wider
# tracks; its own tracks go back before the detailed router or anything else reads them.

proc m7_tracks_widen {step_um} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set grid [$block findTrackGrid $m7]
  set ::m7_patterns_x {}
  set ::m7_patterns_y {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend ::m7_patterns_x [$grid getGridPatternX $i]
  }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lappend ::m7_patterns_y [$grid getGridPatternY $i]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $m7]
  set step [ord::microns_to_dbu $step_um]
  foreach pattern $::m7_patterns_x {
    lassign $pattern origin count pitch
    $grid addGridPatternX $origin [expr {($count - 1) * $pitch / $step + 1}] $step
  }
  foreach pattern $::m7_patterns_y {
    $grid addGridPatternY {*}$pattern
  }
  puts [format "m7 tracks: counted %.3f um apart for global routing" $step_um]
}

proc m7_tracks_restore {} {
  if {![info exists ::m7_patterns_x]} {
    error "m7 tracks: nothing to restore"
  }
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
  set grid [odb::dbTrackGrid_create $block $m7]
  foreach pattern $::m7_patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $::m7_patterns_y {
    $grid addGridPatternY {*}$pattern
  }
  unset ::m7_patterns_x ::m7_patterns_y
  puts "m7 tracks: own tracks back, [lindex [$grid getGridPatternX 0] 2] dbu apart"
}
