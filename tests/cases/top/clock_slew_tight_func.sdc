# Strip top with a tight clock-path slew

source constraints/huia_acc_func.sdc

# Limit the clock network to 40 ps, which every tree here exceeds at SS
set_max_transition -clock_path 40 [all_clocks]
