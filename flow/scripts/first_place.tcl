# Scan chains stitched by location after the first global placement
set scan_stitch $::env(TRC_SCRIPTS)/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  log_cmd source $scan_stitch
} else {
  utl::warn FLW 922 "No $scan_stitch yet: the scan chains stay open."
}
