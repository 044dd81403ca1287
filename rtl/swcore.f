rtl/common/bombarral_pkg.sv
rtl/common/clock_gate.sv
rtl/swcore/round_robin.sv
rtl/swcore/sram_512x64.sv
rtl/swcore/sram_512x32.sv
rtl/swcore/sram_256x16.sv
rtl/swcore/bank.sv
rtl/swcore/xbar.sv
rtl/swcore/filter.sv
rtl/swcore/free_list.sv
rtl/swcore/descriptor_queue.sv
rtl/swcore/bufmgr.sv
rtl/swcore/mbist.sv
rtl/swcore/swcore.sv
