module rmii_tx (
  input  logic       clk_ref,
  input  logic       rst_ref_n,
  input  logic       fifo_ready,
  input  logic       fifo_valid,
  input  logic [8:0] fifo_data,
  output logic       fifo_take,
  output logic [1:0] rmii_txd,
  output logic       rmii_tx_en,
  output logic       sfd
);

  localparam logic [7:0] SFD_BYTE = 8'hD5;

  logic [7:0] shift;
  logic       enable;
  logic       busy;
  logic [1:0] dibit;
  logic       frame_start;
  logic       searching;
  logic       sfd_sent;

  // take the next entry while the last dibit of the current byte goes out
  assign fifo_take = fifo_ready & fifo_valid & (!busy | (dibit == 2'd3));
  assign frame_start = fifo_data[8] & !(busy & enable);

  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      shift <= '0;
      enable <= 1'b0;
      busy <= 1'b0;
      dibit <= '0;
      searching <= 1'b0;
    end else begin
      if (fifo_take) begin
        shift <= fifo_data[7:0];
        enable <= fifo_data[8];
        busy <= 1'b1;
        dibit <= '0;
        searching <= fifo_data[8] & (frame_start | (searching & (shift != SFD_BYTE)));
      end else if (!fifo_ready | (busy & (dibit == 2'd3))) begin
        busy <= 1'b0;
      end else if (busy) begin
        dibit <= dibit + 1'b1;
      end
    end
  end

  // pad registers
  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      rmii_txd <= '0;
      rmii_tx_en <= 1'b0;
    end else begin
      rmii_txd <= busy ? shift[2*dibit +: 2] : 2'b00;
      rmii_tx_en <= busy & enable;
    end
  end

  // the event waits one more register, so that it lies as many reference cycles behind the pins as
  // the receive event does.
  always_ff @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      sfd_sent <= 1'b0;
      sfd <= 1'b0;
    end else begin
      sfd_sent <= busy & enable & (dibit == 2'd3) & (shift == SFD_BYTE) & searching;
      sfd <= sfd_sent;
    end
  end

endmodule
