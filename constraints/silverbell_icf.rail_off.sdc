# clocks
create_clock -name clk -period 666.6 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional mode
# scan_en and test_mode are held low by the test controller whenever the chip runs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# partitions off
# with the switched rail down the clamps hold every partition output at its idle value, the input
# gates hold every partition input low and the partition clocks are stopped. that state is held in
# the sequencer's registers, not set at any port, so the mode is expressed on the partitions: their
# arcs are disabled, no path starts or ends in an unpowered partition, and the top's own logic
# (ring, texture bus, l2 port, sequencer and clamp enables) stays timed.
set_disable_timing [get_cells u_partition*]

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

# scan ports
# scan_en and test_mode are low in this mode, so the chains don't shift and the tester holds the scan
# ports still. they get half a period of their chain's clock on each side, so that no port is left
# without a delay. the paths to the scan outputs are false: they leave the clamps' enable, which
# opens or closes only with the rail, and the tester reads nothing from them in this mode. chains 0
# to 71 shift on clk, chain 72 on ring_clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 72} {incr chain} {
    lappend clk_scan_inputs "scan_in\[$chain\]"
    lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
set_input_delay {*}$outside -max 333 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 333 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 2500 [get_ports {scan_in[72]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[72]}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {scan_out[72]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[72]}]
set_false_path -to [get_ports scan_out*]
# with scan_en held low no scan flop takes its scan input, so the paths from the scan inputs are
# false as well, as in the functional mode
set_false_path -from [get_ports scan_in*]
# no path into a partition's scan inputs is captured either: the partition is off, and its input gates
# hold the pins low
set_false_path -to [get_pins u_partition*/scan_in*]

# asynchronous inputs
# rst_n, ring_rst_n, pwr_sleep_req and pwr_rail_good each enter a two-flop synchronizer, so only the
# wire to its first flop is bounded, to less than a clk period so that the synchronizer stands by its pin.
set async_inputs [get_ports {rst_n ring_rst_n pwr_sleep_req pwr_rail_good}]
set_max_delay 600 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# the power controller samples the acknowledge through its own synchronizer. it leaves a sequencer
# register and is bounded to one clk period, so the controller never sees a change later than the
# cycle after it is made.
set_max_delay 666 -ignore_clock_latency -to [get_ports pwr_sleep_ack]
set_false_path -hold -to [get_ports pwr_sleep_ack]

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
