# Constraints of one mode as sign-off reads them, for the integrator
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set out $::env(TRC_OUT)
read_db $out/trc.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/trc_[dict get {slow ss fast ff} $corner].spef
}

# Both corners are loaded, so the port budgets' reference register is the
# one nearest the mean clock arrival at either corner. write_sdc then names
# it, and the file no longer needs the sign-off helper that chose it.
set ::clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -digits 3 $out/trc_$::env(MODE).sdc
