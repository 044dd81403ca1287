package bombarral_model;

  typedef byte unsigned bytes_t[$];

  localparam int PORTS = 8;
  localparam int CELL_BYTES = 64;
  localparam int CELLS = 256;
  localparam int PRIORITY_QUEUE_DEPTH = 22;
  localparam int BULK_QUEUE_DEPTH = 18;
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;
  localparam real BYTE_NS = 80.0;
  localparam longint unsigned TIME_STEP = 64'h882B9;
  localparam real CORE_NS = 8.510638;

  localparam int KIND_BULK = 0;
  localparam int KIND_GOOSE = 1;
  localparam int KIND_SV = 2;
  localparam int KIND_PTP = 3;

  localparam int FCS_GOOD = 0;
  localparam int FCS_INVERTED = 1;
  localparam int FCS_EITHER = 2;

  // ethernet fcs, reflected, as transmitted in the order of its bytes [7:0] to [31:24]
  function automatic bit [31:0] crc32(const ref bytes_t data, input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref bytes_t data, input bit [31:0] fcs);
    for (int b = 0; b < 4; b++)
      data.push_back(fcs[8*b +: 8]);
  endfunction

  // filter hash functions
  function automatic bit [8:0] hash0(bit [15:0] a);
    return a[8:0] ^ {2'b00, a[15:9]};
  endfunction

  function automatic bit [8:0] hash1(bit [15:0] a);
    return {a[4:0], a[8:5]} ^ {a[15:9], 2'b00};
  endfunction

  function automatic bit [31:0] entry(bit [15:0] appid, bit [7:0] mask, bit priority_class, bit stamp);
    return {1'b1, priority_class, stamp, 5'd0, mask, appid};
  endfunction

  class frame;
    int ingress;
    int seq;
    int kind;
    bit vlan;
    bit [15:0] appid;
    int ptp_type;
    bit [63:0] correction;
    bytes_t data;
    bit [31:0] fcs;
    int wire_bytes;
    int rx_er_at;
    bit crs_toggle;
    real start_ns;

    bit good;
    bit listed;
    bit priority_class;
    bit stamp;
    bit [7:0] mask;
    bit [7:0] optional_mask;
    bit [7:0] expect_drop_mask;
    int fcs_expect;
    bit cell_cut_ok;
    string drop_reason;

    real sfd_in_ns;
    real end_in_ns;
    bit sent;
    bit [7:0] delivered;
    real sfd_out_ns[PORTS];
    int sent_bytes[PORTS];
    bit [63:0] correction_out[PORTS];

    function new();
      rx_er_at = -1;
      crs_toggle = 1;
      start_ns = 0.0;
      sfd_in_ns = -1.0;
      end_in_ns = -1.0;
    endfunction

    function int cells();
      return (data.size() + CELL_BYTES - 1) / CELL_BYTES;
    endfunction

    function int type_offset();
      return vlan ? 16 : 12;
    endfunction

    function string name();
      return $sformatf("frame %0d.%0d (%0s, %0d bytes)", ingress, seq,
                       kind == KIND_GOOSE ? "goose" : kind == KIND_SV ? "sv" : kind == KIND_PTP ? "ptp" : "bulk",
                       data.size() + 4);
    endfunction

    function bit is_ptp_event();
      return kind == KIND_PTP && ptp_type <= 3;
    endfunction

    // queue time: first cell complete, or the frame end when it is shorter
    function real queued_ns();
      int bytes;
      bytes = data.size() > CELL_BYTES ? CELL_BYTES : data.size() + 4;
      return sfd_in_ns + bytes * BYTE_NS;
    endfunction
  endclass

  // frame builder; length counts the fcs
  function automatic frame make_frame(int ingress, int seq, int kind, int length, bit [15:0] appid = 0,
                                      bit vlan = 0, int ptp_type = 0, int seed = 1);
    frame f;
    int payload;
    int state;
    f = new();
    f.ingress = ingress;
    f.seq = seq;
    f.kind = kind;
    f.vlan = vlan;
    f.appid = appid;
    f.ptp_type = ptp_type;
    state = seed * 7919 + ingress * 104729 + seq * 31 + 17;

    // destination
    case (kind)
      KIND_GOOSE: f.data = '{8'h01, 8'h0C, 8'hCD, 8'h01, appid[15:8], appid[7:0]};
      KIND_SV: f.data = '{8'h01, 8'h0C, 8'hCD, 8'h04, appid[15:8], appid[7:0]};
      KIND_PTP: f.data = '{8'h01, 8'h1B, 8'h19, 8'h00, 8'h00, 8'h00};
      default: f.data = '{8'h02, 8'h42, 8'h00, 8'h00, seq[7:0], ingress[7:0]};
    endcase

    // source carries the frame identity
    f.data.push_back(8'h02);
    f.data.push_back(8'hBB);
    f.data.push_back(ingress[7:0]);
    f.data.push_back(seq[15:8]);
    f.data.push_back(seq[7:0]);
    f.data.push_back(8'h00);

    if (vlan) begin
      f.data.push_back(8'h81);
      f.data.push_back(8'h00);
      f.data.push_back(kind == KIND_BULK ? 8'h20 : 8'h80);
      f.data.push_back(8'h05);
    end

    case (kind)
      KIND_GOOSE: begin
        f.data.push_back(8'h88);
        f.data.push_back(8'hB8);
      end
      KIND_SV: begin
        f.data.push_back(8'h88);
        f.data.push_back(8'hBA);
      end
      KIND_PTP: begin
        f.data.push_back(8'h88);
        f.data.push_back(8'hF7);
      end
      default: begin
        f.data.push_back(8'h08);
        f.data.push_back(8'h00);
      end
    endcase

    // body
    payload = length - 4 - f.data.size();
    if (kind == KIND_GOOSE || kind == KIND_SV) begin
      f.data.push_back(appid[15:8]);
      f.data.push_back(appid[7:0]);
      f.data.push_back(8'(payload >> 8));
      f.data.push_back(8'(payload));
      repeat (4) f.data.push_back(8'h00);
    end
    if (kind == KIND_PTP) begin
      f.correction = {16'h0000, 8'(seed), 8'(ingress), 16'(seq), 16'h1234};
      f.data.push_back(8'(ptp_type));
      f.data.push_back(8'h02);
      f.data.push_back(8'(payload >> 8));
      f.data.push_back(8'(payload));
      f.data.push_back(8'h00);
      f.data.push_back(8'h00);
      f.data.push_back(8'h00);
      f.data.push_back(8'h00);
      for (int b = 7; b >= 0; b--)
        f.data.push_back(f.correction[8*b +: 8]);
    end
    while (f.data.size() < length - 4) begin
      state = state * 1103515245 + 12345;
      f.data.push_back(8'(state >> 16));
    end
    f.fcs = crc32(f.data, f.data.size());
    f.wire_bytes = f.data.size() + 4;
    return f;
  endfunction

  function automatic bit [63:0] read_correction(const ref bytes_t data, input int offset);
    bit [63:0] value;
    for (int b = 0; b < 8; b++)
      value = {value[55:0], data[offset + 8 + b]};
    return value;
  endfunction

  class switch_model;
    bit [31:0] table_entries[2][512];
    bit [7:0] bulk_mask[PORTS];
    int reserve;

    int rx_good[PORTS];
    int rx_error[PORTS];
    int rx_drop[PORTS];
    int tx_frames[PORTS];
    int priority_lost;
    int dropped_copies;

    // descriptor queues of egress ports that a test holds busy, so that they only fill
    bit queue_held[PORTS];
    int queue_fill[PORTS][2];

    function new();
      reset_chip();
    endfunction

    function void clear_table();
      for (int w = 0; w < 2; w++)
        for (int r = 0; r < 512; r++)
          table_entries[w][r] = 0;
    endfunction

    function void reset_chip();
      clear_table();
      for (int p = 0; p < PORTS; p++) begin
        bulk_mask[p] = 8'hFF & ~(8'd1 << p);
        rx_good[p] = 0;
        rx_error[p] = 0;
        rx_drop[p] = 0;
        tx_frames[p] = 0;
      end
      reserve = 56;
      priority_lost = 0;
      dropped_copies = 0;
      for (int p = 0; p < PORTS; p++)
        release_queues(p);
    endfunction

    function void hold_queues(int port);
      queue_held[port] = 1;
      queue_fill[port][0] = 0;
      queue_fill[port][1] = 0;
    endfunction

    function void release_queues(int port);
      queue_held[port] = 0;
    endfunction

    // slots taken at classification; a full queue removes its port from the mask
    function void reserve_slots(frame f);
      bit lost;
      int depth;
      lost = 0;
      depth = f.priority_class ? PRIORITY_QUEUE_DEPTH : BULK_QUEUE_DEPTH;
      for (int p = 0; p < PORTS; p++)
        if (f.mask[p] && queue_held[p]) begin
          if (queue_fill[p][f.priority_class] >= depth) begin
            f.mask[p] = 0;
            dropped_copies++;
            lost = 1;
          end else
            queue_fill[p][f.priority_class]++;
        end
      if (lost && f.priority_class)
        priority_lost++;
      if (lost && f.mask == 0)
        f.drop_reason = "queue full";
    endfunction

    // a bulk frame takes its first cell if any is free, and each further cell only while more than the reserve
    // are free, the cell to be taken included
    function bit bulk_fits(frame f, int free_cells);
      if (free_cells < 1)
        return 0;
      for (int c = 1; c < f.cells(); c++)
        if (free_cells - c <= reserve)
          return 0;
      return 1;
    endfunction

    // a good bulk frame that meets the reserve in a buffer with free_cells free at its start is dropped whole
    function void apply_reserve(frame f, int free_cells);
      if (f.good && !f.priority_class && f.mask != 0 && !bulk_fits(f, free_cells)) begin
        f.mask = 0;
        f.drop_reason = "reserve";
      end
    endfunction

    // table address of an appid: way 0 unless its row is taken by another appid
    function int table_address(bit [15:0] appid);
      bit [31:0] e0;
      e0 = table_entries[0][hash0(appid)];
      if (!e0[31] || e0[15:0] == appid)
        return {1'b0, hash0(appid)};
      return {1'b1, hash1(appid)};
    endfunction

    function void write_table(int address, bit [31:0] value);
      table_entries[address >> 9][address & 511] = value;
    endfunction

    function bit [31:0] lookup(bit [15:0] appid);
      bit [31:0] e0;
      bit [31:0] e1;
      e0 = table_entries[0][hash0(appid)];
      e1 = table_entries[1][hash1(appid)];
      if (e0[31] && e0[15:0] == appid)
        return e0;
      if (e1[31] && e1[15:0] == appid)
        return e1;
      return 0;
    endfunction

    // classification and forwarding of one frame as received
    function void route(frame f);
      bit [31:0] found;
      int length;
      length = f.wire_bytes > MAX_FRAME ? MAX_FRAME : f.wire_bytes;
      f.good = f.wire_bytes >= MIN_FRAME && f.wire_bytes <= MAX_FRAME && f.rx_er_at < 0 &&
               f.fcs == crc32(f.data, f.data.size());
      f.mask = 0;
      f.priority_class = 0;
      f.stamp = 0;
      f.listed = 0;
      f.fcs_expect = FCS_GOOD;
      f.drop_reason = "";
      if (f.kind == KIND_GOOSE || f.kind == KIND_SV) begin
        found = f.data.size() >= f.type_offset() + 4 ? lookup(f.appid) : 0;
        f.listed = found[31];
        if (f.listed) begin
          f.mask = found[23:16];
          f.priority_class = found[30];
          f.stamp = found[29];
        end else
          f.drop_reason = "unlisted";
      end else
        f.mask = bulk_mask[f.ingress];
      f.mask = f.mask & ~(8'd1 << f.ingress);
      if (f.mask == 0 && f.drop_reason == "")
        f.drop_reason = "empty mask";
      if (f.good)
        reserve_slots(f);

      // bad frames: bulk dropped; a priority frame is queued with its first cell, or at its end when it is
      // shorter, so it leaves with an inverted fcs
      if (!f.good) begin
        if (f.priority_class)
          f.fcs_expect = FCS_INVERTED;
        else
          f.mask = 0;
      end
    endfunction

    // counters of one frame that has been received and forwarded as routed
    function void count(frame f);
      if (f.good) begin
        rx_good[f.ingress]++;
        if (f.mask == 0)
          rx_drop[f.ingress]++;
      end else
        rx_error[f.ingress]++;
      for (int p = 0; p < PORTS; p++)
        if (f.mask[p])
          tx_frames[p]++;
    endfunction
  endclass

endpackage
