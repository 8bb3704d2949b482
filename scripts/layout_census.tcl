# Census of a routed database: every instance with its master, threshold
# voltage and role, and for each cell of hold repair the endpoints that it
# serves, for scripts/layout_census.py. Hold slack is read at each corner on
# the stage's extraction, so that the corner that binds each endpoint shows.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TRC_CENSUS_STAGE)
load_design $stage.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(TRC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$stage.spef

set block [ord::get_db_block]
set out_dir $::env(TRC_CENSUS_DIR)
file mkdir $out_dir

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Role by the name that the flow's steps give a cell they add; the rest came
# from synthesis (its clock gates apart).
proc role_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[string match TAP_* $name] || [string match TAPCELL* $master]} { return tap }
  if {[string match FILLER* $name]} {
    return [expr {[string match DECAP* $master] ? "decap" : "filler"}]
  }
  if {[regexp {^(clkbuf_|clkload|sram_clock_|delaybuf_)} $name]} { return clock_buffer }
  if {[string match ICG* $master]} { return clock_gate }
  if {[string match hold* $name]} { return hold }
  if {[regexp {^(rebuffer|split|gate_clone|remap)} $name]} { return setup }
  if {[regexp {^(load_slew|wire|max_cap|max_length|fanout)} $name]} { return electrical }
  if {[regexp {^(input|output|port_buffer_)} $name]} { return port_buffer }
  if {[regexp {^(SDF|DFF)} $master]} { return register }
  return logic
}

proc vt_of {master} {
  if {[string match *_SL $master]} { return SLVT }
  if {[string match *_L $master]} { return LVT }
  if {[string match *_R $master]} { return RVT }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB[0-9]|INV)} [[$inst getMaster] getName]]
}

# Endpoint kinds that a hold cell feeds: down through repeaters to the first
# pin that is not a repeater's.
proc endpoint_kinds {inst} {
  set kinds [dict create]
  set todo [list $inst]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} { continue }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} { dict set kinds port 1 }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set cell [$load getInst]
        set master [$cell getMaster]
        if {[$master isBlock]} {
          dict set kinds sram 1
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
          set pin [[$load getMTerm] getName]
          dict set kinds [expr {$pin eq "SI" ? "scan" : ($pin eq "SE" ? "scan_enable" : "register")}] 1
        } elseif {[string match ICG* [$master getName]]} {
          dict set kinds clock_gate 1
        } elseif {[is_repeater $cell]} {
          lappend todo $cell
        } else {
          dict set kinds logic 1
        }
      }
    }
  }
  return [lsort [dict keys $kinds]]
}

# hold slack at each endpoint under 50 ps, at each corner
set hold_slack [dict create]
foreach corner [sta::corners] {
  set name [$corner name]
  foreach path [find_timing_paths -path_delay min -corner $name -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 50] {
    set pin [get_full_name [get_property $path endpoint]]
    dict set hold_slack $pin $name [get_property $path slack]
  }
}
set channel [open $out_dir/hold_endpoints.tsv w]
puts $channel "pin\tcorner\tslack_ps"
dict for {pin corners} $hold_slack {
  dict for {corner slack} $corners {
    puts $channel "[plain $pin]\t$corner\t[format %.2f $slack]"
  }
}
close $channel

set channel [open $out_dir/instances.tsv w]
puts $channel "instance\tmaster\tvt\trole\tarea_um2\tserves"
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set role [role_of $inst]
  set serves ""
  if {$role eq "hold"} {
    set serves [join [endpoint_kinds $inst] ,]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  puts $channel "[plain [$inst getName]]\t[$master getName]\t[vt_of [$master getName]]\t$role\t[format %.4f $area]\t$serves"
}
close $channel
puts "Census: [llength [$block getInsts]] instances, [dict size $hold_slack] hold endpoints under 50 ps, in $out_dir"
