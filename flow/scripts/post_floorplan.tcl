# Scan flops in place of plain ones, before the macros and rows are fixed
set scan_swap $::env(TRC_SCRIPTS)/scan_swap.tcl
if {[file exists $scan_swap]} {
  log_cmd source $scan_swap
} else {
  utl::warn FLW 921 "No $scan_swap yet: the flops stay without scan."
}
