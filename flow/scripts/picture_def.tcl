# DEF of the placed cells and macros without signal wires, light enough to draw
read_db $::env(ODB_IN)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(DEF_OUT)
