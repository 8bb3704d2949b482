# ECO on the routed database: setup and hold repair on extracted parasitics,
# with only the touched nets routed again

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# places and masters of the cells, and pin counts of the nets, before a repair
proc eco_record {} {
  set block [ord::get_db_block]
  set ::eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::eco_pins_before [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins_before [$net getName] [$net getITermCount]
  }
}

# Cells that the repair left alone are locked while the new and resized ones
# find legal places, so that few wires need routing again.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_before $name] \
        && [lindex [dict get $::eco_before $name] 2] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new, moved or resized cells, and nets that gained or lost pins,
# lose their wires and are routed again.
proc eco_reroute {drc_report} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] != [$net getITermCount]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# Extraction as sign-off makes it: OpenROAD reads the database's DEF and
# extracts it with the same rules and cut resistances. The constraints are
# read again on the new parasitics, because the port budgets count from the
# register nearest the mean clock arrival, and sign-off chooses that register
# on the wires.
proc eco_extract {spef} {
  set ::env(EXTRACT_DEF) [file rootname $spef].def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec {*}[auto_execok openroad] -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(TRC_SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
  file delete $::env(EXTRACT_DEF)
  read_spef $spef
  uplevel #0 [list source $::env(TRC_SDC)]
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# constraints with the built tree, timed on the final stage's layout
set ::clock_tree_built 1
eco_extract $::env(RESULTS_DIR)/7_0_eco.spef

eco_record

remove_fillers
global_route -start_incremental

# port buffers
# The repairs of earlier stages restructure input port nets: a port can
# drive logic beside its buffer, and hold repair turns port buffers into
# delay cells that no longer fit at the crowded edges, so legalization moves
# them up to 100 um inside (run19). The wire then hangs on the pin, and a
# timing view, which lumps it into the pin's capacitance, asked up to 12 ps
# less hold than the block. Each input whose loads are not one buffer within
# 10 um of its pin gets a buffer at the pin again, which the later repairs
# leave as it is.
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set port_net [get_nets -of_objects [get_ports [$bterm getName]]]
  set loads {}
  set near 0
  foreach pin [get_pins -of_objects $port_net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    lappend loads $pin
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y)}]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && $distance <= 10} {
      incr near
    }
  }
  if {[llength $loads] == 0 || ([llength $loads] == 1 && $near == 1)} {
    continue
  }
  puts "ECO: buffer for [llength $loads] loads of port [$bterm getName]"
  set buffer port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $port_net -load_pins $loads -location [list $x $y] \
    -buffer_name $buffer
  set_dont_touch [get_cells $buffer]
}

# Buffer removal is left out, since it takes port buffers as well.
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
repair_timing_helper -hold

# Hold buffers of the smallest drive can break the slew limit on long nets,
# so the electrical repair follows, and hold is checked once more after it.
# Its margins leave room for the new nets, which are timed on estimates until
# they are routed.
set ::env(SLEW_MARGIN) 10
set ::env(CAP_MARGIN) 10
repair_design_helper
repair_timing_helper -hold

# The hold buffers sit on shared stretches of the SRAM write-data paths and
# cost their long branches a few picoseconds, which a last setup pass wins
# back by sizing. Its nets are timed on estimates until they are routed
# again, and the routed ones came out 3 ps slower, so it keeps 10 ps in hand.
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper -setup

eco_legalize
eco_reroute $::env(REPORTS_DIR)/7_1_eco_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/7_1_eco.odb
eco_extract $::env(RESULTS_DIR)/7_1_eco.spef

# last round, on the routed extraction
# With sign-off's parasitics, and the constraints read again on them, the
# flow's timing of run19's layout was at most 0.9 ps kinder than sign-off's
# at any endpoint under 50 ps (signoff_run22). Setup repair runs once more
# with 5 ps in hand, which covers that and the 3 ps by which repaired nets
# came out slower once routed, and hold after it. The last hold pass can
# leave a new buffer over the slew or capacitance limit on a long net; the
# electrical repair mends those few. Only the changed nets are routed again.
remove_fillers
global_route -start_incremental
eco_record

set ::env(SETUP_SLACK_MARGIN) 5
repair_timing_helper -setup
repair_timing_helper -hold
repair_design_helper
eco_legalize
eco_reroute $::env(REPORTS_DIR)/7_eco_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
eco_extract $::env(RESULTS_DIR)/7_eco.spef

# electrical repair on the routed extraction
# Hold buffers of the smallest drive, and buffers that the electrical repair
# adds, can come out over the slew limit once routed, where the router takes
# a detour that the estimate did not see (0.41 ns against 0.32 on run19). The
# electrical repair reads the routed parasitics of every unchanged net, so it
# runs again on each new extraction, with 20% in hand for the nets that it
# adds, and setup and hold are repaired after it in the same round. Rounds
# go on until no limit is broken and no path misses, three at most.
proc eco_misses {} {
  set slew [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set setup [expr {[sta::worst_slack_cmd max] < 0}]
  set hold [expr {[sta::worst_slack_cmd min] < 0}]
  puts "ECO: $slew slew or capacitance violations, setup missed $setup, hold missed $hold"
  expr {$slew + $setup + $hold}
}

set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
for {set round 1} {$round <= 3 && [eco_misses] > 0} {incr round} {
  remove_fillers
  global_route -start_incremental
  eco_record
  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  eco_legalize
  eco_reroute $::env(REPORTS_DIR)/7_eco_drc.rpt
  orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
  eco_extract $::env(RESULTS_DIR)/7_eco.spef
}
eco_misses
