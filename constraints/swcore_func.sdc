set core_period 8.51
source constraints/swcore_common.sdc

# scan and test inputs rest low outside test, so their paths are not functional
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
