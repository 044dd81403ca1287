set core_period 8.51
source constraints/swcore_common.sdc

# scan_en rests low outside test, so its paths are not functional; after the ECO test_mode has no load here
set_case_analysis 0 [get_ports scan_en]
