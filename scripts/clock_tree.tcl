# Clock arrival at every clock sink of the hand-off database, for the clock
# tree check (scripts/check_clock.py): registers, SRAM clock pins and clock
# gates, on the routed extraction: the late arrival, which the slow corner
# sets, and the early one, which the fast corner sets.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TRC_CLOCK_STAGE)
load_design $stage.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(TRC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$stage.spef

set block [ord::get_db_block]
set out $::env(TRC_CLOCK_FILE)
file mkdir [file dirname $out]

proc is_register {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}

# Registers at the functional ports: those that an input port reaches, and
# those that reach an output port, through logic alone (timed paths). Clocks, resets and
# scan ports are left out.
set skipped {clk pclk rst_n presetn scan_en}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $skipped && ![string match scan_in* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_cells [dict create]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

proc clocks_registers {net} {
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [is_register [[$load getInst] getMaster]]} {
      return 1
    }
  }
  return 0
}

# Walk from a sink up through the tree's buffers, inverters and clock gates to
# the clock port. The register level is the first net on the way that clocks
# registers, directly or through one buffer: 0 at a register's own leaf net,
# 1 where a sink hangs beside a leaf buffer of registers. Clock gates on the
# way are counted.
proc trace_up {iterm} {
  set register_level -1
  set gates 0
  set net [$iterm getNet]
  for {set level 0} {$level < 60} {incr level} {
    if {$net eq "NULL"} {
      return [list "" $register_level $level $gates]
    }
    if {$register_level < 0} {
      if {[clocks_registers $net]} {
        set register_level $level
      } else {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [clocks_registers [$output getNet]]} {
              set register_level $level
            }
          }
        }
      }
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [list [[lindex $ports 0] getName] $register_level $level $gates]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq {}} {
      return [list "" $register_level $level $gates]
    }
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr gates
    }
    set next NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return [list "" $register_level 60 $gates]
}

set channel [open $out w]
puts $channel "pin\tkind\tport_register\troot\tregister_level\tlevels\tgates\tarrival_ps\tarrival_fast_ps"
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[is_register $master]} {
    set kind register
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } else {
    continue
  }
  set clock_name [expr {$kind eq "macro" ? "clk" : "CLK"}]
  set iterm [$inst findITerm $clock_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts $channel "[string map {\\ {}} [$inst getName]]/$clock_name\t$kind\t0\t\t-1\t0\t0\tunclocked\tunclocked"
    continue
  }
  set name [$inst getName]
  set port [expr {[dict exists $port_cells [string map {\\ {}} $name]] ? 1 : 0}]
  lassign [trace_up $iterm] root register_level levels gates
  set pin [get_pins [string map {\\ {}} $name]/$clock_name]
  set arrivals {}
  foreach property {arrival_max_rise arrival_min_rise} {
    set arrival [get_property $pin $property]
    lappend arrivals [expr {[string is double -strict $arrival] ? [format %.2f $arrival] : "untimed"}]
  }
  puts $channel "[string map {\\ {}} $name]/$clock_name\t$kind\t$port\t$root\t$register_level\t$levels\t$gates\t[join $arrivals \t]"
  dict incr counts $kind
}
close $channel
puts "Clock sinks: $counts, [dict size $port_cells] port registers and cells, in $out"
