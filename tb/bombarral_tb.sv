`timescale 1ns/1ps

module bombarral_tb;
  import bombarral_model::*;

  // register map
  localparam int REG_ID = 'h0000;
  localparam int REG_CONTROL = 'h0001;
  localparam int REG_STATUS = 'h0002;
  localparam int REG_IRQ_STATUS = 'h0003;
  localparam int REG_IRQ_ENABLE = 'h0004;
  localparam int REG_TIME_LOW = 'h0005;
  localparam int REG_TIME_HIGH = 'h0006;
  localparam int REG_LATENCY = 'h0007;
  localparam int REG_RX_GOOD = 'h0020;
  localparam int REG_RX_ERROR = 'h0021;
  localparam int REG_RX_DROP = 'h0022;
  localparam int REG_TX_FRAMES = 'h0023;
  localparam int REG_IGR_STAMP = 'h0040;
  localparam int REG_IGR_STAMP_TIME = 'h0041;
  localparam int REG_EGR_STAMP = 'h0042;
  localparam int REG_EGR_STAMP_TIME = 'h0043;
  localparam int REG_BULK_MASK = 'h0800;
  localparam int REG_RESERVE = 'h0808;
  localparam int REG_FREE_CELLS = 'h0809;
  localparam int REG_PRIORITY_LOST = 'h080A;
  localparam int REG_DROPPED_COPIES = 'h080B;
  localparam int REG_TABLE = 'h0C00;
  localparam bit [31:0] CHIP_ID = 32'h6185_0B01;

  localparam real REF_NS = 20.0;
  localparam real SCK_NS = 100.0;
  localparam real CLEAR_NS = 10000.0;

  // pins
  logic clk_core;
  logic clk_ref;
  logic rst_n;
  logic [15:0] rmii_rxd;
  logic [7:0] rmii_crs_dv;
  logic [7:0] rmii_rx_er;
  wire [15:0] rmii_txd;
  wire [7:0] rmii_tx_en;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire irq;
  logic test_mode;
  logic scan_en;
  logic [1:0] scan_in;
  wire [1:0] scan_out;

  bombarral dut (
    .clk_core(clk_core),
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .rmii_rxd(rmii_rxd),
    .rmii_crs_dv(rmii_crs_dv),
    .rmii_rx_er(rmii_rx_er),
    .rmii_txd(rmii_txd),
    .rmii_tx_en(rmii_tx_en),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  switch_model model;
  string test_name;
  real core_period_ns;
  bit keep_going;
  bit verbose;
  int mismatches;
  string first_mismatch;

  frame frames_by_id[int];
  frame frames_of_port[PORTS][$];
  frame send_queue[PORTS][$];
  int next_seq[PORTS];
  bit driver_busy[PORTS];
  real port_free_ns[PORTS];

  bit monitor_on;
  int tx_seen[PORTS];
  int copies_seen;
  real cut_allowed_from;
  real cut_allowed_to;
  bit quiet;
  real reset_release_ns;

  // macro whose stuck cell tb/sram_faults.sv plants: 0 none, 1 bank 0, 2 way 0, 3 the link RAM
  int stuck_macro = 0;

  int rx_good_slack[PORTS];
  int rx_error_slack[PORTS];
  int rx_drop_slack[PORTS];

  bit [1:0] rx_dibit[PORTS];
  bit rx_valid[PORTS];
  bit rx_error[PORTS];

  for (genvar k = 0; k < PORTS; k++) begin : g_rx_pins
    assign rmii_rxd[2*k +: 2] = rx_dibit[k];
    assign rmii_crs_dv[k] = rx_valid[k];
    assign rmii_rx_er[k] = rx_error[k];
  end

  // mismatch reporting; the first one ends the run unless +keep_going is given
  function automatic void mismatch(string reason);
    mismatches++;
    if (first_mismatch == "")
      first_mismatch = reason;
    $display("[%0t] MISMATCH %s", $realtime, reason);
    if (!keep_going) begin
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string reason);
    if (!condition)
      mismatch(reason);
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    core_period_ns = 8.51;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_ref = 1'b0;
    #3.7;
    forever #(REF_NS / 2.0) clk_ref = ~clk_ref;
  end

  // pin defaults
  initial begin
    rst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    for (int p = 0; p < PORTS; p++) begin
      rx_dibit[p] = 2'b00;
      rx_valid[p] = 1'b0;
      rx_error[p] = 1'b0;
    end
  end

  // ------------------------------------------------------------------------------------------------
  // SPI master

  bit spi_lock;
  bit spi_request;
  int spi_bits;
  int spi_stop_after;
  bit [55:0] spi_out;
  bit [55:0] spi_in;
  real spi_setup_ns;
  real spi_hold_ns;
  real spi_gap_ns;

  // one transaction at a time, run by its own process. The select changes only while SCK is low: it rises
  // spi_hold_ns after the last falling edge. +spi_select_fault lets the first transaction raise it in SCK-high
  // time instead, which the select timing check below must stop.
  bit spi_select_fault;

  initial begin
    spi_request = 1'b0;
    spi_select_fault = $test$plusargs("spi_select_fault");
    forever begin
      bit last;
      wait (spi_request);
      spi_in = 0;
      spi_cs_n = 1'b0;
      spi_mosi = spi_out[spi_bits - 1];
      #(spi_setup_ns);
      for (int i = 0; i < spi_bits; i++) begin
        last = i == spi_stop_after || i == spi_bits - 1;
        spi_in = {spi_in[54:0], spi_miso};
        spi_sck = 1'b1;
        if (last && spi_select_fault) begin
          spi_select_fault = 1'b0;
          #(SCK_NS / 4.0);
          spi_cs_n = 1'b1;
          #(SCK_NS / 4.0);
        end else
          #(SCK_NS / 2.0);
        spi_sck = 1'b0;
        if (last)
          break;
        spi_mosi = spi_out[spi_bits - 2 - i];
        #(SCK_NS / 2.0);
      end
      #(spi_hold_ns);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(spi_gap_ns);
      spi_request = 1'b0;
    end
  end

  task automatic spi_transfer(input int bits, input bit [55:0] out_bits, output bit [55:0] in_bits,
                              input real setup_ns = 50.0, input real hold_ns = 10.0, input real gap_ns = 150.0,
                              input int stop_after = -1);
    while (spi_lock)
      #(10.0);
    spi_lock = 1'b1;
    spi_bits = bits;
    spi_out = out_bits;
    spi_setup_ns = setup_ns;
    spi_hold_ns = hold_ns;
    spi_gap_ns = gap_ns;
    spi_stop_after = stop_after;
    spi_request = 1'b1;
    wait (!spi_request);
    in_bits = spi_in;
    spi_lock = 1'b0;
  endtask

  task automatic reg_write(input int address, input bit [31:0] data, input real setup_ns = 50.0,
                           input real hold_ns = 10.0, input real gap_ns = 150.0);
    bit [55:0] in_bits;
    spi_transfer(48, {8'd0, 1'b1, 15'(address), data}, in_bits, setup_ns, hold_ns, gap_ns);
  endtask

  task automatic reg_read(input int address, output bit [31:0] data, input real setup_ns = 50.0,
                          input real hold_ns = 10.0, input real gap_ns = 150.0);
    bit [55:0] in_bits;
    spi_transfer(56, {1'b0, 15'(address), 8'h00, 32'h0}, in_bits, setup_ns, hold_ns, gap_ns);
    check(in_bits[55:32] == 0, $sformatf("MISO not low before the data of a read of 0x%04h: %06h", address,
                                          in_bits[55:32]));
    data = in_bits[31:0];
  endtask

  task automatic reg_expect(input int address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF,
                            input string what = "");
    bit [31:0] data;
    reg_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("register 0x%04h %s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, data,
                    expected, mask));
  endtask

  // Select timing at the pins. The multicycle paths from spi_cs_n to the falling SCK edge hold only if the host
  // changes the select while SCK is low, 10 ns after the last rising edge and 10 ns before the next one, so a
  // select edge elsewhere ends the run as a bench error.
  real sck_rise_ns = -1.0e6;
  real sck_fall_ns = -1.0e6;
  real select_edge_ns = -1.0e6;

  function automatic void select_timing_error(string reason);
    $display("[%0t] SPI HOST %s", $realtime, reason);
    $display("BENCH FAIL %s: SPI select timing: %s", test_name, reason);
    $fatal(1, "SPI select timing");
  endfunction

  always @(spi_cs_n)
    if (!test_mode && $realtime > 0.0) begin
      if (spi_sck !== 1'b0 || sck_fall_ns >= $realtime)
        select_timing_error($sformatf("select %s while SCK was high", spi_cs_n ? "rose" : "fell"));
      else if ($realtime - sck_rise_ns < 10.0)
        select_timing_error($sformatf("select %s %.1f ns after a rising SCK edge", spi_cs_n ? "rose" : "fell",
                                      $realtime - sck_rise_ns));
      select_edge_ns = $realtime;
    end

  always @(posedge spi_sck) begin
    if (!test_mode && $realtime - select_edge_ns < 10.0)
      select_timing_error($sformatf("rising SCK edge %.1f ns after the select changed", $realtime - select_edge_ns));
    sck_rise_ns = $realtime;
  end

  always @(negedge spi_sck)
    sck_fall_ns = $realtime;

  // With test_mode high every reset follows rst_n directly and the constraints take no hold check from it, so
  // rst_n must rise only while clk_core is low, half a period clear of the rising edge
  always @(posedge rst_n)
    if (test_mode === 1'b1 && clk_core !== 1'b0) begin
      $display("[%0t] RESET rst_n rose in test mode while clk_core was high", $realtime);
      $display("BENCH FAIL %s: rst_n rose in test mode while clk_core was high", test_name);
      $fatal(1, "rst_n release in test mode");
    end

  // MISO stays low while the select is high
  always @(posedge clk_core)
    if (monitor_on && spi_cs_n && spi_miso !== 1'b0)
      mismatch("spi_miso not low while the select is high");

  // ------------------------------------------------------------------------------------------------
  // configuration helpers that keep the model in step

  task automatic table_write(input int address, input bit [31:0] value);
    reg_write(REG_TABLE + address, value);
    model.write_table(address, value);
  endtask

  task automatic table_add(input bit [15:0] appid, input bit [7:0] mask, input bit priority_class,
                           input bit stamp = 0);
    table_write(model.table_address(appid), entry(appid, mask, priority_class, stamp));
  endtask

  task automatic set_bulk_mask(input int port, input bit [7:0] mask);
    reg_write(REG_BULK_MASK + port, {24'd0, mask});
    model.bulk_mask[port] = mask;
  endtask

  task automatic set_reserve(input int cells);
    reg_write(REG_RESERVE, cells);
    model.reserve = cells;
  endtask

  // ------------------------------------------------------------------------------------------------
  // RMII receive side of the chip: one driver per port

  function automatic frame new_frame(int port, int kind, int length, bit [15:0] appid = 0, bit vlan = 0,
                                     int ptp_type = 0);
    frame f;
    f = make_frame(port, next_seq[port], kind, length, appid, vlan, ptp_type, 3);
    next_seq[port]++;
    return f;
  endfunction

  // routes with the model as the table stands now, counts, and hands the frame to its driver
  function automatic void send(frame f, bit counted = 1);
    model.route(f);
    if (counted)
      model.count(f);
    frames_by_id[f.ingress * 65536 + f.seq] = f;
    frames_of_port[f.ingress].push_back(f);
    send_queue[f.ingress].push_back(f);
    port_free_ns[f.ingress] = (port_free_ns[f.ingress] > f.start_ns ? port_free_ns[f.ingress] : f.start_ns) +
                              (8 + f.wire_bytes + 12) * BYTE_NS;
  endfunction

  function automatic frame queue_frame(int port, int kind, int length, bit [15:0] appid = 0, bit vlan = 0,
                                       int ptp_type = 0, real start_ns = 0.0);
    frame f;
    f = new_frame(port, kind, length, appid, vlan, ptp_type);
    f.start_ns = start_ns;
    send(f);
    return f;
  endfunction

  // a frame whose delivery is not promised, for frames that meet a reset or a race
  function automatic void make_optional(frame f);
    f.optional_mask = f.optional_mask | f.mask;
    f.mask = 0;
    if (f.priority_class)
      f.fcs_expect = FCS_EITHER;
  endfunction

  task automatic drive_port(int p);
    frame f;
    bytes_t line;
    int dibits;
    forever begin
      while (send_queue[p].size() == 0)
        @(negedge clk_ref);
      f = send_queue[p].pop_front();
      driver_busy[p] = 1'b1;
      while ($realtime < f.start_ns)
        @(negedge clk_ref);
      line = f.data;
      append_fcs(line, f.fcs);
      @(negedge clk_ref);

      // preamble and start frame delimiter
      for (int i = 0; i < 32; i++) begin
        rx_valid[p] = 1'b1;
        rx_error[p] = 1'b0;
        rx_dibit[p] = (i == 31) ? 2'b11 : 2'b01;
        if (i == 31)
          f.sfd_in_ns = $realtime + REF_NS / 2.0;
        @(negedge clk_ref);
      end

      // frame and fcs; crs_dv toggles over the fcs as a PHY's does when carrier drops early
      dibits = line.size() * 4;
      for (int i = 0; i < dibits; i++) begin
        rx_dibit[p] = 2'(line[i / 4] >> (2 * (i % 4)));
        rx_valid[p] = (f.crs_toggle && i >= dibits - 16) ? 1'(i % 2) : 1'b1;
        rx_error[p] = (i == f.rx_er_at);
        @(negedge clk_ref);
      end
      rx_valid[p] = 1'b0;
      rx_dibit[p] = 2'b00;
      rx_error[p] = 1'b0;
      f.end_in_ns = $realtime;
      f.sent = 1'b1;
      if (verbose)
        $display("[%0t] port %0d received %s, mask 0x%02h %s", $realtime, p, f.name(), f.mask, f.drop_reason);

      // inter-frame gap
      repeat (47)
        @(negedge clk_ref);
      driver_busy[p] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------------------------------
  // RMII transmit side of the chip: one monitor per port, checked against the model

  real latency_limit_ns[int];

  task automatic egress_frame(int p, bit [1:0] dibits[$], real start_ns);
    bytes_t bytes;
    int key;
    int n;
    frame f;
    bytes_t expected;
    bit [31:0] fcs_seen;
    bit [31:0] fcs_good;
    bit whole;
    bit inverted;
    bit cut_ok;
    bit cell_cut;
    real sfd_ns;
    int offset;
    bit [63:0] added;
    real residence;
    real added_ns;

    cut_ok = start_ns + dibits.size() * REF_NS >= cut_allowed_from && start_ns <= cut_allowed_to;
    if (quiet)
      mismatch($sformatf("port %0d sent a frame while no frame may leave", p));

    // preamble and delimiter
    for (int i = 0; i < 32 && i < dibits.size(); i++)
      if (dibits[i] != ((i == 31) ? 2'b11 : 2'b01)) begin
        mismatch($sformatf("port %0d: bad preamble or delimiter at dibit %0d", p, i));
        return;
      end
    if (dibits.size() < 32 + 4 * 15 || dibits.size() % 4 != 0) begin
      if (!cut_ok)
        mismatch($sformatf("port %0d: frame of %0d dibits cut short or misaligned", p, dibits.size()));
      return;
    end
    sfd_ns = start_ns + 31 * REF_NS - REF_NS;
    for (int i = 32; i < dibits.size(); i += 4)
      bytes.push_back({dibits[i + 3], dibits[i + 2], dibits[i + 1], dibits[i]});
    n = bytes.size() - 4;

    // identity from the source address
    if (bytes[6] != 8'h02 || bytes[7] != 8'hBB || bytes[8] >= PORTS) begin
      mismatch($sformatf("port %0d: frame with an unknown source address", p));
      return;
    end
    key = bytes[8] * 65536 + {bytes[9], bytes[10]};
    if (!frames_by_id.exists(key)) begin
      mismatch($sformatf("port %0d: frame %0d.%0d was never sent", p, bytes[8], {bytes[9], bytes[10]}));
      return;
    end
    f = frames_by_id[key];
    if (!f.mask[p] && !f.optional_mask[p]) begin
      mismatch($sformatf("port %0d: %s forwarded to a port outside its mask 0x%02h (%s)", p, f.name(),
                         f.mask | f.optional_mask, f.drop_reason));
      return;
    end
    if (f.delivered[p]) begin
      mismatch($sformatf("port %0d: %s sent twice", p, f.name()));
      return;
    end

    // fcs
    fcs_seen = {bytes[n + 3], bytes[n + 2], bytes[n + 1], bytes[n]};
    fcs_good = crc32(bytes, n);
    whole = fcs_seen == fcs_good;
    inverted = fcs_seen == ~fcs_good;
    if (!whole && !inverted) begin
      if (!cut_ok)
        mismatch($sformatf("port %0d: %s has a wrong fcs", p, f.name()));
      return;
    end
    if (verbose)
      $display("[%0t] port %0d sent %s%s, %.0f ns after its arrival", $realtime, p, f.name(), inverted ? " inverted" : "",
               sfd_ns - f.sfd_in_ns);
    tx_seen[p]++;
    f.delivered[p] = 1'b1;
    f.sfd_out_ns[p] = sfd_ns;
    copies_seen++;

    f.sent_bytes[p] = n;

    // a priority frame refused its next cell leaves cut after a whole cell, with an inverted fcs
    cell_cut = f.cell_cut_ok && n < f.data.size();
    if (cell_cut) begin
      if (n % CELL_BYTES != 0 || !inverted)
        mismatch($sformatf("port %0d: %s cut to %0d bytes with a%s fcs", p, f.name(), n,
                           inverted ? "n inverted" : " good"));
    end else begin
      if (f.fcs_expect == FCS_GOOD && !whole)
        mismatch($sformatf("port %0d: %s sent with an inverted fcs", p, f.name()));
      if (f.fcs_expect == FCS_INVERTED && !inverted)
        mismatch($sformatf("port %0d: bad %s sent with a good fcs", p, f.name()));
    end

    // length: a frame cut at the maximum length may leave at any length from 1,518 to 1,522 bytes
    expected = f.data;
    if (f.wire_bytes > MAX_FRAME) begin
      if (n < MAX_FRAME - 4 || n > MAX_FRAME)
        mismatch($sformatf("port %0d: %s cut to %0d bytes", p, f.name(), n));
    end else if (n != f.data.size() && !cell_cut)
      mismatch($sformatf("port %0d: %s sent with %0d bytes instead of %0d", p, f.name(), n, f.data.size()));

    // content, with the correction field of a PTP event message checked apart
    offset = f.type_offset() + 2;
    for (int i = 0; i < n && i < expected.size(); i++) begin
      if (f.is_ptp_event() && i >= offset + 8 && i < offset + 16)
        continue;
      if (bytes[i] != expected[i]) begin
        mismatch($sformatf("port %0d: %s differs at byte %0d: 0x%02h, expected 0x%02h", p, f.name(), i,
                           bytes[i], expected[i]));
        return;
      end
    end
    if (f.kind == KIND_PTP) begin
      f.correction_out[p] = read_correction(bytes, offset);
      added = f.correction_out[p] - f.correction;
      residence = sfd_ns - f.sfd_in_ns;
      added_ns = $itor($signed(added)) / 65536.0;
      if (f.is_ptp_event()) begin
        if (added_ns < residence - 40.0 || added_ns > residence + 40.0)
          mismatch($sformatf("port %0d: %s correction grew by %.2f ns, residence %.2f ns", p, f.name(),
                             added_ns, residence));
      end else if (added != 0)
        mismatch($sformatf("port %0d: %s is no event message but its correction changed", p, f.name()));
    end

    // order within each stream of one ingress port, class and egress port
    foreach (frames_of_port[f.ingress][i]) begin
      frame g;
      g = frames_of_port[f.ingress][i];
      if (g.seq >= f.seq)
        break;
      if (g.mask[p] && !g.delivered[p] && g.priority_class == f.priority_class)
        mismatch($sformatf("port %0d: %s left before the earlier %s", p, f.name(), g.name()));
    end

    // a bulk frame never passes a priority frame that was queued at the frame boundary
    if (!f.priority_class)
      for (int q = 0; q < PORTS; q++)
        foreach (frames_of_port[q][i]) begin
          frame g;
          g = frames_of_port[q][i];
          if (g.priority_class && g.mask[p] && !g.delivered[p] && g.sent && g.good &&
              g.queued_ns() + 2000.0 < start_ns - 12 * BYTE_NS)
            mismatch($sformatf("port %0d: bulk %s passed the queued priority %s", p, f.name(), g.name()));
        end

    // cut-through latency where a test bounds it
    if (latency_limit_ns.exists(key) && sfd_ns - f.sfd_in_ns > latency_limit_ns[key])
      mismatch($sformatf("port %0d: %s left %.0f ns after its arrival, more than %.0f ns", p, f.name(),
                         sfd_ns - f.sfd_in_ns, latency_limit_ns[key]));
  endtask

  // frame on the wire of each port, known from its source address, or -1
  int tx_current[PORTS];
  real tx_start_ns[PORTS];

  function automatic byte unsigned dibits_byte(const ref bit [1:0] dibits[$], input int index);
    int i;
    i = 32 + 4 * index;
    return {dibits[i + 3], dibits[i + 2], dibits[i + 1], dibits[i]};
  endfunction

  task automatic monitor_port(int p);
    bit [1:0] dibits[$];
    bit active;
    int idle;
    real start_ns;
    active = 1'b0;
    idle = 1000;
    tx_current[p] = -1;
    forever begin
      @(posedge clk_ref);
      if (!monitor_on) begin
        active = 1'b0;
        dibits.delete();
        idle = 1000;
        tx_current[p] = -1;
      end else if (rmii_tx_en[p] === 1'b1) begin
        if (!active) begin
          active = 1'b1;
          start_ns = $realtime;
          if (idle < 48 && !(start_ns >= cut_allowed_from && start_ns <= cut_allowed_to + 2000.0))
            mismatch($sformatf("port %0d: inter-frame gap of %0d dibits", p, idle));
        end
        dibits.push_back(rmii_txd[2*p +: 2]);
        if (dibits.size() == 32 + 4 * 11) begin
          tx_current[p] = dibits_byte(dibits, 8) * 65536 + {dibits_byte(dibits, 9), dibits_byte(dibits, 10)};
          tx_start_ns[p] = start_ns;
        end
        idle = 0;
      end else begin
        if (rmii_tx_en[p] !== 1'b0)
          mismatch($sformatf("port %0d: rmii_tx_en unknown", p));
        if (active) begin
          active = 1'b0;
          tx_current[p] = -1;
          egress_frame(p, dibits, start_ns);
          dibits.delete();
        end
        idle++;
      end
    end
  endtask

  // ------------------------------------------------------------------------------------------------
  // run control

  // rst_n is raised before it falls so that its falling edge is seen whatever the start, and SCK pulses with
  // the select high while rst_n is low, so that the SPI registers take their reset from a random start too
  task automatic pulse_rst_n(input real rise_phase_ns = -1.0);
    rst_n = 1'b1;
    #(10.0);
    rst_n = 1'b0;
    #(50.0);
    repeat (3) begin
      spi_sck = 1'b1;
      #(SCK_NS / 2.0);
      spi_sck = 1'b0;
      #(SCK_NS / 2.0);
    end
    check(rmii_tx_en === 8'h00, "rmii_tx_en not low during the chip reset");
    check(irq === 1'b0, "irq not low during the chip reset");
    check(spi_miso === 1'b0, "spi_miso not low during the chip reset");
    if (rise_phase_ns >= 0.0) begin
      @(posedge clk_core);
      #(rise_phase_ns);
    end
    rst_n = 1'b1;
    reset_release_ns = $realtime;
  endtask

  task automatic chip_reset();
    monitor_on = 1'b0;
    pulse_rst_n();
    model.reset_chip();
    for (int p = 0; p < PORTS; p++)
      tx_seen[p] = 0;
    @(posedge clk_ref);
    @(posedge clk_ref);
    @(posedge clk_ref);
    monitor_on = 1'b1;
  endtask

  // start of every run: reset and wait out the table clear
  task automatic start_chip();
    chip_reset();
    #(CLEAR_NS);
  endtask

  function automatic bit all_delivered();
    for (int p = 0; p < PORTS; p++) begin
      if (send_queue[p].size() != 0 || driver_busy[p])
        return 0;
      foreach (frames_of_port[p][i])
        if ((frames_of_port[p][i].mask & ~frames_of_port[p][i].delivered) != 0)
          return 0;
    end
    return 1;
  endfunction

  // waits until every promised copy has left, then a little longer for stray frames
  task automatic drain(input real limit_ns = 150000.0);
    real start_ns;
    bit busy;
    do begin
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        busy |= driver_busy[p] || send_queue[p].size() != 0;
      if (busy)
        #(500.0);
    end while (busy);
    start_ns = $realtime;
    while (!all_delivered() && $realtime - start_ns < limit_ns)
      #(500.0);
    for (int p = 0; p < PORTS; p++)
      foreach (frames_of_port[p][i]) begin
        frame f;
        f = frames_of_port[p][i];
        if ((f.mask & ~f.delivered) != 0)
          mismatch($sformatf("%s not sent on ports 0x%02h", f.name(), f.mask & ~f.delivered));
      end
    #(3000.0);
    while (rmii_tx_en !== 8'h00)
      #(500.0);
  endtask

  // counters of one port, a selection of RX_GOOD, RX_ERROR, RX_DROP and TX_FRAMES
  task automatic check_port_counters(input int p, input bit [3:0] which = 4'b1111);
    bit [31:0] value;
    if (which[0]) begin
      reg_read(REG_RX_GOOD + 4 * p, value);
      check(value[15:0] >= model.rx_good[p] && value[15:0] <= model.rx_good[p] + rx_good_slack[p],
            $sformatf("RX_GOOD of port %0d is %0d, expected %0d (+%0d)", p, value[15:0], model.rx_good[p],
                      rx_good_slack[p]));
    end
    if (which[1]) begin
      reg_read(REG_RX_ERROR + 4 * p, value);
      check(value[15:0] >= model.rx_error[p] && value[15:0] <= model.rx_error[p] + rx_error_slack[p],
            $sformatf("RX_ERROR of port %0d is %0d, expected %0d (+%0d)", p, value[15:0], model.rx_error[p],
                      rx_error_slack[p]));
    end
    if (which[2]) begin
      reg_read(REG_RX_DROP + 4 * p, value);
      check(value[15:0] >= model.rx_drop[p] && value[15:0] <= model.rx_drop[p] + rx_drop_slack[p],
            $sformatf("RX_DROP of port %0d is %0d, expected %0d (+%0d)", p, value[15:0], model.rx_drop[p],
                      rx_drop_slack[p]));
    end
    if (which[3]) begin
      reg_read(REG_TX_FRAMES + 4 * p, value);
      check(value[15:0] == 16'(tx_seen[p]),
            $sformatf("TX_FRAMES of port %0d is %0d, %0d frames were seen", p, value[15:0], tx_seen[p]));
    end
  endtask

  task automatic check_free_cells();
    reg_expect(REG_FREE_CELLS, CELLS, 32'h0000_01FF, "FREE_CELLS after draining");
  endtask

  task automatic finish_run();
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %s: %0d mismatches, first: %s", test_name, mismatches, first_mismatch);
    $finish;
  endtask

  `include "tb/bombarral_tests.svh"

  initial begin
    real limit_us;
    model = new();
    mismatches = 0;
    first_mismatch = "";
    monitor_on = 1'b0;
    quiet = 1'b0;
    cut_allowed_from = -1.0;
    cut_allowed_to = -1.0;
    spi_lock = 1'b0;
    copies_seen = 0;
    for (int p = 0; p < PORTS; p++) begin
      next_seq[p] = 0;
      driver_busy[p] = 1'b0;
      port_free_ns[p] = 0.0;
      tx_seen[p] = 0;
      rx_good_slack[p] = 0;
      rx_error_slack[p] = 0;
      rx_drop_slack[p] = 0;
    end
    keep_going = $test$plusargs("keep_going");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    limit_us = 2500.0;
    void'($value$plusargs("limit_us=%f", limit_us));

    for (int p = 0; p < PORTS; p++)
      fork
        automatic int k = p;
        drive_port(k);
        monitor_port(k);
      join_none

    fork
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL %s: watchdog at %.0f us", test_name, limit_us);
        $finish;
      end
    join_none

    test_found = 1'b0;
    #(1.0);
    -> tests_start;
    #(1.0);
    if (!test_found)
      mismatch($sformatf("unknown test %s", test_name));
  end

endmodule
