set core_period 8.51
set port_drivers 0
source constraints/swcore_common.sdc
