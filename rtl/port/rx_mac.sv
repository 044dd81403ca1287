module rx_mac
  import bombarral_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_switch_n,
  input  logic                 scan_en,
  input  logic [TIME_BITS-1:0] time_now,

  input  logic                 fifo_ready,
  input  logic                 fifo_valid,
  input  logic [8:0]           fifo_data,
  output logic                 fifo_take,
  input  logic                 sfd_event,

  input  logic                 igr_ready,
  output logic                 igr_valid,
  output logic [63:0]          igr_data,
  output logic                 igr_sof,
  output logic                 igr_eof,
  output logic [2:0]           igr_bytes,
  output logic                 igr_error,
  output logic                 igr_class_valid,
  output logic [1:0]           igr_kind,
  output logic [15:0]          igr_appid,

  output logic                 rx_good,
  output logic                 rx_error,
  output logic                 rx_drop,
  output logic [31:0]          rx_time
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [10:0] MIN_BYTES = 11'd64;
  localparam logic [10:0] MAX_BYTES = 11'd1522;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end
    return next;
  endfunction

  logic [TIME_BITS-1:0] ingress_time;
  logic                 ingress_time_clk;
  logic                 crc_clk;
  logic                 window_low_clk;
  logic                 window_high_clk;
  logic [7:0]           lane_clk;
  logic                 in_frame;
  logic                 accepted;
  logic                 skipping;
  logic [10:0]          index;
  logic [31:0]          crc;
  logic                 type_81;
  logic                 type_88;
  logic                 vlan_tagged;
  logic                 event_message;
  logic [31:0]          window_low;
  logic [31:0]          window_high;
  logic [7:0]           filled;
  logic                 flushing;
  logic [1:0]           flush_step;
  logic                 frame_bad;
  logic [2:0]           lane;
  logic                 first_word;
  logic                 class_done;
  logic [2:0]           quiet;
  logic [1:0]           arith;
  logic                 borrow;
  logic [32:0]          low_difference;

  logic                 pipe_idle;
  logic [7:0]           data;
  logic                 take_byte;
  logic                 take_end;
  logic                 start;
  logic                 too_long;
  logic                 push;
  logic                 lost;
  logic                 frame_over;
  logic                 good;
  logic                 last_step;
  logic                 flush_go;
  logic                 shift;
  logic                 pop;
  logic                 emit;
  logic                 classify;
  logic                 at_type_high;
  logic                 at_type_low;
  logic                 at_message;
  logic                 at_appid_low;
  logic                 appid_done;
  logic                 at_correction;

  // ingress time
  clock_gate u_ingress_time_gate (
    .clk         (clk_core),
    .enable      (sfd_event),
    .test_enable (scan_en),
    .gated_clk   (ingress_time_clk)
  );

  always_ff @(posedge ingress_time_clk) begin
    ingress_time <= time_now;
  end

  assign rx_time = ingress_time[47:16];

  // byte intake
  assign pipe_idle = !flushing & (arith == 2'd0);
  assign fifo_take = fifo_valid & pipe_idle;
  assign data = fifo_data[7:0];
  assign take_byte = fifo_take & !fifo_data[8];
  assign take_end = fifo_take & fifo_data[8];
  assign start = take_byte & !in_frame;
  assign too_long = take_byte & in_frame & !skipping & (index == MAX_BYTES);
  assign push = take_byte & !skipping & !too_long;

  // frame end: end mark, fifo reset, or too long
  assign lost = pipe_idle & !fifo_ready & in_frame & !skipping;
  assign frame_over = (take_end & in_frame & !skipping) | lost | too_long;
  assign good = take_end & !fifo_data[0] & (crc == CRC_RESIDUE) & (index >= MIN_BYTES);

  // header positions, counted from the first byte after the delimiter
  assign at_type_high = (index == 11'd12) | (vlan_tagged & (index == 11'd16));
  assign at_type_low = (index == 11'd13) | (vlan_tagged & (index == 11'd17));
  assign at_message = (!vlan_tagged & (index == 11'd14)) | (vlan_tagged & (index == 11'd18));
  assign at_appid_low = (!vlan_tagged & (index == 11'd15)) | (vlan_tagged & (index == 11'd19));
  assign appid_done = (!vlan_tagged & (index == 11'd19)) | (vlan_tagged & (index == 11'd23));
  assign at_correction = event_message & (igr_kind == KIND_PTP) &
                         ((!vlan_tagged & (index == 11'd29)) | (vlan_tagged & (index == 11'd33)));

  // window and word output
  // the last four bytes in the window are the FCS once the frame ends, so every byte that leaves the
  // window while bytes still arrive is frame data, and the last data byte leaves on the fourth flush step.
  assign last_step = flushing & (flush_step == 2'd3);
  assign flush_go = flushing & !(filled[7] & accepted & ((lane == 3'd7) | last_step) & (quiet != 3'd0));
  assign shift = push | flush_go;
  assign pop = shift & filled[7];
  assign emit = pop & accepted & ((lane == 3'd7) | last_step);

  // classified once the fcs is behind the appid, or at the end of a shorter frame
  assign classify = accepted & !class_done & ((push & appid_done) | (emit & last_step));

  assign low_difference = {1'b0, window_low} - {1'b0, ingress_time[31:0]};

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      in_frame <= 1'b0;
      accepted <= 1'b0;
      skipping <= 1'b0;
      index <= '0;
      type_81 <= 1'b0;
      type_88 <= 1'b0;
      vlan_tagged <= 1'b0;
      event_message <= 1'b0;
      igr_kind <= KIND_BULK;
      igr_appid <= '0;
      filled <= '0;
      flushing <= 1'b0;
      flush_step <= '0;
      frame_bad <= 1'b0;
      arith <= '0;
      borrow <= 1'b0;
    end else begin
      // frame start
      if (start) begin
        in_frame <= 1'b1;
        accepted <= igr_ready;
        vlan_tagged <= 1'b0;
        event_message <= 1'b0;
        igr_kind <= KIND_BULK;
      end

      // header parse
      if (push) begin
        index <= index + 1'b1;
        if (at_type_high) begin
          type_81 <= data == 8'h81;
          type_88 <= data == 8'h88;
        end
        if (at_type_low) begin
          if ((index == 11'd13) & type_81 & (data == 8'h00)) begin
            vlan_tagged <= 1'b1;
          end else if (type_88 & (data == 8'hB8)) begin
            igr_kind <= KIND_GOOSE;
          end else if (type_88 & (data == 8'hBA)) begin
            igr_kind <= KIND_SV;
          end else if (type_88 & (data == 8'hF7)) begin
            igr_kind <= KIND_PTP;
          end
        end
        if (at_message) begin
          igr_appid[15:8] <= data;
          event_message <= data[3:2] == 2'b00;
        end
        if (at_appid_low) begin
          igr_appid[7:0] <= data;
        end
      end

      // a goose or sampled-value frame that ends before its appid is not looked up
      if (emit & last_step & !class_done & ((igr_kind == KIND_GOOSE) | (igr_kind == KIND_SV))) begin
        igr_kind <= KIND_BULK;
      end

      // frame end
      if (frame_over) begin
        index <= '0;
        frame_bad <= !good;
        flushing <= 1'b1;
        flush_step <= '0;
        in_frame <= too_long;
        skipping <= too_long;
      end else if ((take_end | !fifo_ready) & skipping & pipe_idle) begin
        in_frame <= 1'b0;
        skipping <= 1'b0;
      end

      // window
      if (shift) begin
        filled <= {filled[6:0], push};
      end
      if (flush_go) begin
        flush_step <= flush_step + 1'b1;
        if (last_step) begin
          flushing <= 1'b0;
          filled <= '0;
        end
      end

      // correction field minus ingress time, low half then high half
      if (push & at_correction) begin
        arith <= 2'd1;
      end
      if (arith == 2'd1) begin
        borrow <= low_difference[32];
        arith <= 2'd2;
      end
      if (arith == 2'd2) begin
        arith <= 2'd0;
      end
    end
  end

  // crc over every byte, fcs included, started afresh by the first byte
  clock_gate u_crc_gate (
    .clk         (clk_core),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= crc_byte(crc | {32{start}}, data);
  end

  // window shift, or the correction arithmetic in place, one half at a time
  clock_gate u_window_low_gate (
    .clk         (clk_core),
    .enable      (shift | (arith == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (window_low_clk)
  );

  clock_gate u_window_high_gate (
    .clk         (clk_core),
    .enable      (shift | (arith == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (window_high_clk)
  );

  always_ff @(posedge window_low_clk) begin
    if (arith == 2'd1) begin
      window_low <= low_difference[31:0];
    end else begin
      window_low <= {window_low[23:0], push ? data : 8'h00};
    end
  end

  always_ff @(posedge window_high_clk) begin
    if (arith == 2'd2) begin
      window_high <= window_high - ingress_time[63:32] - {31'd0, borrow};
    end else begin
      window_high <= {window_high[23:0], window_low[31:24]};
    end
  end


  // word assembly, byte 0 in bits [7:0]
  for (genvar k = 0; k < 8; k++) begin : g_lane
    clock_gate u_lane_gate (
      .clk         (clk_core),
      .enable      (pop & accepted & (lane == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[k])
    );

    logic [7:0] lane_byte;

    always_ff @(posedge lane_clk[k]) begin
      lane_byte <= window_high[31:24];
    end

    assign igr_data[8*k +: 8] = lane_byte;
  end

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      lane <= '0;
      first_word <= 1'b0;
      class_done <= 1'b0;
      quiet <= '0;
      igr_valid <= 1'b0;
      igr_sof <= 1'b0;
      igr_eof <= 1'b0;
      igr_bytes <= '0;
      igr_error <= 1'b0;
      igr_class_valid <= 1'b0;
    end else begin
      igr_valid <= emit;
      igr_class_valid <= classify;
      if (start) begin
        lane <= '0;
        first_word <= 1'b1;
        class_done <= 1'b0;
      end else if (pop & accepted) begin
        lane <= lane + 1'b1;
      end
      if (classify) begin
        class_done <= 1'b1;
      end
      if (emit) begin
        first_word <= 1'b0;
        igr_sof <= first_word;
        igr_eof <= last_step;
        igr_bytes <= lane + 1'b1;
        igr_error <= last_step & frame_bad;
      end
      // words leave at least eight cycles apart
      if (emit) begin
        quiet <= 3'd7;
      end else if (quiet != 3'd0) begin
        quiet <= quiet - 1'b1;
      end
    end
  end

  // statistics
  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      rx_good <= 1'b0;
      rx_error <= 1'b0;
      rx_drop <= 1'b0;
    end else begin
      rx_good <= frame_over & good;
      rx_error <= (frame_over & !good) | (take_end & !in_frame);
      rx_drop <= frame_over & good & !accepted;
    end
  end

endmodule
