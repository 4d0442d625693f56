# Brodick-RMC

Brodick-RMC is the sub-page interleave redirector of a CXL memory expander. It steers host read and
write request headers to four DDR5 channel controllers by a hash of the 4 KB block number, keeps a
remap cache of blocks that have moved, and migrates hot blocks from a loaded channel to a quiet one.
It is built in ASAP7 at a 1.0 GHz core clock as four hardened `remap_bank` partitions under the
`brodick_rmc` top, with 27 SRAMs and a PLL black box.

The design is described in [doc/specification.rst](doc/specification.rst), its ports and registers
in [doc/interface.rst](doc/interface.rst), and its use in [doc/integration.rst](doc/integration.rst).

## Status

Not signed off. See the tables below for what is measured and what is open.

## Tools

The flow uses the installed Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog and KLayout, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the machine's
`signoff` command, which is the project's sign-off. `make model` also needs rumur (Debian package
`rumur`).

## Test command

    make ci

`make ci` is what continuous integration runs (`.ci/run` installs the packages first).
