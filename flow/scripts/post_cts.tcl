# SRAM clock pins join the register tree, then timing repair with the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# net at the root of a chain of buffers and inverters, or NULL behind a gate
proc clock_root {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return NULL
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net $input
  }
}

# leaf cells of the tree: buffers and inverters that drive register clock pins
# straight from the clock port, with no gate between
set leaves [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  set leaf [$driver getInst]
  if {![dict exists $leaves $leaf]} {
    set root [clock_root $net]
    dict set leaves $leaf [expr {$root eq "NULL" ? "" : [$root getName]}]
  }
}

# Each SRAM gets a copy of its nearest leaf cell, fed from that leaf's input
# and placed beside it, so its clock arrives with the registers around it.
# The copy drives the wire to the SRAM: placed at the SRAM's pin instead, it
# hung a long wire on the leaf's input and came 70 ps late at the fast corner.
set count 0
foreach entry $::trc_sram_clocks {
  lassign $entry sram root_name
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best NULL
  set best_distance 0
  dict for {leaf leaf_root} $leaves {
    if {$leaf_root ne $root_name} {
      continue
    }
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 941 "No leaf of the tree of $root_name for [$sram getName]."
  }

  set leaf_input NULL
  set leaf_output NULL
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set leaf_output [$iterm getNet]
    }
  }
  set master [$best getMaster]
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    set buffer [odb::dbInst_create $block $master "sram_clock_$count"]
    set net [odb::dbNet_create $block "sram_clock_net_$count"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $leaf_input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $pin connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    # An inverter's input has the other polarity, so the SRAM shares its output.
    $pin connect $leaf_output
  }
  incr count
}
puts "Clock: [llength $::trc_sram_clocks] SRAM clock pins joined to leaves of the register tree"
global_connect

# constraints with the built tree, so port budgets count from the mean arrival
set ::clock_tree_built 1
log_cmd estimate_parasitics -placement
log_cmd source $::env(TRC_SDC)
log_cmd estimate_parasitics -placement
report_clock_skew

repair_timing_helper
log_cmd detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
