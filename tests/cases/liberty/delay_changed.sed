# Clock-to-output delay of data_out 3 ps longer at the largest load
0,/"297.43,311.35,447.42"/s/"297.43,311.35,447.42"/"297.43,311.35,450.42"/
