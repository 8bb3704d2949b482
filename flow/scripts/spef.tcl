# Parasitics of the hand-off database, one file for each sign-off corner
read_db $::env(TRC_OUT)/trc.odb
source [file join [file dirname [info script]] cut_resistance.tcl]

# ASAP7 has one set of extraction rules, and sign-off takes the derived
# technology's at every corner, so one extraction serves all three files.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SPEF_RULES)
foreach corner $::env(SPEF_CORNERS) {
  write_spef $::env(TRC_OUT)/trc_$corner.spef
}
