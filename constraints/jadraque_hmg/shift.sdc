# test mode takes rst_n as every reset and opens the clamps, so shift passes the partitions
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
