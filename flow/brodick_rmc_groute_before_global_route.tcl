# Brodick-RMC top, global routing (hook groute_before_global_route, after pin access)
#
# Count M7 on wider tracks while the global router sets its capacities, so that it does not take M7 for a transition
# layer and halve it over the banks (see the backend settings). Pin access has already run on the real tracks, and
# the groute_after_route hook puts them back before anything else reads them.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set ::m7_patterns_x {}
set ::m7_patterns_y {}
for {set i 0} {$i < [$m7_grid getNumGridPatternsX]} {incr i} {
  lappend ::m7_patterns_x [$m7_grid getGridPatternX $i]
}
for {set i 0} {$i < [$m7_grid getNumGridPatternsY]} {incr i} {
  lappend ::m7_patterns_y [$m7_grid getGridPatternY $i]
}
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create $block $m7]
set step [ord::microns_to_dbu $groute_m7_track_step_um]
foreach pattern $::m7_patterns_x {
  lassign $pattern origin count pitch
  $m7_grid addGridPatternX $origin [expr {($count - 1) * $pitch / $step + 1}] $step
}
foreach pattern $::m7_patterns_y {
  $m7_grid addGridPatternY {*}$pattern
}
puts "groute: M7 counted on tracks [format %.3f $groute_m7_track_step_um] um apart for global routing"
