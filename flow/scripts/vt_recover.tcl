# SLVT cells back to LVT where the slack allows, on the ECO's routed database

source $::env(SCRIPTS_DIR)/load.tcl
set start [clock seconds]

# A failed run must leave no database behind for the later steps.
set output $::env(RESULTS_DIR)/7_vt.odb
file delete $output

set margin $::env(SETUP_SLACK_MARGIN)
if {![string is double -strict $margin]} {
  error "SETUP_SLACK_MARGIN is not a number: '$margin'"
}

load_design 7_eco.odb 6_final.sdc

# constraints with the built tree, on the ECO's extraction
# As in the ECO, the constraints are read after the parasitics, because the
# port budgets count from the mean clock arrival on the extracted wires. Read
# before them, the budgets come from estimated wires and the worst setup slack
# reads 3 ps lower.
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/7_eco.spef
source $::env(TRC_SDC)

# Vt share, leakage, slack and limit violations
proc vt_figures {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[regexp {_SL$} [$master getName]]} {
      incr slvt
    }
  }
  dict set figures cells $cells
  dict set figures slvt $slvt
  foreach corner [sta::corners] {
    set name [$corner name]
    # totals, then sequential, combinational, clock, macro and pad, each as
    # internal, switching, leakage and total power in W
    set power [sta::design_power $corner]
    dict set figures leakage_$name [lindex $power 2]
    dict set figures cell_leakage_$name [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]
    dict set figures setup_$name [worst_slack -max -corner $name]
    dict set figures hold_$name [worst_slack -min -corner $name]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures hold_violations [sta::endpoint_violation_count min]
  dict for {key value} $figures {
    if {![string is double -strict $value]} {
      error "figure $key is not a number: '$value'"
    }
  }
  return $figures
}

# worst setup slack of the paths through a cell, over all corners
proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack in {INF inf}} {
      continue
    }
    if {![string is double -strict $slack]} {
      error "slack of [get_full_name $pin] is not a number: '$slack'"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# size and shapes on the routing and cut layers of a master
# The Vt flavours differ only in their implant layers, which are left out.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [$mterm getName] $box
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes obstruction $box
  }
  foreach {owner box} $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      set layer_name via
    } elseif {[$layer getType] in {ROUTING CUT}} {
      set layer_name [$layer getName]
    } else {
      continue
    }
    lappend shapes [list $owner $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set before [vt_figures]
foreach corner [sta::corners] {
  set name [$corner name]
  set slack [dict get $before setup_$name]
  if {$slack < $margin} {
    error [format "worst setup slack at %s is %.2f ps before any swap, below the margin of %s ps" \
      $name $slack $margin]
  }
}

# candidates
# Registers count as clock network cells, since their clock pins load the
# tree, and the port budgets count from the clock arrivals. The ECO's
# dont_touch on the port buffers is not kept in the database, so they are
# also known by name.
set db [ord::get_db]
set twins [dict create]
set candidates {}
set skipped [dict create clock 0 {clock gate} 0 {dont touch} 0 {no LVT twin} 0 {other footprint} 0]
foreach cell [get_cells *] {
  set master_name [get_property $cell ref_name]
  if {![regexp {_SL$} $master_name]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$inst getName]

  if {![dict exists $twins $master_name]} {
    set lvt_name [regsub {_SL$} $master_name _L]
    set lvt_master [$db findMaster $lvt_name]
    if {$lvt_master eq "NULL" || [llength [get_lib_cells -quiet */$lvt_name]] == 0} {
      dict set twins $master_name [dict create reason {no LVT twin}]
    } elseif {[footprint $master] ne [footprint $lvt_master]} {
      dict set twins $master_name [dict create reason {other footprint}]
    } else {
      dict set twins $master_name [dict create reason "" name $lvt_name \
        lvt [lindex [get_lib_cells */$lvt_name] 0] slvt [lindex [get_lib_cells */$master_name] 0]]
    }
  }
  set twin [dict get $twins $master_name]

  set reason [dict get $twin reason]
  if {[string match clkbuf* $name] || [string match sram_clock* $name]} {
    set reason clock
  } elseif {[string match ICG* $master_name]} {
    set reason {clock gate}
  } elseif {[$inst isDoNotTouch] || [string match port_buffer_* $name]} {
    set reason {dont touch}
  } elseif {$reason eq ""} {
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} {
        set reason clock
        break
      }
    }
  }
  if {$reason ne ""} {
    dict incr skipped $reason
    continue
  }
  lappend candidates [list $cell $inst [dict get $twin name] [dict get $twin lvt] [dict get $twin slvt]]
}
puts "Vt recovery: [llength $candidates] candidates of [dict get $before slvt] SLVT cells, setup margin $margin ps"
dict for {reason count} $skipped {
  puts [format "  left out, %-16s %6d" $reason $count]
}

