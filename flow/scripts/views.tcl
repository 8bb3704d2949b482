# Liberty view of one corner, and the LEF abstract with the slow one
# Only the corner named by CORNERS is loaded, since with several corners
# loaded every view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(TRC_OUT)
set corner $::env(CORNERS)
set suffix [dict get {slow ss fast ff} $corner]
read_db $out/trc.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints without the driving cell, which would count into every arc
# The mean clock arrival of the port budgets needs the parasitics, and the
# SDC's set_load is timed right only once they are read again.
set ::clock_tree_built 1
read_spef $out/trc_$suffix.spef
source $::env(VIEW_SDC)
read_spef $out/trc_$suffix.spef

# write_timing_model counts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name trc_$suffix -cell_name trc $out/trc_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/trc.lef
}
