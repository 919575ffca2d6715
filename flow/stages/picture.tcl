read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# The supply grid would hide the cells, so its wires are dropped from this session before the picture is taken.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}

save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
