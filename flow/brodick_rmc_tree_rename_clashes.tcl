# Give nets that share a name with an instance or with a port they don't reach a name of their own
#
# The top's clock balancing named each added buffer and its output net alike (clock_gate_group_N, clock_way_*), and
# the tree stage gives the forwarded clock port a net of its own, so that the clock mux's output net keeps the
# port's name (core_clk_out). OpenROAD keeps these apart, but in a Verilog netlist a cell and a wire may not share a
# name, and a wire that bears a port's name is that port: the written netlist then drove core_clk_out twice and
# closed a loop through its buffer. Each such net takes the suffix _net; wires and pins stay as they are.

proc rename_clashing_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    set port_clash [expr {$bterm ne "NULL" && [$bterm getNet] ne $net}]
    if {[$block findInst $name] eq "NULL" && !$port_clash} continue
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "rename: $new_name exists already"
    }
    $net rename $new_name
    incr renamed
  }
  return $renamed
}


# The tree stage calls it after the tree is built (flow/brodick_rmc_tree_after_build.tcl). Run as a script with
# RENAME_ECO_DB set, it renames the nets of the level's ECO database in place, as for the layout of top-final-1.
if {[info exists ::env(RENAME_ECO_DB)]} {
  set corners {ss}
  source [file dirname [info script]]/corners.tcl
  read_db $out_dir/eco.odb
  set count [rename_clashing_nets [ord::get_db_block]]
  puts "rename: $count nets renamed"
  write_db $out_dir/eco.odb
  puts "rename: wrote $out_dir/eco.odb"
}
