module rmii_rx (
  input  logic       clk_ref,
  input  logic       rst_ref_n,
  input  logic [1:0] rmii_rxd,
  input  logic       rmii_crs_dv,
  input  logic       rmii_rx_er,
  input  logic       fifo_ready,
  input  logic       fifo_full,
  output logic       fifo_write,
  output logic [8:0] fifo_data,
  output logic       sfd
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    DATA,
    ENDING
  } state_t;

  state_t     state;
  logic [1:0] rxd;
  logic       crs_dv;
  logic       rx_er;
  logic [1:0] dibit;
  logic [5:0] partial;
  logic       first_low;
  logic       error;
  logic       frame_end;
  logic       byte_done;

  // pad registers
  // they have no reset, so that the first sample after a reset already shows the wire's state.
  always_ff @(posedge clk_ref) begin
    rxd <= rmii_rxd;
    crs_dv <= rmii_crs_dv;
    rx_er <= rmii_rx_er;
  end

  // the frame ends when carrier is low on both dibits of a nibble
  assign frame_end = (state == DATA) & dibit[0] & first_low & !crs_dv;
  assign byte_done = (state == DATA) & (dibit == 2'd3) & !frame_end;

  assign sfd = (state == PREAMBLE) & fifo_ready & crs_dv & (rxd == 2'b11);

  // fifo entries: a byte, or an end mark carrying the error flag
  always_comb begin
    fifo_write = 1'b0;
    fifo_data = {1'b1, 7'd0, error};
    if (byte_done) begin
      fifo_write = 1'b1;
      fifo_data = {1'b0, rxd, partial};
    end else if (frame_end | (state == ENDING)) begin
      fifo_write = 1'b1;
    end
  end

  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      state <= WAIT_IDLE;
      dibit <= '0;
      partial <= '0;
      first_low <= 1'b0;
      error <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!crs_dv) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (crs_dv & (rxd == 2'b01)) begin
            state <= fifo_ready ? PREAMBLE : WAIT_IDLE;
          end
        end

        PREAMBLE: begin
          if (!fifo_ready) begin
            state <= WAIT_IDLE;
          end else if (!crs_dv) begin
            state <= IDLE;
          end else if (rxd == 2'b11) begin
            state <= DATA;
            dibit <= '0;
            error <= 1'b0;
          end else if (rxd != 2'b01) begin
            state <= WAIT_IDLE;
          end
        end

        DATA: begin
          dibit <= dibit + 1'b1;
          partial <= {rxd, partial[5:2]};
          if (!dibit[0]) begin
            first_low <= !crs_dv;
          end
          if (rx_er | (byte_done & fifo_full)) begin
            error <= 1'b1;
          end
          if (!fifo_ready) begin
            state <= WAIT_IDLE;
          end else if (frame_end) begin
            state <= fifo_full ? ENDING : IDLE;
          end
        end

        ENDING: begin
          if (!fifo_ready) begin
            state <= WAIT_IDLE;
          end else if (!fifo_full) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

endmodule
