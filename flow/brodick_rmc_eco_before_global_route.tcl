# Brodick-RMC top, ECO (hook eco_before_global_route)

# Time the forwarded clock's budgets at each corner (flow/brodick_rmc_lib_forwarded_clock.tcl)
restate_forwarded_budgets $forwarded_clock $clock_name

# Count M7 on wider tracks
#
# The ECO's incremental global route sets its capacities afresh on the routed layout: count M7 on wider tracks as the
# global routing stage does (flow/brodick_rmc_lib_m7_tracks.tcl), so that the rerouted north wires keep M7 over the
# banks. The eco_after_global_route hook puts the tracks back before detailed routing.
m7_tracks_widen $groute_m7_track_step_um
