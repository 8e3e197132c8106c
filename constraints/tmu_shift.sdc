# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# MODE
# Every scan flop takes its scan input, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# CLK: SCAN CHAINS 0 TO 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# CFG_CLK: SCAN CHAIN 15
set_input_delay {*}$config -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]

# CLK: FUNCTIONAL PORTS
# Port flops shift with the chains, so the outputs switch during shift. The functional budgets stay on them.
set core_inputs [get_ports {ld_valid ld_tile[*] ld_row[*] ld_data[*] st_ready op_valid op_code[*] op_tile[*] op_src_a[*] op_src_b[*] op_sign_a op_sign_b op_id[*] cmp_ready}]
set_input_delay {*}$core -max 590 [get_ports {ld_valid ld_tile[*] ld_row[*] ld_data[*] st_ready}]
set_input_delay {*}$core -max 410 [get_ports {op_valid op_code[*] op_tile[*] op_src_a[*] op_src_b[*] op_sign_a op_sign_b op_id[*] cmp_ready}]
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {ld_ready st_valid st_tile[*] st_row[*] st_data[*] op_ready cmp_valid cmp_id[*] cmp_error}]
set_output_delay {*}$core -max 590 [get_ports {ld_ready st_valid st_tile[*] st_row[*] st_data[*]}]
set_output_delay {*}$core -max 410 [get_ports {op_ready cmp_valid cmp_id[*] cmp_error}]
set_output_delay {*}$core -min 0 $core_outputs

# CFG_CLK: REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config -max 2500 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 2500 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# RESETS
# rst_n and cfg_rst_n change at any time and feed only the first stage of their own two-flop synchronizers.
# The functional bound stays, and there is no hold check against an asynchronous edge.
set_max_delay 450 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLK TO CFG_CLK AND BACK
# The chains never cross between the clocks, and the functional crossings keep their bound of one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
