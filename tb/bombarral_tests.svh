// test sequences of the chip bench, included in bombarral_tb

int random_state = 12345;

function automatic int pick(int count);
  random_state = random_state * 1103515245 + 12345;
  return ((random_state >>> 8) & 32'h7FFFFF) % count;
endfunction

function automatic int pick_range(int low, int high);
  return low + pick(high - low + 1);
endfunction

function automatic int partner(int port);
  return (port + 3) % PORTS;
endfunction

task automatic wait_until(input real time_ns);
  if ($realtime < time_ns)
    #(time_ns - $realtime);
endtask

// counts of one frame taken back from the model, with room for either outcome
function automatic void uncertain_count(frame f);
  if (f.good) begin
    model.rx_good[f.ingress]--;
    if (f.mask == 0)
      model.rx_drop[f.ingress]--;
  end else
    model.rx_error[f.ingress]--;
  rx_good_slack[f.ingress]++;
  rx_error_slack[f.ingress]++;
  rx_drop_slack[f.ingress]++;
endfunction

// every frame not yet delivered may be lost from here on
function automatic void frames_at_risk(real since_ns);
  for (int p = 0; p < PORTS; p++)
    foreach (frames_of_port[p][i]) begin
      frame f;
      f = frames_of_port[p][i];
      if (f.end_in_ns < 0.0 || f.end_in_ns > since_ns) begin
        uncertain_count(f);
        make_optional(f);
      end else if ((f.mask & ~f.delivered) != 0)
        make_optional(f);
    end
endfunction

function automatic void stop_traffic();
  for (int p = 0; p < PORTS; p++)
    while (send_queue[p].size() != 0) begin
      frame f;
      f = send_queue[p].pop_back();
      void'(frames_of_port[p].pop_back());
      frames_by_id.delete(f.ingress * 65536 + f.seq);
      if (f.good) begin
        model.rx_good[p]--;
        if (f.mask == 0)
          model.rx_drop[p]--;
      end else
        model.rx_error[p]--;
    end
endfunction

task automatic wait_ports_idle();
  bit busy;
  do begin
    busy = 0;
    for (int p = 0; p < PORTS; p++)
      busy |= driver_busy[p] || send_queue[p].size() != 0;
    if (busy)
      @(negedge clk_ref);
  end while (busy);
endtask

// line-rate traffic of one port to its egress mask, a mix of every kind
task automatic fill_port(input int p, input real from_ns, input real to_ns, input bit [15:0] priority_appid,
                         input bit [15:0] listed_bulk_appid, input int max_bytes = 400);
  frame f;
  int kind;
  int length;
  int choice;
  bit [15:0] appid;
  int ptp_type;
  bit first;
  first = 1;
  if (port_free_ns[p] < from_ns)
    port_free_ns[p] = from_ns;
  while (port_free_ns[p] < to_ns) begin
    choice = pick(100);
    appid = 0;
    ptp_type = 0;
    if (choice < 25 && priority_appid != 0) begin
      kind = priority_appid >= 16'h4000 ? KIND_SV : KIND_GOOSE;
      appid = priority_appid;
      length = pick_range(64, 300);
    end else if (choice < 32 && listed_bulk_appid != 0) begin
      kind = KIND_GOOSE;
      appid = listed_bulk_appid;
      length = pick_range(64, 200);
    end else if (choice < 45) begin
      kind = KIND_PTP;
      ptp_type = pick(4) == 0 ? 8 + pick(4) : pick(4);
      length = pick_range(64, 100);
    end else begin
      kind = KIND_BULK;
      length = pick(6) == 0 ? pick_range(129, max_bytes) : pick_range(64, 128);
    end
    f = new_frame(p, kind, length, appid, pick(4) == 0, ptp_type);
    f.start_ns = first ? from_ns : 0.0;
    first = 0;
    send(f);
  end
endtask

// a frame cut to a length below the minimum, with its fcs over what is left
function automatic frame short_frame(int port, int length, bit [15:0] appid);
  frame f;
  f = new_frame(port, KIND_GOOSE, MIN_FRAME, appid);
  while (f.data.size() > length - 4)
    void'(f.data.pop_back());
  f.fcs = crc32(f.data, f.data.size());
  f.wire_bytes = length;
  return f;
endfunction

// cells are stepped right after their close: port 0 to idle ports 1 to 3, good and bad; with the free count
// checked, each frame waits until the one before it has gone, and FREE_CELLS is sampled in the gap between them
task automatic step_after_close(input bit free_cells);
  int sizes[$];
  frame f;
  real start;
  sizes = '{60, 64, 65, 120, 121, 122, 123, 124, 1518};
  start = $realtime + 300.0;
  for (int bad = 0; bad < 2; bad++)
    foreach (sizes[i]) begin
      if (sizes[i] > 124 && !free_cells)
        continue;
      f = new_frame(0, KIND_GOOSE, sizes[i], 16'h0E01, i % 2);
      if (bad)
        f.fcs = f.fcs ^ 32'h8000_0001;
      f.start_ns = start;
      send(f);
      start = 0.0;
      if (free_cells) begin
        wait (f.sent);
        while ((f.mask & ~f.delivered) != 0)
          #(200.0);
        #(1000.0);
        start = $realtime + 3000.0;
        fork
          automatic string what = $sformatf("FREE_CELLS after %s", f.name());
          reg_expect(REG_FREE_CELLS, CELLS, 32'h0000_01FF, what);
        join_none
      end
    end
endtask

// short priority frames ending inside their first cell: ports 0 and 4 to ports 2 and 6, at the minimum gap
task automatic short_frame_end();
  frame f;
  int lengths[$];
  real t0;
  lengths = '{8, 9, 14, 15, 18, 19, 20, 21, 23, 31, 32, 40, 47, 55, 60, 61, 62, 63, 64, 64};
  t0 = $realtime + 300.0;
  foreach (lengths[i])
    for (int p = 0; p < PORTS; p += 4) begin
      f = lengths[i] < MIN_FRAME ? short_frame(p, lengths[i], 16'h0E02) : new_frame(p, KIND_GOOSE, lengths[i], 16'h0E02);
      if (i % 2 == 1)
        f.fcs = ~f.fcs;
      f.start_ns = i == 0 ? t0 + p * 100.0 : 0.0;
      send(f);
    end
endtask

// bulk frames one at a time from port 0 to idle port 1 with all but the reserve free: a frame gets its second cell
// and no third, so frames of more than two cells are dropped whole
task automatic bulk_cell_refused();
  frame f;
  int sizes[$];
  real sent_ns;
  sizes = '{64, 65, 128, 129, 1518};
  set_bulk_mask(0, 8'h02);
  set_reserve(254);
  foreach (sizes[i]) begin
    f = new_frame(0, KIND_BULK, sizes[i] + 4);
    f.start_ns = $realtime + 300.0;
    send(f, 0);
    model.apply_reserve(f, CELLS);
    model.count(f);
    wait (f.sent);
    sent_ns = $realtime;
    while ((f.mask & ~f.delivered) != 0 && $realtime < sent_ns + 20000.0)
      #(200.0);
    check(f.delivered == f.mask, $sformatf("%s reached ports 0x%02h, expected 0x%02h (%s)", f.name(), f.delivered,
                                           f.mask, f.drop_reason));
    #(1000.0);
    reg_expect(REG_FREE_CELLS, CELLS, 32'h0000_01FF, $sformatf("FREE_CELLS after %s", f.name()));
  end
  check_port_counters(1, 4'b1000);
endtask

task automatic load_permutation(input int ports, input bit priority_entries);
  for (int p = 0; p < ports; p++) begin
    set_bulk_mask(p, 8'd1 << partner(p));
    if (priority_entries)
      table_add(p % 2 == 0 ? 16'h1000 + p : 16'h4000 + p, 8'd1 << partner(p), 1'b1);
  end
endtask

function automatic bit [15:0] permutation_appid(int p);
  return p % 2 == 0 ? 16'h1000 + p : 16'h4000 + p;
endfunction

// ------------------------------------------------------------------------------------------------
// workload: all ports at line rate both ways, forwarding as a permutation

task automatic test_workload();
  bit [31:0] value;
  int offered;
  int forwarded;
  int lost;
  real t0;
  frame blocker[PORTS];
  frame behind[PORTS][$];
  start_chip();
  load_permutation(PORTS, 1);
  table_add(16'h3000, 8'd1 << partner(0), 1'b0);
  table_add(16'h3005, 8'd1 << partner(5), 1'b0);

  t0 = $realtime + 500.0;
  for (int p = 0; p < PORTS; p++)
    fill_port(p, t0 + p * 130.0, t0 + 100000.0, permutation_appid(p), p == 0 ? 16'h3000 : p == 5 ? 16'h3005 : 16'h0);
  drain();

  offered = 0;
  forwarded = 0;
  lost = 0;
  for (int p = 0; p < PORTS; p++)
    foreach (frames_of_port[p][i]) begin
      frame f;
      f = frames_of_port[p][i];
      if (!f.good)
        continue;
      offered += $countones(f.mask);
      forwarded += $countones(f.mask & f.delivered);
      if (f.priority_class)
        lost += $countones(f.mask & ~f.delivered);
    end
  $display("FIGURE throughput_pct %.1f", offered == 0 ? 0.0 : 100.0 * forwarded / offered);
  $display("FIGURE priority_lost %0d", lost);
  check(offered > 60, $sformatf("only %0d copies offered", offered));

  reg_read(REG_LATENCY, value);
  $display("FIGURE read_latency_cycles %0d", value[3:0]);
  check(value[3:0] >= 1 && value[3:0] <= 6, $sformatf("LATENCY reads %0d, expected 1 to 6", value[3:0]));
  reg_expect(REG_PRIORITY_LOST, 0, 32'h0000_FFFF, "PRIORITY_LOST");
  check_free_cells();
  check_port_counters(0, 4'b0101);
  check_port_counters(5, 4'b1000);

  // read latency of each egress port alone: six register stages to its staging register. The frame is received
  // while LATENCY is cleared, and its first read request follows the write by about a microsecond.
  for (int e = 0; e < PORTS; e++) begin
    frame f;
    f = queue_frame((e + PORTS - 3) % PORTS, KIND_BULK, 64, 0, 0, 0, $realtime + 100.0);
    reg_write(REG_LATENCY, 32'h0);
    while (!f.delivered[e])
      #(200.0);
    reg_expect(REG_LATENCY, 6, 32'h0000_000F, $sformatf("LATENCY after a frame out of port %0d alone", e));
  end

  // every egress port has just started a maximal bulk frame when minimal GOOSE frames of the permutation start at
  // line rate behind it, and they come for longer than the bulk frame takes on the wire. About 18 frames queue
  // behind each bulk frame, the buffer holds about 8 x 25 cells at the worst moment, and none may be lost.
  t0 = $realtime + 300.0;
  for (int p = 0; p < PORTS; p++)
    blocker[p] = queue_frame(p, KIND_BULK, MAX_FRAME, 0, p % 2, 0, t0 + p * 40.0);
  for (int p = 1; p < PORTS; p += 2)
    table_add(16'h1000 + p, 8'd1 << partner(p), 1'b1);
  for (int p = 0; p < PORTS; p++)
    for (int i = 0; i < 20; i++)
      behind[p].push_back(queue_frame(p, KIND_GOOSE, MIN_FRAME, 16'h1000 + p, i % 2));

  // sampled while each egress port has read at most its first bulk cell
  wait (blocker[PORTS - 1].sent);
  reg_read(REG_FREE_CELLS, value);
  if (verbose)
    $display("[%0t] FREE_CELLS %0d as the maximal bulk frames leave", $realtime, value[8:0]);
  check(value[8:0] <= CELLS - PORTS * 23,
        $sformatf("FREE_CELLS reads %0d as the maximal bulk frames leave, expected at most %0d", value[8:0],
                  CELLS - PORTS * 23));
  wait_ports_idle();
  reg_expect(REG_PRIORITY_LOST, model.priority_lost, 32'h0000_FFFF, "PRIORITY_LOST behind the maximal bulk frames");
  drain();
  for (int p = 0; p < PORTS; p++) begin
    int e;
    e = partner(p);
    foreach (behind[p][i])
      check(behind[p][i].sfd_out_ns[e] > blocker[p].sfd_out_ns[e],
            $sformatf("port %0d: %s left before %s", e, behind[p][i].name(), blocker[p].name()));
    check(behind[p][$].end_in_ns > blocker[p].sfd_out_ns[e] + (MAX_FRAME + 20) * BYTE_NS,
          $sformatf("bench: the GOOSE frames of port %0d ended before its bulk frame had left", p));
  end
  check_free_cells();
  for (int p = 0; p < PORTS; p++)
    check_port_counters(p, 4'b1000);
endtask

// ------------------------------------------------------------------------------------------------
// chip reset in mid-traffic, a frame and an SPI transaction right after it

task automatic test_reset_chip();
  bit [31:0] value;
  frame ignored;
  frame early;
  frame late;
  frame unlisted;
  real release_ns;
  start_chip();
  for (int p = 0; p < 4; p++)
    set_bulk_mask(p, 8'd1 << (p + 4));
  table_add(16'h0101, 8'h20, 1'b1);

  for (int p = 0; p < 4; p++)
    fill_port(p, $realtime + 200.0 + p * 300.0, $realtime + (p == 0 ? 12000.0 : 30000.0),
              p == 1 ? 16'h0101 : 16'h0, 16'h0);
  #(20000.0);

  // on the wire before the receive side leaves reset: ignored
  stop_traffic();
  frames_at_risk(0.0);
  ignored = new_frame(0, KIND_BULK, 64);
  ignored.start_ns = $realtime + 200.0;
  send(ignored, 0);
  ignored.mask = 0;

  // starts after the release but ends during the table clear: received, forwarded nowhere
  early = new_frame(4, KIND_BULK, 64);
  early.start_ns = $realtime + 600.0;
  send(early, 0);
  early.mask = 0;

  // reset with frames in flight on both sides
  cut_allowed_from = $realtime;
  cut_allowed_to = $realtime + 500.0;
  monitor_on = 1'b0;
  pulse_rst_n();
  release_ns = $realtime;
  model.reset_chip();
  model.rx_good[4]++;
  model.rx_drop[4]++;
  for (int p = 0; p < PORTS; p++) begin
    tx_seen[p] = 0;
    rx_good_slack[p] = 0;
    rx_error_slack[p] = 0;
    rx_drop_slack[p] = 0;
  end
  fork
    begin
      #(60.0);
      monitor_on = 1'b1;
    end
  join_none

  // first SPI transaction, 100 ns after rst_n: a partition write during the table clear, refused and flagged
  #(100.0);
  reg_write(REG_BULK_MASK, 32'h0000_0002, 10.0, 10.0, 100.0);
  reg_expect(REG_FREE_CELLS, 0, 32'hFFFF_FFFF, "during the table clear");
  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after the chip reset");
  reg_expect(REG_IRQ_STATUS, 32'h0001_0000, 32'h0003_FFFF, "refused access flag");
  reg_write(REG_IRQ_STATUS, 32'h0001_0000);
  reg_expect(REG_IRQ_STATUS, 0, 32'h0003_FFFF, "after clearing");

  // after the clear: masks at their reset value, table empty
  wait_until(release_ns + CLEAR_NS);
  reg_expect(REG_STATUS, 0, 32'h0000_003F, "after the clear");
  reg_expect(REG_BULK_MASK, 32'h0000_00FE, 32'hFFFF_FFFF, "BULK_MASK 0 after the chip reset");
  reg_expect(REG_RESERVE, 56, 32'h0000_00FF, "RESERVE after the chip reset");
  reg_expect(REG_TABLE + model.table_address(16'h0101), 0, 32'hFFFF_FFFF, "table row after the chip reset");
  late = queue_frame(0, KIND_BULK, 80);
  unlisted = queue_frame(1, KIND_GOOSE, 90, 16'h0101);
  drain();
  check(ignored.delivered == 0 && early.delivered == 0, "a frame of the reset window was forwarded");
  check_port_counters(0, 4'b1100);
  check_port_counters(1, 4'b0100);
  check_port_counters(4, 4'b0101);
  check_port_counters(2, 4'b0001);
  check_free_cells();

  // test mode with the scan enable low, then a chip reset back to normal operation
  monitor_on = 1'b0;
  test_mode = 1'b1;
  scan_en = 1'b0;
  core_clocked_read(REG_ID, value);
  check(value == CHIP_ID, $sformatf("first read in test mode gave 0x%08h", value));
  test_mode = 1'b0;
  chip_reset();
  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after leaving test mode");
endtask

// the select no longer clears the bit counter, so the transaction is framed from rst_n: its first bit is taken
// at the first rising clk_core edge after rst_n rises, and each further bit one cycle later. MOSI changes on
// the falling edge, and MISO is taken before the rising one.
task automatic core_clocked_read(input int address, output bit [31:0] data);
  bit [55:0] out_bits;
  bit [55:0] in_bits;
  out_bits = {1'b0, 15'(address), 8'h00, 32'h0};
  rst_n = 1'b1;
  #(10.0);
  rst_n = 1'b0;
  #(50.0);
  check(rmii_tx_en === 8'h00, "rmii_tx_en not low during the chip reset in test mode");
  check(irq === 1'b0, "irq not low during the chip reset in test mode");
  check(spi_miso === 1'b0, "spi_miso not low during the chip reset in test mode");
  spi_cs_n = 1'b0;
  spi_mosi = out_bits[55];
  if ($test$plusargs("reset_release_fault"))
    @(posedge clk_core);
  else
    @(negedge clk_core);
  #(core_period_ns / 8.0);
  rst_n = 1'b1;
  reset_release_ns = $realtime;
  in_bits = {55'd0, spi_miso};
  for (int i = 1; i < 56; i++) begin
    @(negedge clk_core);
    spi_mosi = out_bits[55 - i];
    #(core_period_ns / 4.0);
    in_bits = {in_bits[54:0], spi_miso};
  end
  @(negedge clk_core);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  check(in_bits[55:32] == 0, $sformatf("MISO not low before the data of a read in test mode: %06h",
                                        in_bits[55:32]));
  data = in_bits[31:0];
endtask

// a bulk frame into port 0 with a dibit each clk_core cycle, out of every other port by its reset mask
task automatic core_clocked_frame();
  frame f;
  bytes_t line;
  bit [1:0] expected[$];
  bit [1:0] seen[PORTS][$];
  bit [PORTS-1:0] ended;
  string wrong;
  f = new_frame(0, KIND_BULK, 64);
  line = f.data;
  append_fcs(line, f.fcs);
  for (int i = 0; i < 32; i++)
    expected.push_back(i == 31 ? 2'b11 : 2'b01);
  for (int i = 0; i < line.size() * 4; i++)
    expected.push_back(2'(line[i / 4] >> (2 * (i % 4))));

  fork
    begin
      foreach (expected[i]) begin
        @(negedge clk_core);
        rx_valid[0] = 1'b1;
        rx_dibit[0] = expected[i];
      end
      @(negedge clk_core);
      rx_valid[0] = 1'b0;
      rx_dibit[0] = 2'b00;
    end
    begin
      ended = 0;
      repeat (3 * expected.size() + 200) begin
        @(negedge clk_core);
        for (int p = 1; p < PORTS; p++)
          if (rmii_tx_en[p] === 1'b1) begin
            seen[p].push_back(rmii_txd[2*p +: 2]);
            check(!ended[p], $sformatf("port %0d in test mode: rmii_tx_en rose again", p));
          end else if (seen[p].size() != 0)
            ended[p] = 1'b1;
      end
    end
  join
  check(rmii_tx_en === 8'h00, "rmii_tx_en still high at the end of the test-mode frame");
  wrong = "";
  for (int p = 1; p < PORTS; p++)
    if (seen[p] != expected)
      wrong = {wrong, $sformatf(" %0d (%0d dibits)", p, seen[p].size())};
  check(wrong == "", $sformatf("a frame of %0d dibits into port 0 in test mode left wrong on ports%s",
                               expected.size(), wrong));
endtask

// ------------------------------------------------------------------------------------------------
// test mode with the scan enable low: a frame on clk_core. Forwarding is not defined in test mode, since the clock
// gates are held open, so this run is left out of the bench runs and shows only how the design behaves there.

task automatic test_test_mode();
  bit [31:0] value;
  test_mode = 1'b1;
  scan_en = 1'b0;
  core_clocked_read(REG_IRQ_ENABLE, value);
  check(value == 0, $sformatf("IRQ_ENABLE read first in test mode gave 0x%08h", value));
  wait_until(reset_release_ns + CLEAR_NS);
  core_clocked_frame();
  test_mode = 1'b0;
  chip_reset();
  reg_expect(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after leaving test mode");
endtask

// ------------------------------------------------------------------------------------------------
// core switching reset in mid-traffic

task automatic test_reset_core();
  bit [31:0] value;
  frame first;
  frame after;
  real release_ns;
  start_chip();
  for (int p = 0; p < 4; p++)
    set_bulk_mask(p, 8'd1 << (p + 4));
  table_add(16'h0101, 8'h20, 1'b1);
  for (int p = 0; p < 4; p++)
    fill_port(p, $realtime + 200.0 + p * 300.0, $realtime + 30000.0, p == 1 ? 16'h0101 : 16'h0, 16'h0);
  #(18000.0);

  // assert: the write takes effect within ten core cycles of its last bit
  stop_traffic();
  cut_allowed_from = $realtime;
  cut_allowed_to = $realtime + 50.0 + 48 * SCK_NS + 500.0;
  reg_write(REG_CONTROL, 32'h1);
  if (verbose)
    $display("[%0t] core switching reset written, window from %0t", $realtime, cut_allowed_from);
  frames_at_risk($realtime - 8000.0);
  #(2000.0);
  quiet = 1'b1;
  reg_expect(REG_STATUS, 32'h1, 32'h0000_0007, "during the core switching reset");
  reg_write(REG_BULK_MASK + 1, 32'h0000_0001);
  reg_expect(REG_BULK_MASK + 2, 0, 32'hFFFF_FFFF, "partition register during the core switching reset");
  reg_expect(REG_IRQ_STATUS, 32'h0001_0000, 32'h0003_FFFF, "refused access flag");
  reg_write(REG_IRQ_STATUS, 32'h0001_0000);
  wait_ports_idle();
  #(2000.0);

  // release, with a frame on the wire in the first cycle after it
  first = new_frame(0, KIND_BULK, 64);
  first.start_ns = $realtime + 50.0 + 47 * SCK_NS + 10 * core_period_ns;
  send(first, 0);
  make_optional(first);
  rx_good_slack[0]++;
  rx_drop_slack[0]++;
  rx_error_slack[0]++;
  reg_write(REG_CONTROL, 32'h0);
  quiet = 1'b0;
  release_ns = $realtime;
  reg_read(REG_FREE_CELLS, value, 50.0, 50.0, 150.0);
  check(value == 0, $sformatf("FREE_CELLS during the table clear reads 0x%08h", value));
  reg_expect(REG_IRQ_STATUS, 32'h0001_0000, 32'h0003_FFFF, "refused read flag");
  reg_write(REG_IRQ_STATUS, 32'h0001_0000);

  // registers keep their values, the table is empty, the buffer is free
  wait_until(release_ns + CLEAR_NS);
  reg_expect(REG_STATUS, 0, 32'h0000_003F, "after the release");
  reg_expect(REG_BULK_MASK + 1, 32'h0000_0020, 32'hFFFF_FFFF, "BULK_MASK 1 kept over the core switching reset");
  reg_expect(REG_TABLE + model.table_address(16'h0101), 0, 32'hFFFF_FFFF, "table row after the release");
  check_free_cells();
  model.clear_table();
  after = queue_frame(1, KIND_GOOSE, 100, 16'h0101);
  drain();
  table_add(16'h0101, 8'h20, 1'b1);
  for (int p = 0; p < 4; p++)
    fill_port(p, $realtime + 200.0 + p * 300.0, $realtime + 10000.0, p == 1 ? 16'h0101 : 16'h0, 16'h0);
  drain();
  check_port_counters(0, 4'b0111);
  check_port_counters(5, 4'b1000);
  check_free_cells();
endtask

// ------------------------------------------------------------------------------------------------
// RMII reset in mid-traffic, and an SPI select that rises in mid-transaction

task automatic test_reset_rmii();
  bit [31:0] value;
  bit [55:0] in_bits;
  frame long_bulk;
  frame long_priority;
  frame ignored;
  frame received;
  real release_ns;
  start_chip();
  for (int p = 0; p < 4; p++)
    set_bulk_mask(p, 8'd1 << (p + 4));
  table_add(16'h0101, 8'h20, 1'b1);

  long_bulk = queue_frame(0, KIND_BULK, 700, 0, 0, 0, $realtime + 200.0);
  long_priority = queue_frame(1, KIND_GOOSE, 700, 16'h0101, 0, 0, $realtime + 400.0);
  for (int p = 2; p < 4; p++)
    fill_port(p, $realtime + 200.0 + p * 300.0, $realtime + 30000.0, 16'h0, 16'h0);

  // select reset: writes that end early perform nothing
  #(5000.0);
  spi_transfer(48, {8'd0, 1'b1, 15'(REG_BULK_MASK), 32'h0000_0040}, in_bits, 50.0, 50.0, 100.0, 30);
  spi_transfer(48, {8'd0, 1'b1, 15'(REG_BULK_MASK), 32'h0000_0040}, in_bits, 50.0, 50.0, 100.0, 46);
  reg_expect(REG_BULK_MASK, 32'h0000_0010, 32'hFFFF_FFFF, "BULK_MASK 0 after aborted writes");
  reg_expect(REG_BULK_MASK + 1, 32'h0000_0020, 32'hFFFF_FFFF, "BULK_MASK 1");

  // assert in the middle of both long frames
  wait_until(long_bulk.sfd_in_ns + 20000.0);
  stop_traffic();
  cut_allowed_from = $realtime;
  cut_allowed_to = $realtime + 50.0 + 48 * SCK_NS + 500.0;
  reg_write(REG_CONTROL, 32'h2);
  if (verbose)
    $display("[%0t] RMII reset written, window from %0t", $realtime, cut_allowed_from);
  frames_at_risk($realtime - 8000.0);
  // both long frames were in reception, so they end as bad and leave no good copy
  model.rx_error[0]++;
  rx_error_slack[0]--;
  rx_good_slack[0]--;
  rx_drop_slack[0]--;
  model.rx_error[1]++;
  rx_error_slack[1]--;
  rx_good_slack[1]--;
  rx_drop_slack[1]--;
  long_bulk.optional_mask = 0;
  #(1000.0);
  quiet = 1'b1;
  reg_expect(REG_STATUS, 32'h2, 32'h0000_0007, "during the RMII reset");
  wait_ports_idle();
  #(2000.0);

  // release, with one frame already on the wire and one that starts after it
  ignored = new_frame(2, KIND_BULK, 64);
  ignored.start_ns = $realtime + 50.0 + 47 * SCK_NS;
  send(ignored, 0);
  ignored.mask = 0;
  received = new_frame(3, KIND_BULK, 64);
  received.start_ns = ignored.start_ns + 1000.0;
  send(received);
  reg_write(REG_CONTROL, 32'h0);
  quiet = 1'b0;
  release_ns = $realtime;
  reg_expect(REG_STATUS, 0, 32'h0000_003F, "after the release");
  for (int p = 0; p < 4; p++)
    fill_port(p, $realtime + 200.0 + p * 300.0, $realtime + 10000.0, p == 1 ? 16'h0101 : 16'h0, 16'h0);
  drain();
  check(long_priority.delivered == 0 || long_priority.delivered[5], "long priority frame misrouted");
  check_port_counters(0, 4'b0010);
  check_port_counters(1, 4'b0010);
  check_port_counters(2, 4'b0001);
  check_port_counters(6, 4'b1000);
  check_free_cells();
endtask

// TIME_LOW then TIME_HIGH; the counter starts at the fourth clk_core edge after rst_n rises at the latest and
// is sampled in the dummy byte, after the last address bit and before the first data bit, which bounds the
// number of steps it holds
task automatic time_snapshot(output longint unsigned steps, output real read_ns);
  bit [31:0] low;
  bit [31:0] high;
  bit [63:0] count;
  longint earliest;
  longint latest;
  read_ns = $realtime;
  reg_read(REG_TIME_LOW, low);
  reg_read(REG_TIME_HIGH, high);
  count = {high[15:0], low, high[31:16]};
  steps = count / TIME_STEP;
  earliest = longint'((read_ns + 50.0 + 15 * SCK_NS - reset_release_ns) / core_period_ns) - 5;
  latest = longint'((read_ns + 50.0 + 23.5 * SCK_NS - reset_release_ns) / core_period_ns) + 2;
  check(count % TIME_STEP == 0, $sformatf("time base snapshot 0x%016h is no whole number of steps", count));
  check(steps >= earliest && steps <= latest,
        $sformatf("time base snapshot holds %0d steps (%.1f ns), expected %0d to %0d", steps, steps * CORE_NS,
                  earliest, latest));
endtask

// ------------------------------------------------------------------------------------------------
// SPI: first transaction after rst_n, back-to-back transactions at the select limits

task automatic test_spi();
  bit [31:0] value;
  bit [55:0] in_bits;
  longint unsigned first_count;
  longint unsigned second_count;
  real first_ns;
  real second_ns;
  frame f;

  // first transaction 100 ns after rst_n rises, at eight phases of clk_core; odd phases start with a write
  for (int phase = 0; phase < 8; phase++) begin
    monitor_on = 1'b0;
    pulse_rst_n(phase * core_period_ns / 8.0);
    model.reset_chip();
    #(100.0);
    monitor_on = 1'b1;
    if (phase % 2 == 1) begin
      reg_write(REG_IRQ_ENABLE, 32'h0002_0000 | phase, 10.0, 10.0, 100.0);
      reg_read(REG_IRQ_ENABLE, value, 10.0, 10.0, 100.0);
      check(value == (32'h0002_0000 | phase), $sformatf("first write after rst_n at phase %0d/8 read back 0x%08h",
                                                        phase, value));
    end else begin
      reg_read(REG_ID, value, 10.0, 10.0, 100.0);
      check(value == CHIP_ID, $sformatf("first read after rst_n at phase %0d/8 gave 0x%08h", phase, value));
    end
  end

  // SCK toggling while the select is high is ignored
  spi_mosi = 1'b1;
  repeat (5) begin
    spi_sck = 1'b1;
    #(SCK_NS / 2.0);
    spi_sck = 1'b0;
    #(SCK_NS / 2.0);
  end
  spi_mosi = 1'b0;
  #(100.0);
  reg_read(REG_IRQ_ENABLE, value, 10.0, 10.0, 100.0);
  check(value == 32'h0002_0007, $sformatf("IRQ_ENABLE after SCK pulses with the select high read 0x%08h", value));

  // back-to-back, the select set up 10 ns before the first rising SCK edge and raised 10 ns after the last
  // falling one
  reg_write(REG_IRQ_ENABLE, 32'h0002_A5A5, 10.0, 10.0, 100.0);
  reg_read(REG_IRQ_ENABLE, value, 10.0, 10.0, 100.0);
  check(value == 32'h0002_A5A5, $sformatf("IRQ_ENABLE read back 0x%08h", value));
  reg_write(REG_IRQ_ENABLE, 32'h0001_5A5A, 10.0, 10.0, 100.0);
  reg_write(REG_ID, 32'h0, 10.0, 10.0, 100.0);
  reg_read(REG_IRQ_ENABLE, value, 10.0, 10.0, 100.0);
  check(value == 32'h0001_5A5A, $sformatf("IRQ_ENABLE read back 0x%08h", value));
  reg_read(REG_ID, value, 10.0, 10.0, 100.0);
  check(value == CHIP_ID, "ID changed by a write");

  wait_until(reset_release_ns + CLEAR_NS);
  reg_expect(REG_STATUS, 0, 32'h0000_003F, "STATUS after the table clear");

  // a write whose select rises 10 ns after its last falling SCK edge, read right after
  reg_write(REG_RESERVE, 32'd77, 10.0, 10.0, 100.0);
  reg_read(REG_RESERVE, value, 10.0, 10.0, 100.0);
  check(value == 77, $sformatf("RESERVE read back %0d", value));
  reg_write(REG_BULK_MASK + 3, 32'h0000_0081, 10.0, 10.0, 100.0);
  reg_write(REG_BULK_MASK + 4, 32'h0000_0003, 10.0, 10.0, 100.0);
  reg_read(REG_BULK_MASK + 3, value, 10.0, 10.0, 100.0);
  check(value == 32'h81, $sformatf("BULK_MASK 3 read back 0x%08h", value));
  reg_read(REG_BULK_MASK + 4, value, 10.0, 10.0, 100.0);
  check(value == 32'h03, $sformatf("BULK_MASK 4 read back 0x%08h", value));
  model.bulk_mask[3] = 8'h81;
  model.bulk_mask[4] = 8'h03;
  model.reserve = 77;

  // table window: two rows of each way, each read back after the other was written
  table_write(10'h155, 32'h80AB_1234);
  table_write(10'h3AA, 32'h4055_4321);
  table_write(10'h0CC, 32'h2012_00CC);
  table_write(10'h2BB, 32'hC0F0_4BBB);
  reg_expect(REG_TABLE + 10'h155, 32'h80AB_1234, 32'hFFFF_FFFF, "table entry 0x155");
  reg_expect(REG_TABLE + 10'h3AA, 32'h4055_4321, 32'hFFFF_FFFF, "table entry 0x3AA");
  reg_expect(REG_TABLE + 10'h0CC, 32'h2012_00CC, 32'hFFFF_FFFF, "table entry 0x0CC");
  reg_expect(REG_TABLE + 10'h2BB, 32'hC0F0_4BBB, 32'hFFFF_FFFF, "table entry 0x2BB");

  // early end performs nothing; bits after the last byte are ignored
  spi_transfer(48, {8'd0, 1'b1, 15'(REG_IRQ_ENABLE), 32'h0000_0001}, in_bits, 10.0, 10.0, 100.0, 40);
  spi_transfer(56, {1'b1, 15'(REG_BULK_MASK + 5), 32'h0000_0011, 8'hFF}, in_bits, 10.0, 10.0, 100.0);
  reg_expect(REG_IRQ_ENABLE, 32'h0001_5A5A, 32'hFFFF_FFFF, "after a write that ended early");
  reg_expect(REG_BULK_MASK + 5, 32'h0000_0011, 32'hFFFF_FFFF, "after a write with extra bits");
  model.bulk_mask[5] = 8'h11;
  reg_write(REG_IRQ_ENABLE, 32'h0);

  // unlisted addresses
  reg_write(16'h0100, 32'hFFFF_FFFF);
  reg_expect(16'h0100, 0, 32'hFFFF_FFFF, "unlisted address");
  reg_expect(16'h0810, 0, 32'hFFFF_FFFF, "unlisted partition address");

  // time base: two snapshots, each a whole number of steps since the chip reset, taken in the dummy byte
  time_snapshot(first_count, first_ns);
  #(3000.0);
  time_snapshot(second_count, second_ns);
  check(second_count - first_count >= longint'((second_ns - first_ns - 8 * SCK_NS) / core_period_ns) - 1 &&
        second_count - first_count <= longint'((second_ns - first_ns + 8 * SCK_NS) / core_period_ns) + 1,
        $sformatf("time base advanced %0d steps between snapshots %.0f ns apart", second_count - first_count,
                  second_ns - first_ns));

  // counters clear on any write; latency is zero before any frame
  reg_expect(REG_LATENCY, 0, 32'h0000_000F, "LATENCY before traffic");
  f = queue_frame(3, KIND_BULK, 64);
  drain();
  reg_expect(REG_RX_GOOD + 4 * 3, 1, 32'h0000_FFFF, "RX_GOOD 3");
  reg_write(REG_RX_GOOD + 4 * 3, 32'h1234_5678);
  reg_expect(REG_RX_GOOD + 4 * 3, 0, 32'h0000_FFFF, "RX_GOOD 3 after a write");
  reg_expect(REG_TX_FRAMES + 4 * 7, 1, 32'h0000_FFFF, "TX_FRAMES 7");
  reg_read(REG_LATENCY, value);
  check(value[3:0] != 0, "LATENCY still zero after a frame");
  reg_write(REG_LATENCY, 32'h0);
  reg_expect(REG_LATENCY, 0, 32'h0000_000F, "LATENCY after a write");
  check_free_cells();
endtask

// ------------------------------------------------------------------------------------------------
// cut-through of priority frames to idle ports under full bank contention

task automatic test_cut_through();
  frame f;
  real t0;
  int sizes[$];
  start_chip();
  for (int p = 0; p < 6; p++)
    set_bulk_mask(p, 8'd1 << ((p + 1) % 6));
  table_add(16'h0A06, 8'h80, 1'b1);
  table_add(16'h4A07, 8'h40, 1'b1);
  t0 = $realtime + 500.0;
  for (int p = 0; p < 6; p++)
    fill_port(p, t0 + p * 70.0, t0 + 125000.0, 16'h0, 16'h0, 400);

  // port 6 to idle port 7: 121 to 124 bytes, two and three cells
  sizes = '{121, 122, 123, 124, 100, 150, 192 + 4, 128 + 4};
  foreach (sizes[i]) begin
    f = queue_frame(6, KIND_GOOSE, sizes[i], 16'h0A06, i % 2, 0, i == 0 ? t0 + 3000.0 : 0.0);
    latency_limit_ns[f.ingress * 65536 + f.seq] = 72 * BYTE_NS + 2000.0;
  end
  // port 7 to idle port 6: twenty-four cells, then two
  f = queue_frame(7, KIND_SV, 1522, 16'h4A07, 1, 0, t0 + 2000.0);
  latency_limit_ns[f.ingress * 65536 + f.seq] = 72 * BYTE_NS + 2000.0;
  f = queue_frame(7, KIND_SV, 124, 16'h4A07);
  latency_limit_ns[f.ingress * 65536 + f.seq] = 72 * BYTE_NS + 2000.0;
  drain();
  for (int p = 6; p < 8; p++)
    foreach (frames_of_port[p][i]) begin
      f = frames_of_port[p][i];
      check(f.data.size() <= 64 || f.sfd_out_ns[p == 6 ? 7 : 6] < f.end_in_ns,
            $sformatf("%s did not leave before its end was received", f.name()));
    end
  check_port_counters(7, 4'b1001);
  check_free_cells();

  // a reader steps into a cell right after its close, and short frames end inside their first cell: first with
  // every other port idle, then beside line-rate traffic of ports 1, 3, 5 and 7
  table_add(16'h0E01, 8'h0E, 1'b1);
  table_add(16'h0E02, 8'h44, 1'b1);
  step_after_close(1);
  short_frame_end();
  drain();
  check_free_cells();
  set_bulk_mask(1, 8'h80);
  set_bulk_mask(7, 8'h20);
  t0 = $realtime + 500.0;
  for (int p = 1; p < PORTS; p += 2)
    fill_port(p, t0 + p * 70.0, t0 + 200000.0, 16'h0, 16'h0, 400);
  wait_until(t0 + 2000.0);
  step_after_close(0);
  short_frame_end();
  drain();
  check_port_counters(0, 4'b0011);
  check_port_counters(4, 4'b0011);
  check_port_counters(2, 4'b1000);
  check_free_cells();
endtask

// ------------------------------------------------------------------------------------------------
// listed frames follow their entry's mask whatever their class; unlisted ones drop; the buffer reserve

task automatic test_forwarding();
  frame f;
  bit [15:0] collide;
  real t0;
  start_chip();
  set_bulk_mask(3, 8'h41);
  table_add(16'h0123, 8'h04, 1'b0);
  table_add(16'h4321, 8'h2A, 1'b1);
  table_add(16'h0555, 8'h11, 1'b1);
  table_add(16'h4666, 8'h01, 1'b0);
  table_add(16'h0777, 8'hFF, 1'b0);

  // an appid that shares its way-0 row with 0x0123 lands in way 1
  collide = 16'h0123 ^ 16'h0200 ^ 16'h0001;
  check(hash0(collide) == hash0(16'h0123), "collision appid chosen wrongly");
  table_add(collide, 8'h80, 1'b1);
  check(model.table_address(collide) >= 512, "collision entry not in way 1");
  table_write(model.table_address(16'h0888), entry(16'h0888, 8'hFF, 1'b1, 1'b0) & 32'h7FFF_FFFF);

  // listed bulk and priority classes, vlan and untagged
  void'(queue_frame(0, KIND_GOOSE, 100, 16'h0123));
  void'(queue_frame(0, KIND_GOOSE, 200, 16'h0123, 1));
  void'(queue_frame(1, KIND_SV, 150, 16'h4321));
  void'(queue_frame(1, KIND_SV, 90, 16'h4321, 1));
  void'(queue_frame(0, KIND_GOOSE, 80, 16'h0555));
  void'(queue_frame(4, KIND_GOOSE, 80, 16'h0555));
  void'(queue_frame(2, KIND_SV, 70, 16'h4666));
  void'(queue_frame(0, KIND_SV, 70, 16'h4666));
  void'(queue_frame(5, KIND_GOOSE, 300, 16'h0777));
  void'(queue_frame(6, KIND_GOOSE, 66, collide));
  void'(queue_frame(6, KIND_GOOSE, 66, collide, 1));

  // unlisted: never written, or present but not valid, or another kind's number
  void'(queue_frame(2, KIND_GOOSE, 64, 16'h0124));
  void'(queue_frame(2, KIND_SV, 64, 16'h0123 ^ 16'h8000));
  void'(queue_frame(7, KIND_GOOSE, 64, 16'h0888));
  void'(queue_frame(7, KIND_SV, 64, 16'h0000));

  // bulk and PTP by the bulk masks
  void'(queue_frame(3, KIND_BULK, 64));
  void'(queue_frame(3, KIND_PTP, 70, 0, 0, 1));
  void'(queue_frame(2, KIND_BULK, 128));
  void'(queue_frame(2, KIND_BULK, 64, 0, 1));
  drain();

  // reserve: three or four cells left to bulk frames, too few for five; priority frames use every cell
  set_reserve(253);
  t0 = $realtime + 500.0;
  f = queue_frame(5, KIND_BULK, 300, 0, 0, 0, t0);
  f.mask = 0;
  f.drop_reason = "reserve";
  model.rx_drop[5]++;
  void'(queue_frame(5, KIND_BULK, 100));
  void'(queue_frame(4, KIND_GOOSE, 300, 16'h0555, 0, 0, t0 + (320 + 120) * BYTE_NS + 500.0));
  drain();
  bulk_cell_refused();
  set_reserve(56);
  reg_expect(REG_RESERVE, 56, 32'h0000_00FF, "RESERVE");
  check_port_counters(0, 4'b0101);
  check_port_counters(2, 4'b1100);
  check_port_counters(5, 4'b0100);
  check_port_counters(7, 4'b0100);
  check_free_cells();
endtask

// ------------------------------------------------------------------------------------------------
// bad frames of both classes

task automatic test_errors();
  frame f;
  real t0;
  start_chip();
  set_bulk_mask(0, 8'h10);
  set_bulk_mask(2, 8'h40);
  set_bulk_mask(3, 8'h40);
  set_bulk_mask(6, 8'h80);
  table_add(16'h0B01, 8'h20, 1'b1);
  reused_cells();

  // bulk on port 0: bad fcs, runts, rx_er, each followed by a good frame
  f = new_frame(0, KIND_BULK, 200);
  f.fcs = ~f.fcs;
  send(f);
  void'(queue_frame(0, KIND_BULK, 64));
  f = new_frame(0, KIND_BULK, 40);
  send(f);
  void'(queue_frame(0, KIND_BULK, 65));
  f = new_frame(0, KIND_BULK, 300);
  f.rx_er_at = 4 * 100 + 1;
  send(f);
  void'(queue_frame(0, KIND_BULK, 64, 0, 1));
  f = new_frame(0, KIND_BULK, 63);
  send(f);
  void'(queue_frame(0, KIND_BULK, 64));

  // priority on port 1: bad frames of every length leave with an inverted fcs
  f = new_frame(1, KIND_GOOSE, 200, 16'h0B01);
  f.fcs = f.fcs ^ 32'h0000_0100;
  send(f);
  void'(queue_frame(1, KIND_GOOSE, 64, 16'h0B01));
  f = new_frame(1, KIND_GOOSE, 300, 16'h0B01, 1);
  f.rx_er_at = 4 * 150 + 2;
  send(f);
  f = new_frame(1, KIND_GOOSE, 60, 16'h0B01);
  f.fcs = ~f.fcs;
  send(f);
  f = new_frame(1, KIND_GOOSE, 40, 16'h0B01);
  send(f);
  void'(queue_frame(1, KIND_GOOSE, 100, 16'h0B01));

  // frames over the length limit, bulk and priority, and the longest good frame
  f = new_frame(3, KIND_BULK, 1530);
  send(f);
  void'(queue_frame(3, KIND_BULK, 64));
  f = new_frame(4, KIND_GOOSE, 1540, 16'h0B01);
  send(f);
  void'(queue_frame(4, KIND_GOOSE, 64, 16'h0B01));
  void'(queue_frame(2, KIND_BULK, 1522, 0, 1));
  f = new_frame(6, KIND_BULK, 1523, 0, 1);
  send(f);
  void'(queue_frame(6, KIND_BULK, 64));

  // and on the remaining ports, each followed by a good frame
  f = new_frame(0, KIND_BULK, 1526, 0, 1);
  send(f);
  void'(queue_frame(0, KIND_BULK, 64));
  f = new_frame(1, KIND_GOOSE, 1600, 16'h0B01);
  send(f);
  void'(queue_frame(1, KIND_GOOSE, 64, 16'h0B01, 1));
  f = new_frame(2, KIND_BULK, 1524);
  send(f);
  void'(queue_frame(2, KIND_BULK, 70));
  f = new_frame(5, KIND_BULK, 1530, 0, 1);
  send(f);
  void'(queue_frame(5, KIND_BULK, 64));
  f = new_frame(7, KIND_BULK, 1550);
  send(f);
  void'(queue_frame(7, KIND_BULK, 64));
  drain();

  // every port: a bad bulk frame of five cells, which its drop walker releases, then a bad GOOSE frame that is
  // unlisted, whose last words are not stored, then a good frame. The ports start a microsecond apart, so that
  // each walker runs alone.
  t0 = $realtime + 300.0;
  for (int p = 0; p < PORTS; p++) begin
    f = new_frame(p, KIND_BULK, 300, 0, p % 2);
    f.fcs = ~f.fcs;
    f.start_ns = t0 + p * 1000.0;
    send(f);
    f = new_frame(p, KIND_GOOSE, 100 + 4 * p, 16'h0BFF, p % 2 == 0);
    f.fcs = ~f.fcs;
    send(f);
    void'(queue_frame(p, KIND_BULK, 64 + p));
  end
  drain();
  check_port_counters(0, 4'b0111);
  check_port_counters(1, 4'b0111);
  check_port_counters(2, 4'b0111);
  check_port_counters(3, 4'b0111);
  check_port_counters(4, 4'b0111);
  check_port_counters(5, 4'b1111);
  check_port_counters(6, 4'b0111);
  check_port_counters(7, 4'b0111);
  check_free_cells();
endtask

// seven ports receive at once from an empty buffer, so that each takes every seventh cell. The bad bulk frame
// of port 3 ends while the others are still being received, its eleven cells are released by its walker and
// taken again by the others. The good frame of port 4 holds cells in between them until it is sent, and leaves
// intact.
task automatic reused_cells();
  frame f;
  real t0;
  t0 = $realtime + 300.0;
  for (int p = 0; p < 7; p++) begin
    f = new_frame(p, KIND_BULK, p == 3 ? 700 : p == 4 ? 720 : 1000);
    if (p != 4)
      f.fcs = ~f.fcs;
    f.start_ns = t0 + p * 200.0;
    send(f);
  end
  drain();
  check_free_cells();
endtask

// ------------------------------------------------------------------------------------------------
// table updates during lookups; the table is empty after the chip reset

task automatic test_filter();
  frame f;
  frame stream[$];
  real write_ns[$];
  bit [7:0] masks[$];
  int address;
  real t0;
  start_chip();

  // empty table: patterns an uncleared SRAM could hold match nothing
  reg_expect(REG_TABLE + model.table_address(16'h0ABC), 0, 32'hFFFF_FFFF, "table row after reset");
  reg_expect(REG_TABLE + 10'h200 + hash1(16'hFFFF), 0, 32'hFFFF_FFFF, "table row after reset");
  void'(queue_frame(0, KIND_GOOSE, 64, 16'h0000));
  void'(queue_frame(1, KIND_SV, 64, 16'hFFFF));
  void'(queue_frame(2, KIND_GOOSE, 64, 16'h5555));
  void'(queue_frame(3, KIND_SV, 64, 16'hAAAA));
  void'(queue_frame(4, KIND_GOOSE, 64, 16'h0ABC));
  drain();

  // a stable entry looked up while other rows are written
  table_add(16'h0ABC, 8'h80, 1'b1);
  address = model.table_address(16'h0D0D);
  t0 = $realtime + 300.0;
  for (int i = 0; i < 16; i++)
    void'(queue_frame(4, KIND_GOOSE, 64, 16'h0ABC, i % 2, 0, i == 0 ? t0 : 0.0));
  for (int i = 0; i < 16; i++) begin
    f = new_frame(0, KIND_GOOSE, 64, 16'h0D0D, i % 2);
    f.start_ns = i == 0 ? t0 + 100.0 : 0.0;
    stream.push_back(f);
    send(f, 0);
    f.optional_mask = 8'hFE;
    model.rx_good[0]++;
  end

  // the streamed appid changes entry three times: absent, ports 3 and 4, ports 5 and 6 as priority, absent
  masks = '{8'h00, 8'h18, 8'h60, 8'h00};
  write_ns.push_back(0.0);
  for (int i = 1; i < 4; i++) begin
    #(14000.0);
    reg_write(REG_TABLE + 10'h155, 32'(i) << 16);
    if (i == 3)
      reg_write(REG_TABLE + address, 32'h0);
    else
      reg_write(REG_TABLE + address, entry(16'h0D0D, masks[i], i == 2, 1'b0));
    write_ns.push_back($realtime - 200.0);
  end
  model.write_table(10'h155, 32'h0003_0000);
  model.write_table(address, 0);
  drain();

  // each lookup saw one whole entry, the one in force when it read
  foreach (stream[i]) begin
    real lookup_from;
    real lookup_to;
    int seen;
    f = stream[i];
    lookup_from = f.sfd_in_ns + (f.vlan ? 20 : 16) * BYTE_NS;
    lookup_to = f.end_in_ns + 1000.0;
    seen = -1;
    for (int phase = 0; phase < 4; phase++)
      if (f.delivered == masks[phase])
        seen = phase;
    check(seen >= 0, $sformatf("%s went to 0x%02h, no entry ever held that mask", f.name(), f.delivered));
    for (int phase = 0; phase < 4; phase++) begin
      bit in_phase;
      in_phase = (phase == 0 || lookup_from > write_ns[phase] + 10 * core_period_ns + 100.0) &&
               (phase == 3 || lookup_to < write_ns[phase + 1]);
      if (in_phase)
        check(f.delivered == masks[phase], $sformatf("%s went to 0x%02h in phase %0d, expected 0x%02h",
                                                     f.name(), f.delivered, phase, masks[phase]));
    end
    if (f.delivered == 0)
      model.rx_drop[0]++;
  end
  reg_expect(REG_TABLE + address, 0, 32'hFFFF_FFFF, "streamed entry after removal");
  reg_expect(REG_TABLE + 10'h155, 32'h0003_0000, 32'hFFFF_FFFF, "neighbouring entry");
  check_port_counters(0, 4'b0101);
  check_free_cells();
endtask

// ------------------------------------------------------------------------------------------------
// memory BIST: refused under traffic, run under the core switching reset, table empty afterwards

task automatic test_bist();
  localparam int BIST_CYCLES = 10 * (6 * 512 + 256);
  bit [31:0] value;
  real start_ns;
  real bist_cycles;
  frame f;
  start_chip();
  load_permutation(4, 1);
  for (int p = 0; p < 4; p++)
    fill_port(p, $realtime + 200.0 + p * 200.0, $realtime + 15000.0, permutation_appid(p), 16'h0);

  // a start during traffic is ignored and disturbs nothing
  #(8000.0);
  reg_write(REG_CONTROL, 32'h4);
  reg_expect(REG_STATUS, 0, 32'h0000_0038, "BIST state after a start under traffic");
  reg_expect(REG_CONTROL, 0, 32'h0000_0007, "CONTROL after a start under traffic");
  drain();
  check_free_cells();

  // BIST under the core switching reset. March C- makes ten accesses to each of the 3,328 words of the seven
  // SRAMs, one a cycle, so the done interrupt follows the last bit of the start by at least 33,280 cycles and
  // by at most 40 more, for the write and the register stages.
  reg_write(REG_CONTROL, 32'h1);
  quiet = 1'b1;
  reg_write(REG_IRQ_ENABLE, 32'h0002_0000);
  reg_write(REG_CONTROL, 32'h5);
  start_ns = $realtime - 200.0;
  reg_expect(REG_STATUS, 32'h9, 32'h0000_0039, "BIST busy");
  f = new_frame(5, KIND_BULK, 64);
  send(f, 0);
  f.mask = 0;
  while (irq !== 1'b1 && $realtime - start_ns < 900000.0)
    @(posedge clk_core);
  bist_cycles = ($realtime - start_ns) / core_period_ns;
  if (verbose)
    $display("[%0t] BIST done after %.1f cycles", $realtime, bist_cycles);
  check(irq === 1'b1, "irq low after BIST done");
  check(bist_cycles >= BIST_CYCLES && bist_cycles <= BIST_CYCLES + 40.0,
        $sformatf("BIST done %.1f cycles after its start, expected %0d to %0d", bist_cycles, BIST_CYCLES,
                  BIST_CYCLES + 40));
  reg_read(REG_STATUS, value);
  check(value[5:3] == 3'b010 && value[0], $sformatf("STATUS after BIST reads 0x%08h", value));
  reg_expect(REG_IRQ_STATUS, 32'h0002_0000, 32'h0003_FFFF, "BIST done flag");
  reg_write(REG_IRQ_STATUS, 32'h0002_0000);
  check(irq === 1'b0, "irq high after the BIST flag was cleared");
  reg_expect(REG_STATUS, 32'h11, 32'h0000_003F, "core switching reset held after BIST");

  // a second start clears done. A release of the core switching reset then cuts the test short, which must not
  // read as a test done and passed, and the table clear and traffic follow as after any release.
  reg_write(REG_CONTROL, 32'h5);
  reg_expect(REG_STATUS, 32'h9, 32'h0000_0039, "BIST busy after a second start");
  #(5000.0);
  reg_write(REG_CONTROL, 32'h0);
  quiet = 1'b0;
  reg_read(REG_STATUS, value);
  check(!value[3] && !(value[4] && !value[5]), $sformatf("STATUS after a BIST cut short reads 0x%08h", value));

  // table empty whatever the test left in the ways; frames of the old entries drop
  #(CLEAR_NS);
  model.clear_table();
  reg_expect(REG_TABLE + model.table_address(permutation_appid(0)), 0, 32'hFFFF_FFFF, "table after BIST");
  reg_expect(REG_TABLE + 10'h3FF, 0, 32'hFFFF_FFFF, "table after BIST");
  for (int p = 0; p < 4; p++)
    void'(queue_frame(p, p % 2 == 0 ? KIND_GOOSE : KIND_SV, 64, permutation_appid(p)));
  void'(queue_frame(4, KIND_GOOSE, 64, 16'hFFFF));
  void'(queue_frame(5, KIND_SV, 64, 16'h5555));
  void'(queue_frame(6, KIND_GOOSE, 64, 16'hAAAA));
  void'(queue_frame(7, KIND_SV, 64, 16'h0000));
  drain();

  // reload, and traffic resumes
  for (int p = 0; p < 4; p++)
    table_add(permutation_appid(p), 8'd1 << partner(p), 1'b1);
  for (int p = 0; p < 4; p++)
    fill_port(p, $realtime + 200.0 + p * 200.0, $realtime + 10000.0, permutation_appid(p), 16'h0);
  drain();
  check_port_counters(0, 4'b0100);
  check_port_counters(3, 4'b1000);
  check_free_cells();
endtask

// ------------------------------------------------------------------------------------------------
// memory BIST with a stuck cell in bank 0, way 0 and the link RAM in turn, then without. The cells are planted
// by tb/sram_faults.sv, which only the fault targets build, so this run is left out of the bench runs.
// STATUS holds one fail flag for all seven SRAMs, so each pass plants a single fault, and it is stopped by a
// release of the core switching reset once the flag is seen.

task automatic test_bist_faults();
  string names[$];
  bit [31:0] value;
  real start_ns;
  real bist_cycles;
  start_chip();
  reg_write(REG_CONTROL, 32'h1);
  quiet = 1'b1;
  names = '{"bank 0 (512x64)", "way 0 (512x32)", "the link RAM (256x16)"};
  foreach (names[i]) begin
    stuck_macro = i + 1;
    reg_write(REG_CONTROL, 32'h5);
    start_ns = $realtime - 200.0;
    do
      reg_read(REG_STATUS, value);
    while (!value[5] && !value[4] && $realtime - start_ns < 300000.0);
    $display("[%0t] BIST STATUS 0x%02h %.0f cycles after its start, stuck cell in %s", $realtime, value[5:0],
             ($realtime - start_ns) / core_period_ns, names[i]);
    check(value[5] && value[0], $sformatf("STATUS reads 0x%08h in a BIST run with a stuck cell in %s", value,
                                          names[i]));
    stuck_macro = 0;
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_STATUS, 32'h30, 32'h0000_0039, $sformatf("BIST stopped after a stuck cell in %s", names[i]));
    reg_write(REG_CONTROL, 32'h1);
  end

  // the same cells written afresh by a whole test without a fault
  reg_write(REG_CONTROL, 32'h5);
  start_ns = $realtime - 200.0;
  reg_expect(REG_STATUS, 32'h9, 32'h0000_0039, "BIST busy after the stuck cells");
  do
    reg_read(REG_STATUS, value);
  while (!value[4] && $realtime - start_ns < 300000.0);
  bist_cycles = ($realtime - start_ns) / core_period_ns;
  $display("[%0t] BIST STATUS 0x%02h %.0f cycles after its start, no stuck cell", $realtime, value[5:0],
           bist_cycles);
  check(value[5:3] == 3'b010 && value[0], $sformatf("STATUS after BIST without a stuck cell reads 0x%08h", value));
  reg_write(REG_CONTROL, 32'h0);
  quiet = 1'b0;
endtask

// ------------------------------------------------------------------------------------------------
// full descriptor queues, multicast copies that meet one, and bulk frames dropped and released

task automatic test_overload();
  frame f;
  frame blocker7;
  frame blocker6;
  frame last_priority;
  frame last_bulk;
  frame flood[$];
  int refused;
  int lengths[$];
  real t0;
  start_chip();
  set_bulk_mask(0, 8'h80);
  set_bulk_mask(1, 8'h84);
  table_add(16'h0C07, 8'h80, 1'b1);
  table_add(16'h0C16, 8'h40, 1'b1);
  table_add(16'h0C26, 8'h48, 1'b1);
  table_add(16'h0C17, 8'h80, 1'b0);
  table_add(16'h0C04, 8'h10, 1'b1);

  // ports 6 and 7 busy with long priority frames while their queues fill past their depths
  t0 = $realtime + 500.0;
  blocker7 = queue_frame(6, KIND_GOOSE, 800, 16'h0C07, 0, 0, t0);
  blocker6 = queue_frame(7, KIND_GOOSE, 500, 16'h0C16, 0, 0, t0);
  model.hold_queues(6);
  model.hold_queues(7);

  // 24 priority frames for port 6, the last one also for port 3, then 20 for port 7's bulk queue: bulk frames
  // of ports 0 and 1 (port 1's also for port 2) and listed bulk-class frames of the others
  for (int round = 0; round < 8; round++)
    for (int p = 0; p < 6; p++) begin
      if (round < 4)
        f = new_frame(p, KIND_GOOSE, 64, round == 3 && p == 5 ? 16'h0C26 : 16'h0C16, round % 2);
      else if (round == 7 && p >= 2)
        continue;
      else if (p < 2)
        f = new_frame(p, KIND_BULK, 64, 0, round % 2);
      else
        f = new_frame(p, KIND_GOOSE, 64, 16'h0C17, round % 2);
      f.start_ns = round == 0 ? t0 + 8000.0 + p * 400.0 : 0.0;
      send(f);
      if (round < 4)
        last_priority = f;
      else
        last_bulk = f;
    end
  model.release_queues(6);
  model.release_queues(7);
  check(model.dropped_copies == 4 && model.priority_lost == 2, "bench: the queues were not filled past their depths");

  // counters are final once the last frame is in, so they are read while the queues drain; then bad bulk frames
  // of ports 0 and 1 are dropped and released between good ones to ports 2 and 3
  fork
    begin
      wait_ports_idle();
      #(2000.0);
      reg_expect(REG_DROPPED_COPIES, model.dropped_copies, 32'h0000_FFFF, "DROPPED_COPIES");
      reg_expect(REG_PRIORITY_LOST, model.priority_lost, 32'h0000_FFFF, "PRIORITY_LOST");
      for (int p = 0; p < 6; p++)
        check_port_counters(p, 4'b0100);
      set_bulk_mask(0, 8'h04);
      set_bulk_mask(1, 8'h08);
      lengths = '{65, 64, 100, 128, 128, 90, 127, 66};
      t0 = $realtime + 300.0;
      foreach (lengths[i])
        for (int p = 0; p < 2; p++) begin
          f = new_frame(p, KIND_BULK, lengths[i], 0, i % 3 == 0);
          if (i % 2 == 0)
            f.fcs = ~f.fcs;
          f.start_ns = i == 0 ? t0 + p * 300.0 : 0.0;
          send(f);
        end
    end
    drain();
  join
  drain();
  check(blocker6.sfd_out_ns[6] + 500 * BYTE_NS > last_priority.end_in_ns + 10000.0 &&
        blocker7.sfd_out_ns[7] + 800 * BYTE_NS > last_bulk.end_in_ns + 10000.0,
        "bench: a queue was drained while it filled");
  check_port_counters(0, 4'b0011);
  check_port_counters(1, 4'b0011);
  check_port_counters(6, 4'b1000);
  check_port_counters(7, 4'b1000);
  check_free_cells();

  // bulk frames of ports 0 to 3 into port 4 until the reserve refuses them, then a priority frame into port 4;
  // which bulk frames are refused depends on port 4's pace, so each is counted as it turned out
  set_reserve(246);
  for (int p = 0; p < 4; p++)
    set_bulk_mask(p, 8'h10);
  t0 = $realtime + 300.0;
  for (int i = 0; i < 3; i++)
    for (int p = 0; p < 4; p++) begin
      f = new_frame(p, KIND_BULK, 128, 0, i == 1);
      f.start_ns = i == 0 ? t0 + p * 400.0 : 0.0;
      send(f);
      make_optional(f);
      flood.push_back(f);
    end
  void'(queue_frame(5, KIND_GOOSE, 300, 16'h0C04, 0, 0, t0 + 20000.0));
  drain();
  do begin
    refused = copies_seen;
    #(15000.0);
  end while (copies_seen != refused || rmii_tx_en !== 8'h00);
  refused = 0;
  foreach (flood[i])
    if (flood[i].delivered == 0) begin
      model.rx_drop[flood[i].ingress]++;
      refused++;
    end
  check(refused > 0, "no bulk frame met the reserve");
  if (verbose)
    $display("[%0t] %0d of %0d bulk frames met the reserve", $realtime, refused, flood.size());
  reg_expect(REG_PRIORITY_LOST, model.priority_lost, 32'h0000_FFFF, "PRIORITY_LOST after the reserve");
  reg_expect(REG_DROPPED_COPIES, model.dropped_copies, 32'h0000_FFFF, "DROPPED_COPIES after the reserve");
  for (int p = 0; p < 4; p++)
    check_port_counters(p, 4'b0101);
  check_free_cells();
  priority_cell_refused();
  bulk_queues_full();
endtask

// every egress port sends a bulk frame while multicast bulk frames of the seven other ports reserve 21 slots
// in its bulk queue: the first 18 in the order of their classification are queued, and the other three
// copies are removed and counted
task automatic bulk_queues_full();
  frame f;
  real t0;
  int dropped_before;
  dropped_before = model.dropped_copies;
  for (int p = 0; p < PORTS; p++)
    set_bulk_mask(p, 8'd1 << ((p + 1) % PORTS));
  table_add(16'h0C30, 8'hFF, 1'b0);
  t0 = $realtime + 300.0;
  for (int p = 0; p < PORTS; p++)
    void'(queue_frame(p, KIND_BULK, 400, 0, 0, 0, t0 + p * 300.0));
  for (int p = 0; p < PORTS; p++)
    model.hold_queues(p);
  for (int i = 0; i < 3; i++)
    for (int p = 0; p < PORTS; p++) begin
      f = new_frame(p, KIND_GOOSE, 64, 16'h0C30, i % 2);
      f.start_ns = i == 0 ? t0 + p * 300.0 + (8 + 400 + 12) * BYTE_NS + 3000.0 : 0.0;
      send(f);
    end
  for (int p = 0; p < PORTS; p++)
    model.release_queues(p);
  check(model.dropped_copies - dropped_before == 24, "bench: the bulk queues were not filled past their depth");
  drain();
  reg_expect(REG_DROPPED_COPIES, model.dropped_copies, 32'h0000_FFFF, "DROPPED_COPIES after the bulk queues");
  check_free_cells();
endtask

// priority frames of every other port into port 1 until the buffer runs out. Queued bulk frames for port 1 hold
// most cells first, under a reserve lowered to 8, so that the priority frames are cut after a few cells and pass
// the bulk frames. The bulk frames left behind are then discarded under the RMII reset, which frees their cells
// much faster than sending them.
task automatic priority_cell_refused();
  localparam int SINK = 1;
  frame f;
  frame flood[$];
  frame held[$];
  real t0;
  real idle_ns;
  int cut;
  int lost;
  bit [31:0] value;
  set_reserve(8);
  for (int p = 0; p < PORTS; p++)
    if (p != SINK)
      set_bulk_mask(p, 8'd1 << SINK);
  table_add(16'h0C01, 8'd1 << SINK, 1'b1);

  // 238 bulk cells, within the 248 that the reserve leaves them, then two priority frames a port back to back
  t0 = $realtime + 300.0;
  for (int p = 0; p < PORTS; p++) begin
    if (p == SINK)
      continue;
    held.push_back(queue_frame(p, KIND_BULK, 1518, 0, 0, 0, t0 + p * 200.0));
    held.push_back(queue_frame(p, KIND_BULK, 640));
    for (int i = 0; i < 2; i++) begin
      f = new_frame(p, KIND_GOOSE, 1518, 16'h0C01, i);
      f.cell_cut_ok = 1'b1;
      send(f);
      f.optional_mask = f.mask;
      f.mask = 0;
      flood.push_back(f);
    end
  end

  // every priority frame has left once the sink starts a bulk frame after the last frame came in
  wait_ports_idle();
  idle_ns = $realtime;
  f = null;
  while ((f == null || f.priority_class) && $realtime < idle_ns + 1000000.0) begin
    @(posedge clk_ref);
    f = null;
    if (tx_current[SINK] >= 0 && tx_start_ns[SINK] > idle_ns && frames_by_id.exists(tx_current[SINK]))
      f = frames_by_id[tx_current[SINK]];
  end
  check(f != null, $sformatf("port %0d started no queued bulk frame after the priority frames", SINK));
  foreach (held[i])
    if (held[i].delivered == 0)
      make_optional(held[i]);
  cut_allowed_from = $realtime;
  cut_allowed_to = $realtime + 50.0 + 48 * SCK_NS + 1000.0;
  reg_write(REG_CONTROL, 32'h2);
  #(1000.0);
  quiet = 1'b1;
  idle_ns = $realtime;
  do begin
    reg_read(REG_FREE_CELLS, value);
    if (verbose)
      $display("[%0t] FREE_CELLS %0d under the RMII reset", $realtime, value[8:0]);
  end while (value[8:0] != CELLS && $realtime < idle_ns + 400000.0);
  check(value[8:0] == CELLS, $sformatf("FREE_CELLS reads %0d after the queued bulk frames were discarded",
                                       value[8:0]));
  reg_write(REG_CONTROL, 32'h0);
  quiet = 1'b0;
  set_reserve(56);

  // each cut or lost frame counts once in PRIORITY_LOST, and one lost without a cell in RX_DROP
  cut = 0;
  lost = 0;
  foreach (flood[i]) begin
    f = flood[i];
    if (!f.delivered[SINK]) begin
      lost++;
      model.rx_drop[f.ingress]++;
    end else if (f.sent_bytes[SINK] < f.data.size())
      cut++;
    if (verbose)
      $display("[%0t] %s: %0d bytes sent", $realtime, f.name(), f.delivered[SINK] ? f.sent_bytes[SINK] : 0);
  end
  model.priority_lost += cut + lost;
  check(cut + lost > 0, "bench: the buffer never ran out");
  if (verbose)
    $display("[%0t] %0d of %0d priority frames cut, %0d lost", $realtime, cut, flood.size(), lost);
  reg_expect(REG_PRIORITY_LOST, model.priority_lost, 32'h0000_FFFF, "PRIORITY_LOST after the buffer ran out");
  reg_expect(REG_DROPPED_COPIES, model.dropped_copies, 32'h0000_FFFF, "DROPPED_COPIES after the buffer ran out");
  for (int p = 0; p < PORTS; p++)
    if (p != SINK)
      check_port_counters(p, 4'b0101);
  drain();
  check_free_cells();
endtask

// ------------------------------------------------------------------------------------------------
// PTP correction and stamp records

task automatic test_ptp();
  bit [31:0] value;
  bit [31:0] igr_time;
  bit [31:0] egr_time;
  bit [31:0] igr_record;
  bit [31:0] egr_record;
  frame f;
  frame stamped;
  frame second;
  real t0;
  bit [15:0] patterns[$];
  bit [15:0] remaining;
  start_chip();
  set_bulk_mask(0, 8'h10);
  set_bulk_mask(1, 8'h10);
  set_bulk_mask(2, 8'h08);
  table_add(16'h0D02, 8'h10, 1'b1, 1'b1);
  table_add(16'h4D03, 8'h20, 1'b0, 1'b1);
  reg_write(REG_IRQ_ENABLE, 32'h0000_FFFF);

  // PTP frames of every message type behind queued bulk frames, residence from about 2 to 60 us
  t0 = $realtime + 300.0;
  void'(queue_frame(1, KIND_BULK, 500, 0, 0, 0, t0));
  for (int i = 0; i < 12; i++) begin
    f = new_frame(0, KIND_PTP, 64 + 8 * (i % 4), 0, i % 3 == 0, i < 8 ? i % 4 : 8 + i % 4);
    if (i == 5) begin
      f.correction = 64'hFFFF_FFFF_FFFF_F000;
      for (int b = 0; b < 8; b++)
        f.data[f.type_offset() + 2 + 8 + b] = f.correction[8*(7 - b) +: 8];
      f.fcs = crc32(f.data, f.data.size());
    end
    f.start_ns = i == 0 ? t0 + 2000.0 : 0.0;
    send(f);
  end
  void'(queue_frame(2, KIND_PTP, 90, 0, 1, 3, t0 + 500.0));

  // stamped frames: the second one before the host clears the first sets missed
  stamped = queue_frame(2, KIND_GOOSE, 120, 16'h0D02, 0, 0, t0 + 20000.0);
  second = queue_frame(2, KIND_GOOSE, 100, 16'h0D02, 0, 0, t0 + 40000.0);
  drain();
  check(irq === 1'b1, "irq low with stamp records valid");
  reg_expect(REG_IRQ_STATUS, 32'h0000_1004, 32'h0003_FFFF, "stamp interrupt flags");
  reg_read(REG_IGR_STAMP + 4 * 2, igr_record);
  reg_read(REG_IGR_STAMP_TIME + 4 * 2, igr_time);
  reg_read(REG_EGR_STAMP + 4 * 4, egr_record);
  reg_read(REG_EGR_STAMP_TIME + 4 * 4, egr_time);
  check(igr_record[31:30] == 2'b11, $sformatf("ingress record of port 2 reads 0x%08h, expected valid and missed",
                                              igr_record));
  check(egr_record[31:30] == 2'b11, $sformatf("egress record of port 4 reads 0x%08h, expected valid and missed",
                                              egr_record));
  check(igr_record[7:0] == egr_record[7:0], "stamp tags of one frame differ");
  check($itor(egr_time - igr_time) > stamped.sfd_out_ns[4] - stamped.sfd_in_ns - 40.0 &&
        $itor(egr_time - igr_time) < stamped.sfd_out_ns[4] - stamped.sfd_in_ns + 40.0,
        $sformatf("stamp times differ by %0d ns, the frame took %.1f ns", egr_time - igr_time,
                  stamped.sfd_out_ns[4] - stamped.sfd_in_ns));
  check($itor(igr_time) > (stamped.sfd_in_ns - reset_release_ns) * CORE_NS / core_period_ns - 80.0 &&
        $itor(igr_time) < (stamped.sfd_in_ns - reset_release_ns) * CORE_NS / core_period_ns + 80.0,
        $sformatf("ingress stamp time %0d ns, the delimiter came at %.1f ns", igr_time,
                  stamped.sfd_in_ns - reset_release_ns));

  // clear, and the next stamped frame is recorded afresh
  reg_write(REG_IGR_STAMP + 4 * 2, 32'h0);
  reg_write(REG_EGR_STAMP + 4 * 4, 32'h0);
  reg_write(REG_IRQ_STATUS, 32'h0000_1004);
  reg_expect(REG_IGR_STAMP + 4 * 2, 0, 32'hC000_0000, "ingress record after clearing");
  check(irq === 1'b0, "irq high after the records were cleared");
  stamped = queue_frame(3, KIND_SV, 200, 16'h4D03);
  drain();
  reg_read(REG_IGR_STAMP + 4 * 3, igr_record);
  reg_read(REG_EGR_STAMP + 4 * 5, egr_record);
  check(igr_record[31:30] == 2'b10 && egr_record[31:30] == 2'b10 && igr_record[7:0] == egr_record[7:0],
        $sformatf("records of a single stamped frame read 0x%08h and 0x%08h", igr_record, egr_record));
  reg_read(REG_IGR_STAMP_TIME + 4 * 3, igr_time);
  reg_read(REG_EGR_STAMP_TIME + 4 * 5, egr_time);
  check($itor(egr_time - igr_time) > stamped.sfd_out_ns[5] - stamped.sfd_in_ns - 40.0 &&
        $itor(egr_time - igr_time) < stamped.sfd_out_ns[5] - stamped.sfd_in_ns + 40.0,
        $sformatf("stamp times differ by %0d ns, the frame took %.1f ns", egr_time - igr_time,
                  stamped.sfd_out_ns[5] - stamped.sfd_in_ns));
  check_port_counters(4, 4'b1000);
  check_free_cells();

  // a stamped frame cut through from port 5 to every other port, each of them idle
  table_add(16'h0D10, 8'hFF, 1'b1, 1'b1);
  stamped = queue_frame(5, KIND_GOOSE, 200, 16'h0D10, 1, 0, $realtime + 300.0);
  drain();
  reg_read(REG_IGR_STAMP + 4 * 5, igr_record);
  reg_read(REG_EGR_STAMP, egr_record);
  check(igr_record[31:30] == 2'b10 && egr_record[31:30] == 2'b10 && igr_record[7:0] == egr_record[7:0],
        $sformatf("records of a frame from port 5 to port 0 read 0x%08h and 0x%08h", igr_record, egr_record));
  reg_read(REG_IGR_STAMP_TIME + 4 * 5, igr_time);
  reg_read(REG_EGR_STAMP_TIME, egr_time);
  check($itor(egr_time - igr_time) > stamped.sfd_out_ns[0] - stamped.sfd_in_ns - 40.0 &&
        $itor(egr_time - igr_time) < stamped.sfd_out_ns[0] - stamped.sfd_in_ns + 40.0,
        $sformatf("stamp times differ by %0d ns, the frame took %.1f ns to port 0", egr_time - igr_time,
                  stamped.sfd_out_ns[0] - stamped.sfd_in_ns));

  // every port: event and general messages to the next port, and a stamped frame to all others; sequence
  // numbers from 0xD5, so that the first frame of each port carries the delimiter's value in its source address
  for (int p = 0; p < PORTS; p++) begin
    set_bulk_mask(p, 8'd1 << ((p + 1) % PORTS));
    next_seq[p] = next_seq[p] < 'hD5 ? 'hD5 : next_seq[p] + 256 - next_seq[p] % 256 + 'hD5;
  end
  t0 = $realtime + 300.0;
  for (int p = 0; p < PORTS; p++) begin
    void'(queue_frame(p, KIND_PTP, 70 + 4 * p, 0, p % 2, p % 4, t0 + p * 50.0));
    void'(queue_frame(p, KIND_PTP, 66, 0, p % 2 == 0, (p + 1) % 4));
    void'(queue_frame(p, KIND_PTP, 64, 0, p % 2, 8 + p % 4));
    void'(queue_frame(p, KIND_GOOSE, 64, 16'h0D10, p % 2));
  end
  drain();
  reg_expect(REG_IRQ_STATUS, 32'h0000_FFFF, 32'h0003_FFFF, "stamp records of every port");

  // records cleared through IRQ_STATUS in overlapping groups, so that each bit clears only its own record
  patterns = '{16'h5555, 16'h2222, 16'h0808, 16'h8080};
  remaining = 16'hFFFF;
  foreach (patterns[i]) begin
    reg_write(REG_IRQ_STATUS, {16'h0, patterns[i]});
    remaining = remaining & ~patterns[i];
    reg_expect(REG_IRQ_STATUS, {16'h0, remaining}, 32'h0003_FFFF,
               $sformatf("after clearing 0x%04h", patterns[i]));
  end
  reg_expect(REG_EGR_STAMP, 0, 32'h8000_0000, "egress record of port 0 after clearing");
  reg_expect(REG_IGR_STAMP + 4 * 7, 0, 32'h8000_0000, "ingress record of port 7 after clearing");
  check(irq === 1'b0, "irq high after every record was cleared");
  check_free_cells();
endtask

// each run in a process of its own, which keeps the simulator's build small

event tests_start;
bit test_found;

initial begin
  @(tests_start);
  if (test_name == "workload") begin
    test_found = 1'b1;
    test_workload();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "reset_chip") begin
    test_found = 1'b1;
    test_reset_chip();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "test_mode") begin
    test_found = 1'b1;
    test_test_mode();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "reset_core") begin
    test_found = 1'b1;
    test_reset_core();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "reset_rmii") begin
    test_found = 1'b1;
    test_reset_rmii();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "spi") begin
    test_found = 1'b1;
    test_spi();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "cut_through") begin
    test_found = 1'b1;
    test_cut_through();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "forwarding") begin
    test_found = 1'b1;
    test_forwarding();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "errors") begin
    test_found = 1'b1;
    test_errors();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "filter") begin
    test_found = 1'b1;
    test_filter();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "bist") begin
    test_found = 1'b1;
    test_bist();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "bist_faults") begin
    test_found = 1'b1;
    test_bist_faults();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "overload") begin
    test_found = 1'b1;
    test_overload();
    finish_run();
  end
end

initial begin
  @(tests_start);
  if (test_name == "ptp") begin
    test_found = 1'b1;
    test_ptp();
    finish_run();
  end
end
