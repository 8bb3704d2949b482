# DEF of the placed cells and macros without signal wires, light enough to draw
read_db $::env(ODB_IN)
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(DEF_OUT)

# the middle channel in um, as the placement scripts derive it
source $::env(TRC_SCRIPTS)/plan.tcl
set channel_y0 [expr {$core_y0 + $data_height}]
set channel_y1 [expr {$core_y1 - $data_height}]
set regions [open $::env(REGIONS_OUT) w]
puts $regions [format "middle_channel %.3f %.3f %.3f %.3f" \
  $banks_x0 $channel_y0 [expr {$banks_x0 + $row_width}] $channel_y1]
close $regions
