# Functional mode of the tile register cache (ps, fF)

# core clock
create_clock -name clk -period 900 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off times this mode with scan_en low. The flow leaves it free, so that
  # placement and hold repair also see the shift paths into the scan inputs.
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# issue queue: request, hit or replay, dispatch
set issue_inputs [get_ports -filter "direction == input" {req_* dsp_*}]
set issue_outputs [get_ports -filter "direction == output" {req_* rsp_* dsp_*}]
set_input_delay {*}$clk_arrival -max 360 $issue_inputs
set_input_delay {*}$clk_arrival -min 0 $issue_inputs
set_output_delay {*}$clk_arrival -max 315 $issue_outputs
set_output_delay {*}$clk_arrival -min 0 $issue_outputs

# L2 fill and spill
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$clk_arrival -max 450 $l2_inputs
set_input_delay {*}$clk_arrival -min 0 $l2_inputs
set_output_delay {*}$clk_arrival -max 450 $l2_outputs
set_output_delay {*}$clk_arrival -min 0 $l2_outputs

# engine rows and results
set engine_inputs [get_ports -filter "direction == input" eng_*]
set engine_outputs [get_ports -filter "direction == output" eng_*]
set_input_delay {*}$clk_arrival -max 405 $engine_inputs
set_input_delay {*}$clk_arrival -min 0 $engine_inputs
set_output_delay {*}$clk_arrival -max 405 $engine_outputs
set_output_delay {*}$clk_arrival -min 0 $engine_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_arrival -max 4000 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 4000 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# Scan chains 0 to 15 shift on clk and chain 16 on pclk. As in shift mode,
# the chain ends leave 30% of their clock's period to the outside.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_arrival -max 270 $clk_scan_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_scan_inputs
set_output_delay {*}$clk_arrival -max 270 $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_arrival -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$pclk_arrival -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {scan_out[16]}]

# scan enable in the flow
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$clk_arrival -max 270 [get_ports scan_en]
  set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
}

# asynchronous resets
# rst_n and presetn change at any time and each enters its own domain only
# through a two-flop synchronizer. We bound the wire to the first stage to one
# core period and drop the hold check, which means nothing for such an edge.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay 900 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# APB crossing between clk and pclk
# The request and its address and data cross into clk, the acknowledge and the
# read data into pclk, and the core reset status into pclk. Each side samples
# the other's level through a synchronizer and reads the held words only after
# that, so one core period bounds the skew between a level and its words.
# Hold across the two clocks has no meaning.
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
