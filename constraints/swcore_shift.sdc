set core_period 40.0
source constraints/swcore_common.sdc

# scan_en toggles between shift and capture and stays free, and now reaches the clock gates' test enables;
# test_mode has no load here after the ECO
