rtl/port/gray_fifo.sv
rtl/port/event_sync.sv
rtl/port/port_time.sv
rtl/port/rmii_rx.sv
rtl/port/rx_fifo.sv
rtl/port/rx_mac.sv
rtl/port/tx_mac.sv
rtl/port/tx_fifo.sv
rtl/port/rmii_tx.sv
rtl/port/port_unit.sv
