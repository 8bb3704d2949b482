# First global placement and the scan chains stitched by its locations
# The flow skips this placement once the pins are placed, so we run it here,
# before the ports get their buffers.
source $::env(TRC_SCRIPTS)/plan.tcl

# The middle channel carries the east-west buses over the bank span as well
# as the banks' row logic, so global placement holds its cells below the
# density that it aims at elsewhere. The cap goes again before the cells are
# legalized, since the detailed placer counts it as a blockage.
set channel_y0 [expr {$core_y0 + $data_height}]
set channel_y1 [expr {$core_y1 - $data_height}]
set channel_density 40
log_cmd create_blockage -region [list $banks_x0 $channel_y0 [expr {$banks_x0 + $row_width}] $channel_y1] \
  -max_density $channel_density

log_cmd global_placement -skip_io -density [place_density_with_lb_addon]

set scan_stitch $::env(TRC_SCRIPTS)/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  log_cmd source $scan_stitch
} else {
  utl::warn FLW 922 "No $scan_stitch yet: the scan chains stay open."
}
