# Reference of the core clock on a register that the netlist does not have
0,/-reference_pin \[get_pins {[^}]*}\]/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_reg_bridge_core.no_such_register\/CLK}]/
