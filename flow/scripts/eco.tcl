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

# extraction of a written database, read back for timing
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# constraints with the built tree, timed on the final stage's extraction
# Extraction here would drop the router's patches, so it waits until the
# database is written.
set ::clock_tree_built 1
source $::env(TRC_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns

eco_record

remove_fillers
global_route -start_incremental

# port buffers
# The setup repairs of earlier stages can restructure an input port's net so
# that the port drives logic beside its buffer. Those loads get a buffer of
# their own again, placed at the port. Inverters and delay cells count as
# buffers here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set port_net [get_nets -of_objects [get_ports [$bterm getName]]]
  set loads {}
  foreach pin [get_pins -of_objects $port_net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {![regexp {^(BUF|HB|INV)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  puts "ECO: buffer for [llength $loads] loads of port [$bterm getName]"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $port_net -load_pins $loads -location [list $x $y] \
    -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
}

# Buffer removal is left out, since it takes port buffers as well.
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
repair_timing_helper -hold

# Hold buffers of the smallest drive can break the slew limit on long nets,
# so the electrical repair follows, and hold is checked once more after it.
# Its margins cover the sign-off extraction, whose rules give about 5% more
# capacitance than the flow's trimmed ones.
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

# Extraction before the database is written would drop the router's patches.
orfs_write_db $::env(RESULTS_DIR)/7_1_eco.odb
eco_extract $::env(RESULTS_DIR)/7_1_eco.spef

# electrical round
# The last hold pass can leave a new buffer over the slew or capacitance
# limit on a long net. On the routed extraction, the electrical repair mends
# those few, and only their nets are routed again.
remove_fillers
global_route -start_incremental
eco_record
repair_design_helper
eco_legalize
eco_reroute $::env(REPORTS_DIR)/7_eco_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
eco_extract $::env(RESULTS_DIR)/7_eco.spef
