# vlsq functional mode

# core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register-port clock, asynchronous to clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Hold scan_en at 0, because the functional mode never shifts. The shift
# mode times the enable and its buffer tree, and layout repairs them at
# this mode's period with the case analysis taken off.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% each way, because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Budgets count from the mean clock arrival at the registers of each clock.
source /opt/signoff/sdc.tcl

# clk budgets
set core [at_mean_arrival clk]
set core_period 1176

# dispatch
set_input_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports {disp_valid disp_op*}]
set_input_delay {*}$core -min 0 [get_ports {disp_valid disp_op*}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports disp_ready]
set_output_delay {*}$core -min 0 [get_ports disp_ready]

# commit and flush
set commit_in [get_ports {commit_valid commit_id* commit_flush commit_flush_id*}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $commit_in
set_input_delay {*}$core -min 0 $commit_in

# scalar writeback
set writeback_in [get_ports {wb0_* wb1_*}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $writeback_in
set_input_delay {*}$core -min 0 $writeback_in

# index port
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports {idx_valid idx_data*}]
set_input_delay {*}$core -min 0 [get_ports {idx_valid idx_data*}]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports idx_ready]
set_output_delay {*}$core -min 0 [get_ports idx_ready]

# squash and safe boundary
set squash_out [get_ports {squash_valid squash_id* squash_safe_valid squash_safe_id*}]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $squash_out
set_output_delay {*}$core -min 0 $squash_out

# L1 bank ports
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports l1_credit*]
set_input_delay {*}$core -min 0 [get_ports l1_credit*]
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports l1_req*]
set_output_delay {*}$core -min 0 [get_ports l1_req*]

# scan enable and chains 0 to 7
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# reg_clk budgets
set register_port [at_mean_arrival reg_clk]
set register_period 5000

# register port
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_port -max [expr {0.50 * $register_period}] $register_in
set_input_delay {*}$register_port -min 0 $register_in
set register_out [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -max [expr {0.50 * $register_period}] $register_out
set_output_delay {*}$register_port -min 0 $register_out

# scan chain 8
set_input_delay {*}$register_port -max [expr {0.40 * $register_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_port -max [expr {0.40 * $register_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[8]}]

# Crossings and raw resets are bounded to one core period, well inside the two
# destination cycles that each synchronizer takes, and carry no hold check.
set crossing_bound 1176

# Bound rst_n into its synchronizer, because the system asserts it asynchronously.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset_sync.meta*/D}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.meta*/D}]

# Bound reg_rst_n into its synchronizer, because the system asserts it asynchronously.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_pins {u_reg_reset_sync.meta*/D}]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_pins {u_reg_reset_sync.meta*/D}]

# Bound the request level into its clk synchronizer, since reg_clk is asynchronous to clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins {u_regs.u_request_sync.meta*/D}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_regs.u_request_sync.meta*/D}]

# Bound the acknowledge level into its reg_clk synchronizer, since clk is asynchronous to reg_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_regs.u_ack_sync.meta*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_regs.u_ack_sync.meta*/D}]

# Bound the register side's synchronized acknowledge into its clk echo synchronizer, since
# reg_clk is asynchronous to clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins {u_regs.u_ack_echo_sync.meta*/D}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_regs.u_ack_echo_sync.meta*/D}]

# Bound the held command into the clk domain. It is loaded only while the request
# level is low and read only while the synchronized level is high, so hold is not checked.
set request_data [get_cells {u_regs.command_write* u_regs.command_addr* u_regs.command_enable*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]

# Bound the read data into the reg_clk domain. It is loaded on the edge that raises
# the acknowledge level, never in a core reset and after one only once the echoed
# acknowledge is low, and sampled only once the synchronized level is high, so hold
# is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_regs.read_data*}] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells {u_regs.read_data*}] -to [get_clocks reg_clk]
