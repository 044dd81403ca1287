module swcore
  import bombarral_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_switch_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  output logic        igr_ready,

  input  logic        igr0_valid,
  input  logic [63:0] igr0_data,
  input  logic        igr0_sof,
  input  logic        igr0_eof,
  input  logic [2:0]  igr0_bytes,
  input  logic        igr0_error,
  input  logic        igr0_class_valid,
  input  logic [1:0]  igr0_kind,
  input  logic [15:0] igr0_appid,
  output logic        igr0_drop,
  output logic        igr0_stamp,
  output logic [7:0]  igr0_tag,
  input  logic        egr0_req,
  output logic        egr0_valid,
  output logic [63:0] egr0_data,
  output logic        egr0_sof,
  output logic        egr0_eof,
  output logic [2:0]  egr0_bytes,
  output logic        egr0_error,
  output logic        egr0_stamp,
  output logic [7:0]  egr0_tag,
  output logic        egr0_waited,
  input  logic        igr1_valid,
  input  logic [63:0] igr1_data,
  input  logic        igr1_sof,
  input  logic        igr1_eof,
  input  logic [2:0]  igr1_bytes,
  input  logic        igr1_error,
  input  logic        igr1_class_valid,
  input  logic [1:0]  igr1_kind,
  input  logic [15:0] igr1_appid,
  output logic        igr1_drop,
  output logic        igr1_stamp,
  output logic [7:0]  igr1_tag,
  input  logic        egr1_req,
  output logic        egr1_valid,
  output logic [63:0] egr1_data,
  output logic        egr1_sof,
  output logic        egr1_eof,
  output logic [2:0]  egr1_bytes,
  output logic        egr1_error,
  output logic        egr1_stamp,
  output logic [7:0]  egr1_tag,
  output logic        egr1_waited,
  input  logic        igr2_valid,
  input  logic [63:0] igr2_data,
  input  logic        igr2_sof,
  input  logic        igr2_eof,
  input  logic [2:0]  igr2_bytes,
  input  logic        igr2_error,
  input  logic        igr2_class_valid,
  input  logic [1:0]  igr2_kind,
  input  logic [15:0] igr2_appid,
  output logic        igr2_drop,
  output logic        igr2_stamp,
  output logic [7:0]  igr2_tag,
  input  logic        egr2_req,
  output logic        egr2_valid,
  output logic [63:0] egr2_data,
  output logic        egr2_sof,
  output logic        egr2_eof,
  output logic [2:0]  egr2_bytes,
  output logic        egr2_error,
  output logic        egr2_stamp,
  output logic [7:0]  egr2_tag,
  output logic        egr2_waited,
  input  logic        igr3_valid,
  input  logic [63:0] igr3_data,
  input  logic        igr3_sof,
  input  logic        igr3_eof,
  input  logic [2:0]  igr3_bytes,
  input  logic        igr3_error,
  input  logic        igr3_class_valid,
  input  logic [1:0]  igr3_kind,
  input  logic [15:0] igr3_appid,
  output logic        igr3_drop,
  output logic        igr3_stamp,
  output logic [7:0]  igr3_tag,
  input  logic        egr3_req,
  output logic        egr3_valid,
  output logic [63:0] egr3_data,
  output logic        egr3_sof,
  output logic        egr3_eof,
  output logic [2:0]  egr3_bytes,
  output logic        egr3_error,
  output logic        egr3_stamp,
  output logic [7:0]  egr3_tag,
  output logic        egr3_waited,
  input  logic        igr4_valid,
  input  logic [63:0] igr4_data,
  input  logic        igr4_sof,
  input  logic        igr4_eof,
  input  logic [2:0]  igr4_bytes,
  input  logic        igr4_error,
  input  logic        igr4_class_valid,
  input  logic [1:0]  igr4_kind,
  input  logic [15:0] igr4_appid,
  output logic        igr4_drop,
  output logic        igr4_stamp,
  output logic [7:0]  igr4_tag,
  input  logic        egr4_req,
  output logic        egr4_valid,
  output logic [63:0] egr4_data,
  output logic        egr4_sof,
  output logic        egr4_eof,
  output logic [2:0]  egr4_bytes,
  output logic        egr4_error,
  output logic        egr4_stamp,
  output logic [7:0]  egr4_tag,
  output logic        egr4_waited,
  input  logic        igr5_valid,
  input  logic [63:0] igr5_data,
  input  logic        igr5_sof,
  input  logic        igr5_eof,
  input  logic [2:0]  igr5_bytes,
  input  logic        igr5_error,
  input  logic        igr5_class_valid,
  input  logic [1:0]  igr5_kind,
  input  logic [15:0] igr5_appid,
  output logic        igr5_drop,
  output logic        igr5_stamp,
  output logic [7:0]  igr5_tag,
  input  logic        egr5_req,
  output logic        egr5_valid,
  output logic [63:0] egr5_data,
  output logic        egr5_sof,
  output logic        egr5_eof,
  output logic [2:0]  egr5_bytes,
  output logic        egr5_error,
  output logic        egr5_stamp,
  output logic [7:0]  egr5_tag,
  output logic        egr5_waited,
  input  logic        igr6_valid,
  input  logic [63:0] igr6_data,
  input  logic        igr6_sof,
  input  logic        igr6_eof,
  input  logic [2:0]  igr6_bytes,
  input  logic        igr6_error,
  input  logic        igr6_class_valid,
  input  logic [1:0]  igr6_kind,
  input  logic [15:0] igr6_appid,
  output logic        igr6_drop,
  output logic        igr6_stamp,
  output logic [7:0]  igr6_tag,
  input  logic        egr6_req,
  output logic        egr6_valid,
  output logic [63:0] egr6_data,
  output logic        egr6_sof,
  output logic        egr6_eof,
  output logic [2:0]  egr6_bytes,
  output logic        egr6_error,
  output logic        egr6_stamp,
  output logic [7:0]  egr6_tag,
  output logic        egr6_waited,
  input  logic        igr7_valid,
  input  logic [63:0] igr7_data,
  input  logic        igr7_sof,
  input  logic        igr7_eof,
  input  logic [2:0]  igr7_bytes,
  input  logic        igr7_error,
  input  logic        igr7_class_valid,
  input  logic [1:0]  igr7_kind,
  input  logic [15:0] igr7_appid,
  output logic        igr7_drop,
  output logic        igr7_stamp,
  output logic [7:0]  igr7_tag,
  input  logic        egr7_req,
  output logic        egr7_valid,
  output logic [63:0] egr7_data,
  output logic        egr7_sof,
  output logic        egr7_eof,
  output logic [2:0]  egr7_bytes,
  output logic        egr7_error,
  output logic        egr7_stamp,
  output logic [7:0]  egr7_tag,
  output logic        egr7_waited,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [10:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_refused,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail
);

  // port signals gathered by port number
  logic [PORTS-1:0]       igr_valid_in;
  logic [PORTS-1:0][63:0] igr_data_in;
  logic [PORTS-1:0]       igr_sof_in;
  logic [PORTS-1:0]       igr_eof_in;
  logic [PORTS-1:0][2:0]  igr_bytes_in;
  logic [PORTS-1:0]       igr_error_in;
  logic [PORTS-1:0]       igr_class_valid_in;
  logic [PORTS-1:0][1:0]  igr_kind_in;
  logic [PORTS-1:0][15:0] igr_appid_in;
  logic [PORTS-1:0]       egr_req_in;

  // partition input registers
  logic [PORTS-1:0]       igr_sof_q;
  logic [PORTS-1:0]       igr_eof_q;
  logic [PORTS-1:0][2:0]  igr_bytes_q;
  logic [PORTS-1:0]       igr_error_q;
  logic [PORTS-1:0]       igr_class_valid_q;
  logic [PORTS-1:0][1:0]  igr_kind_q;
  logic [PORTS-1:0][15:0] igr_appid_q;
  logic [PORTS-1:0]       egr_req_q;
  logic                   reg_valid_q;
  logic                   reg_write_q;
  logic [10:0]            reg_addr_q;
  logic [31:0]            reg_wdata_q;
  logic                   bist_start_q;
  logic                   switch_active_q;
  logic                   register_clock;

  // partition output registers
  logic [PORTS-1:0]       igr_drop_q;
  logic [PORTS-1:0]       igr_stamp_q;
  logic [PORTS-1:0][7:0]  igr_tag_q;
  logic [PORTS-1:0]       egr_valid_q;
  logic [PORTS-1:0][63:0] egr_data_q;
  logic [PORTS-1:0]       egr_sof_q;
  logic [PORTS-1:0]       egr_eof_q;
  logic [PORTS-1:0][2:0]  egr_bytes_q;
  logic [PORTS-1:0]       egr_error_q;
  logic [PORTS-1:0]       egr_stamp_q;
  logic [PORTS-1:0][7:0]  egr_tag_q;
  logic [PORTS-1:0]       egr_waited_q;

  // between the units
  logic                   table_clear_busy;
  logic [PORTS-1:0]       class_enable;
  logic                   class_valid;
  logic [2:0]             class_port;
  logic                   class_listed;
  logic                   class_hit;
  logic [31:0]            class_entry;
  logic [9:0]             class_fields;
  logic                   table_request;
  logic                   table_done;

  logic                   write_valid;
  logic [2:0]             write_port;
  logic [7:0]             write_cell;
  logic [2:0]             write_word;
  logic [PORTS-1:0]       read_request;
  logic [PORTS-1:0][7:0]  read_cell;
  logic [PORTS-1:0][2:0]  read_word;
  logic [PORTS-1:0]       read_grant;

  logic [PORTS-1:0]       drop_event;
  logic [PORTS-1:0]       stamp_event;
  logic [PORTS-1:0][7:0]  first_cell;
  logic [PORTS-1:0]       priority_lost_event;
  logic [3:0]             priority_lost_count;
  logic [2:0]             dropped_copies_event;
  logic [8:0]             free_cells;
  logic [PORTS-1:0]       mark_sof;
  logic [PORTS-1:0]       mark_eof;
  logic [PORTS-1:0][2:0]  mark_bytes;
  logic [PORTS-1:0]       mark_error;
  logic [PORTS-1:0]       mark_stamp;
  logic [PORTS-1:0][7:0]  mark_tag;
  logic [PORTS-1:0]       mark_waited;

  logic                   bist_enable;
  logic [BANKS-1:0]       bist_bank_access;
  logic [1:0]             bist_way_access;
  logic                   bist_link_write;
  logic                   bist_link_read;
  logic                   bist_write;
  logic [8:0]             bist_address;
  logic [63:0]            bist_write_data;
  logic                   bist_way_select;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic [15:0]            link_read_data;

  // register file
  logic [PORTS-1:0][7:0]  bulk_mask;
  logic [7:0]             reserve;
  logic [15:0]            priority_lost;
  logic [15:0]            dropped_copies;
  logic                   table_wait;
  logic                   served;
  logic [31:0]            read_value;


  assign igr_valid_in = {igr7_valid, igr6_valid, igr5_valid, igr4_valid, igr3_valid, igr2_valid, igr1_valid, igr0_valid};
  assign igr_data_in = {igr7_data, igr6_data, igr5_data, igr4_data, igr3_data, igr2_data, igr1_data, igr0_data};
  assign igr_sof_in = {igr7_sof, igr6_sof, igr5_sof, igr4_sof, igr3_sof, igr2_sof, igr1_sof, igr0_sof};
  assign igr_eof_in = {igr7_eof, igr6_eof, igr5_eof, igr4_eof, igr3_eof, igr2_eof, igr1_eof, igr0_eof};
  assign igr_bytes_in = {igr7_bytes, igr6_bytes, igr5_bytes, igr4_bytes, igr3_bytes, igr2_bytes, igr1_bytes, igr0_bytes};
  assign igr_error_in = {igr7_error, igr6_error, igr5_error, igr4_error, igr3_error, igr2_error, igr1_error, igr0_error};
  assign igr_class_valid_in = {igr7_class_valid, igr6_class_valid, igr5_class_valid, igr4_class_valid, igr3_class_valid, igr2_class_valid, igr1_class_valid, igr0_class_valid};
  assign igr_kind_in = {igr7_kind, igr6_kind, igr5_kind, igr4_kind, igr3_kind, igr2_kind, igr1_kind, igr0_kind};
  assign igr_appid_in = {igr7_appid, igr6_appid, igr5_appid, igr4_appid, igr3_appid, igr2_appid, igr1_appid, igr0_appid};
  assign egr_req_in = {egr7_req, egr6_req, egr5_req, egr4_req, egr3_req, egr2_req, egr1_req, egr0_req};

  assign igr0_drop = igr_drop_q[0];
  assign igr0_stamp = igr_stamp_q[0];
  assign igr0_tag = igr_tag_q[0];
  assign igr1_drop = igr_drop_q[1];
  assign igr1_stamp = igr_stamp_q[1];
  assign igr1_tag = igr_tag_q[1];
  assign igr2_drop = igr_drop_q[2];
  assign igr2_stamp = igr_stamp_q[2];
  assign igr2_tag = igr_tag_q[2];
  assign igr3_drop = igr_drop_q[3];
  assign igr3_stamp = igr_stamp_q[3];
  assign igr3_tag = igr_tag_q[3];
  assign igr4_drop = igr_drop_q[4];
  assign igr4_stamp = igr_stamp_q[4];
  assign igr4_tag = igr_tag_q[4];
  assign igr5_drop = igr_drop_q[5];
  assign igr5_stamp = igr_stamp_q[5];
  assign igr5_tag = igr_tag_q[5];
  assign igr6_drop = igr_drop_q[6];
  assign igr6_stamp = igr_stamp_q[6];
  assign igr6_tag = igr_tag_q[6];
  assign igr7_drop = igr_drop_q[7];
  assign igr7_stamp = igr_stamp_q[7];
  assign igr7_tag = igr_tag_q[7];
  assign egr0_valid = egr_valid_q[0];
  assign egr0_data = egr_data_q[0];
  assign egr0_sof = egr_sof_q[0];
  assign egr0_eof = egr_eof_q[0];
  assign egr0_bytes = egr_bytes_q[0];
  assign egr0_error = egr_error_q[0];
  assign egr0_stamp = egr_stamp_q[0];
  assign egr0_tag = egr_tag_q[0];
  assign egr0_waited = egr_waited_q[0];
  assign egr1_valid = egr_valid_q[1];
  assign egr1_data = egr_data_q[1];
  assign egr1_sof = egr_sof_q[1];
  assign egr1_eof = egr_eof_q[1];
  assign egr1_bytes = egr_bytes_q[1];
  assign egr1_error = egr_error_q[1];
  assign egr1_stamp = egr_stamp_q[1];
  assign egr1_tag = egr_tag_q[1];
  assign egr1_waited = egr_waited_q[1];
  assign egr2_valid = egr_valid_q[2];
  assign egr2_data = egr_data_q[2];
  assign egr2_sof = egr_sof_q[2];
  assign egr2_eof = egr_eof_q[2];
  assign egr2_bytes = egr_bytes_q[2];
  assign egr2_error = egr_error_q[2];
  assign egr2_stamp = egr_stamp_q[2];
  assign egr2_tag = egr_tag_q[2];
  assign egr2_waited = egr_waited_q[2];
  assign egr3_valid = egr_valid_q[3];
  assign egr3_data = egr_data_q[3];
  assign egr3_sof = egr_sof_q[3];
  assign egr3_eof = egr_eof_q[3];
  assign egr3_bytes = egr_bytes_q[3];
  assign egr3_error = egr_error_q[3];
  assign egr3_stamp = egr_stamp_q[3];
  assign egr3_tag = egr_tag_q[3];
  assign egr3_waited = egr_waited_q[3];
  assign egr4_valid = egr_valid_q[4];
  assign egr4_data = egr_data_q[4];
  assign egr4_sof = egr_sof_q[4];
  assign egr4_eof = egr_eof_q[4];
  assign egr4_bytes = egr_bytes_q[4];
  assign egr4_error = egr_error_q[4];
  assign egr4_stamp = egr_stamp_q[4];
  assign egr4_tag = egr_tag_q[4];
  assign egr4_waited = egr_waited_q[4];
  assign egr5_valid = egr_valid_q[5];
  assign egr5_data = egr_data_q[5];
  assign egr5_sof = egr_sof_q[5];
  assign egr5_eof = egr_eof_q[5];
  assign egr5_bytes = egr_bytes_q[5];
  assign egr5_error = egr_error_q[5];
  assign egr5_stamp = egr_stamp_q[5];
  assign egr5_tag = egr_tag_q[5];
  assign egr5_waited = egr_waited_q[5];
  assign egr6_valid = egr_valid_q[6];
  assign egr6_data = egr_data_q[6];
  assign egr6_sof = egr_sof_q[6];
  assign egr6_eof = egr_eof_q[6];
  assign egr6_bytes = egr_bytes_q[6];
  assign egr6_error = egr_error_q[6];
  assign egr6_stamp = egr_stamp_q[6];
  assign egr6_tag = egr_tag_q[6];
  assign egr6_waited = egr_waited_q[6];
  assign egr7_valid = egr_valid_q[7];
  assign egr7_data = egr_data_q[7];
  assign egr7_sof = egr_sof_q[7];
  assign egr7_eof = egr_eof_q[7];
  assign egr7_bytes = egr_bytes_q[7];
  assign egr7_error = egr_error_q[7];
  assign egr7_stamp = egr_stamp_q[7];
  assign egr7_tag = egr_tag_q[7];
  assign egr7_waited = egr_waited_q[7];

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // ingress and egress input registers
  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      igr_class_valid_q <= '0;
      egr_req_q <= '0;
    end else begin
      igr_class_valid_q <= igr_class_valid_in;
      egr_req_q <= egr_req_in;
    end
  end

  // marks and classification held on clocks gated by their valids
  for (genvar k = 0; k < PORTS; k++) begin : g_ingress
    logic        mark_clock;
    logic        class_clock;
    logic        sof;
    logic        eof;
    logic [2:0]  bytes;
    logic        error;
    logic [1:0]  kind;
    logic [15:0] appid;

    clock_gate u_mark_gate (
      .clk         (clk_core),
      .enable      (igr_valid_in[k]),
      .test_enable (scan_en),
      .gated_clk   (mark_clock)
    );

    clock_gate u_class_gate (
      .clk         (clk_core),
      .enable      (igr_class_valid_in[k]),
      .test_enable (scan_en),
      .gated_clk   (class_clock)
    );

    always_ff @(posedge mark_clock) begin
      sof <= igr_sof_in[k];
      eof <= igr_eof_in[k];
      bytes <= igr_bytes_in[k];
      error <= igr_error_in[k];
    end

    always_ff @(posedge class_clock) begin
      kind <= igr_kind_in[k];
      appid <= igr_appid_in[k];
    end

    assign igr_sof_q[k] = sof;
    assign igr_eof_q[k] = eof;
    assign igr_bytes_q[k] = bytes;
    assign igr_error_q[k] = error;
    assign igr_kind_q[k] = kind;
    assign igr_appid_q[k] = appid;
  end

  // register bus and test input registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      reg_valid_q <= reg_valid;
      bist_start_q <= bist_start;
    end
  end

  // switching reset seen by the register interface
  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      switch_active_q <= 1'b0;
    end else begin
      switch_active_q <= 1'b1;
    end
  end

  clock_gate u_register_gate (
    .clk         (clk_core),
    .enable      (reg_valid),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  always_ff @(posedge register_clock) begin
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // units
  bufmgr u_bufmgr (
    .clk                  (clk_core),
    .rst_n                (rst_switch_n),
    .test_enable          (scan_en),
    .ready                (igr_ready),
    .igr_valid            (igr_valid_in),
    .igr_sof              (igr_sof_q),
    .igr_eof              (igr_eof_q),
    .igr_bytes            (igr_bytes_q),
    .igr_error            (igr_error_q),
    .class_enable         (class_enable),
    .class_valid          (class_valid),
    .class_port           (class_port),
    .class_listed         (class_listed),
    .class_hit            (class_hit),
    .class_fields         (class_fields),
    .bulk_mask            (bulk_mask),
    .reserve              (reserve),
    .drop_event           (drop_event),
    .stamp_event          (stamp_event),
    .first_cell           (first_cell),
    .priority_lost_event  (priority_lost_event),
    .dropped_copies_event (dropped_copies_event),
    .free_cells           (free_cells),
    .write_valid          (write_valid),
    .write_port           (write_port),
    .write_cell           (write_cell),
    .write_word           (write_word),
    .egr_req              (egr_req_q),
    .read_request         (read_request),
    .read_cell            (read_cell),
    .read_word            (read_word),
    .read_grant           (read_grant),
    .mark_sof             (mark_sof),
    .mark_eof             (mark_eof),
    .mark_bytes           (mark_bytes),
    .mark_error           (mark_error),
    .mark_stamp           (mark_stamp),
    .mark_tag             (mark_tag),
    .mark_waited          (mark_waited),
    .bist_enable          (bist_enable),
    .bist_write           (bist_link_write),
    .bist_read            (bist_link_read),
    .bist_address         (bist_address[7:0]),
    .bist_write_data      (bist_write_data[15:0]),
    .link_read_data       (link_read_data)
  );

  xbar u_xbar (
    .clk             (clk_core),
    .rst_n           (rst_switch_n),
    .test_enable     (scan_en),
    .igr_valid       (igr_valid_in),
    .igr_data        (igr_data_in),
    .write_valid     (write_valid),
    .write_port      (write_port),
    .write_cell      (write_cell),
    .write_word      (write_word),
    .read_request    (read_request),
    .read_cell       (read_cell),
    .read_word       (read_word),
    .read_grant      (read_grant),
    .egr_valid       (egr_valid_q),
    .egr_data        (egr_data_q),
    .bist_enable     (bist_enable),
    .bist_access     (bist_bank_access),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bank_read_data  (bank_read_data)
  );

  filter u_filter (
    .clk              (clk_core),
    .rst_n            (rst_switch_n),
    .class_valid      (igr_class_valid_q),
    .class_enable     (class_enable),
    .class_kind       (igr_kind_q),
    .class_appid      (igr_appid_q),
    .result_valid     (class_valid),
    .result_port      (class_port),
    .result_listed    (class_listed),
    .result_hit       (class_hit),
    .result_fields    (class_fields),
    .result_entry     (class_entry),
    .table_request    (table_request),
    .table_write      (reg_write_q),
    .table_index      (reg_addr_q[9:0]),
    .table_write_data (reg_wdata_q),
    .table_done       (table_done),
    .clear_busy       (table_clear_busy),
    .bist_enable      (bist_enable),
    .bist_access      (bist_way_access),
    .bist_write       (bist_write),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data[31:0]),
    .bist_way         (bist_way_select)
  );

  mbist u_mbist (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .start        (bist_start_q),
    .switch_reset (!switch_active_q),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_enable  (bist_enable),
    .bank_access  (bist_bank_access),
    .way_access   (bist_way_access),
    .link_write   (bist_link_write),
    .link_read    (bist_link_read),
    .write        (bist_write),
    .address      (bist_address),
    .write_data   (bist_write_data),
    .way_select   (bist_way_select),
    .bank_data    (bank_read_data),
    .way_data     (class_entry),
    .link_data    (link_read_data)
  );

  // ingress readiness after the table clear
  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      igr_ready <= 1'b0;
    end else begin
      igr_ready <= !table_clear_busy;
    end
  end

  // ingress and egress output registers
  always_ff @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n) begin
      igr_drop_q <= '0;
      igr_stamp_q <= '0;
      egr_sof_q <= '0;
      egr_eof_q <= '0;
      egr_error_q <= '0;
      egr_stamp_q <= '0;
      egr_waited_q <= '0;
    end else begin
      igr_drop_q <= drop_event;
      igr_stamp_q <= stamp_event;
      egr_sof_q <= mark_sof;
      egr_eof_q <= mark_eof;
      egr_error_q <= mark_error;
      egr_stamp_q <= mark_stamp;
      egr_waited_q <= mark_waited;
    end
  end

  always_ff @(posedge clk_core) begin
    igr_tag_q <= first_cell;
    egr_bytes_q <= mark_bytes;
    egr_tag_q <= mark_tag;
  end

  // register accesses are served only out of the switching reset and after the table clear
  assign served = switch_active_q && !table_clear_busy;
  assign table_request = reg_valid_q && served && reg_addr_q[10];

  always_comb begin
    read_value = '0;
    if (reg_addr_q[10:3] == 8'd0) begin
      read_value[7:0] = bulk_mask[reg_addr_q[2:0]];
    end else begin
      case (reg_addr_q)
        11'h008: read_value[7:0] = reserve;
        11'h009: read_value[8:0] = free_cells;
        11'h00A: read_value[15:0] = priority_lost;
        11'h00B: read_value[15:0] = dropped_copies;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_wait <= 1'b0;
      reg_done <= 1'b0;
      reg_refused <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= 1'b0;
      reg_refused <= 1'b0;
      if (reg_valid_q && !served) begin
        reg_done <= 1'b1;
        reg_refused <= 1'b1;
        reg_rdata <= '0;
      end else if (table_request) begin
        table_wait <= 1'b1;
      end else if (reg_valid_q) begin
        reg_done <= 1'b1;
        reg_rdata <= reg_write_q ? 32'd0 : read_value;
      end else if (table_wait && table_done) begin
        table_wait <= 1'b0;
        reg_done <= 1'b1;
        reg_rdata <= reg_write_q ? 32'd0 : class_entry;
      end else if (table_wait && !switch_active_q) begin
        // the switching reset cut the table access short
        table_wait <= 1'b0;
        reg_done <= 1'b1;
        reg_refused <= 1'b1;
        reg_rdata <= '0;
      end
    end
  end

  always_comb begin
    priority_lost_count = '0;
    for (int k = 0; k < PORTS; k++) begin
      priority_lost_count = priority_lost_count + {3'b000, priority_lost_event[k]};
    end
  end

  // configuration registers and counters, cleared by the chip reset alone
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int k = 0; k < PORTS; k++) begin
        bulk_mask[k] <= ~(8'd1 << k);
      end
      reserve <= RESERVE_DEFAULT;
      priority_lost <= '0;
      dropped_copies <= '0;
    end else begin
      priority_lost <= priority_lost + {12'd0, priority_lost_count};
      dropped_copies <= dropped_copies + {13'd0, dropped_copies_event};
      if (reg_valid_q && served && reg_write_q) begin
        if (reg_addr_q[10:3] == 8'd0) begin
          bulk_mask[reg_addr_q[2:0]] <= reg_wdata_q[7:0];
        end
        if (reg_addr_q == 11'h008) begin
          reserve <= reg_wdata_q[7:0];
        end
        if (reg_addr_q == 11'h00A) begin
          priority_lost <= '0;
        end
        if (reg_addr_q == 11'h00B) begin
          dropped_copies <= '0;
        end
      end
    end
  end

endmodule
