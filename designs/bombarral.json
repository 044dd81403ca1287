{
  "top": "bombarral",
  "files": [
    "build/src/rtl/common/bombarral_pkg.sv",
    "build/src/rtl/common/synchronizer.sv",
    "build/src/rtl/common/reset_mux.sv",
    "build/src/rtl/common/reset_sync.sv",
    "build/src/rtl/common/clock_gate.sv",
    "build/src/rtl/common/clock_mux.sv",
    "build/src/rtl/swcore/round_robin.sv",
    "build/src/rtl/swcore/sram_512x64.sv",
    "build/src/rtl/swcore/sram_512x32.sv",
    "build/src/rtl/swcore/sram_256x16.sv",
    "build/src/rtl/swcore/bank.sv",
    "build/src/rtl/swcore/xbar.sv",
    "build/src/rtl/swcore/filter.sv",
    "build/src/rtl/swcore/free_list.sv",
    "build/src/rtl/swcore/descriptor_queue.sv",
    "build/src/rtl/swcore/bufmgr.sv",
    "build/src/rtl/swcore/mbist.sv",
    "build/src/rtl/swcore/swcore.sv",
    "build/src/rtl/port/gray_fifo.sv",
    "build/src/rtl/port/event_sync.sv",
    "build/src/rtl/port/port_time.sv",
    "build/src/rtl/port/rmii_rx.sv",
    "build/src/rtl/port/rx_fifo.sv",
    "build/src/rtl/port/rx_mac.sv",
    "build/src/rtl/port/tx_mac.sv",
    "build/src/rtl/port/tx_fifo.sv",
    "build/src/rtl/port/rmii_tx.sv",
    "build/src/rtl/port/port_unit.sv",
    "build/src/rtl/chip/pad_input.sv",
    "build/src/rtl/chip/pad_output.sv",
    "build/src/rtl/chip/pad_vdd.sv",
    "build/src/rtl/chip/pad_vss.sv",
    "build/src/rtl/chip/pad_iovdd.sv",
    "build/src/rtl/chip/pad_iovss.sv",
    "build/src/rtl/chip/reset_ctrl.sv",
    "build/src/rtl/chip/timebase.sv",
    "build/src/rtl/chip/spi_slave.sv",
    "build/src/rtl/chip/regs.sv",
    "build/src/rtl/chip/bombarral.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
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
      "build/src/model/bombarral_model.sv",
      "build/src/tb/bombarral_tb.sv"
    ],
    "inc": [
      "build/src"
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
  "model": "build/src/model/bombarral_model.sv",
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
