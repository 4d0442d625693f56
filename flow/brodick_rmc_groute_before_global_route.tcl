# Brodick-RMC top, global routing (hook groute_before_global_route, after pin access)
#
# Count M7 on wider tracks while the global router sets its capacities (flow/brodick_rmc_lib_m7_tracks.tcl). Pin
# access has already run on the real tracks, and the groute_after_route hook puts them back.
m7_tracks_widen $groute_m7_track_step_um
