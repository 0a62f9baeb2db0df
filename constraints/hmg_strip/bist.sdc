# memory test runs at speed with scan off
set_case_analysis 0 [get_ports test_mode]
# shift is off, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# the march engine owns the row store through the bist port
set_case_analysis 1 [get_pins */A_BIST_EN]
# the pipeline leaves the functional port idle while the march engine owns it
set_case_analysis 0 [get_pins */A_MEN]
