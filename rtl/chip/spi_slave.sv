module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_spi_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        bus_read,
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_read_done,
  input  logic [31:0] bus_rdata
);

  localparam logic [5:0] HEADER_LAST = 6'd15;
  localparam logic [5:0] DUMMY_END = 6'd24;
  localparam logic [5:0] WRITE_LAST = 6'd47;
  localparam logic [5:0] COUNT_END = 6'd63;

  logic        shift_rst_n;
  logic [5:0]  bit_count;
  logic [30:0] shift_in;
  logic [15:0] header;
  logic [31:0] word;
  logic [14:0] address;
  logic        write_flag;
  logic [31:0] write_data;
  logic        write_toggle;
  logic        read_toggle;
  logic        read_ack;
  logic        read_ack_sync;
  logic        read_load;
  logic [31:0] shift_out;
  logic [1:0]  request_sync;
  logic        write_seen;
  logic        read_seen;
  logic        write_event;
  logic        read_event;

  // a high select clears only the bit counter and the shift registers, except in test mode
  assign shift_rst_n = rst_spi_n & (test_mode | !spi_cs_n);

  assign header = {shift_in[14:0], spi_mosi};
  assign word = {shift_in, spi_mosi};

  // bit counter and receive shift register
  always_ff @(posedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      bit_count <= '0;
      shift_in <= '0;
    end else begin
      shift_in <= word[30:0];
      if (bit_count != COUNT_END) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // completed header and write data, kept after the select rises
  always_ff @(posedge spi_clk or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      address <= '0;
      write_flag <= 1'b0;
      write_data <= '0;
      write_toggle <= 1'b0;
      read_toggle <= 1'b0;
    end else begin
      if (bit_count == HEADER_LAST) begin
        address <= header[14:0];
        write_flag <= header[15];
        read_toggle <= read_toggle ^ !header[15];
      end
      if (bit_count == WRITE_LAST && write_flag) begin
        write_data <= word;
        write_toggle <= !write_toggle;
      end
    end
  end

  // read answer back from the core clock during the dummy byte
  synchronizer u_ack_sync (
    .clk   (spi_clk),
    .rst_n (rst_spi_n),
    .d     (read_ack),
    .q     (read_ack_sync)
  );

  assign read_load = bit_count == DUMMY_END && !write_flag && read_ack_sync == read_toggle;

  // transmit shift register on the falling edge
  always_ff @(negedge spi_clk or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      shift_out <= '0;
    end else if (read_load) begin
      shift_out <= bus_rdata;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

  // requests into the core clock
  synchronizer #(
    .WIDTH (2)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({write_toggle, read_toggle}),
    .q     (request_sync)
  );

  assign write_event = request_sync[1] != write_seen;
  assign read_event = request_sync[0] != read_seen;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_seen <= 1'b0;
      read_seen <= 1'b0;
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
      read_ack <= 1'b0;
    end else begin
      write_seen <= request_sync[1];
      read_seen <= request_sync[0];
      bus_write <= write_event;
      bus_read <= read_event;
      if (write_event || read_event) begin
        bus_addr <= address;
      end
      if (write_event) begin
        bus_wdata <= write_data;
      end
      if (bus_read_done) begin
        read_ack <= read_seen;
      end
    end
  end

endmodule
