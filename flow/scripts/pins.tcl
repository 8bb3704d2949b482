# Pin placement by interface
source $::env(TRC_SCRIPTS)/plan.tcl

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# ports of each group in order, buses by bit
proc group_ports {patterns} {
  upvar 1 unplaced unplaced
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach name $unplaced {
      regsub {\[[0-9]+\]$} $name {} base
      if {[string match $pattern $base]} {
        lappend matched [list [bit_index $name] $name]
      }
    }
    if {$matched eq {}} {
      utl::error FLW 911 "No port left for pattern $pattern."
    }
    foreach entry [lsort -integer -index 0 $matched] {
      set name [lindex $entry 1]
      lappend ports $name
      set unplaced [lsearch -all -inline -not -exact $unplaced $name]
    }
  }
  return $ports
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}

# West edge, north to south, in the order of the units behind it: the fill
# path in the upper half, request, replay and dispatch beside the tags at
# mid-height, and the spill port beside the writeback buffer below.
set west [concat \
  [group_ports {l2_req_valid l2_req_ready l2_req_addr l2_fill_valid l2_fill_ready l2_fill_err l2_fill_data}] \
  [group_ports {req_valid req_ready req_a_name req_a_slot req_a_row req_b_name req_b_slot req_b_row}] \
  [group_ports {req_c_name req_c_slot req_c_row req_w_name req_w_slot req_w_row rsp_valid rsp_hit}] \
  [group_ports {dsp_valid dsp_ready dsp_name dsp_rsp_valid dsp_rsp_slot dsp_rel_valid dsp_rel_slot}] \
  [group_ports {l2_spill_valid l2_spill_ready l2_spill_last l2_spill_err l2_spill_addr l2_spill_data}]]

# East edge, north to south: rows A and B, the result input in the middle
# where its bus enters the middle channel, then row C.
set east [concat \
  [group_ports {eng_a_valid eng_a_row eng_a_uerr eng_a_data}] \
  [group_ports {eng_b_valid eng_b_row eng_b_uerr eng_b_data}] \
  [group_ports {eng_res_valid eng_res_ready eng_res_err eng_res_data}] \
  [group_ports {eng_c_valid eng_c_row eng_c_uerr eng_c_data}]]

# South edge, west to east around the clock, which enters mid-south
set south_before [concat \
  [group_ports {scan_in}] \
  [group_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}] \
  [group_ports {pclk presetn}]]
set south_clock [group_ports {clk}]
set south_after [concat [group_ports {rst_n scan_en}] [group_ports {scan_out}]]

if {$unplaced ne {}} {
  utl::error FLW 912 "Ports without a place: $unplaced"
}

# west and east pins spread over the core height, M4 and M6 in turn
foreach {edge ports x} [list west $west $die_x0 east $east $die_x1] {
  set step [expr {($core_y1 - $core_y0) / [llength $ports]}]
  set index 0
  foreach name $ports {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [expr {$core_y1 - ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "Pins: %d on the %s edge, %.3f um apart" [llength $ports] $edge $step]
}

# South pins on M5, four tracks apart, with two free places on each side of
# the clock
set south_step 0.192
set x [expr {$south_gap_x - ([llength $south_before] + 2) * $south_step}]
foreach name [concat $south_before {{} {}} $south_clock {{} {}} $south_after] {
  if {$name ne {}} {
    place_pin -pin_name $name -layer M5 -location [list $x $die_y0] -force_to_die_boundary
  }
  set x [expr {$x + $south_step}]
}
puts [format "Pins: clock at x %.3f on the south edge" $south_gap_x]
