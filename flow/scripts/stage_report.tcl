# Figures of a saved stage for the run records: slack at both corners,
# cells, area, utilization and the SLVT share

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)

# the ECO stage keeps the constraints of the final stage
set sdc $stage.sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
  set sdc 6_final.sdc
}
load_design $stage.odb $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing as the flow sees it after the tree
set routed [expr {[string match 5_* $stage] || [string match 6_* $stage]}]
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
  source $::env(TRC_SDC)
}
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {$routed} {
  # global routes are not kept in the database, so they are made again
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# cells without fill, taps and decaps
set physical [find_physical_only_masters]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] in $physical} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

puts "Figures of $stage"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "cell area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/$stage.setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} \
  > $::env(REPORTS_DIR)/$stage.setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/$stage.hold_ends.rpt
