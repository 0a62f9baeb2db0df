# mission mode leaves scan off and the clock gates under their enables
set_case_analysis 0 [get_ports test_mode]
# shift is off, so every scan flop captures its functional input
set_case_analysis 0 [get_ports scan_en]
# the row store takes the pipeline's port, not the march engine's
set_case_analysis 0 [get_pins */A_BIST_EN]
# the march engine raises its memory enable only while it owns the port
set_case_analysis 0 [get_pins */A_BIST_MEN]
