# gatesyn script: the tile register cache at the SS corner
# Usage: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC NUM_BANKS THREADS

lassign $argv out_dir file_list sdc num_banks threads
set_thread_count $threads

# LVT is the base library and sets the units, SLVT follows, the SRAM macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# cells the flow bars, and registers without a scan twin
# Every flop must become an SDFH scan flop after the floorplan, and SDFH has
# only QN. DFFHQx4 has Q alone, so we bar it rather than add inverters then.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers as written
# Sign-off follows the RTL register by register, so no register is dropped,
# joined or inverted, even where it is constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# sources
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
read_rtl -top trc -parameter NUM_BANKS=$num_banks {*}$files

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# The port budgets count from the mean clock arrival at the registers, so the
# tree's delay cancels at the ports as it does between registers.
set_clock_latency 0 [all_clocks]

# build
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/trc.v
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries "\n"]
close $channel
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 50 -group_path_count 10 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt
