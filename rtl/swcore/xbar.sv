module xbar
  import bombarral_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // ingress word buffers, loaded straight from the partition inputs
  input  logic [PORTS-1:0]             igr_valid,
  input  logic [PORTS-1:0][63:0]       igr_data,

  // bank write of one buffered word a cycle
  input  logic                         write_valid,
  input  logic [2:0]                   write_port,
  input  logic [7:0]                   write_cell,
  input  logic [2:0]                   write_word,

  // egress reads
  input  logic [PORTS-1:0]             read_request,
  input  logic [PORTS-1:0][7:0]        read_cell,
  input  logic [PORTS-1:0][2:0]        read_word,
  output logic [PORTS-1:0]             read_grant,

  // partition output registers of the egress words
  output logic [PORTS-1:0]             egr_valid,
  output logic [PORTS-1:0][63:0]       egr_data,

  // memory test access
  input  logic                         bist_enable,
  input  logic [BANKS-1:0]             bist_access,
  input  logic                         bist_write,
  input  logic [8:0]                   bist_address,
  input  logic [63:0]                  bist_write_data,
  output logic [BANKS-1:0][63:0]       bank_read_data
);

  logic [63:0]            word_buffer [PORTS];
  logic [PORTS-1:0]       buffer_clock;

  logic [8:0]                  write_row;
  logic [63:0]                 write_data;
  logic [BANKS-1:0]            write_bank_hit;
  logic [BANKS-1:0][PORTS-1:0] read_candidates;
  logic [BANKS-1:0][PORTS-1:0] read_pick;
  logic [BANKS-1:0]            read_any;
  logic [BANKS-1:0][PORTS-1:0] read_pointer;

  logic [BANKS-1:0]            access_next;
  logic [BANKS-1:0]            write_next;
  logic [BANKS-1:0][8:0]       row_next;
  logic [BANKS-1:0][2:0]       port_next;

  logic [BANKS-1:0]            access_q;
  logic [BANKS-1:0]            write_q;
  logic [BANKS-1:0][8:0]       row_q;
  logic [63:0]                 data_q;
  logic [BANKS-1:0]            read_q;
  logic [BANKS-1:0][2:0]       port_q;

  logic [BANKS-1:0]            sram_read_q;
  logic [BANKS-1:0][2:0]       sram_port_q;
  logic [BANKS-1:0]            return_q;
  logic [BANKS-1:0][2:0]       return_port_q;

  logic [PORTS-1:0]            deliver;
  logic [PORTS-1:0][63:0]      deliver_data;

  // ingress word buffers, each on a clock gated by its valid
  for (genvar k = 0; k < PORTS; k++) begin : g_buffer
    clock_gate u_gate (
      .clk         (clk),
      .enable      (igr_valid[k]),
      .test_enable (test_enable),
      .gated_clk   (buffer_clock[k])
    );

    logic [63:0] word;

    always_ff @(posedge buffer_clock[k]) begin
      word <= igr_data[k];
    end

    assign word_buffer[k] = word;
  end

  // the buffer manager picks one write a cycle over all banks
  assign write_row = {write_cell, write_word[2]};
  assign write_data = word_buffer[write_port];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_bank_hit[b] = write_valid && (write_word[1:0] == b[1:0]);
    end
  end

  // reads round-robin per bank, in the cycles that the bank does not write
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < PORTS; k++) begin
        read_candidates[b][k] = read_request[k] && (read_word[k][1:0] == b[1:0]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_read_arbiter
    round_robin #(.WIDTH(PORTS)) u_read_arbiter (
      .requests (read_candidates[b]),
      .pointer  (read_pointer[b]),
      .grant    (read_pick[b]),
      .any      (read_any[b])
    );
  end

  always_comb begin
    read_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (!write_bank_hit[b]) begin
        read_grant = read_grant | read_pick[b];
      end
    end
  end

  // bank address selection
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      access_next[b] = write_bank_hit[b] || read_any[b];
      write_next[b] = write_bank_hit[b];
      row_next[b] = write_bank_hit[b] ? write_row : '0;
      port_next[b] = '0;
      for (int k = 0; k < PORTS; k++) begin
        if (read_pick[b][k] && !write_bank_hit[b]) begin
          row_next[b] = row_next[b] | {read_cell[k], read_word[k][2]};
          port_next[b] = port_next[b] | k[2:0];
        end
      end
    end
  end

  // arbitration and bank address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= '0;
      write_q <= '0;
      read_q <= '0;
      read_pointer <= {BANKS{{{(PORTS-1){1'b0}}, 1'b1}}};
    end else begin
      access_q <= access_next;
      write_q <= write_next;
      read_q <= access_next & ~write_next;
      for (int b = 0; b < BANKS; b++) begin
        if (read_any[b] && !write_bank_hit[b]) begin
          read_pointer[b] <= {read_pick[b][PORTS-2:0], read_pick[b][PORTS-1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row_next;
    data_q <= write_data;
    port_q <= port_next;
  end

  // banks
  bank u_bank0 (
    .clk             (clk),
    .access          (access_q[0]),
    .write           (write_q[0]),
    .row             (row_q[0]),
    .write_data      (data_q),
    .read_data       (bank_read_data[0]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access[0]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  bank u_bank1 (
    .clk             (clk),
    .access          (access_q[1]),
    .write           (write_q[1]),
    .row             (row_q[1]),
    .write_data      (data_q),
    .read_data       (bank_read_data[1]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access[1]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  bank u_bank2 (
    .clk             (clk),
    .access          (access_q[2]),
    .write           (write_q[2]),
    .row             (row_q[2]),
    .write_data      (data_q),
    .read_data       (bank_read_data[2]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access[2]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  bank u_bank3 (
    .clk             (clk),
    .access          (access_q[3]),
    .write           (write_q[3]),
    .row             (row_q[3]),
    .write_data      (data_q),
    .read_data       (bank_read_data[3]),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access[3]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // read tags beside the macro and its read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_q <= '0;
      return_q <= '0;
    end else begin
      sram_read_q <= read_q;
      return_q <= sram_read_q;
    end
  end

  always_ff @(posedge clk) begin
    sram_port_q <= port_q;
    return_port_q <= sram_port_q;
  end

  // distribution to the egress ports
  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      deliver[k] = 1'b0;
      deliver_data[k] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (return_q[b] && (return_port_q[b] == k[2:0])) begin
          deliver[k] = 1'b1;
          deliver_data[k] = deliver_data[k] | bank_read_data[b];
        end
      end
    end
  end

  // partition output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_valid <= '0;
    end else begin
      egr_valid <= deliver;
    end
  end

  // the data register follows the distribution every cycle and reads zero between words
  always_ff @(posedge clk) begin
    egr_data <= deliver_data;
  end

endmodule
