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

# SRAM clocks ahead of the registers
# Each SRAM clock pin is fed from the register tree above its nearest leaf,
# through a short chain of buffers of its own, so that it leads the registers'
# mean arrival by TRC_SRAM_CLOCK_LEAD at the slow corner. The first buffer
# stands beside the tree cell that it taps, so the tree's nets gain no long
# wire (tapped at the SRAM's pin, a leaf's input came 70 ps late, run9). The
# last stands at the SRAM's pin and any other midway. Every feed below is
# timed on the placement, and each SRAM keeps the one that lands nearest the
# lead. Feeds from level 5 slowed the registers by 20 ps and are not offered.
set feeds {
  {0 {BUFx12f_ASAP7_75t_L}}
  {0 {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {1 {BUFx12f_ASAP7_75t_L}}
  {1 {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {2 {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {2 {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {3 {BUFx12f_ASAP7_75t_L}}
  {3 {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {3 {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {3 {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {4 {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {4 {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
  {4 {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}}
}

# tree cells from a leaf up to the port, buffers only
proc tree_path {leaf} {
  set path {}
  set cell $leaf
  while {$cell ne "NULL" && [regexp {^BUF} [[$cell getMaster] getName]]} {
    lappend path $cell
    set input [$cell findITerm A]
    set driver [driver_of [$input getNet]]
    set cell [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return $path
}

proc sram_feed {sram tap masters name} {
  set block [ord::get_db_block]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set pin_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [[$tap findITerm A] getNet]
  lassign [$tap getLocation] tap_x tap_y
  set stages [expr {max([llength $masters] - 1, 1)}]
  set cells {}
  set index 0
  foreach master_name $masters {
    set location [list [expr {$tap_x + ([lindex $pin_location 0] - $tap_x) * $index / $stages}] \
      [expr {$tap_y + ([lindex $pin_location 1] - $tap_y) * $index / $stages}]]
    set suffix [expr {$index == 0 ? "" : "_$index"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "$name$suffix"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net$suffix"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
    incr index
  }
  $pin disconnect
  $pin connect $net
  return $cells
}

proc sram_unfeed {sram cells} {
  [$sram findITerm clk] disconnect
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

proc register_mean_arrival {property} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# nearest leaf of its own clock for each SRAM
set paths [dict create]
foreach entry $::trc_sram_clocks {
  lassign $entry sram root_name
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  dict for {leaf leaf_root} $leaves {
    if {$leaf_root ne $root_name || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 941 "No leaf of the tree of $root_name for [$sram getName]."
  }
  dict set paths $sram [tree_path $best]
}

# every feed, timed on the placement
set ::clock_tree_built 1
source $::env(TRC_SDC)
set offsets [dict create]
for {set feed 0} {$feed < [llength $feeds]} {incr feed} {
  lassign [lindex $feeds $feed] level masters
  set trial [dict create]
  set index 0
  dict for {sram path} $paths {
    if {$level < [llength $path]} {
      dict set trial $sram [sram_feed $sram [lindex $path $level] $masters sram_clock_trial_$index]
    }
    incr index
  }
  estimate_parasitics -placement
  set mean [register_mean_arrival arrival_max_rise]
  set fast_mean [register_mean_arrival arrival_min_rise]
  dict for {sram cells} $trial {
    set pin [get_pins [string map {\\ {}} [$sram getName]]/clk]
    dict set offsets $sram $feed [list [expr {$mean - [get_property $pin arrival_max_rise]}] \
      [expr {$fast_mean - [get_property $pin arrival_min_rise]}]]
  }
  dict for {sram cells} $trial {
    sram_unfeed $sram $cells
  }
  puts [format "Clock: feed %d (level %d, %s) timed, register mean %.1f ps" $feed $level $masters $mean]
}

# the feed nearest the lead for each SRAM
# The feeds' wires keep their delay at the fast corner while the tree's cells
# speed up, so the lead there is only about a third of the slow one (run23).
# A feed whose fast lead would fall under 10 ps on the estimate pays for the
# shortfall twice.
proc feed_cost {lead fast_lead} {
  expr {abs($lead - $::env(TRC_SRAM_CLOCK_LEAD)) + 2.0 * max(0.0, 10.0 - $fast_lead)}
}
set count 0
dict for {sram path} $paths {
  set best -1
  dict for {feed leads} [dict get $offsets $sram] {
    if {$best < 0 || [feed_cost {*}$leads] < [feed_cost {*}[dict get $offsets $sram $best]]} {
      set best $feed
    }
  }
  lassign [lindex $feeds $best] level masters
  sram_feed $sram [lindex $path $level] $masters sram_clock_$count
  puts [format "Clock: %s fed at level %d through %s, leads the register mean by %.1f ps (slow) and %.1f ps (fast)" \
    [$sram getName] $level $masters {*}[dict get $offsets $sram $best]]
  incr count
}
puts "Clock: [llength $::trc_sram_clocks] SRAM clock pins fed from the register tree"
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
