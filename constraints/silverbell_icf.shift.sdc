# clocks
# both clocks run at the tester's shift rate in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# shift mode
# the tester holds scan_en and test_mode high for the whole shift, so every chain shifts and the
# sequencer's outputs stay in the rail-on state.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
# every input is driven by a mid-size buffer of the neighbouring block and every output is loaded
# with 10 fF, the specification's chosen values (Drivers and loads).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# fetch ports
set outside [at_mean_arrival clk]
set fetch_inputs [get_ports {fetch*_req_valid fetch*_req_addr*}]
set fetch_outputs [get_ports {fetch*_req_ready fetch*_rsp_*}]
set_input_delay {*}$outside -max 235 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 235 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# l2 request and fill
set l2_inputs [get_ports {l2_req_credit l2_fill_*}]
set l2_outputs [get_ports {l2_req_valid l2_req_data*}]
set_input_delay {*}$outside -max 300 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 300 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# texture return bus
set tex_inputs [get_ports tex_in_*]
set tex_outputs [get_ports tex_out_*]
set_input_delay {*}$outside -max 330 $tex_inputs
set_input_delay {*}$outside -min 0 $tex_inputs
set_output_delay {*}$outside -max 330 $tex_outputs
set_output_delay {*}$outside -min 0 $tex_outputs

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
# chains 0 to 71 (the partitions' and the top's own clk chains) shift on clk, chain 72 on ring_clk.
# the tester's strobes leave 3 ns of the shift period at each side.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set_input_delay {*}$outside -max 3000 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 3000 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 3000 [get_ports {scan_in[72]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[72]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {scan_out[72]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[72]}]

# asynchronous inputs
# rst_n, ring_rst_n, pwr_sleep_req and pwr_rail_good each enter a two-flop synchronizer, so only the
# wire to its first flop is bounded, to less than a clk period so that the synchronizer stands by its pin.
set async_inputs [get_ports {rst_n ring_rst_n pwr_sleep_req pwr_rail_good}]
set_max_delay 600 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# test_mode holds the acknowledge low in this mode, so it has no path to bound.

# ring and clk crossing
# a ring access raises its request with the frame already held, and the clk side takes the frame two
# clk edges after the request's synchronizer first sees it; the bound of the frame into clk is
# those two periods less the uncertainty and a setup time. the answer is held while the acknowledge
# crosses back through two ring_clk flops, so the way into ring_clk is bounded well inside one ring
# period. hold is not checked on either way, since neither side samples the other's bus as it changes.
set_max_delay 1200 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the answer into ring_clk, within one ring period
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
