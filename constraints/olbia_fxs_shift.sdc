# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The slot buffer macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODE
# Shift mode holds the scan enable high, so every chain shifts.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk apb_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# CORE_CLK: SCAN CHAINS 0 TO 14
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# CORE_CLK: FUNCTIONAL PORTS
set core_in [get_ports {cl_valid cl_client* cl_count* cl_data* pcs_req* mgmt_valid mgmt_instance* mgmt_channel mgmt_data*}]
set core_out [get_ports {cl_ready* pcs_data* pcs_count* mgmt_ready}]
set_input_delay {*}$core_outside -max 3000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 3000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# APB_CLK: SCAN CHAIN 15
set_input_delay {*}$apb_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# APB_CLK: FUNCTIONAL PORTS
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 3000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 3000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# RESETS
# Both resets are asserted asynchronously and reach only their reset
# synchronizers. The bound keeps the assertion within one core period, and
# hold has no meaning for an asynchronous edge.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}] 1000
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# CROSSINGS BETWEEN CORE_CLK AND APB_CLK
# The two clocks stay asynchronous in shift mode. Chains never cross between
# them, and the functional crossings keep the bound of functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk] 1000
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# The same bound in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk] 1000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
