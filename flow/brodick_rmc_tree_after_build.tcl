# Brodick-RMC top, tree stage (hook tree_after_build)

# Buffer every clock net longer than 60 um. The tree builder leaves its upper nets unbuffered between branch
# points: its root net ran 467 um in the global routes, and the wire ahead of one first-level buffer took 250 ps
# at FF, where placement had estimated a fraction of that. The registers' latency then spread from 281 to 979 ps
# and hold fell to -273 ps on the global routes (top-groute-3).
repair_clock_nets -max_wire_length 60

# The forwarded clock port has a net of its own, and the clock mux's output net kept the port's name, which in the
# written Verilog made it the port: core_clk_out then had two drivers and a loop through its buffer (top-final-1).
source [file dirname [info script]]/brodick_rmc_tree_rename_clashes.tcl
puts "tree: [rename_clashing_nets [ord::get_db_block]] nets renamed apart from instances and ports"
