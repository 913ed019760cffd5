# Strip timing view check

# Clocks
create_clock -name clk_core -period 937 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 1876 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads as the strip's constraints set them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Every port at the clock edge at the strip's clock port, so that each group's slack is what the strip
# itself leaves of the period, the same in flat timing and on the view
set core_outside [list -clock clk_core]
set core_ports [get_ports {core?_valid core?_done core?_dest* core?_addr* core?_data* spad_ready}]
set_input_delay 0 -clock clk_core $core_ports
set_output_delay 0 -clock clk_core [get_ports {core?_ready spad_valid spad_addr* spad_data*}]
set_input_delay 0 -clock clk_fabric [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay 0 -clock clk_fabric [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Crossings between the two clocks are bounded inside the strip and are no port timing
set_clock_groups -asynchronous -group clk_core -group clk_fabric
