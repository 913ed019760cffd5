# Register bridge bound on a register that the netlist does not have
0,/u_reg_bridge_fabric\.bridge_addr\[0\]\$_DFFE_PP_/s/u_reg_bridge_fabric\.bridge_addr\[0\]\$_DFFE_PP_/u_reg_bridge_fabric.no_such_register/
