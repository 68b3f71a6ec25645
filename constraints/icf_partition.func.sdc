# clocks
create_clock -name clk -period 666.6 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory macros have a typical view only, so they take 10% both ways
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]

# test pins
# the functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers
# every input but the clock comes from an input gate of the top, the clock from a buffer of the top's
# tree; the timing views are written with sdc_without_drivers set, because a driver would be counted
# into every arc of the view
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell AND2x4_ASAP7_75t_R -pin Y [get_ports {rst_n fetch_req_valid fetch_req_addr[*]}]
    set_driving_cell -lib_cell AND2x4_ASAP7_75t_R -pin Y [get_ports {miss_ready fill_* ctl_sleep ctl_bist_start scan_in[*]}]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
}

# loads
# fetch outputs drive a clamp gate in the always-on strip, the others a clamp gate and up to 20 um of spine wire
set_load 4 [get_ports {fetch_req_ready fetch_rsp_*}]
set_load 6 [get_ports {miss_valid miss_line[*] ctl_idle ctl_bist_done ctl_bist_fail ctl_parity_error scan_out[*]}]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fetch port, outer edge
set_input_delay {*}$outside -max 320 [get_ports {fetch_req_valid fetch_req_addr[*]}]
set_input_delay {*}$outside -min 15 [get_ports {fetch_req_valid fetch_req_addr[*]}]
set_output_delay {*}$outside -max 320 [get_ports {fetch_req_ready fetch_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {fetch_req_ready fetch_rsp_*}]

# fill port, spine edge
set_input_delay {*}$outside -max 450 [get_ports {fill_*}]
set_input_delay {*}$outside -min 40 [get_ports {fill_*}]

# miss port, spine edge
set_input_delay {*}$outside -max 200 [get_ports miss_ready]
set_input_delay {*}$outside -min 40 [get_ports miss_ready]
set_output_delay {*}$outside -max 400 [get_ports {miss_valid miss_line[*]}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_line[*]}]

# control and reset, spine edge
set_input_delay {*}$outside -max 300 [get_ports {rst_n ctl_sleep ctl_bist_start}]
set_input_delay {*}$outside -min 40 [get_ports {rst_n ctl_sleep ctl_bist_start}]
set_output_delay {*}$outside -max 400 [get_ports {ctl_idle ctl_bist_done ctl_bist_fail ctl_parity_error}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_idle ctl_bist_done ctl_bist_fail ctl_parity_error}]

# scan chains, spine edge
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
