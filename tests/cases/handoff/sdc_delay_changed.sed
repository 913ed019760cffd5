# Core inputs 10 ps later than the budget
0,/-max 420 \[get_ports/s/-max 420 \[get_ports/-max 430 [get_ports/