# swaps, from the most slack down
# Each swap is timed at once and taken back if the worst setup slack at either
# corner falls below the margin, if hold falls below the hold margin, or if it
# breaks a slew or capacitance limit. Swaps use up the slack of the paths they share, so the order is
# renewed every round, and a cell already below the margin is not tried.
set hold_floor [expr {min($::env(HOLD_SLACK_MARGIN), [worst_slack -min])}]
set round_size 1000
set pending $candidates
set swapped 0
set kept 0
set round 0
set swap_start [clock seconds]
while {[llength $pending] > 0} {
  incr round
  set ordered {}
  foreach candidate $pending {
    set slack [cell_slack [lindex $candidate 0]]
    if {$slack < $margin} {
      incr kept
      continue
    }
    lappend ordered [list {*}[lrange $candidate 0 4] $slack]
  }
  set ordered [lsort -real -decreasing -index 5 $ordered]
  set pending [lrange $ordered $round_size end]

  foreach candidate [lrange $ordered 0 [expr {$round_size - 1}]] {
    lassign $candidate cell inst lvt_name lvt slvt
    replace_cell $cell $lvt
    if {[[$inst getMaster] getName] ne $lvt_name} {
      error "[$inst getName] is still [[$inst getMaster] getName] after the swap to $lvt_name"
    }
    if {[worst_slack -max] < $margin
        || [worst_slack -min] < $hold_floor
        || [sta::endpoint_violation_count min] > [dict get $before hold_violations]
        || [sta::max_slew_violation_count] > [dict get $before slew]
        || [sta::max_capacitance_violation_count] > [dict get $before capacitance]} {
      replace_cell $cell $slvt
      incr kept
    } else {
      incr swapped
    }
  }
  puts [format "Vt recovery round %d: %d swapped, %d kept, %d to go, worst setup slack %.2f ps, %d s" \
    $round $swapped $kept [llength $pending] [worst_slack -max] [expr {[clock seconds] - $swap_start}]]
}

set after [vt_figures]
if {[dict get $after slvt] != [dict get $before slvt] - $swapped} {
  error "[dict get $after slvt] SLVT cells in the database after $swapped swaps from [dict get $before slvt]"
}

# before and after
proc share {figures} {
  format "%d (%.1f%%)" [dict get $figures slvt] [expr {100.0 * [dict get $figures slvt] / [dict get $figures cells]}]
}
puts ""
puts [format "%-34s %16s %16s" "Vt recovery" before after]
puts [format "%-34s %16s %16s" "SLVT standard cells" [share $before] [share $after]]
puts [format "%-34s %16d %16d" "standard cells" [dict get $before cells] [dict get $after cells]]
foreach corner [sta::corners] {
  set name [$corner name]
  puts [format "%-34s %16.1f %16.1f" "leakage at $name, uW" \
    [expr {1e6 * [dict get $before leakage_$name]}] [expr {1e6 * [dict get $after leakage_$name]}]]
  puts [format "%-34s %16.1f %16.1f" "  standard cells, uW" \
    [expr {1e6 * [dict get $before cell_leakage_$name]}] [expr {1e6 * [dict get $after cell_leakage_$name]}]]
}
foreach corner [sta::corners] {
  set name [$corner name]
  puts [format "%-34s %16.2f %16.2f" "worst setup slack at $name, ps" \
    [dict get $before setup_$name] [dict get $after setup_$name]]
  puts [format "%-34s %16.2f %16.2f" "worst hold slack at $name, ps" \
    [dict get $before hold_$name] [dict get $after hold_$name]]
}
puts [format "%-34s %16d %16d" "hold violations" [dict get $before hold_violations] [dict get $after hold_violations]]
puts [format "%-34s %16d %16d" "max slew violations" [dict get $before slew] [dict get $after slew]]
puts [format "%-34s %16d %16d" "max capacitance violations" [dict get $before capacitance] [dict get $after capacitance]]
puts ""
puts "Vt recovery: $swapped cells to LVT in $round rounds, [expr {[clock seconds] - $swap_start}] s of swaps,\
  [expr {[clock seconds] - $start}] s in all"

# the stage fails on any loss
set failures {}
foreach corner [sta::corners] {
  set name [$corner name]
  if {[dict get $after setup_$name] < $margin} {
    lappend failures [format "worst setup slack at %s is %.2f ps, below the margin of %s ps" \
      $name [dict get $after setup_$name] $margin]
  }
  if {[dict get $after hold_$name] < min($::env(HOLD_SLACK_MARGIN), [dict get $before hold_$name])} {
    lappend failures [format "worst hold slack at %s fell to %.2f ps" $name [dict get $after hold_$name]]
  }
}
foreach {key label} {hold_violations hold slew {max slew} capacitance {max capacitance}} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend failures "$label violations rose from [dict get $before $key] to [dict get $after $key]"
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Vt recovery failed: $failure"
  }
  error "Vt recovery failed, no database written"
}

orfs_write_db $output
if {![file exists $output]} {
  error "no database written at $output"
}
