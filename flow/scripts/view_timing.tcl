# Port timing of a Liberty view against the routed block it stands for
source $::env(SCRIPTS_DIR)/util.tcl
set side $::env(VIEW_SIDE)
set corner $::env(CORNERS)
set suffix [dict get {slow ss fast ff} $corner]
set table $::env(VIEW_TABLE)
set failed 0

proc fail {key text} {
  puts "FAIL  $key: $text"
  set ::failed 1
}

proc finish {} {
  if {$::failed} {
    puts "view timing $::suffix: failed"
    exit 1
  }
  puts "view timing $::suffix: passed"
}

# worst slack of the paths through a port, empty where none is timed
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# the clock of the first path that reaches a port
proc port_clock {port} {
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    set clock ""
    while {$clock eq "" && [$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$paths next] tag] -> name] && [llength [get_clocks -quiet $name]]} {
        set clock $name
      }
    }
    $paths finish
    if {$clock ne ""} {
      return $clock
    }
  }
  return ""
}

# Each port is timed against its clock's edge at the clock port, with no
# uncertainty, so that the figures are those that a model's arcs hold:
# setup and hold at an input, and the latest and earliest clock to output.
proc port_figures {port clock} {
  set period [get_property [get_clocks $clock] period]
  set name [get_full_name $port]
  set late [port_slack $port max]
  set early [port_slack $port min]
  if {[get_property $port direction] eq "input"} {
    set checks [list setup $late [expr {$late eq "" ? "" : $period - $late}] \
                     hold $early [expr {$early eq "" ? "" : -$early}]]
  } else {
    set checks [list late $late [expr {$late eq "" ? "" : $period - $late}] \
                     early $early $early]
  }
  set figures {}
  foreach {check slack value} $checks {
    if {$slack eq ""} {
      fail views/$::suffix/timed/$name/$check "no timed path"
      continue
    }
    dict set figures $check $value
  }
  return $figures
}

# Paths between two clocks are the block's own crossings, so each port is
# compared on its own clock alone.
proc own_clocks_only {} {
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from ne $to} {
        set_false_path -from $from -to $to
      }
    }
  }
}

proc zero_delay {port clock} {
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock [get_clocks $clock] $port
  } else {
    set_output_delay 0 -clock [get_clocks $clock] $port
  }
}

proc require {files} {
  foreach {key file} $files {
    if {![file readable $file]} {
      fail views/$::suffix/$key "no file $file"
    }
  }
  if {$::failed} {
    finish
  }
}

if {$side eq "block"} {
  # hand-off netlist, parasitics and the committed constraints
  set out $::env(TRC_OUT)
  require [list netlist $out/trc.v spef $out/trc_$suffix.spef]
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $out/trc.v
  link_design trc

  # The SDC is read before the tree is declared built, so its port budgets
  # count from the clock edge and can be replaced below.
  source $::env(VIEW_SDC)
  read_spef $out/trc_$suffix.spef
  set_propagated_clock [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  report_parasitic_annotation

  # ports and the clock of each, from the budgets
  report_worst_slack -max
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set ports {}
  foreach pattern $::env(VIEW_PORTS) {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      fail views/$suffix/port/$pattern "no port of the block matches"
    }
    foreach port $found {
      set name [get_full_name $port]
      if {[dict exists $clock_ports $name]} {
        continue
      }
      # The reset inputs have no clock, only a bound to their synchronizers.
      set clock [port_clock $port]
      if {$clock eq ""} {
        puts "note  views/$suffix/port/$name: no clock at the port, left out"
        continue
      }
      dict set ports $name $clock
    }
  }
  dict for {name clock} $ports {
    zero_delay [get_ports $name] $clock
  }
  own_clocks_only

  set channel [open $table w]
  foreach clock [all_clocks] {
    puts $channel [join [list clock [get_name $clock] [get_property $clock period]] \t]
  }
  dict for {name clock} $ports {
    set port [get_ports $name]
    dict for {check value} [port_figures $port $clock] {
      puts $channel [join [list port $name [get_property $port direction] $clock $check [format %.2f $value]] \t]
    }
  }

  # Clock arrival at the sinks, midway between early and late as the port
  # budgets take it: registers and SRAM clock pins apart, clock gates left out.
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    lappend sinks $pin registers
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          lappend sinks $pin macros
        }
      }
    }
  }
  set arrivals {}
  foreach {pin kind} $sinks {
    set gate 0
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    set clocks [get_property $pin clocks]
    if {$gate || ![llength $clocks]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    dict lappend arrivals "[get_name [lindex $clocks 0]] $kind" [expr {($late + $early) / 2.0}]
  }
  dict for {key values} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [join [list latency {*}$key [llength $values] \
      [format %.2f [tcl::mathfunc::min {*}$values]] [format %.2f $mean] \
      [format %.2f [tcl::mathfunc::max {*}$values]]] \t]
  }
  close $channel
  finish
  exit 0
}

