# Remap bank settings after scan

set clock_port clk

# Clock tree
#
# The tree is estimated on M5 (19 ohm/um) instead of the kit's clock wire model (51 ohm/um). LVT buffers keep the
# insertion delay, and with it the on-chip variation between the launch and capture branches, short.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30

# Hold is 4 to 6 ps worse in flat timing of the top than in the bank alone, and the routed parasitics move it by a
# few more, so the repair leaves 10 ps above the 10 ps hold uncertainty.
set hold_margin 10

# ECO on the routed layout.
# Sign-off's extraction read up to 4.4% more slew than the flow's on the bank's long nets, so slew is repaired 10%
# below the limit; setup keeps 5 ps for the wires that the ECO routes again.
set eco_slew_margin 10
set eco_setup_margin 5

# Global routing
#
# In bank-route-4 one round of repair at global routing reached +0.2 ps, legalizing its 376 new cells took setup to
# -20.7 ps, and detailed routing to -29.4 ps; sign-off then read 94 pins over the slew limit. So the repair runs
# twice, with 10 ps of setup margin and slew repaired 10% under the limit.
set groute_slew_margin 10
set groute_setup_margin 10
set groute_repair_rounds 2
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# Finishing
#
# Each flavour needs fill of its own, since the filler places a cell only where it continues its neighbours' implant.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set physical_only_pattern {^(FILLER|TAPCELL)}
