module regs
  import bombarral_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,

  // spi requests
  input  logic                       bus_read,
  input  logic                       bus_write,
  input  logic [14:0]                bus_addr,
  input  logic [31:0]                bus_wdata,
  output logic                       bus_read_done,
  output logic [31:0]                bus_rdata,

  // resets
  output logic                       core_reset,
  output logic                       rmii_reset,
  input  logic                       core_reset_active,
  input  logic                       rmii_reset_active,

  // time base
  input  logic [TIME_BITS-1:0]       time_now,

  // port units
  input  logic [PORTS-1:0]           rx_good,
  input  logic [PORTS-1:0]           rx_error,
  input  logic [PORTS-1:0]           rx_drop,
  input  logic [PORTS-1:0]           tx_frame,
  input  logic [PORTS-1:0][31:0]     rx_time,
  input  logic [PORTS-1:0]           tx_stamp,
  input  logic [PORTS-1:0][7:0]      tx_stamp_tag,
  input  logic [PORTS-1:0][31:0]     tx_stamp_time,
  input  logic [PORTS-1:0][3:0]      latency_max,
  output logic                       latency_clear,

  // partition
  input  logic                       igr_ready,
  input  logic [PORTS-1:0]           igr_drop,
  input  logic [PORTS-1:0]           igr_stamp,
  input  logic [PORTS-1:0][7:0]      igr_tag,
  output logic                       reg_valid,
  output logic                       reg_write,
  output logic [10:0]                reg_addr,
  output logic [31:0]                reg_wdata,
  input  logic                       reg_done,
  input  logic [31:0]                reg_rdata,
  input  logic                       reg_refused,
  output logic                       bist_start,
  input  logic                       bist_busy,
  input  logic                       bist_done,
  input  logic                       bist_fail,

  output logic                       irq
);

  localparam int IRQ_BITS = 18;

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CONTROL = 3'd1;
  localparam logic [2:0] WORD_STATUS = 3'd2;
  localparam logic [2:0] WORD_IRQ_STATUS = 3'd3;
  localparam logic [2:0] WORD_IRQ_ENABLE = 3'd4;
  localparam logic [2:0] WORD_TIME_LOW = 3'd5;
  localparam logic [2:0] WORD_TIME_HIGH = 3'd6;
  localparam logic [2:0] WORD_LATENCY = 3'd7;

  localparam logic [1:0] COUNT_RX_GOOD = 2'd0;
  localparam logic [1:0] COUNT_RX_ERROR = 2'd1;
  localparam logic [1:0] COUNT_RX_DROP = 2'd2;
  localparam logic [1:0] COUNT_TX_FRAMES = 2'd3;

  localparam logic [1:0] STAMP_IGR = 2'd0;
  localparam logic [1:0] STAMP_IGR_TIME = 2'd1;
  localparam logic [1:0] STAMP_EGR = 2'd2;
  localparam logic [1:0] STAMP_EGR_TIME = 2'd3;

  logic                         control_page;
  logic                         counter_page;
  logic                         stamp_page;
  logic                         partition_page;
  logic [2:0]                   port_index;
  logic [1:0]                   word_index;
  logic                         local_read;
  logic                         partition_access;
  logic                         control_write;
  logic                         irq_status_write;
  logic                         irq_enable_write;
  logic                         latency_write;

  logic [PORTS-1:0][3:0][15:0]  counter;
  logic [PORTS-1:0][3:0][1:0]   counter_step;
  logic [PORTS-1:0][3:0]        counter_clear;

  logic [PORTS-1:0]             igr_record_valid;
  logic [PORTS-1:0]             igr_record_missed;
  logic [PORTS-1:0][7:0]        igr_record_tag;
  logic [PORTS-1:0][31:0]       igr_record_time;
  logic [PORTS-1:0]             igr_record_clear;
  logic [PORTS-1:0]             igr_record_load;
  logic [PORTS-1:0]             egr_record_valid;
  logic [PORTS-1:0]             egr_record_missed;
  logic [PORTS-1:0][7:0]        egr_record_tag;
  logic [PORTS-1:0][31:0]       egr_record_time;
  logic [PORTS-1:0]             egr_record_clear;
  logic [PORTS-1:0]             egr_record_load;

  logic [31:0]                  time_snapshot;
  logic [3:0][3:0]              latency_pair;
  logic [3:0]                   latency_south_west;
  logic [3:0]                   latency_north_east;
  logic [3:0]                   latency_peak;
  logic [3:0]                   latency_all;
  logic                         partition_read;
  logic                         igr_ready_q;
  logic                         bist_busy_q;
  logic                         bist_done_q;
  logic                         bist_fail_q;
  logic                         bist_done_prev;
  logic                         table_clear_busy;
  logic                         irq_refused;
  logic                         irq_bist_done;
  logic [IRQ_BITS-1:0]          irq_status;
  logic [IRQ_BITS-1:0]          irq_enable;
  logic [31:0]                  control_value;
  logic [PORTS-1:0][31:0]       port_value;
  logic [31:0]                  control_read;
  logic [PORTS-1:0][31:0]       port_read;
  logic                         local_read_q;
  logic                         control_read_q;
  logic                         port_read_q;
  logic [2:0]                   read_port;

  // address decode
  assign control_page = bus_addr[14:3] == 12'd0;
  assign counter_page = bus_addr[14:5] == 10'd1;
  assign stamp_page = bus_addr[14:5] == 10'd2;
  assign partition_page = bus_addr[14:11] == 4'd1;
  assign port_index = bus_addr[4:2];
  assign word_index = bus_addr[1:0];

  assign local_read = bus_read && !partition_page;
  assign partition_access = (bus_read || bus_write) && partition_page;
  assign control_write = bus_write && control_page && bus_addr[2:0] == WORD_CONTROL;
  assign irq_status_write = bus_write && control_page && bus_addr[2:0] == WORD_IRQ_STATUS;
  assign irq_enable_write = bus_write && control_page && bus_addr[2:0] == WORD_IRQ_ENABLE;
  assign latency_write = bus_write && control_page && bus_addr[2:0] == WORD_LATENCY;

  // control and interrupt enable
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_reset <= 1'b0;
      rmii_reset <= 1'b0;
      bist_start <= 1'b0;
      irq_enable <= '0;
      latency_clear <= 1'b0;
    end else begin
      if (control_write) begin
        core_reset <= bus_wdata[0];
        rmii_reset <= bus_wdata[1];
      end
      // a start that also releases the core switching reset would run the test under traffic
      bist_start <= control_write && bus_wdata[2] && bus_wdata[0] && core_reset;
      if (irq_enable_write) begin
        irq_enable <= bus_wdata[IRQ_BITS-1:0];
      end
      latency_clear <= latency_write;
    end
  end

  // partition status
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      igr_ready_q <= 1'b0;
      bist_busy_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
      bist_done_prev <= 1'b0;
    end else begin
      igr_ready_q <= igr_ready;
      bist_busy_q <= bist_busy;
      bist_done_q <= bist_done;
      bist_fail_q <= bist_fail;
      bist_done_prev <= bist_done_q;
    end
  end

  assign table_clear_busy = !core_reset_active && !igr_ready_q;

  // per-port frame counters
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      counter_step[k][COUNT_RX_GOOD] = {1'b0, rx_good[k]};
      counter_step[k][COUNT_RX_ERROR] = {1'b0, rx_error[k]};
      counter_step[k][COUNT_RX_DROP] = {1'b0, rx_drop[k]} + {1'b0, igr_drop[k]};
      counter_step[k][COUNT_TX_FRAMES] = {1'b0, tx_frame[k]};
      for (int c = 0; c < 4; c++) begin
        counter_clear[k][c] = bus_write && counter_page && port_index == k[2:0] && word_index == c[1:0];
      end
    end
  end

  // an event in the cycle of a clearing write is counted after the clear
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        for (int c = 0; c < 4; c++) begin
          if (counter_clear[k][c]) begin
            counter[k][c] <= {14'd0, counter_step[k][c]};
          end else begin
            counter[k][c] <= counter[k][c] + {14'd0, counter_step[k][c]};
          end
        end
      end
    end
  end

  // stamp records
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      igr_record_clear[k] = (bus_write && stamp_page && port_index == k[2:0] && word_index == STAMP_IGR)
                            || (irq_status_write && bus_wdata[k]);
      egr_record_clear[k] = (bus_write && stamp_page && port_index == k[2:0] && word_index == STAMP_EGR)
                            || (irq_status_write && bus_wdata[PORTS+k]);
      igr_record_load[k] = igr_stamp[k] && (!igr_record_valid[k] || igr_record_clear[k]);
      egr_record_load[k] = tx_stamp[k] && (!egr_record_valid[k] || egr_record_clear[k]);
    end
  end

  // a stamp that meets a valid record only marks it missed, and one that meets the record's clear starts a new record
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      igr_record_valid <= '0;
      igr_record_missed <= '0;
      egr_record_valid <= '0;
      egr_record_missed <= '0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        if (igr_record_load[k]) begin
          igr_record_valid[k] <= 1'b1;
          igr_record_missed[k] <= 1'b0;
        end else if (igr_record_clear[k]) begin
          igr_record_valid[k] <= 1'b0;
          igr_record_missed[k] <= 1'b0;
        end else if (igr_stamp[k]) begin
          igr_record_missed[k] <= 1'b1;
        end

        if (egr_record_load[k]) begin
          egr_record_valid[k] <= 1'b1;
          egr_record_missed[k] <= 1'b0;
        end else if (egr_record_clear[k]) begin
          egr_record_valid[k] <= 1'b0;
          egr_record_missed[k] <= 1'b0;
        end else if (tx_stamp[k]) begin
          egr_record_missed[k] <= 1'b1;
        end
      end
    end
  end

  // record times and tags on gated clocks
  // a cleared record keeps its tag register, which reads as 0 while the valid bit is low
  for (genvar k = 0; k < PORTS; k++) begin : gen_record
    logic        igr_record_clk;
    logic        egr_record_clk;
    logic [7:0]  igr_tag_q;
    logic [31:0] igr_time_q;
    logic [7:0]  egr_tag_q;
    logic [31:0] egr_time_q;

    clock_gate u_igr_gate (
      .clk         (clk_core),
      .enable      (igr_record_load[k]),
      .test_enable (scan_en),
      .gated_clk   (igr_record_clk)
    );

    clock_gate u_egr_gate (
      .clk         (clk_core),
      .enable      (egr_record_load[k]),
      .test_enable (scan_en),
      .gated_clk   (egr_record_clk)
    );

    always_ff @(posedge igr_record_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        igr_tag_q <= '0;
        igr_time_q <= '0;
      end else begin
        igr_tag_q <= igr_tag[k];
        igr_time_q <= rx_time[k];
      end
    end

    always_ff @(posedge egr_record_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        egr_tag_q <= '0;
        egr_time_q <= '0;
      end else begin
        egr_tag_q <= tx_stamp_tag[k];
        egr_time_q <= tx_stamp_time[k];
      end
    end

    assign igr_record_tag[k] = igr_tag_q;
    assign igr_record_time[k] = igr_time_q;
    assign egr_record_tag[k] = egr_tag_q;
    assign egr_record_time[k] = egr_time_q;
  end

  // interrupt status and line
  assign irq_status = {irq_bist_done, irq_refused, egr_record_valid, igr_record_valid};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_refused <= 1'b0;
      irq_bist_done <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (reg_done && reg_refused) begin
        irq_refused <= 1'b1;
      end else if (irq_status_write && bus_wdata[16]) begin
        irq_refused <= 1'b0;
      end
      if (bist_done_q && !bist_done_prev) begin
        irq_bist_done <= 1'b1;
      end else if (irq_status_write && bus_wdata[17]) begin
        irq_bist_done <= 1'b0;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // time snapshot and largest read latency
  // the two ports of each side are compared first and registered there, then the four sides
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      latency_pair <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        latency_pair[s] <= latency_max[2*s] > latency_max[2*s+1] ? latency_max[2*s] : latency_max[2*s+1];
      end
    end
  end

  assign latency_south_west = latency_pair[0] > latency_pair[1] ? latency_pair[0] : latency_pair[1];
  assign latency_north_east = latency_pair[2] > latency_pair[3] ? latency_pair[2] : latency_pair[3];
  assign latency_peak = latency_south_west > latency_north_east ? latency_south_west : latency_north_east;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      time_snapshot <= '0;
      latency_all <= '0;
    end else begin
      if (local_read && control_page && bus_addr[2:0] == WORD_TIME_LOW) begin
        time_snapshot <= {time_now[15:0], time_now[63:48]};
      end
      latency_all <= latency_peak;
    end
  end

  // local read data over two cycles: the control page and each port's word first, then the page and port
  always_comb begin
    control_value = '0;
    case (bus_addr[2:0])
      WORD_ID: control_value = CHIP_ID;
      WORD_CONTROL: control_value = {30'd0, rmii_reset, core_reset};
      WORD_STATUS: control_value = {26'd0, bist_fail_q, bist_done_q, bist_busy_q, table_clear_busy, rmii_reset_active, core_reset_active};
      WORD_IRQ_STATUS: control_value = {14'd0, irq_status};
      WORD_IRQ_ENABLE: control_value = {14'd0, irq_enable};
      WORD_TIME_LOW: control_value = time_now[47:16];
      WORD_TIME_HIGH: control_value = time_snapshot;
      default: control_value = {28'd0, latency_all};
    endcase
  end

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      port_value[k] = '0;
      if (counter_page) begin
        port_value[k] = {16'd0, counter[k][word_index]};
      end else begin
        case (word_index)
          STAMP_IGR: port_value[k] = {igr_record_valid[k], igr_record_missed[k], 22'd0, igr_record_valid[k] ? igr_record_tag[k] : 8'd0};
          STAMP_IGR_TIME: port_value[k] = igr_record_time[k];
          STAMP_EGR: port_value[k] = {egr_record_valid[k], egr_record_missed[k], 22'd0, egr_record_valid[k] ? egr_record_tag[k] : 8'd0};
          STAMP_EGR_TIME: port_value[k] = egr_record_time[k];
        endcase
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      local_read_q <= 1'b0;
      control_read_q <= 1'b0;
      port_read_q <= 1'b0;
      read_port <= '0;
      control_read <= '0;
      port_read <= '0;
    end else begin
      local_read_q <= local_read;
      if (local_read) begin
        control_read_q <= control_page;
        port_read_q <= counter_page || stamp_page;
        read_port <= port_index;
      end
      if (local_read && control_page) begin
        control_read <= control_value;
      end
      for (int k = 0; k < PORTS; k++) begin
        if (local_read && (counter_page || stamp_page) && port_index == k[2:0]) begin
          port_read[k] <= port_value[k];
        end
      end
    end
  end

  // partition window and read answers
  // bus_rdata changes only when a read ends, so the SPI side can load it once the answer is acknowledged
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      partition_read <= 1'b0;
      bus_read_done <= 1'b0;
      bus_rdata <= '0;
    end else begin
      reg_valid <= partition_access;
      if (partition_access) begin
        reg_write <= bus_write;
        reg_addr <= bus_addr[10:0];
        reg_wdata <= bus_wdata;
      end

      if (partition_access) begin
        partition_read <= bus_read;
      end else if (reg_done) begin
        partition_read <= 1'b0;
      end

      bus_read_done <= local_read_q || (reg_done && partition_read);
      if (local_read_q) begin
        bus_rdata <= control_read_q ? control_read : port_read_q ? port_read[read_port] : '0;
      end else if (reg_done && partition_read) begin
        bus_rdata <= reg_refused ? '0 : reg_rdata;
      end
    end
  end

endmodule
