# Floorplan geometry shared by the macro and pin scripts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# macros by master
set bank_data_master fakeram_256x128
set bank_check_master fakeram_256x64
set buffer_data_master fakeram7_64x256
set buffer_check_master fakeram7_64x28
set masters_found [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend masters_found [$master getName] $inst
  }
}
foreach name [list $bank_data_master $bank_check_master $buffer_data_master $buffer_check_master] {
  if {![dict exists $masters_found $name]} {
    utl::error FLW 901 "The design has no instance of macro $name."
  }
}
set master_of [dict create]
foreach name [dict keys $masters_found] {
  set inst [lindex [dict get $masters_found $name] 0]
  dict set master_of $name [$inst getMaster]
}
set data_width [expr {[[dict get $master_of $bank_data_master] getWidth] / double($dbu)}]
set data_height [expr {[[dict get $master_of $bank_data_master] getHeight] / double($dbu)}]
set check_width [expr {[[dict get $master_of $bank_check_master] getWidth] / double($dbu)}]
set buffer_width [expr {[[dict get $master_of $buffer_data_master] getWidth] / double($dbu)}]

# banks by the first number after "bank" in the instance name
set banks [dict create]
foreach name [list $bank_data_master $bank_check_master] {
  foreach inst [dict get $masters_found $name] {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
      utl::error FLW 902 "Macro [$inst getName] names no bank."
    }
    dict lappend banks $bank $inst
  }
}
set bank_ids [lsort -integer [dict keys $banks]]
set bank_count [llength $bank_ids]
if {$bank_count != 2 && $bank_count != 4} {
  utl::error FLW 903 "Expected 2 or 4 banks, found $bank_count."
}
set banks_per_row [expr {$bank_count / 2}]
set bank_macros [llength [dict get $banks [lindex $bank_ids 0]]]
set check_macros [expr {[llength [dict get $masters_found $bank_check_master]] / $bank_count}]

# Mirrored pairs share a pin channel and a lone last macro has its own. The
# check macros stand in the middle of their bank.
set pin_channel 9.0
set back_gap 0.54
set bank_gap 8.0
set pairs [expr {$bank_macros / 2}]
set lone [expr {$bank_macros % 2}]
set bank_width [expr {($bank_macros - $check_macros) * $data_width + $check_macros * $check_width \
  + ($pairs + $lone) * $pin_channel + ($pairs - 1) * $back_gap}]

# The west region holds the spill logic, the writeback buffer and the tags.
set spill_strip 20.0
set west_width [expr {$spill_strip + $buffer_width + $pin_channel}]
set row_width [expr {$banks_per_row * $bank_width + ($banks_per_row - 1) * $bank_gap}]
set spare [expr {$core_x1 - $core_x0 - $row_width}]
# The east region takes what the banks and the west region leave, since the
# engine port, the row chains' last stages and 2,069 pins crowd it.
set east_width [expr {$spare - $west_width}]
if {$east_width < 15.0} {
  utl::error FLW 904 [format "The banks leave %.1f um for the east region." $east_width]
}
set middle_channel [expr {$core_y1 - $core_y0 - 2 * $data_height}]
if {$middle_channel < 30.0} {
  utl::error FLW 905 [format "The middle channel is only %.1f um tall." $middle_channel]
}

set banks_x0 [expr {$core_x0 + $west_width}]
set south_gap_x [expr {$banks_x0 + $bank_width + $bank_gap / 2}]
