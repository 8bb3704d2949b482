# Static IR drop of each rail, fed at points on its M7 straps in a 30 um array
# The macros draw the requirements' estimates (all active), the cells their
# power at the default activity of the slow corner.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(IR_STAGE)
load_design $stage.odb $stage.sdc
source [file join [file dirname [info script]] cut_resistance.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set corner [lindex $::env(CORNERS) 0]
set supply [dict create VDD 0.63 VSS 0.0]
set pitch 30.0

# macro power, in watts
set macro_power [dict create fakeram_256x128 6e-3 fakeram_256x64 3e-3 fakeram7_64x256 4e-3 fakeram7_64x28 1e-3]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# Each rail's array is centred on the core, the second one moved by half a
# pitch in x and y, as the rails' bumps cannot share a place. Each point goes
# to the middle of the nearest strap that reaches it.
proc feed_array {low high pitch shift} {
  set count [expr {max(1, int(($high - $low) / $pitch))}]
  set first [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
  set points {}
  for {set index -1} {$index <= $count} {incr index} {
    set point [expr {$first + ($index + $shift) * $pitch}]
    if {$point >= $low && $point <= $high} {
      lappend points $point
    }
  }
  return $points
}

set m7 [$tech findLayer M7]
set shift 0.0
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
dict for {net_name volts} $supply {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7 && ![$box isVia] && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
          [expr {[$box getDX] / double($dbu)}]]
      }
    }
  }
  set file_name $::env(REPORTS_DIR)/$stage.$net_name.vsrc
  set sources [open $file_name w]
  set count 0
  foreach x [feed_array $core_x0 $core_x1 $pitch $shift] {
    foreach y [feed_array $core_y0 $core_y1 $pitch $shift] {
      set best {}
      foreach strap $straps {
        lassign $strap strap_x low high width
        if {$y < $low || $y > $high} {
          continue
        }
        if {$best eq {} || abs($strap_x - $x) < abs([lindex $best 0] - $x)} {
          set best $strap
        }
      }
      if {$best ne {}} {
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [lindex $best 0] $y [lindex $best 3] $volts]
        incr count
      }
    }
  }
  close $sources
  set shift 0.5
  puts "IR: $count feed points for $net_name"

  set_pdnsim_net_voltage -net $net_name -voltage $volts -corner $corner
  analyze_power_grid -net $net_name -corner $corner -vsrc $file_name \
    -voltage_file $::env(REPORTS_DIR)/$stage.$net_name.voltage.csv
}
