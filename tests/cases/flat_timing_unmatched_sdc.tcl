# Constraints that name a pin the netlist lacks

set sdc_file tests/cases/flat_timing_unmatched_sdc.sdc
