# Layout picture of a placed level
#
# Run as: LEVEL=remap_bank STAGE=scan openroad -exit scripts/layout_picture.tcl
# Writes build/LEVEL/STAGE.def for the picture script.

set level $::env(LEVEL)
set stage $::env(STAGE)

# Write the placed database as DEF
puts "picture: reading build/$level/$stage.odb"
read_db build/$level/$stage.odb
write_def build/$level/$stage.def
puts "picture: wrote build/$level/$stage.def"
