# test mode opens the clock gates, so shift reaches every flop
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
