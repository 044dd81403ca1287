module tx_mac
  import bombarral_pkg::*;
#(
  parameter int DEPTH = EGRESS_DEPTH
) (
  input  logic                 clk_core,
  input  logic                 rst_switch_n,
  input  logic                 scan_en,
  input  logic [TIME_BITS-1:0] time_now,

  output logic                 egr_req,
  input  logic                 egr_valid,
  input  logic [63:0]          egr_data,
  input  logic                 egr_sof,
  input  logic                 egr_eof,
  input  logic [2:0]           egr_bytes,
  input  logic                 egr_error,
  input  logic                 egr_stamp,
  input  logic [7:0]           egr_tag,
  input  logic                 egr_waited,
  input  logic                 latency_clear,
  output logic [3:0]           latency_max,

  input  logic                 fifo_ready,
  input  logic                 fifo_full,
  output logic                 fifo_write,
  output logic [8:0]           fifo_data,
  input  logic                 sfd_event,

  output logic                 tx_frame,
  output logic                 tx_stamp,
  output logic [7:0]           tx_stamp_tag,
  output logic [31:0]          tx_stamp_time
);

  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CW = $clog2(DEPTH + 1) + 1;
  localparam logic [3:0] GAP_BYTES = 4'd12;
  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE = 8'hD5;

  typedef enum logic [1:0] {
    WAIT,
    PREAMBLE,
    DATA,
    FCS
  } state_t;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end
    return next;
  endfunction

  function automatic logic [PW-1:0] wrap(input logic [PW-1:0] pointer);
    return (pointer == PW'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // staging register
  logic [63:0]   stage_data [DEPTH];
  logic          stage_sof [DEPTH];
  logic          stage_eof [DEPTH];
  logic [2:0]    stage_bytes [DEPTH];
  logic          stage_error [DEPTH];
  logic [PW-1:0] stage_write;
  logic [PW-1:0] stage_read;
  logic [CW-1:0] stage_count;
  logic          stage_pop;
  logic [DEPTH-1:0] stage_clk;
  logic          stamp_flag;

  // requests and latency
  logic [CW-1:0] used;
  logic [CW-1:0] used_next;
  logic [CW-1:0] waiting;
  logic          answer;
  logic [3:0]    age [DEPTH];
  logic [3:0]    aged [DEPTH];
  logic [CW-1:0] slot;

  // byte feed
  logic          head_valid;
  logic [63:0]   head_data;
  logic          head_sof;
  logic          head_eof;
  logic [2:0]    head_bytes;
  logic          head_error;
  logic [2:0]    pick;
  logic [7:0]    head_byte;
  logic          head_last;
  logic          stray;
  logic          may_start;
  logic          feed;
  logic          drain;
  logic          shift;
  logic          pop;
  logic          advance_ok;

  // frame, window and parse
  logic          window_open;
  logic          input_done;
  logic [31:0]   window_low;
  logic [31:0]   window_high;
  logic [7:0]    filled;
  logic [5:0]    index;
  logic          type_81;
  logic          type_88;
  logic          vlan_tagged;
  logic          ptp;
  logic          event_message;
  logic          at_type_high;
  logic          at_type_low;
  logic          at_message;
  logic          at_correction;
  logic [1:0]    arith;
  logic          carry;
  logic [32:0]   low_sum;
  logic          add_low;
  logic          window_low_clk;
  logic          window_high_clk;
  logic          crc_clk;
  logic          egress_time_clk;

  // output side
  state_t        state;
  logic [3:0]    step;
  logic          frame_lost;
  logic          frame_writes;
  logic          stomp;
  logic [31:0]   crc;
  logic [31:0]   fcs;
  logic          start_frame;
  logic          progress;
  logic [TIME_BITS-1:0] egress_time;
  logic          time_valid;

  // staging head
  assign head_valid = stage_count != '0;
  assign head_data = stage_data[stage_read];
  assign head_sof = stage_sof[stage_read];
  assign head_eof = stage_eof[stage_read];
  assign head_bytes = stage_bytes[stage_read];
  assign head_error = stage_error[stage_read];
  assign head_byte = head_data[8*pick +: 8];
  assign head_last = pick == (head_eof ? head_bytes - 1'b1 : 3'd7);

  // a word outside any frame is dropped whole
  assign stray = head_valid & !window_open & !head_sof;
  assign may_start = !window_open & (state == WAIT) & head_sof & (pick == 3'd0);
  assign advance_ok = (!filled[7] | ((state == DATA) & !fifo_full)) & (arith == 2'd0);
  assign feed = head_valid & ((window_open & !input_done) | may_start) & advance_ok;
  assign drain = input_done & (filled != 8'd0) & advance_ok;
  assign shift = feed | drain;
  assign pop = shift & filled[7];
  assign stage_pop = (feed & head_last) | stray;

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic [69:0] entry;

    clock_gate u_stage_gate (
      .clk         (clk_core),
      .enable      (egr_valid & (stage_write == PW'(k))),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      entry <= {egr_error, egr_bytes, egr_eof, egr_sof, egr_data};
    end

    assign stage_data[k] = entry[63:0];
    assign stage_sof[k] = entry[64];
    assign stage_eof[k] = entry[65];
    assign stage_bytes[k] = entry[68:66];
    assign stage_error[k] = entry[69];
  end

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      stage_write <= '0;
      stage_read <= '0;
      stage_count <= '0;
      pick <= '0;
      stamp_flag <= 1'b0;
      tx_stamp_tag <= '0;
    end else begin
      if (egr_valid) begin
        stage_write <= wrap(stage_write);
      end
      if (stage_pop) begin
        stage_read <= wrap(stage_read);
      end
      stage_count <= stage_count + CW'(egr_valid) - CW'(stage_pop);
      if (feed) begin
        pick <= head_last ? 3'd0 : pick + 1'b1;
      end
      // every frame that leaves the buffer has at least eight words, so the next first word
      // arrives only after this frame's delimiter has left.
      if (egr_valid & egr_sof) begin
        stamp_flag <= egr_stamp;
        tx_stamp_tag <= egr_tag;
      end
    end
  end

  // requests, at most DEPTH words requested or staged
  assign used_next = used + CW'(egr_req) - CW'(stage_pop);

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      used <= '0;
      egr_req <= 1'b0;
    end else begin
      used <= used_next;
      egr_req <= used_next < CW'(DEPTH);
    end
  end

  // latency monitor
  // each request that has not been answered keeps its age, counted from the request register; the
  // answer to the oldest leaves its age when it reaches the staging register.
  assign answer = egr_valid & (waiting != '0);
  assign slot = waiting - CW'(answer);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      aged[k] = (age[k] == 4'd15) ? 4'd15 : age[k] + 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      waiting <= '0;
      for (int k = 0; k < DEPTH; k++) begin
        age[k] <= '0;
      end
    end else begin
      waiting <= waiting + CW'(egr_req) - CW'(answer);
      for (int k = 0; k < DEPTH; k++) begin
        if (egr_req & (slot == CW'(k))) begin
          age[k] <= 4'd2;
        end else if (answer) begin
          age[k] <= (k + 1 < DEPTH) ? aged[(k + 1) % DEPTH] : 4'd0;
        end else begin
          age[k] <= aged[k];
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      latency_max <= '0;
    end else if (latency_clear) begin
      latency_max <= '0;
    end else if (answer & !egr_waited & (age[0] > latency_max)) begin
      latency_max <= age[0];
    end
  end

  // header positions, counted from the first byte after the delimiter
  assign at_type_high = (index == 6'd12) | (vlan_tagged & (index == 6'd16));
  assign at_type_low = (index == 6'd13) | (vlan_tagged & (index == 6'd17));
  assign at_message = (!vlan_tagged & (index == 6'd14)) | (vlan_tagged & (index == 6'd18));
  assign at_correction = ptp & event_message & ((!vlan_tagged & (index == 6'd29)) | (vlan_tagged & (index == 6'd33)));

  assign low_sum = {1'b0, window_low} + {1'b0, egress_time[31:0]};

  // window of the last eight bytes, so that the correction field is whole before its first byte is sent
  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      window_open <= 1'b0;
      input_done <= 1'b0;
      filled <= '0;
      index <= '0;
      type_81 <= 1'b0;
      type_88 <= 1'b0;
      vlan_tagged <= 1'b0;
      ptp <= 1'b0;
      event_message <= 1'b0;
      stomp <= 1'b0;
      arith <= '0;
      carry <= 1'b0;
    end else begin
      if (feed & may_start) begin
        window_open <= 1'b1;
      end
      if (feed) begin
        index <= index + {5'd0, index != 6'd63};
        if (head_last & head_eof) begin
          input_done <= 1'b1;
          stomp <= head_error;
        end
        if (at_type_high) begin
          type_81 <= head_byte == 8'h81;
          type_88 <= head_byte == 8'h88;
        end
        if (at_type_low) begin
          if ((index == 6'd13) & type_81 & (head_byte == 8'h00)) begin
            vlan_tagged <= 1'b1;
          end else begin
            ptp <= type_88 & (head_byte == 8'hF7);
          end
        end
        if (at_message) begin
          event_message <= head_byte[3:2] == 2'b00;
        end
        if (at_correction) begin
          arith <= 2'd1;
        end
      end
      if ((state == DATA) & input_done & (filled == 8'd0)) begin
        window_open <= 1'b0;
        input_done <= 1'b0;
        index <= '0;
        vlan_tagged <= 1'b0;
        ptp <= 1'b0;
        event_message <= 1'b0;
      end

      if (shift) begin
        filled <= {filled[6:0], feed};
      end

      if (add_low) begin
        carry <= low_sum[32];
        arith <= 2'd2;
      end
      if (arith == 2'd2) begin
        arith <= 2'd0;
      end
    end
  end

  // correction field plus egress time, low half then high half
  assign add_low = (arith == 2'd1) & (time_valid | frame_lost | !fifo_ready);

  clock_gate u_window_low_gate (
    .clk         (clk_core),
    .enable      (shift | add_low),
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
    if (add_low) begin
      window_low <= low_sum[31:0];
    end else begin
      window_low <= {window_low[23:0], feed ? head_byte : 8'h00};
    end
  end

  always_ff @(posedge window_high_clk) begin
    if (arith == 2'd2) begin
      window_high <= window_high + egress_time[63:32] + {31'd0, carry};
    end else begin
      window_high <= {window_high[23:0], window_low[31:24]};
    end
  end


  // transmit sequence: gap, preamble and delimiter, data, FCS
  assign start_frame = (state == WAIT) & window_open & (filled[7] | input_done) &
                       ((step == GAP_BYTES) | !fifo_ready);
  assign frame_writes = fifo_ready & !frame_lost;
  assign progress = !fifo_full;
  assign fcs = stomp ? crc : ~crc;

  always_comb begin
    fifo_write = 1'b0;
    fifo_data = 9'h000;
    case (state)
      WAIT: begin
        fifo_write = fifo_ready & (step != GAP_BYTES);
      end
      PREAMBLE: begin
        fifo_write = frame_writes;
        fifo_data = {1'b1, (step == 4'd7) ? SFD_BYTE : PREAMBLE_BYTE};
      end
      DATA: begin
        fifo_write = frame_writes & pop;
        fifo_data = {1'b1, window_high[31:24]};
      end
      FCS: begin
        fifo_write = frame_writes;
        fifo_data = {1'b1, fcs[8*step[1:0] +: 8]};
      end
      default: begin
        fifo_write = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      state <= WAIT;
      step <= '0;
      frame_lost <= 1'b0;
      tx_frame <= 1'b0;
    end else begin
      tx_frame <= 1'b0;
      if ((state != WAIT) & !fifo_ready) begin
        frame_lost <= 1'b1;
      end
      case (state)
        WAIT: begin
          if (start_frame) begin
            state <= PREAMBLE;
            step <= '0;
            frame_lost <= !fifo_ready;
          end else if (!fifo_ready) begin
            step <= '0;
          end else if (progress & (step != GAP_BYTES)) begin
            step <= step + 1'b1;
          end
        end

        PREAMBLE: begin
          if (progress) begin
            step <= step + 1'b1;
            if (step == 4'd7) begin
              state <= DATA;
            end
          end
        end

        DATA: begin
          if (input_done & (filled == 8'd0)) begin
            state <= FCS;
            step <= '0;
          end
        end

        FCS: begin
          if (progress) begin
            step <= step + 1'b1;
            if (step == 4'd3) begin
              state <= WAIT;
              step <= '0;
              tx_frame <= frame_writes;
            end
          end
        end

        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // crc over the bytes as sent
  clock_gate u_crc_gate (
    .clk         (clk_core),
    .enable      (start_frame | pop),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc <= start_frame ? '1 : crc_byte(crc, window_high[31:24]);
  end

  // egress time and stamp record
  clock_gate u_egress_time_gate (
    .clk         (clk_core),
    .enable      (sfd_event),
    .test_enable (scan_en),
    .gated_clk   (egress_time_clk)
  );

  always_ff @(posedge egress_time_clk) begin
    egress_time <= time_now;
  end

  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      time_valid <= 1'b0;
      tx_stamp <= 1'b0;
    end else begin
      tx_stamp <= sfd_event & stamp_flag & (state != WAIT) & !frame_lost;
      if (start_frame) begin
        time_valid <= 1'b0;
      end else if (sfd_event) begin
        time_valid <= 1'b1;
      end
    end
  end

  assign tx_stamp_time = egress_time[47:16];

endmodule
