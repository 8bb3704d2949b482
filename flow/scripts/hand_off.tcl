# Hand-off database, DEF, netlist and parasitics of the last routed stage
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(HAND_OFF_ODB)
set out $::env(TRC_OUT)

# database and DEF before extraction, which drops the router's patches
write_db $out/trc.odb
write_def $out/trc.def
write_verilog -remove_cells [find_physical_only_masters] $out/trc.v

source [file join [file dirname [info script]] cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/trc.spef
