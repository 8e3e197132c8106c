# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# MODE
# Scan shift is off in functional mode, which also opens every clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# PORT DRIVERS AND LOADS
# The hand-off timing models are written without the drivers, which a model would count into every arc.
if {![info exists ::hand_off_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# CLK: LOAD PORT
set load_inputs [get_ports {ld_valid ld_tile[*] ld_row[*] ld_data[*]}]
set_input_delay {*}$core -max 590 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max 590 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# CLK: STORE PORT
set store_outputs [get_ports {st_valid st_tile[*] st_row[*] st_data[*]}]
set_input_delay {*}$core -max 590 [get_ports st_ready]
set_input_delay {*}$core -min 0 [get_ports st_ready]
set_output_delay {*}$core -max 590 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# CLK: ISSUE PORT
set issue_inputs [get_ports {op_valid op_code[*] op_tile[*] op_src_a[*] op_src_b[*] op_sign_a op_sign_b op_id[*]}]
set_input_delay {*}$core -max 410 $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max 410 [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# CLK: COMPLETION PORT
set completion_outputs [get_ports {cmp_valid cmp_id[*] cmp_error}]
set_input_delay {*}$core -max 410 [get_ports cmp_ready]
set_input_delay {*}$core -min 0 [get_ports cmp_ready]
set_output_delay {*}$core -max 410 $completion_outputs
set_output_delay {*}$core -min 0 $completion_outputs

# CFG_CLK: REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$config -max 2500 $register_inputs
set_input_delay {*}$config -min 0 $register_inputs
set_output_delay {*}$config -max 2500 $register_outputs
set_output_delay {*}$config -min 0 $register_outputs

# RESETS
# rst_n and cfg_rst_n change at any time and feed only the first stage of their own two-flop synchronizers.
# Half a core period bounds the wire from the pin to that stage, and there is no hold check against an asynchronous edge.
set_max_delay 450 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLK TO CFG_CLK AND BACK
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or is data held steady by the
# status handshake until its synchronized acknowledge, so setup is bounded to one core period and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# CLK: SCAN CHAINS 0 TO 14
# The chains shift only with scan_en high. In functional mode scan_out still follows the last flop of each chain,
# so it keeps the issue port's budget on the same edge.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 410 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 410 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# CFG_CLK: SCAN CHAIN 15
set_input_delay {*}$config -max 2500 [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]
