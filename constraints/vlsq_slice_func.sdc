# vlsq_slice functional mode

# core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en at 0, because the functional mode never shifts. The shift
# mode times the enable and its buffer tree, and layout repairs them at
# this mode's period with the case analysis taken off.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Limit the output slew, so that repair sizes the port drivers; the top's
# long-leg wires start from these pins.
set_max_transition 80 [all_outputs]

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

# Budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set period 1176

# crossbar elements, kill and commit from the top
set crossbar_in [get_ports {elem_valid elem_store elem_seq* elem_index* elem_addr* elem_mask* kill_valid kill_seq* commit_seq*}]
set_input_delay {*}$core -max [expr {0.70 * $period}] $crossbar_in
set_input_delay {*}$core -min 0 $crossbar_in

# synchronized reset from the top
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# verdicts, buffer head and element credit to the top
set verdict_out [get_ports {verdict_valid verdict_seq* verdict_store verdict_wait oldest_valid oldest_seq* elem_credit}]
set_output_delay {*}$core -max [expr {0.70 * $period}] $verdict_out
set_output_delay {*}$core -min 0 $verdict_out

# L1 bank port
# The credit budget is 70% already, because the ECO brings the credit wires
# from the east end of the long leg; the slice registers them at its edge.
set_input_delay {*}$core -max [expr {0.70 * $period}] [get_ports l1_credit]
set_input_delay {*}$core -min 0 [get_ports l1_credit]
set l1_out [get_ports {l1_req_valid l1_req_data* l1_req_id*}]
set_output_delay {*}$core -max [expr {0.80 * $period}] $l1_out
set_output_delay {*}$core -min 0 $l1_out

# scan chains
set scan_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max [expr {0.50 * $period}] $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
