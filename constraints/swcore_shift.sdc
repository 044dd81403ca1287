set core_period 40.0
source constraints/swcore_common.sdc

# test_mode is held high for scan, while scan_en toggles between shift and capture and stays free
set_case_analysis 1 [get_ports test_mode]
