# Reports of the routed design for the CI gate
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TRC_GATE_STAGE)

# The ECO stage writes no constraints of its own and keeps the final ones.
set sdc_stage $stage
if {![file exists $::env(RESULTS_DIR)/$stage.sdc]} {
  set sdc_stage 6_final
}
load_design $stage.odb $sdc_stage.sdc

set out $::env(TRC_GATE_DIR)
file mkdir $out
file delete -force {*}[glob -nocomplain $out/*.txt $out/*.v]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# committed constraints with the built tree
# Names that match nothing are warned of while the file is read.
set ::clock_tree_built 1
tee -file $out/sdc.txt -quiet [list source $::env(TRC_SDC)]
set_propagated_clock [all_clocks]

# parasitics: extracted once routed, estimated before
# A routed stage is extracted as sign-off and the ECO extract it, from its
# DEF in a session of its own with the cut resistances, and the constraints
# are read again on the wires, since the port budgets count from the
# register nearest the mean clock arrival. The database's own extraction,
# without cut resistances and with the reference register chosen before any
# wires, read setup 10.9 ps worse than sign-off's method on run21.
if {[regexp {^(5_2_route|5_3|5_route|6_|7_)} $stage]} {
  set ::env(EXTRACT_DEF) $out/$stage.def
  set ::env(EXTRACT_SPEF) $out/$stage.spef
  write_def $::env(EXTRACT_DEF)
  exec {*}[auto_execok openroad] -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(TRC_SCRIPTS)/extract.tcl >@ stdout 2>@ stderr
  read_spef $out/$stage.spef
  file delete $out/$stage.def $out/$stage.spef
  source $::env(TRC_SDC)
  set_propagated_clock [all_clocks]
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# constraints and slack
check_setup -verbose > $out/check_setup.txt
report_worst_slack -max -digits 3 > $out/setup.txt
report_tns -max -digits 3 >> $out/setup.txt
report_worst_slack -min -digits 3 > $out/hold.txt
report_tns -min -digits 3 >> $out/hold.txt
report_checks -path_delay max -group_path_count 5 -format end > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $out/hold_paths.txt

# placement
tee -file $out/placement.txt -quiet {check_placement -verbose}

# macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
if {$grid <= 0} {
  set grid 1
}
set channel [open $out/macros.txt w]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts $channel "illegal $name status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts $channel "illegal $name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts $channel "illegal $name off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts $channel "illegal $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts $channel "macros [llength $macros]"
close $channel

# supplies: every supply pin on a supply net, and each grid joined
set channel [open $out/supply.txt w]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_pins
      if {$open_pins <= 20} {
        puts $channel "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $channel "unconnected supply pins $open_pins"
close $channel
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    tee -file $out/grid_[$net getName].txt -quiet [list check_power_grid -net [$net getName]]
  }
}

# signal nets without wires
set channel [open $out/unrouted.txt w]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts $channel "unrouted [$net getName]"
    }
  }
}
puts $channel "unrouted nets $unrouted"
close $channel

# routed netlist for the equivalence check
write_verilog -remove_cells [find_physical_only_masters] $out/trc_route.v

# Written last, so that a report set without it is known to be cut short.
set channel [open $out/complete.txt w]
puts $channel "complete"
close $channel
