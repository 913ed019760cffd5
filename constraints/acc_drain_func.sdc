# Drain, functional mode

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

# Derate the parameter table by 10%, because its Liberty exists at the typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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

# Scratchpad port, 50% of the period outside
set_input_delay {*}$outside -max 469 [get_ports spad_ready]
set_input_delay {*}$outside -min 0 [get_ports spad_ready]
set spad_outputs [get_ports {spad_valid spad_addr* spad_data*}]
set_output_delay {*}$outside -max 469 $spad_outputs
set_output_delay {*}$outside -min 0 $spad_outputs

# Grants and read requests, 60%
set grant_inputs [get_ports {grant_valid grant_slice* grant_slot* grant_group* grant_seq*}]
set grant_outputs [get_ports {grant_ready grant_free_* req_*}]
set_input_delay {*}$outside -max 562 $grant_inputs
set_input_delay {*}$outside -min 0 $grant_inputs
set_output_delay {*}$outside -max 562 $grant_outputs
set_output_delay {*}$outside -min 0 $grant_outputs

# Read responses, 60%
set response_inputs [get_ports {rsp_west_* rsp_east_*}]
set_input_delay {*}$outside -max 562 $response_inputs
set_input_delay {*}$outside -min 0 $response_inputs

# Link station, 60%
set link_inputs [get_ports {link_west_in_valid link_west_in_token link_west_in_done link_west_in_addr* link_west_in_data*
                            link_east_in_valid link_east_in_token link_east_in_done link_east_in_addr* link_east_in_data*
                            link_west_out_credit link_east_out_credit}]
set link_outputs [get_ports {link_west_out_valid link_west_out_token link_west_out_done link_west_out_addr* link_west_out_data*
                             link_east_out_valid link_east_out_token link_east_out_done link_east_out_addr* link_east_out_data*
                             link_west_in_credit link_east_in_credit}]
set_input_delay {*}$outside -max 562 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 562 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Table writes, configuration and reset, 60%
set control_inputs [get_ports {table_valid table_addr* table_data* cfg_relu cfg_spad_base* rst_core}]
set control_outputs [get_ports {table_ready cfg_idle}]
set_input_delay {*}$outside -max 562 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 562 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Scan chains, 60%
set_input_delay {*}$outside -max 562 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 562 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
