# Load index of data_out's tables moved, as when the pin's own capacitance changes, with the same delays
s/index_2("1.44,11.52,92.16");/index_2("1.50,11.52,92.16");/
