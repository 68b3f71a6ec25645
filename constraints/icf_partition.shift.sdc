# clocks
create_clock -name clk -period 10000 [get_ports clk]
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
# shift mode holds the scan enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers
# as in the functional mode; left out when the timing views are written
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell AND2x4_ASAP7_75t_R -pin Y [get_ports {rst_n fetch_req_valid fetch_req_addr[*]}]
    set_driving_cell -lib_cell AND2x4_ASAP7_75t_R -pin Y [get_ports {miss_ready fill_* ctl_sleep ctl_bist_start scan_in[*]}]
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
}

# loads
set_load 4 [get_ports {fetch_req_ready fetch_rsp_*}]
set_load 6 [get_ports {miss_valid miss_line[*] ctl_idle ctl_bist_done ctl_bist_fail ctl_parity_error scan_out[*]}]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains
# the top shifts from and to its own registers in the spine, so each side gets a third of the period
set_input_delay {*}$outside -max 3300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# they keep their functional budgets, which the shift period easily covers
set_input_delay {*}$outside -max 320 [get_ports {fetch_req_valid fetch_req_addr[*]}]
set_input_delay {*}$outside -min 15 [get_ports {fetch_req_valid fetch_req_addr[*]}]
set_output_delay {*}$outside -max 320 [get_ports {fetch_req_ready fetch_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {fetch_req_ready fetch_rsp_*}]
set_input_delay {*}$outside -max 450 [get_ports {fill_*}]
set_input_delay {*}$outside -min 40 [get_ports {fill_*}]
set_input_delay {*}$outside -max 200 [get_ports miss_ready]
set_input_delay {*}$outside -min 40 [get_ports miss_ready]
set_output_delay {*}$outside -max 400 [get_ports {miss_valid miss_line[*]}]
set_output_delay {*}$outside -min 0 [get_ports {miss_valid miss_line[*]}]
set_input_delay {*}$outside -max 300 [get_ports {rst_n ctl_sleep ctl_bist_start}]
set_input_delay {*}$outside -min 40 [get_ports {rst_n ctl_sleep ctl_bist_start}]
set_output_delay {*}$outside -max 400 [get_ports {ctl_idle ctl_bist_done ctl_bist_fail ctl_parity_error}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_idle ctl_bist_done ctl_bist_fail ctl_parity_error}]