# The view in a wrapper, with the clocks, drivers and loads of the block's
# session. The view holds the block's derated setup and hold but underated
# clock-to-output arcs, so the wrapper gets the 5% on cell delays that the
# top puts on every cell, and none on checks.
set view $::env(VIEW_LIB)
set block_table $::env(VIEW_BLOCK_TABLE)
require [list view $view lef $::env(VIEW_LEF) block $block_table]
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $view
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match *INVBUF_LVT* $lib]} {
    read_liberty $lib
  }
}

# wrapper with the view's ports, buses whole
set cell [lindex [get_lib_cells */trc] 0]
set widths {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} {
    continue
  }
  set name [get_name $pin]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [get_property $pin direction]
  if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
    dict set widths $name $index
  }
}
set wrapper [file rootname $table].v
set channel [open $wrapper w]
puts $channel "module trc_view ([join [dict keys $widths] {, }]);"
dict for {name top} $widths {
  set range [expr {$top >= 0 ? "\[$top:0\] " : ""}]
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  trc u_trc ([join [lmap name [dict keys $widths] {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design trc_view

set rows {}
set channel [open $block_table]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock {
      lassign $fields - name period
      create_clock -name $name -period $period [get_ports $name]
    }
    port {
      lappend rows [lrange $fields 1 end]
    }
  }
}
close $channel
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
own_clocks_only

set timed {}
set missing {}
foreach row $rows {
  lassign $row name direction clock check block
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    if {![dict exists $missing $name]} {
      fail views/$suffix/port/$name "the view has no such port"
    }
    dict set missing $name 1
    continue
  }
  if {![dict exists $timed $name]} {
    zero_delay $port $clock
    dict set timed $name {}
  }
}
# A view that is kinder than the block (less setup or hold, an earlier late
# or a later early output) would mislead the top, so beyond the tolerance
# that fails. A harsher view is only noted.
set tolerance $::env(VIEW_TOLERANCE_PS)
set kinder {setup -1 hold -1 late -1 early 1}
set channel [open $table w]
puts $channel [join {port direction clock check block_ps view_ps difference_ps} \t]
foreach row $rows {
  lassign $row name direction clock check block
  if {![dict exists $timed $name]} {
    continue
  }
  if {[dict get $timed $name] eq ""} {
    dict set timed $name [port_figures [get_ports $name] $clock]
  }
  if {![dict exists $timed $name $check]} {
    continue
  }
  set model [dict get $timed $name $check]
  set difference [expr {$model - $block}]
  puts $channel [join [list $name $direction $clock $check $block [format %.2f $model] [format %.2f $difference]] \t]
  set text "view [format %.1f $model] ps, block $block ps"
  if {[dict get $kinder $check] * $difference > $tolerance} {
    fail views/$suffix/$check/$name $text
  } elseif {abs($difference) > $tolerance} {
    puts "note  views/$suffix/$check/$name: harsher than the block, $text"
  }
}
close $channel
finish
