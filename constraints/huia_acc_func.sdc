# Strip top, functional mode

# Core clock
create_clock -name clk_core -period 937 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock, asynchronous to the core clock
create_clock -name clk_fabric -period 1876 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Clock-path slew at every corner
set_max_transition -clock_path 90 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls at 0, because scan shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl

# Take the reference from the top's own registers, as the top run on the partitions' views does. Flat
# timing also reads the partitions' registers, and a reference pin inside a partition shares that
# partition's clock path, which would credit its ports with common-path pessimism that the top run
# cannot see.
proc top_reference { clock } {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 || ![string match */* [get_full_name [get_cells -of_objects [lindex $words [expr { $at + 1 }]]]]] } {
    return $words
  }
  set middles {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { ![string match */* [get_full_name [get_cells -of_objects $pin]]] } {
      lappend middles $pin [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }]
    }
  }
  set mean [expr { [tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles] }]
  set best ""
  dict for {pin middle} $middles {
    if { $best eq "" || abs($middle - $mean) < $best_gap } {
      set best $pin
      set best_gap [expr { abs($middle - $mean) }]
    }
  }
  return [list -clock $clock -reference_pin $best]
}
set core_outside [top_reference clk_core]
set fabric_outside [top_reference clk_fabric]

# Core ports
set core_inputs [get_ports {core?_valid core?_done core?_dest* core?_addr* core?_data*}]
set_input_delay {*}$core_outside -max 420 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 420 [get_ports core?_ready]
set_output_delay {*}$core_outside -min 0 [get_ports core?_ready]

# Scratchpad port
set_input_delay {*}$core_outside -max 375 [get_ports spad_ready]
set_input_delay {*}$core_outside -min 0 [get_ports spad_ready]
set spad_outputs [get_ports {spad_valid spad_addr* spad_data*}]
set_output_delay {*}$core_outside -max 375 $spad_outputs
set_output_delay {*}$core_outside -min 0 $spad_outputs

# Scan chains 0 to 21 on the core clock, half the period
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
                                 scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]
                                 scan_in[21]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                                  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
                                  scan_out[20] scan_out[21]}]
set_input_delay {*}$core_outside -max 469 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 469 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# The partitions' timing views keep a plain setup arc on scan_in (chains 0 to 19), but scan_en is held
# at 0 here, so these inputs reach no register in this mode. Shift timing is checked in its own mode; hold stays.
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                        scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                        scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
                                        scan_in[18] scan_in[19]}]

# The partitions' chains (0 to 19) end on their scan outputs, which the tester samples only in shift mode at 10 ns.
# Their views time them as data here, up to 600 um from the west edge; shift timing is checked in its mode.
set_false_path -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                      scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                      scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
                                      scan_out[18] scan_out[19]}]

# AHB-Lite port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric_outside -max 940 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 940 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan chain 22 on the fabric clock, half the period
set_input_delay {*}$fabric_outside -max 938 [get_ports {scan_in[22]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$fabric_outside -max 938 [get_ports {scan_out[22]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[22]}]

# Asynchronous resets
# rst_core_n is asynchronous. It reaches the clears of the core reset synchronizer and, through their
# outputs, the data input of the core reset tree register alone. Bound it by one core period, so that the
# tree register takes the assertion at the first or second clk_core edge after the fall.
set_max_delay 937 -ignore_clock_latency -from [get_ports rst_core_n]
# The hold check of rst_core_n is dropped, because the synchronizer takes it at any time.
set_false_path -hold -from [get_ports rst_core_n]
# rst_fabric_n is asynchronous. It reaches the clears of the fabric reset synchronizer and, through their
# outputs, the data input of the fabric reset tree register alone. Bound it by one fabric period, so that
# the tree register takes the assertion at the first or second clk_fabric edge after the fall.
set_max_delay 1876 -ignore_clock_latency -from [get_ports rst_fabric_n]
# The hold check of rst_fabric_n is dropped, because the synchronizer takes it at any time.
set_false_path -hold -from [get_ports rst_fabric_n]

# Register bridge, fabric to core
# The request crosses through a two-flop synchronizer, and the held address, write flag and data are
# sampled only after the synchronized request rises, so each path is bounded by one core period.
set fabric_launch [get_cells {u_reg_bridge_fabric.bridge_request* u_reg_bridge_fabric.bridge_addr*
                              u_reg_bridge_fabric.bridge_write* u_reg_bridge_fabric.bridge_wdata*}]
set_max_delay 937 -ignore_clock_latency -from $fabric_launch -to [get_clocks clk_core]
# The core side samples these flops at any phase of its clock, so they have no hold check.
set_false_path -hold -from $fabric_launch -to [get_clocks clk_core]

# Register bridge, core to fabric
# Acknowledge and core activity cross through two-flop synchronizers, and the held read data is
# sampled only after the synchronized acknowledge rises, so each path is bounded by one core period.
set core_launch [get_cells {u_reg_bridge_core.bridge_acknowledge* u_reg_bridge_core.bridge_core_active*
                            u_reg_bridge_core.bridge_rdata*}]
set_max_delay 937 -ignore_clock_latency -from $core_launch -to [get_clocks clk_fabric]
# The fabric side samples these flops at any phase of its clock, so they have no hold check.
set_false_path -hold -from $core_launch -to [get_clocks clk_fabric]
