# Brodick-RMC top, ECO (hook eco_after_global_route): M7's own tracks back before detailed routing
m7_tracks_restore
