# Macro placement by query
source $::env(TRC_SCRIPTS)/plan.tcl

# The placer moves a macro onto the M4 track pattern of its pins. Where that
# takes it past the core edge, it goes one M4 pitch back, which keeps its pins
# on tracks.
proc place_trc_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
  set core [$block getCoreArea]
  log_cmd place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  set shift 0
  if {[$box yMax] > [$core yMax]} {
    set shift [expr {-$pitch}]
  } elseif {[$box yMin] < [$core yMin]} {
    set shift $pitch
  }
  if {$shift != 0} {
    set placed_y [expr {[$box yMin] / double($dbu) + $shift}]
    $inst setPlacementStatus PLACED
    log_cmd place_macro -macro_name [$inst getName] -location [list [expr {[$box xMin] / double($dbu)}] $placed_y] \
      -orientation $orient -exact
  }
}

proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Banks 0 and 1 stand in the north row, 2 and 3 in the south row (with two
# banks, one in each). Their read pins face the middle channel, so the row
# register sits at the mouth of each pin channel.
foreach bank $bank_ids {
  set index [lsearch $bank_ids $bank]
  set north [expr {$index < $banks_per_row}]
  set column [expr {$index % $banks_per_row}]
  set x [expr {$banks_x0 + $column * ($bank_width + $bank_gap)}]

  set data {}
  set check {}
  foreach inst [dict get $banks $bank] {
    if {[[$inst getMaster] getName] eq $bank_data_master} {
      lappend data $inst
    } else {
      lappend check $inst
    }
  }
  set data [sort_by_name $data]
  set check [sort_by_name $check]
  set half [expr {[llength $data] / 2}]
  set sequence [concat [lrange $data 0 [expr {$half - 1}]] $check [lrange $data $half end]]

  set position 0
  foreach inst $sequence {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set member [expr {$position < 2 * $pairs ? $position % 2 : 1}]

    # the first of a pair has its pins east, the second and a lone one west
    if {$north} {
      set y [expr {$core_y1 - $height}]
      set orient [expr {$member == 0 ? "MY" : "R0"}]
    } else {
      set y $core_y0
      set orient [expr {$member == 0 ? "R180" : "MX"}]
    }
    place_trc_macro $inst $x $y $orient

    incr position
    if {$member == 0} {
      set x [expr {$x + $width + $pin_channel}]
    } elseif {$position == 2 * $pairs && $lone} {
      set x [expr {$x + $width + $pin_channel}]
    } else {
      set x [expr {$x + $width + $back_gap}]
    }
  }
}

# The writeback buffer stands in the lower west region with its pins west,
# toward the spill port logic, data macros below and check macros above.
set buffer_x [expr {$core_x0 + $spill_strip}]
set buffer_y $core_y0
set stack_gap 0.48
foreach name [list $buffer_data_master $buffer_check_master] {
  foreach inst [sort_by_name [dict get $masters_found $name]] {
    place_trc_macro $inst $buffer_x $buffer_y R0
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set buffer_y [expr {$buffer_y + $height + $stack_gap}]
  }
}

# every macro placed and fixed, inside the core
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus FIRM
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 906 "Macro [$inst getName] lies outside the core."
  }
  puts [format "Macro %-50s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
