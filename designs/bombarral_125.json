{
  "top": "bombarral",
  "files": [
    "build/grade125/src/rtl/common/bombarral_pkg.sv",
    "build/grade125/src/rtl/common/synchronizer.sv",
    "build/grade125/src/rtl/common/reset_mux.sv",
    "build/grade125/src/rtl/common/reset_sync.sv",
    "build/grade125/src/rtl/common/clock_gate.sv",
    "build/grade125/src/rtl/common/clock_mux.sv",
    "build/grade125/src/rtl/swcore/round_robin.sv",
    "build/grade125/src/rtl/swcore/sram_512x64.sv",
    "build/grade125/src/rtl/swcore/sram_512x32.sv",
    "build/grade125/src/rtl/swcore/sram_256x16.sv",
    "build/grade125/src/rtl/swcore/bank.sv",
    "build/grade125/src/rtl/swcore/xbar.sv",
    "build/grade125/src/rtl/swcore/filter.sv",
    "build/grade125/src/rtl/swcore/free_list.sv",
    "build/grade125/src/rtl/swcore/descriptor_queue.sv",
    "build/grade125/src/rtl/swcore/bufmgr.sv",
    "build/grade125/src/rtl/swcore/mbist.sv",
    "build/grade125/src/rtl/swcore/swcore.sv",
    "build/grade125/src/rtl/port/gray_fifo.sv",
    "build/grade125/src/rtl/port/event_sync.sv",
    "build/grade125/src/rtl/port/port_time.sv",
    "build/grade125/src/rtl/port/rmii_rx.sv",
    "build/grade125/src/rtl/port/rx_fifo.sv",
    "build/grade125/src/rtl/port/rx_mac.sv",
    "build/grade125/src/rtl/port/tx_mac.sv",
    "build/grade125/src/rtl/port/tx_fifo.sv",
    "build/grade125/src/rtl/port/rmii_tx.sv",
    "build/grade125/src/rtl/port/port_unit.sv",
    "build/grade125/src/rtl/chip/pad_input.sv",
    "build/grade125/src/rtl/chip/pad_output.sv",
    "build/grade125/src/rtl/chip/pad_vdd.sv",
    "build/grade125/src/rtl/chip/pad_vss.sv",
    "build/grade125/src/rtl/chip/pad_iovdd.sv",
    "build/grade125/src/rtl/chip/pad_iovss.sv",
    "build/grade125/src/rtl/chip/reset_ctrl.sv",
    "build/grade125/src/rtl/chip/timebase.sv",
    "build/grade125/src/rtl/chip/spi_slave.sv",
    "build/grade125/src/rtl/chip/regs.sv",
    "build/grade125/src/rtl/chip/bombarral.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ref",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bombarral_tb",
    "files": [
      "build/grade125/src/model/bombarral_model.sv",
      "build/grade125/src/tb/bombarral_tb.sv"
    ],
    "inc": [
      "build/grade125/src"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_chip",
      "+test=reset_core",
      "+test=reset_rmii",
      "+test=spi",
      "+test=cut_through",
      "+test=forwarding",
      "+test=errors",
      "+test=bist",
      "+test=overload",
      "+test=ptp",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/grade125/src/model/bombarral_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "swcore"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
