# First global placement and the scan chains stitched by its locations
# The flow skips this placement once the pins are placed, so we run it here,
# before the ports get their buffers.
log_cmd global_placement -skip_io -density [place_density_with_lb_addon]

set scan_stitch $::env(TRC_SCRIPTS)/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  log_cmd source $scan_stitch
} else {
  utl::warn FLW 922 "No $scan_stitch yet: the scan chains stay open."
}
