module filter
  import bombarral_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // classification requests from the partition input registers
  input  logic [PORTS-1:0]       class_valid,
  input  logic [PORTS-1:0]       class_enable,
  input  logic [PORTS-1:0][1:0]  class_kind,
  input  logic [PORTS-1:0][15:0] class_appid,

  // classification results
  output logic                   result_valid,
  output logic [2:0]             result_port,
  output logic                   result_listed,
  output logic                   result_hit,
  output logic [9:0]             result_fields,
  output logic [31:0]            result_entry,

  // table window
  input  logic                   table_request,
  input  logic                   table_write,
  input  logic [9:0]             table_index,
  input  logic [31:0]            table_write_data,
  output logic                   table_done,
  output logic                   clear_busy,

  // memory test access
  input  logic                   bist_enable,
  input  logic [1:0]             bist_access,
  input  logic                   bist_write,
  input  logic [8:0]             bist_address,
  input  logic [31:0]            bist_write_data,
  input  logic                   bist_way
);

  logic                   phase;
  logic [PORTS-1:0]       pending;
  logic [PORTS-1:0]       eligible;
  logic [PORTS-1:0]       pointer;
  logic [PORTS-1:0]       pick;
  logic                   pick_any;
  logic                   lookup_slot;
  logic                   table_slot;
  logic                   table_pending;
  logic [8:0]             clear_row;

  logic [1:0]             pick_kind;
  logic [15:0]            pick_appid;
  logic [2:0]             pick_port;
  logic                   pick_listed;
  logic [8:0]             hash0;
  logic [8:0]             hash1;

  logic [1:0]             access_q;
  logic                   write_q;
  logic [1:0][8:0]        row_q;
  logic                   clear_q;
  logic                   lookup_q;
  logic                   listed_q;
  logic [2:0]             port_q;
  logic [15:0]            appid_q;
  logic                   table_q;
  logic                   table_way_q;

  logic                   lookup_read_q;
  logic                   listed_read_q;
  logic [2:0]             port_read_q;
  logic [15:0]            appid_read_q;
  logic                   table_read_q;
  logic                   table_way_read_q;

  logic [31:0]            way0_data;
  logic [31:0]            way1_data;
  logic                   hit0;
  logic                   hit1;
  logic                   select_way1;
  logic [31:0]            write_data;

  // lookups on even cycles, table accesses and the clear on odd ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign lookup_slot = !phase && !clear_busy;
  assign table_slot = phase;

  // requests waiting for a lookup slot, taken once the buffer manager has set up the frame
  assign eligible = pending & class_enable;

  round_robin #(.WIDTH(PORTS)) u_arbiter (
    .requests (eligible),
    .pointer  (pointer),
    .grant    (pick),
    .any      (pick_any)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pointer <= {{(PORTS-1){1'b0}}, 1'b1};
    end else begin
      if (lookup_slot && pick_any) begin
        pending <= (pending & ~pick) | class_valid;
        pointer <= {pick[PORTS-2:0], pick[PORTS-1]};
      end else begin
        pending <= pending | class_valid;
      end
    end
  end

  always_comb begin
    pick_kind = '0;
    pick_appid = '0;
    pick_port = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (pick[k]) begin
        pick_kind = pick_kind | class_kind[k];
        pick_appid = pick_appid | class_appid[k];
        pick_port = pick_port | k[2:0];
      end
    end
  end

  assign pick_listed = (pick_kind == KIND_GOOSE) || (pick_kind == KIND_SV);

  // row of each way
  assign hash0 = pick_appid[8:0] ^ {2'b00, pick_appid[15:9]};
  assign hash1 = {pick_appid[4:0], pick_appid[8:5]} ^ {pick_appid[15:9], 2'b00};

  // table request and clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pending <= 1'b0;
      clear_busy <= 1'b1;
      clear_row <= '0;
    end else begin
      if (table_request) begin
        table_pending <= 1'b1;
      end else if (table_slot && !clear_busy) begin
        table_pending <= 1'b0;
      end
      if (table_slot && clear_busy) begin
        clear_row <= clear_row + 1'b1;
        if (&clear_row) begin
          clear_busy <= 1'b0;
        end
      end
    end
  end

  // request register at the macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= '0;
      write_q <= 1'b0;
      clear_q <= 1'b0;
      lookup_q <= 1'b0;
      table_q <= 1'b0;
    end else begin
      clear_q <= table_slot && clear_busy;
      access_q <= '0;
      write_q <= 1'b0;
      lookup_q <= 1'b0;
      table_q <= 1'b0;
      if (table_slot && clear_busy) begin
        access_q <= 2'b11;
        write_q <= 1'b1;
      end else if (table_slot && table_pending) begin
        access_q <= {table_index[9], !table_index[9]};
        write_q <= table_write;
        table_q <= 1'b1;
      end else if (lookup_slot && pick_any) begin
        access_q <= {2{pick_listed}};
        lookup_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_slot && clear_busy) begin
      row_q <= {clear_row, clear_row};
    end else if (table_slot) begin
      row_q <= {table_index[8:0], table_index[8:0]};
    end else begin
      row_q <= {hash1, hash0};
    end
    listed_q <= pick_listed;
    port_q <= pick_port;
    appid_q <= pick_appid;
    table_way_q <= table_index[9];
  end

  // the write data is held in the register interface for the whole access, and is zero for the clear
  assign write_data = clear_q ? 32'd0 : table_write_data;

  // ways
  sram_512x32 u_way0 (
    .clk             (clk),
    .enable          (access_q[0]),
    .write           (write_q),
    .address         (row_q[0]),
    .write_data      (write_data),
    .read_data       (way0_data),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access[0]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_512x32 u_way1 (
    .clk             (clk),
    .enable          (access_q[1]),
    .write           (write_q),
    .address         (row_q[1]),
    .write_data      (write_data),
    .read_data       (way1_data),
    .bist_enable     (bist_enable),
    .bist_access     (bist_access[1]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // request details while the macros read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_read_q <= 1'b0;
      table_read_q <= 1'b0;
    end else begin
      lookup_read_q <= lookup_q;
      table_read_q <= table_q;
    end
  end

  always_ff @(posedge clk) begin
    listed_read_q <= listed_q;
    port_read_q <= port_q;
    appid_read_q <= appid_q;
    table_way_read_q <= table_way_q;
  end

  // compare and way select beside the macro outputs
  assign hit0 = way0_data[31] && (way0_data[15:0] == appid_read_q);
  assign hit1 = way1_data[31] && (way1_data[15:0] == appid_read_q);

  // the lookup fields take the compare result, the whole entry only the table or test select,
  // which keeps the load on the compare small
  assign select_way1 = bist_enable ? bist_way : table_way_read_q;

  // result register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      table_done <= 1'b0;
    end else begin
      result_valid <= lookup_read_q;
      table_done <= table_read_q;
    end
  end

  always_ff @(posedge clk) begin
    result_port <= port_read_q;
    result_listed <= listed_read_q;
    result_hit <= listed_read_q && (hit0 || hit1);
    result_fields <= hit0 ? {way0_data[30:29], way0_data[23:16]} : {way1_data[30:29], way1_data[23:16]};
    result_entry <= select_way1 ? way1_data : way0_data;
  end

endmodule
