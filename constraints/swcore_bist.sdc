set core_period 8.51
source constraints/swcore_common.sdc

# the memory test runs at speed with scan off, so only the scan paths drop out; test_mode has no load here
set_case_analysis 0 [get_ports scan_en]
