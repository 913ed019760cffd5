# Accumulation slice, functional mode

# Core clock
create_clock -name clk_core -period 937 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Clock-path slew at every corner
set_max_transition -clock_path 90 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10%, because their Liberty exists at the typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Hold the test controls at 0, because scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Core port, 55% of the period outside
set core_inputs [get_ports {core_valid core_done core_dest* core_addr* core_data*}]
set_input_delay {*}$outside -max 515 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 515 [get_ports core_ready]
set_output_delay {*}$outside -min 0 [get_ports core_ready]

# Border links, 60%
set link_inputs [get_ports {west_in_valid west_in_token west_in_done west_in_addr* west_in_data* west_out_credit
                            east_in_valid east_in_token east_in_done east_in_addr* east_in_data* east_out_credit}]
set link_outputs [get_ports {west_out_valid west_out_token west_out_done west_out_addr* west_out_data* west_in_credit
                             east_out_valid east_out_token east_out_done east_out_addr* east_out_data* east_in_credit}]
set_input_delay {*}$outside -max 562 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 562 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Drain port, tokens and slot frees, 60%
set drain_inputs [get_ports {drain_req_* slot_free_*}]
set drain_outputs [get_ports {drain_rsp_* token_*}]
set_input_delay {*}$outside -max 562 $drain_inputs
set_input_delay {*}$outside -min 0 $drain_inputs
set_output_delay {*}$outside -max 562 $drain_outputs
set_output_delay {*}$outside -min 0 $drain_outputs

# Configuration and reset, 60%
set control_inputs [get_ports {cfg_enable rst_core}]
set_input_delay {*}$outside -max 562 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 562 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# Scan chains, 60%
set_input_delay {*}$outside -max 562 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 562 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
