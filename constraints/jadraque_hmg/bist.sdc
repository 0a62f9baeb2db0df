# memory test runs at speed with scan off; the partitions' views carry the arcs of both sram ports
set_case_analysis 0 [get_ports test_mode]
# shift is off, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# scan ports carry data only in shift, where test_mode opens the clamps and the shift mode times them
set_false_path -from [get_ports {scan_in[*]}]
# likewise, the tester strobes the chain ends only while shifting
set_false_path -to [get_ports {scan_out[*]}]
