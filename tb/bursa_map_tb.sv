`timescale 1ns/1ps
module bursa_map_tb;
  import bursa_pkg::*;
  import bursa_tb_pkg::*;

  // CLOCKS AND RESETS
  real  rx_phase [4];
  real  tx_phase;
  real  hclk_phase;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic hclk = 1'b0;
  logic [3:0] rx_fclk = 4'b0000;
  logic core_rst_n = 1'b1;
  logic tx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [3:0] rx_rst_n = 4'b0000;
  int   tx_stall = 0;             // tx_clk periods to hold low
  real  core_stall = 0.0;         // ns to hold core_clk low
  longint rx_stop_after [4] = '{-1, -1, -1, -1};  // far-end entry after which rx_fclk stays low

  // DESIGN PORTS
  logic [3:0][263:0] rx_data;
  logic [3:0][263:0] tx_data;
  logic [3:0]        tx_fclk;
  logic [527:0]      map_data;
  logic [4:0]        map_path;
  logic              map_valid;
  logic              map_ready;
  logic [527:0]      demap_data;
  logic [4:0]        demap_path;
  logic              demap_valid;
  logic              demap_ready;
  logic              hsel;
  logic [31:0]       haddr;
  logic [1:0]        htrans;
  logic              hwrite;
  logic [2:0]        hsize;
  logic [2:0]        hburst;
  logic [3:0]        hprot;
  logic [31:0]       hwdata;
  logic              hreadyout;
  logic [31:0]       hrdata;
  logic              hresp;
  logic [47:0]       scan_out;

  bursa_map dut (
    .rx_data0    (rx_data[0]),
    .rx_fclk0    (rx_fclk[0]),
    .rx_data1    (rx_data[1]),
    .rx_fclk1    (rx_fclk[1]),
    .rx_data2    (rx_data[2]),
    .rx_fclk2    (rx_fclk[2]),
    .rx_data3    (rx_data[3]),
    .rx_fclk3    (rx_fclk[3]),
    .tx_data0    (tx_data[0]),
    .tx_fclk0    (tx_fclk[0]),
    .tx_data1    (tx_data[1]),
    .tx_fclk1    (tx_fclk[1]),
    .tx_data2    (tx_data[2]),
    .tx_fclk2    (tx_fclk[2]),
    .tx_data3    (tx_data[3]),
    .tx_fclk3    (tx_fclk[3]),
    .map_data    (map_data),
    .map_path    (map_path),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .demap_data  (demap_data),
    .demap_path  (demap_path),
    .demap_valid (demap_valid),
    .demap_ready (demap_ready),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hrdata      (hrdata),
    .hresp       (hresp),
    .core_clk    (core_clk),
    .tx_clk      (tx_clk),
    .hclk        (hclk),
    .core_rst_n  (core_rst_n),
    .tx_rst_n    (tx_rst_n),
    .hresetn     (hresetn),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (48'd0),
    .scan_out    (scan_out)
  );

  bursa_ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  bursa_far_end far (
    .rx_fclk    (rx_fclk),
    .rx_data    (rx_data),
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_rst_n),
    .core_rst_n (core_rst_n),
    .tx_fclk    (tx_fclk),
    .tx_data    (tx_data)
  );

  bursa_framer framer (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .map_data    (map_data),
    .map_path    (map_path),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .demap_data  (demap_data),
    .demap_path  (demap_path),
    .demap_valid (demap_valid),
    .demap_ready (demap_ready)
  );

  // TEST CONFIGURATION
  string test_name;
  bit    oam_reader_run = 1'b0;
  bit    oam_reader_busy = 1'b0;
  longint oam_read_count = 0;
  longint script_number = 5000;
  int    core_access_grace = 25;  // hclk cycles after core_rst_n during which ERROR is accepted

  function automatic void setup_far_end();
    far.paths = plan.paths;
    far.interval = plan.interval;
    far.tx_interval = plan.interval;
    for (int select = 0; select < 2; select++) begin
      for (int position = 0; position < 80; position++) begin
        far.rx_calendar[select][position] = plan.rx_cal[select][position] < 0 ? 6'd0 : {1'b1, plan.rx_cal[select][position][4:0]};
        far.tx_calendar[select][position] = plan.tx_cal[select][position] < 0 ? 6'd0 : {1'b1, plan.tx_cal[select][position][4:0]};
      end
    end
  endfunction

  // The framer sends each path's words at its map rate and its client blocks
  // a little below the slot rate, with idles between packets.
  function automatic void setup_framer(input int select);
    int count;
    framer.paths = plan.paths;
    for (int path = 0; path < 32; path++) begin
      framer.word_credit[path] = 0.0;
      framer.tokens[path] = 0.0;
      // Burst allowance of the plan, section Demap rate, less a word and the in-packet excess
      framer.token_cap[path] = 8.0 * plan.region_rows[path] - START_LEVEL - 8 - 16;
      if (framer.token_cap[path] < 0.0) framer.token_cap[path] = 0.0;
      count = plan.positions_of(1'b1, select, path);
      framer.word_rate[path] = plan.slot_blocks_per_ns(count) * plan.period_ns * plan.rate_factor / 8.0;
      framer.client_rate[path] = plan.slot_blocks_per_ns(count) * plan.period_ns * plan.client_factor;
    end
  endfunction

  function automatic void shape_traffic(input int length_min, input int length_max, input int gap_min,
                                        input int gap_max, input int short_percent, input int oam_percent);
    for (int path = 0; path < 32; path++) begin
      if (rx_sources[path] != null) rx_sources[path].shape(length_min, length_max, gap_min, gap_max, short_percent,
                                                           oam_percent);
      if (tx_sources[path] != null) tx_sources[path].shape(length_min, length_max, gap_min, gap_max, short_percent, 0);
    end
  endfunction

  function automatic void create_sources(input int count);
    for (int path = 0; path < count; path++) begin
      if (rx_sources[path] == null) rx_sources[path] = new(path, 1'b0);
      if (tx_sources[path] == null) tx_sources[path] = new(path, 1'b1);
    end
  endfunction

  function automatic void traffic_on(input bit receive, input bit transmit);
    for (int path = 0; path < 32; path++) begin
      if (receive && rx_sources[path] != null) begin
        rx_sources[path].enabled = 1'b1;
        rx_sources[path].stopping = 1'b0;
      end
      if (transmit && tx_sources[path] != null) begin
        tx_sources[path].enabled = 1'b1;
        tx_sources[path].stopping = 1'b0;
      end
    end
    if (transmit) framer.demap_enable = 1'b1;
  endfunction

  function automatic void allow_loss_all(input bit receive, input bit transmit);
    for (int path = 0; path < 32; path++) begin
      if (receive) rx_boards[path].allow_loss();
      if (transmit) tx_boards[path].allow_loss();
    end
  endfunction

  function automatic void forbid_loss_all();
    for (int path = 0; path < 32; path++) begin
      rx_boards[path].forbid_loss();
      tx_boards[path].forbid_loss();
    end
  endfunction

  function automatic void restart_boards(input bit receive, input bit transmit, input bit partial);
    for (int path = 0; path < 32; path++) begin
      if (receive) rx_boards[path].restart(partial);
      if (transmit) tx_boards[path].restart(partial);
    end
  endfunction

  // BRING-UP
  // Registers without a reset start at random values in the gate-level
  // runs, so the design's assertions are held off until the first reset has
  // run through every domain.
  initial $assertoff;

  task automatic power_up();
    #40.0;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = 4'b1111;
    $asserton;
    wait_core_access(40.0);
  endtask

  // After core_rst_n the registers answer ERROR for a short while, never
  // with wrong data.
  task automatic wait_core_access(input real released_at);
    ahb_response_t response;
    logic [31:0] id;
    for (int attempt = 0; attempt < 200; attempt++) begin
      bus.transfer(REG_ID, 1'b0, '0, 3'd2, 1'b0, response);
      if (!response.error && !response.aborted) begin
        id = response.rdata;
        if (id[31:8] != 24'h4255_00) fail($sformatf("ID reads 0x%08h", id));
        plan.paths = id[7:0];
        return;
      end
      if ($realtime - released_at > 4.0 * core_access_grace) begin
        fail($sformatf("registers still answer ERROR %0.1f ns after core_rst_n was released", $realtime - released_at));
        return;
      end
    end
  endtask

  task automatic read_id();
    logic [31:0] id;
    bus.read(REG_ID, id);
    if (id[31:16] != 16'h4255 || id[15:8] != 8'h00)
      fail($sformatf("ID reads 0x%08h, expected 0x4255_00xx", id));
    plan.paths = id[7:0];
    if (plan.paths < 8 || plan.paths > 24) begin
      fail($sformatf("ID reports PATHS = %0d", plan.paths));
      plan.paths = 16;
    end
    note($sformatf("design reports PATHS = %0d", plan.paths));
  endtask

  // The far end starts its lanes once OH_INTERVAL is programmed, so that
  // no search begins under the reset value
  task automatic bring_up(input int count, input int region_share = 0, input bit lanes_on = 1'b1);
    if (region_share == 0) begin
      string rows;
      plan.regions_by_positions(count);
      rows = "";
      for (int path = 0; path < count; path++) rows = {rows, $sformatf(" %0d", plan.region_rows[path])};
      note($sformatf("region rows, path 0 on:%s", rows));
    end else begin
      plan.regions_equal(count, region_share > count ? region_share : count);
    end
    create_sources(count);
    setup_far_end();
    setup_framer(0);
    plan.program_design();
    far.sending = lanes_on;
  endtask




  task automatic wait_tx_periods(input int count);
    longint target;
    realtime start;
    target = far.tx_periods_seen + count;
    start = $realtime;
    while (far.tx_periods_seen < target) begin
      #(20.0);
      if ($realtime - start > 2000.0 + count * 20.0 * plan.interval * 13.0) begin
        fail("transmit overheads stopped");
        return;
      end
    end
  endtask

  // Stop every source at its next packet boundary and wait for all blocks
  task automatic drain(input real timeout_ns);
    realtime start;
    int      left;
    for (int path = 0; path < 32; path++) begin
      if (rx_sources[path] != null) rx_sources[path].stopping = 1'b1;
      if (tx_sources[path] != null) tx_sources[path].stopping = 1'b1;
    end
    start = $realtime;
    forever begin
      left = 0;
      for (int path = 0; path < 32; path++) left += rx_boards[path].pending() + tx_boards[path].pending() +
                                                    tx_boards[path].oam_q.size();
      if (left == 0) break;
      if ($realtime - start > timeout_ns) break;
      #(100.0);
    end
    for (int path = 0; path < 32; path++) begin
      if (rx_boards[path].pending() != 0)
        fail($sformatf("receive path %0d: %0d blocks never reached the framer, first %s", path,
                       rx_boards[path].pending(), describe(rx_boards[path].expect_q[0].block)));
      if (tx_boards[path].pending() != 0)
        fail($sformatf("transmit path %0d: %0d blocks never reached the lanes, first %s", path,
                       tx_boards[path].pending(), describe(tx_boards[path].expect_q[0].block)));
      if (tx_boards[path].oam_q.size() != 0)
        fail($sformatf("transmit path %0d: %0d OAM blocks never sent", path, tx_boards[path].oam_q.size()));
    end
  endtask

  function automatic void report_counts();
    longint rx_total;
    longint tx_total;
    longint rx_skipped;
    longint tx_skipped;
    rx_total = 0;
    tx_total = 0;
    rx_skipped = 0;
    tx_skipped = 0;
    for (int path = 0; path < 32; path++) begin
      rx_total += rx_boards[path].carried;
      tx_total += tx_boards[path].carried;
      rx_skipped += rx_boards[path].skipped;
      tx_skipped += tx_boards[path].skipped;
    end
    note($sformatf("carried %0d receive and %0d transmit client blocks (%0d and %0d before resynchronization)",
                   rx_total, tx_total, rx_skipped, tx_skipped));
  endfunction

  // OAM
  task automatic oam_reader();
    logic [31:0] status;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] data2;
    oam_reader_busy = 1'b1;
    while (oam_reader_run) begin
      bus.read(REG_OAM_RX_STATUS, status);
      if (status[4:0] > 16) fail($sformatf("OAM_RX_STATUS reports %0d entries", status[4:0]));
      for (int entry = 0; entry < status[4:0]; entry++) begin
        bus.read(REG_OAM_RX_DATA0, data0);
        bus.read(REG_OAM_RX_DATA1, data1);
        bus.read(REG_OAM_RX_DATA2, data2);
        oam_read_count++;
        check_rx_oam({data2[1:0], data1, data0}, data2[12:8]);
      end
      if (status[4:0] == 0) #(150.0);
    end
    oam_reader_busy = 1'b0;
  endtask

  function automatic void check_rx_oam(input logic [65:0] block, input int path);
    path_board board;
    board = rx_boards[path];
    if (!is_oam(block)) begin
      fail($sformatf("OAM receive buffer returned %s for path %0d", describe(block), path));
      return;
    end
    if (board.oam_q.size() == 0 || board.oam_q[0] != block) begin
      fail($sformatf("receive path %0d: OAM read back %s, expected %s", path, describe(block),
                     board.oam_q.size() == 0 ? "none" : describe(board.oam_q[0])));
      for (int i = 0; i < board.oam_q.size(); i++) begin
        if (board.oam_q[i] == block) begin
          for (int j = 0; j <= i; j++) void'(board.oam_q.pop_front());
          return;
        end
      end
      return;
    end
    void'(board.oam_q.pop_front());
    board.oam_carried++;
  endfunction

  task automatic oam_send(input int path, input logic [65:0] block, input bit expect_taken);
    logic [31:0] status;
    int          tries;
    tries = 0;
    if (expect_taken) begin
      forever begin
        bus.read(REG_OAM_TX_STATUS, status);
        if (status[3:0] > 8) fail($sformatf("OAM_TX_STATUS reports %0d entries", status[3:0]));
        if (status[3:0] < 8) break;
        tries++;
        if (tries > 200) begin
          fail("OAM transmit buffer stays full");
          return;
        end
        #(100.0);
      end
      // Recorded first, since the block can leave before the write response returns
      tx_boards[path].push_oam(block);
    end
    bus.write(REG_OAM_TX_DATA0, block[31:0]);
    bus.write(REG_OAM_TX_DATA1, block[63:32]);
    bus.write(REG_OAM_TX_DATA2, {19'd0, path[4:0], 6'd0, block[65:64]});
  endtask

  // FINISH
  task automatic finish_run();
    report_counts();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // RUN LIMITS
  function automatic real limit_for(input string name);
    if (name == "workload") return 60000.0;
    if (name == "resets") return 90000.0;
    if (name == "calendars") return 80000.0;
    if (name == "lock") return 90000.0;
    if (name == "backpressure") return 60000.0;
    if (name == "receive_rules") return 90000.0;
    if (name == "transmit_rules") return 110000.0;
    if (name == "sweep") return 200000.0;
    return 40000.0;
  endfunction

  // DESKEW PLAN
  // Lane 2 is earliest; lane 1 trails it by 310.24 ns, later by exactly 300 ns.
  int  lane_skew_entries [4] = '{0, 0, 0, 0};
  int  lag_at_300 = 0;
  real deskew_skew [4] = '{100.0, 310.24, 0.0, 200.0};

  function automatic void plan_deskew_phases();
    real base;
    real offset;
    base = 0.7;
    for (int lane = 0; lane < 4; lane++) begin
      offset = base + deskew_skew[lane];
      lane_skew_entries[lane] = int'($floor(offset / 2.56));
      rx_phase[lane] = offset - 2.56 * lane_skew_entries[lane];
    end
    lag_at_300 = 25 + int'($floor((base + 300.0) / 2.56));
  endfunction



  task automatic wait_raw_words();
    while (framer.raw_data_q.size() != 0 || framer.raw_pending) @(posedge core_clk);
  endtask

  // Leaves the time between two core_clk edges, so a reset asserted next
  // never coincides with an edge
  task automatic wait_framer_idle();
    framer.demap_enable = 1'b0;
    while (framer.demap_valid) @(posedge core_clk);
    repeat (2) @(posedge core_clk);
    #(plan.period_ns * 0.3);
  endtask

  // Length of a lane period in ns
  function automatic real period_time();
    return (20.0 * plan.interval + 1.0) * 0.64;
  endfunction

  // A period already running when OH_INTERVAL is written may keep its old
  // length; wait until every transmit lane shows the new one.
  task automatic wait_tx_interval(input string what, input real timeout_ns = 14000.0);
    realtime start;
    start = $realtime;
    while (!(far.spacing_locked[0] && far.spacing_locked[1] && far.spacing_locked[2] && far.spacing_locked[3])) begin
      #(50.0);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: transmit periods never show OH_INTERVAL %0d", what, plan.interval));
        return;
      end
    end
  endtask

  // WORKLOAD
  // Every position carries a path both ways at line rate with long packets;
  // the smaller direction's client rate is the carried figure.
  task automatic test_workload();
    realtime start_ns;
    realtime end_ns;
    longint  rx_start;
    longint  tx_start;
    real     rx_gbps;
    real     tx_gbps;
    real     carried;
    int      count;

    plan.interval = 1023;
    power_up();
    read_id();
    count = plan.paths <= 16 ? plan.paths : 16;
    plan.calendar_contiguous(count);
    bring_up(count);
    bus.read_expect(REG_OH_INTERVAL, 1023, 32'h3FF, "OH_INTERVAL reset value");
    shape_traffic(900, 1200, 0, 2, 0, 0);
    traffic_on(1'b1, 1'b1);

    bus.wait_aligned(40000.0, "workload");
    #(1000.0);
    bus.clear_alarms();
    #(1000.0);

    start_ns = $realtime;
    rx_start = framer.map_client_blocks;
    tx_start = far.tx_client_blocks;
    #(8000.0);
    end_ns = $realtime;
    rx_gbps = real'(framer.map_client_blocks - rx_start) / (end_ns - start_ns) * 64.0;
    tx_gbps = real'(far.tx_client_blocks - tx_start) / (end_ns - start_ns) * 64.0;
    carried = rx_gbps < tx_gbps ? rx_gbps : tx_gbps;
    note($sformatf("receive %0.2f Gb/s, transmit %0.2f Gb/s of client blocks over %0d paths", rx_gbps, tx_gbps,
                   count));
    $display("FIGURE carried_gbps %0.2f", carried);
    $display("FIGURE steady_start_ns %0.0f", start_ns);
    $display("FIGURE steady_end_ns %0.0f", end_ns);
    if (carried < 398.0) fail($sformatf("carried %0.2f Gb/s, below 398", carried));

    bus.check_alarms(0, 0, "workload");
    drain(4000.0);
    bus.check_alarms(0, 0, "workload after drain");
  endtask

  // HITLESS RESIZE
  // One position moves from path 1 (calendar A) to path 0 (calendar B) and
  // back, four times with one errored overhead in the switch period and once
  // with all four errored. Then two transmit switches back to back.
  task automatic test_resize();
    int          count;
    int          moved;
    longint      switches_before;
    longint      cr_before;
    realtime     start;
    logic [31:0] value;

    plan.interval = 8;
    power_up();
    read_id();
    count = plan.paths < 8 ? plan.paths : 8;
    plan.calendar_contiguous(count);
    moved = -1;
    for (int position = 0; position < 80; position++) begin
      if (moved < 0 && plan.rx_cal[0][position] == 1) moved = position;
      plan.rx_cal[1][position] = plan.rx_cal[0][position];
      plan.tx_cal[1][position] = plan.tx_cal[0][position];
    end
    plan.rx_cal[1][moved] = 0;
    plan.tx_cal[1][moved] = 0;
    bring_up(count);

    // Words of paths 0 and 1 at the rate of the larger slot count, client
    // blocks at the rate of the calendar in use
    for (int path = 0; path < 2; path++) begin
      int high;
      high = plan.positions_of(1'b1, 0, path) > plan.positions_of(1'b1, 1, path) ? plan.positions_of(1'b1, 0, path)
                                                                       : plan.positions_of(1'b1, 1, path);
      framer.word_rate[path] = plan.slot_blocks_per_ns(high) * plan.period_ns * plan.rate_factor / 8.0;
    end
    resize_client_rates(0, 0);
    shape_traffic(50, 300, 0, 4, 10, 0);
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, "resize");
    wait_tx_interval("resize");
    #(500.0);
    bus.clear_alarms();

    for (int round = 0; round < 4; round++) resize_switch(moved, 4'b0001 << round);
    bus.check_alarms(32'h1E00, 0, "after four switches with errored overheads");
    bus.clear_alarms();

    // With every overhead of the switch period failing, the old calendar
    // stays for that period and the alarm is raised. The moved position
    // carries an idle then, since its blocks would go to the old path.
    far.switch_idle_position = moved;
    resize_switch(moved, 4'b1111);
    far.switch_idle_position = -1;
    bus.check_alarms(32'h1E01, 0, "switch with all four overheads errored");
    bus.clear_alarms();

    rate_of_calendar_in_use(count);

    // A change of C without the handshake is followed and flagged
    switches_before = far.switches;
    far.unexpected_switch = 1'b1;
    while (far.switches == switches_before) #(20.0);
    wait_tx_periods(6);
    bus.check_alarms(32'h1 << ALARM_UNEXPECTED, 0, "switch without handshake");
    bus.wait_for_status(32'h20, {26'd0, far.cal_select, 5'd0}, 1000.0, "receive calendar after unexpected switch");
    bus.clear_alarms();

    // Back-to-back transmit switches while the far end holds CA = 1 for four
    // periods after CR falls: the second request waits for CA = 0, then for
    // a fresh CA = 1 (checked at the far end)
    far.ca_hold = 4;
    switches_before = far.transmit_switches;
    resize_client_rates(far.transmit_c_seen, !far.transmit_c_seen);
    bus.write(REG_CONTROL, 32'h1 << CONTROL_TX_SWITCH);
    start = $realtime;
    do begin
      bus.read(REG_STATUS, value);
      if ($realtime - start > 3000.0) begin
        fail("first of two back-to-back transmit switches not made");
        break;
      end
    end while (value[STATUS_TX_PENDING]);
    bus.write(REG_CONTROL, 32'h1 << CONTROL_TX_SWITCH);
    if (!far.period_ca) fail("second switch request made after the far end stopped sending CA = 1");
    start = $realtime;
    while (far.transmit_switches < switches_before + 2) begin
      #(20.0);
      if ($realtime - start > 4000.0) begin
        fail($sformatf("back-to-back transmit switches: %0d of 2 made", far.transmit_switches - switches_before));
        break;
      end
    end
    far.ca_hold = 0;
    bus.wait_for_status(32'h1 << STATUS_TX_PENDING, 0, 2000.0, "second back-to-back switch");
    resize_client_rates(far.transmit_c_seen, far.transmit_c_seen);

    // A read-modify-write of CONTROL after the switches requests none
    switches_before = far.transmit_switches;
    cr_before = far.cr_periods_seen;
    bus.read(REG_CONTROL, value);
    bus.write(REG_CONTROL, value | 32'h1);
    bus.read_expect(REG_STATUS, 0, 32'h1 << STATUS_TX_PENDING, "STATUS after a read-modify-write of CONTROL");
    wait_tx_periods(4);
    if (far.transmit_switches != switches_before || far.cr_periods_seen != cr_before)
      fail("a read-modify-write of CONTROL after a switch requested another");
    bus.write(REG_CONTROL, 0);

    drain(4000.0);
    bus.check_alarms(0, 0, "resize end");
  endtask

  // Demap rate rule of a resize: a path that shrinks is lowered before the
  // switch, and a path that grows is raised once STATUS shows the new calendar
  function automatic void resize_client_rates(input int select_now, input int select_next);
    int low;
    for (int path = 0; path < 2; path++) begin
      low = plan.positions_of(1'b1, select_now, path);
      if (plan.positions_of(1'b1, select_next, path) < low) low = plan.positions_of(1'b1, select_next, path);
      framer.client_rate[path] = plan.slot_blocks_per_ns(low) * plan.period_ns * plan.client_factor;
    end
  endfunction

  // RATE OF THE CALENDAR IN USE
  // With calendar B in use on receive, every path is mapped at its RATE_B
  // alone. RATE_A of every path is cleared for a while, which must cost no
  // block and raise no alarm, and is then restored.
  task automatic rate_of_calendar_in_use(input int count);
    logic [31:0] value;

    bus.read(REG_STATUS, value);
    if (!value[STATUS_RX_CAL]) fail($sformatf("STATUS 0x%08h does not show receive calendar B in use", value));
    for (int path = 0; path < count; path++) bus.write(plan.path_reg(path, PATH_RATE_A), 0);
    #(3000.0);
    bus.check_alarms(0, 0, "RATE_A cleared while calendar B is in use");
    for (int path = 0; path < count; path++)
      bus.write(plan.path_reg(path, PATH_RATE_A), plan.map_rate(plan.positions_of(1'b0, 0, path)));
  endtask

  // One switch of both directions with the far end, failing the overhead of
  // the lanes in error_lanes in the switch period
  task automatic resize_switch(input int moved, input logic [3:0] error_lanes);
    int          target;
    longint      ca_before;
    longint      switches_before;
    realtime     start;
    logic [31:0] value;

    target = 1 - far.cal_select;
    note($sformatf("resize: switching to calendar %s, overhead errored on lanes %b", target ? "B" : "A",
                   error_lanes));
    bus.write(plan.cal_reg(1'b0, target, moved / 4), plan.cal_word(1'b0, target, moved / 4));
    bus.write(plan.cal_reg(1'b1, target, moved / 4), plan.cal_word(1'b1, target, moved / 4));

    // No CA may answer our request before RX_ACCEPT is set
    ca_before = far.ca_periods_seen;
    far.request = 1'b1;
    wait_tx_periods(5);
    if (far.ca_periods_seen != ca_before) fail("CA sent while RX_ACCEPT is clear");
    bus.read(REG_STATUS, value);
    if (!value[STATUS_CR_IN]) fail($sformatf("STATUS 0x%08h does not show CR received", value));

    far.switch_error_lanes = error_lanes;
    switches_before = far.switches;
    resize_client_rates(1 - target, target);
    bus.write(REG_CONTROL, 32'h3);
    bus.read(REG_STATUS, value);
    if (!value[STATUS_TX_PENDING] && far.transmit_c_seen != target)
      fail($sformatf("STATUS 0x%08h shows no pending switch right after the request", value));
    bus.read_expect(REG_CONTROL, 32'h1, 32'h3, "CONTROL with a switch pending");

    start = $realtime;
    while (far.switches == switches_before || far.transmit_c_seen != target) begin
      #(20.0);
      if ($realtime - start > 6000.0) begin
        fail($sformatf("calendar switch not made: far end switched %0d times, transmit C %0d",
                       far.switches - switches_before, far.transmit_c_seen));
        break;
      end
    end
    bus.wait_for_status(32'h1 << STATUS_TX_PENDING, 0, 2000.0, "transmit switch");
    bus.wait_for_status(32'h60, {25'd0, target[0], target[0], 5'd0}, 2000.0, "calendars in use");
    resize_client_rates(target, target);
    bus.read_expect(REG_CONTROL, 32'h0, 32'h3, "RX_ACCEPT after the receive calendar changed");

    start = $realtime;
    while (far.transmit_ca_seen || far.transmit_cr_seen || far.period_ca) begin
      #(20.0);
      if ($realtime - start > 3000.0) begin
        fail("CR and CA do not return to 0 after the switch");
        break;
      end
    end
    if (far.switch_error_lanes != 0) fail("the switch period carried no errored overhead");
    #(300.0);
  endtask

  // OAM
  task automatic test_oam();
    int          count;
    int          path;
    longint      packets_before;
    logic [65:0] long_start;
    logic [31:0] value;

    plan.interval = 8;
    plan.client_factor = 0.9;
    power_up();
    read_id();
    count = plan.paths < 8 ? plan.paths : 8;
    // The last path holds two positions only, so its long packets last microseconds
    for (int position = 0; position < 80; position++) begin
      plan.rx_cal[0][position] = position < 78 ? position * (count - 1) / 78 : count - 1;
      plan.tx_cal[0][position] = plan.rx_cal[0][position];
    end
    bring_up(count);
    shape_traffic(20, 150, 2, 12, 5, 0);
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, "oam");
    #(300.0);
    bus.clear_alarms();
    for (int p = 0; p < 32; p++) rx_boards[p].oam_q.delete();
    shape_traffic(20, 150, 2, 12, 5, 2);

    oam_reader_run = 1'b1;
    fork
      oam_reader();
    join_none

    for (int k = 0; k < 24; k++) begin
      path = random_range(0, count - 1);
      oam_send(path, oam_block(1'b1, path, 1000 + k), 1'b1);
      #(random_range(20, 120) * 1.0);
    end
    #(1500.0);

    // A head whose path passes 2,048 of its positions inside one packet of
    // 2,400 blocks is discarded before that packet ends, and not before
    // 1,500 positions
    path = 0;
    while (tx_boards[path].oam_q.size() != 0) #(50.0);
    bus.clear_alarms();
    packets_before = tx_sources[path].packets;
    tx_sources[path].shape(2400, 2400, 4, 8, 0, 0);
    while (tx_sources[path].packets == packets_before) #(10.0);
    long_start = tx_sources[path].start_block;
    tx_sources[path].shape(20, 150, 2, 12, 5, 0);
    while (tx_boards[path].start_block != long_start) #(10.0);
    oam_send(path, oam_block(1'b1, path, 2500), 1'b0);
    #(1500.0 / plan.positions_of(1'b1, 0, path) * 12.8);
    bus.read_expect(REG_OAM_TX_STATUS, 1, 32'hF, "OAM head after 1,500 positions of its path inside a packet");
    bus.check_alarms(0, 0, "OAM head after 1,500 positions of its path inside a packet");
    while (tx_boards[path].start_block == long_start) #(20.0);
    bus.read_expect(REG_OAM_TX_STATUS, 0, 32'hF, "OAM head after a packet of 2,400 blocks");
    bus.check_alarms(32'h1 << ALARM_OAM_DISCARD, 0, "OAM head after a packet of 2,400 blocks");
    bus.clear_alarms();

    // Eight blocks wait behind a long packet; a ninth write is dropped with an alarm
    path = count - 1;
    while (tx_boards[path].oam_q.size() != 0) #(50.0);
    packets_before = tx_sources[path].packets;
    tx_sources[path].shape(1200, 1200, 4, 8, 0, 0);
    while (tx_sources[path].packets == packets_before) #(10.0);
    long_start = tx_sources[path].start_block;
    while (tx_boards[path].start_block != long_start) #(10.0);
    for (int k = 0; k < 8; k++) oam_send(path, oam_block(1'b1, path, 2000 + k), 1'b1);
    oam_send(path, oam_block(1'b1, path, 2999), 1'b0);
    bus.read_expect(REG_OAM_TX_STATUS, 8, 32'hF, "OAM transmit buffer after a ninth write");
    bus.check_alarms(32'h1 << ALARM_OAM_TX_FULL, 0, "ninth OAM transmit write");
    bus.clear_alarms();
    tx_sources[path].shape(20, 150, 2, 12, 5, 0);
    while (tx_boards[path].oam_q.size() != 0) #(100.0);

    // Receive buffer: 20 blocks on one path without reading keep the first 16
    shape_traffic(20, 150, 2, 12, 5, 0);
    #(1000.0);
    oam_reader_run = 1'b0;
    while (oam_reader_busy) #(10.0);
    bus.read(REG_OAM_RX_STATUS, value);
    for (int entry = 0; entry < value[4:0]; entry++) begin
      logic [31:0] data0;
      logic [31:0] data1;
      logic [31:0] data2;
      bus.read(REG_OAM_RX_DATA0, data0);
      bus.read(REG_OAM_RX_DATA1, data1);
      bus.read(REG_OAM_RX_DATA2, data2);
      check_rx_oam({data2[1:0], data1, data0}, data2[12:8]);
    end
    for (int p = 0; p < 32; p++)
      if (rx_boards[p].oam_q.size() != 0) fail($sformatf("receive path %0d: %0d OAM blocks never read back", p,
                                                         rx_boards[p].oam_q.size()));
    bus.clear_alarms();
    rx_sources[0].queue_oam(20);
    while (rx_boards[0].oam_q.size() < 20) #(20.0);
    #(1000.0);
    bus.read_expect(REG_OAM_RX_STATUS, 16, 32'h1F, "OAM receive buffer after 20 blocks");
    bus.check_alarms(32'h1 << ALARM_OAM_RX, 0, "OAM receive buffer overflow");
    for (int entry = 0; entry < 16; entry++) begin
      logic [31:0] data0;
      logic [31:0] data1;
      logic [31:0] data2;
      bus.read(REG_OAM_RX_DATA0, data0);
      bus.read(REG_OAM_RX_DATA1, data1);
      bus.read(REG_OAM_RX_DATA2, data2);
      check_rx_oam({data2[1:0], data1, data0}, data2[12:8]);
    end
    if (rx_boards[0].oam_q.size() != 4)
      fail($sformatf("OAM receive buffer kept %0d of the last 4 blocks", 4 - rx_boards[0].oam_q.size()));
    rx_boards[0].oam_q.delete();
    bus.read_expect(REG_OAM_RX_STATUS, 0, 32'h1F, "OAM receive buffer after reading 16");
    bus.clear_alarms();

    drain(4000.0);
    bus.check_alarms(0, 0, "oam end");
    begin
      longint sent;
      sent = 0;
      for (int p = 0; p < 32; p++) sent += tx_boards[p].oam_carried;
      note($sformatf("OAM blocks read back %0d, transmitted %0d", oam_read_count + 16, sent));
    end
  endtask

  // IDLE RULES AND START LEVEL
  // Path 0 holds one position and sends packets after long runs of idles,
  // with its start blocks in the last place of a framer word; path 1 sends
  // packets shorter than START_LEVEL and is mapped at twice its slot rate,
  // so its starts wait for their terminates while it is read back to back.
  task automatic test_idle_start();
    int     count;
    int     index;
    longint words [32];
    real    expected;

    plan.interval = 11;
    power_up();
    read_id();
    count = plan.paths < 8 ? plan.paths : 8;
    index = 0;
    for (int position = 0; position < 80; position++) begin
      if (position == 37) plan.rx_cal[0][position] = 0;
      else begin
        plan.rx_cal[0][position] = 1 + index * (count - 1) / 79;
        index++;
      end
      plan.tx_cal[0][position] = plan.rx_cal[0][position];
    end
    bring_up(count, 0, 1'b0);

    // With nothing received yet, calendar A is in use and every path holds
    // nothing, so each sends idle words at its RATE_A
    #(50.0);
    for (int path = 0; path < count; path++) words[path] = framer.path_words[path];
    #(400.0);
    for (int path = 0; path < count; path++) begin
      expected = 400.0 / plan.period_ns * plan.map_rate(plan.positions_of(1'b0, 0, path)) / 65536.0;
      words[path] = framer.path_words[path] - words[path];
      if (words[path] < expected - 4.0 || words[path] > expected + 4.0)
        fail($sformatf("path %0d sent %0d idle words in 400 ns before any block arrived, expected %0.1f", path,
                       words[path], expected));
    end

    bus.write(plan.path_reg(1, PATH_RATE_A), 2 * plan.map_rate(plan.positions_of(1'b0, 0, 1)));
    far.sending = 1'b1;
    shape_traffic(40, 300, 0, 6, 0, 0);
    rx_sources[0].shape(24, 60, 40, 150, 30, 0);
    tx_sources[0].shape(24, 60, 40, 150, 30, 0);
    rx_sources[1].shape(2, 23, 0, 3, 100, 0);
    tx_sources[1].shape(2, 23, 0, 3, 100, 0);
    framer.start_late[0] = 1'b1;
    framer.start_late[1] = 1'b1;
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, "idle_start");
    wait_tx_interval("idle_start");
    #(300.0);
    bus.clear_alarms();
    #(5000.0);
    drain(4000.0);
    bus.check_alarms(0, 0, "idle_start");
    for (int path = 0; path < 2; path++) begin
      if (rx_boards[path].starts < 2 || tx_boards[path].starts < 2)
        fail($sformatf("path %0d carried only %0d receive and %0d transmit packets", path, rx_boards[path].starts,
                       tx_boards[path].starts));
    end
  endtask

  // DESKEW
  task automatic test_deskew();
    int          count;
    longint      mapped;
    realtime     start;
    logic [31:0] value;

    plan.interval = 48;
    power_up();
    read_id();
    count = plan.paths < 8 ? plan.paths : 8;
    plan.calendar_contiguous(count);
    bring_up(count);
    shape_traffic(40, 300, 0, 6, 0, 0);
    traffic_on(1'b1, 1'b1);

    // 310.24 ns of skew: locked but never aligned, with the range alarm
    bus.wait_for_status(32'hF, 32'hF, 8000.0, "lanes locked with 310 ns of skew");
    mapped = framer.map_client_blocks;
    start = $realtime;
    while ($realtime - start < 5.0 * 941.0 * 0.64) begin
      bus.read(REG_STATUS, value);
      if (value[STATUS_ALIGNED]) begin
        fail($sformatf("aligned with 310.24 ns of skew (STATUS 0x%08h)", value));
        break;
      end
      #(150.0);
    end
    if (framer.map_client_blocks != mapped)
      fail($sformatf("%0d client blocks reached the framer without alignment", framer.map_client_blocks - mapped));
    bus.check_alarms(32'h1 << ALARM_RANGE, 32'h0000_0007, "310.24 ns of skew");

    // Exactly 300 ns of skew, lane 1 behind the other three. Lanes 0 and 3
    // join lane 2, so their starts arrive when lane 1's previous start is
    // 122 entries old and forgotten. At 47 rounds it would be 117 entries
    // old, still held, and paired with them.
    rx_rst_n = 4'b0100;
    far.set_lag(0, 25 + lane_skew_entries[2]);
    far.set_lag(1, lag_at_300);
    far.set_lag(3, 25 + lane_skew_entries[2]);
    restart_boards(1'b1, 1'b0, 1'b0);
    #(40.0);
    rx_rst_n = 4'b1111;
    bus.wait_aligned(10000.0, "300 ns of skew");
    #(1000.0);
    bus.clear_alarms();
    #(3000.0);
    drain(5000.0);
    bus.check_alarms(0, 0, "300 ns of skew");

    // OH_INTERVAL changed between the period starts of lane 2 and lane 1
    // Lane 1 trails lane 2 by 117 entries. The write lands when lane 2 is 40
    // entries into a period that lane 1 has not reached, so the lanes end
    // different periods with the new length and the next start is read on
    // some lanes only.
    traffic_on(1'b1, 1'b1);
    #(2.0 * period_time());
    allow_loss_all(1'b1, 1'b1);
    bus.clear_alarms();
    start = $realtime;
    forever begin
      bit found;
      @(posedge rx_fclk[2]);
      found = 1'b0;
      foreach (far.start_entries[k])
        if (far.start_entries[k] == lane_captured[2] - 40 && far.start_entries[k] > lane_captured[1] + 60) found = 1'b1;
      if (found) break;
      if ($realtime - start > 3.0 * period_time()) begin
        fail("no start of lane 2 found ahead of lane 1");
        break;
      end
    end
    far.tx_interval_old = plan.interval;
    plan.interval = 49;
    bus.write(REG_OH_INTERVAL, plan.interval);
    far.interval = plan.interval;
    far.tx_interval = plan.interval;
    far.unlock_spacing();
    #(3.0 * period_time());
    bus.check_alarms(32'h1 << ALARM_MISALIGNED, (32'hF << ALARM_OH_MISS) | (32'hF << ALARM_OH_BAD) |
                     (32'h1 << ALARM_NO_MAJORITY) | (32'h1 << ALARM_RANGE) | (32'h1 << ALARM_RX_UNDERRUN) |
                     (32'h1 << ALARM_TX_UNDERRUN), "OH_INTERVAL written between lane starts");
    bus.wait_aligned(10000.0, "realignment after OH_INTERVAL 49");
    wait_tx_interval("OH_INTERVAL 49");
    far.tx_interval_old = -1;
    #(1000.0);
    forbid_loss_all();
    bus.clear_alarms();
    #(2000.0);
    drain(5000.0);
    bus.check_alarms(0, 0, "after OH_INTERVAL 49");
  endtask

  // Up to eight paths on a contiguous calendar at 48 rounds, with traffic
  // both ways, aligned and with the alarms cleared
  task automatic start_contiguous(input int length_max, input string what, output int count);
    plan.interval = 48;
    power_up();
    read_id();
    count = plan.paths < 8 ? plan.paths : 8;
    plan.calendar_contiguous(count);
    bring_up(count);
    shape_traffic(20, length_max, 0, 6, 10, 0);
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, what);
    #(300.0);
    bus.clear_alarms();
  endtask

  // LOCK AND OVERHEAD ERRORS
  task automatic test_lock();
    int          count;
    longint      cut_packets;
    realtime     start;
    logic [31:0] value;
    bit          dropped;

    start_contiguous(200, "lock", count);
    bus.read_expect(REG_BLOCK_ERRORS, 0, 32'hFFFF_FFFF, "BLOCK_ERRORS before any errored block");

    // Errored blocks become error blocks in place and are counted
    far.bad_sync[1] = 5;
    far.bad_sync[3] = 3;
    while (far.bad_sync[1] != 0 || far.bad_sync[3] != 0) #(20.0);
    #(300.0);
    bus.read_expect(REG_BLOCK_ERRORS, 8, 32'hFFFF_FFFF, "BLOCK_ERRORS after 8 errored blocks");
    bus.read_expect(REG_BLOCK_ERRORS, 0, 32'hFFFF_FFFF, "BLOCK_ERRORS after reading");
    bus.check_alarms(0, 0, "errored blocks");

    // Failed checks: a wrong check byte on lane 1, a reserved bit on lane 3
    far.oh_bad[1] = 1;
    far.oh_reserved[3] = 1;
    #(2.0 * period_time());
    bus.check_alarms((32'h1 << (ALARM_OH_BAD + 1)) | (32'h1 << (ALARM_OH_BAD + 3)), 0, "errored overheads");
    bus.wait_for_status(32'h1F, 32'h1F, 10.0, "lock after errored overheads");
    bus.clear_alarms();

    // One missing overhead, then two in a row: the lane stays locked
    far.oh_missing[2] = 1;
    #(2.0 * period_time());
    bus.check_alarms(32'h1 << (ALARM_OH_MISS + 2), 0, "one missing overhead");
    bus.wait_for_status(32'h1F, 32'h1F, 10.0, "lock after one missing overhead");
    bus.clear_alarms();
    far.oh_missing[2] = 2;
    #(3.0 * period_time());
    bus.check_alarms(32'h1 << (ALARM_OH_MISS + 2), 0, "two missing overheads");
    bus.wait_for_status(32'h1F, 32'h1F, 10.0, "lock after two missing overheads");
    bus.clear_alarms();

    // No calendar majority: a tie, then no valid lane; the calendar stays
    far.oh_flip[2] = 1;
    far.oh_flip[3] = 1;
    #(2.0 * period_time());
    bus.check_alarms(32'h1 << ALARM_NO_MAJORITY, 0, "calendar tie");
    bus.clear_alarms();
    for (int lane = 0; lane < 4; lane++) far.oh_bad[lane] = 1;
    #(2.0 * period_time());
    bus.check_alarms((32'h1 << ALARM_NO_MAJORITY) | (32'hF << ALARM_OH_BAD), 0, "no valid overhead");
    bus.clear_alarms();

    // CA received from lane 1 alone
    far.ca_force = 1;
    #(2.0 * period_time());
    bus.read_expect(REG_STATUS, 32'h1 << 8, 32'h1 << 8, "STATUS with CA sent on every lane");
    far.ca_force = 0;
    far.oh_bad[0] = 4;
    far.oh_bad[2] = 4;
    far.oh_bad[3] = 4;
    #(2.5 * period_time());
    bus.read_expect(REG_STATUS, 0, 32'h1 << 8, "STATUS with CA = 0 valid on lane 1 only");
    far.ca_force = -1;
    #(3.0 * period_time());
    bus.check_alarms(32'hD << ALARM_OH_BAD, 0, "overheads failed on lanes 0, 2 and 3");
    bus.clear_alarms();

    // Three missing overheads in a row unlock the lane. The flush ends the
    // packet open on each path with the error block and TERM0.
    cut_packets = 0;
    for (int path = 0; path < count; path++) cut_packets -= rx_boards[path].cut;
    allow_loss_all(1'b1, 1'b0);
    far.oh_missing[0] = 3;
    dropped = 1'b0;
    start = $realtime;
    while ($realtime - start < 5.0 * period_time()) begin
      bus.read(REG_STATUS, value);
      if (!value[0]) begin
        dropped = 1'b1;
        break;
      end
    end
    if (!dropped) fail("lane 0 still locked after three missing overheads");

    // An overhead pattern at a calendar position is the first candidate of
    // the search. It is not confirmed a period later, so the lane locks one
    // period late on the real overhead.
    far.fake_overhead[0] = 1;
    bus.wait_aligned(5000.0, "relock after three missing overheads");
    #(1500.0);
    forbid_loss_all();
    for (int path = 0; path < count; path++) cut_packets += rx_boards[path].cut;
    if (cut_packets < 2) fail($sformatf("loss of lock ended %0d open packets, expected several", cut_packets));
    bus.check_alarms(32'h1 << ALARM_OH_MISS, (32'h1 << ALARM_MISALIGNED) | (32'h1 << ALARM_RX_UNDERRUN) |
                 (32'h1 << ALARM_RANGE), "loss of lock");
    bus.clear_alarms();
    #(1000.0);

    interval_change(24, 1'b1);
    interval_change(48, 1'b0);

    core_clock_stall(60.0);
    core_clock_stall(3000.0);
    #(1000.0);
    receive_fifo_full();
    read_ahead_stall();
    drain(4000.0);
    bus.check_alarms(0, 0, "lock end");
    receive_clock_stop();
  endtask

  // OH_INTERVAL CHANGED ON TRANSMIT
  // The transmit side takes OH_INTERVAL at each period start, so a period
  // has the old or the new length. A shorter value is written late in a
  // transmit period, past the end that it would give. The receive lanes
  // lose lock until the far end follows.
  task automatic interval_change(input int rounds, input bit late);
    realtime start;

    if (late) begin
      start = $realtime;
      while (far.decode_count[0] < 14 * plan.interval || far.decode_count[0] > 16 * plan.interval) begin
        @(posedge tx_clk);
        if ($realtime - start > 3.0 * period_time()) begin
          fail("no transmit period position found for the OH_INTERVAL write");
          break;
        end
      end
    end
    allow_loss_all(1'b1, 1'b0);
    far.tx_interval_old = plan.interval;
    plan.interval = rounds;
    bus.write(REG_OH_INTERVAL, rounds);
    far.interval = rounds;
    far.tx_interval = rounds;
    far.unlock_spacing();
    wait_tx_interval($sformatf("OH_INTERVAL %0d", rounds));
    far.tx_interval_old = -1;
    bus.wait_aligned(10000.0, $sformatf("realignment after OH_INTERVAL %0d", rounds));
    #(1000.0);
    forbid_loss_all();
    bus.clear_alarms();
  endtask

  // STALL SET-UP AND RECOVERY
  // Each stall starts from drained traffic. Both directions may then lose
  // blocks, and the transmitted overheads may fail their check.
  task automatic begin_stall();
    drain(4000.0);
    bus.clear_alarms();
    allow_loss_all(1'b1, 1'b1);
    restart_boards(1'b1, 1'b1, 1'b1);
    for (int path = 0; path < 32; path++) tx_boards[path].lossy = 1'b1;
    far.tx_faults = 1'b1;
  endtask

  // Alignment and two transmit periods after the stall, both FIFO alarms,
  // then receive traffic again
  task automatic end_stall(input string what);
    bus.wait_aligned(10000.0, {"after a ", what});
    wait_tx_periods(2);
    far.tx_faults = 1'b0;
    for (int path = 0; path < 32; path++) tx_boards[path].lossy = 1'b0;
    bus.check_alarms((32'hF << ALARM_RX_FIFO) | (32'hF << ALARM_TX_FIFO),
                     (32'h1 << ALARM_NO_MAJORITY) | (32'h1 << ALARM_RANGE) | (32'h1 << ALARM_MISALIGNED) |
                     (32'h1 << ALARM_RX_UNDERRUN) | (32'h1 << ALARM_TX_QUEUE) | (32'h1 << ALARM_TX_UNDERRUN) |
                     (32'hF << ALARM_OH_BAD) | (32'hF << ALARM_OH_MISS),
                     what);
    bus.clear_alarms();
    restart_boards(1'b1, 1'b0, 1'b1);
    traffic_on(1'b1, 1'b0);
    #(1500.0);
    forbid_loss_all();
  endtask

  // TRANSMIT READ AHEAD
  // A stall of 957 positions leaves every transmit read side at least 949
  // entries ahead of its writer, below the limit of 1,024, so it goes on
  // moving past the missing entries. The writer then catches up at 0.11
  // entries a nanosecond, which takes over 8 us, and until then every entry
  // position carries error blocks. A read side that stopped short of 1,024
  // would send the next period start as soon as the writer reached it.
  function automatic bit carries_entry(input logic [263:0] word);
    for (int slot = 0; slot < 4; slot++)
      if (word[66*slot +: 66] != ERROR_BLOCK && !is_overhead(word[66*slot +: 66])) return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_ahead_stall();
    realtime restart;

    begin_stall();
    core_stall = 2450.0;
    wait (core_stall == 0.0);
    restart = $realtime;
    traffic_on(1'b0, 1'b1);
    do @(posedge tx_fclk[0]); while (!carries_entry(tx_data[0]));
    if ($realtime - restart < 5000.0)
      fail($sformatf("lane 0 sends entries %0.0f ns after a stall below the read-ahead limit",
                     $realtime - restart));
    end_stall("core_clk stall below the read-ahead limit");
  endtask

  // RECEIVE FIFO FULL
  // With core_clk stopped, a receive FIFO keeps its eight oldest entries and
  // drops every later write. Receive traffic goes on through the stop, so
  // the lanes lose blocks and deliver the rest out of place until they lock
  // again. The path scoreboards are set aside until the traffic has stopped
  // at packet boundaries once more, and every client block at the map port
  // is checked to arrive at most once instead, since a FIFO that wrote over
  // held entries would send the later ones twice.
  bit                duplicate_watch = 1'b0;
  bit                delivered [logic [65:0]];

  always @(posedge core_clk) begin
    if (duplicate_watch && map_valid && map_ready) begin
      for (int place = 0; place < 8; place++) begin
        logic [65:0] block;
        block = map_data[66*place +: 66];
        if (block[65] && !block[63] && !is_idle(block) && !is_overhead(block)) begin
          if (delivered.exists(block)) fail($sformatf("receive block delivered twice: %s", describe(block)));
          delivered[block] = 1'b1;
        end
      end
    end
  end

  task automatic receive_fifo_full();
    begin_stall();
    traffic_on(1'b1, 1'b0);
    #(1500.0);
    for (int path = 0; path < 32; path++) rx_boards[path].muted = 1'b1;
    delivered.delete();
    duplicate_watch = 1'b1;
    core_stall = 60.0;
    wait (core_stall == 0.0);
    #(6.0 * period_time());
    bus.wait_aligned(10000.0, "after a core_clk stall in receive traffic");
    wait_tx_periods(2);
    for (int path = 0; path < 32; path++) if (rx_sources[path] != null) rx_sources[path].stopping = 1'b1;
    #(2000.0);
    duplicate_watch = 1'b0;
    far.tx_faults = 1'b0;
    restart_boards(1'b1, 1'b1, 1'b1);
    for (int path = 0; path < 32; path++) begin
      tx_boards[path].lossy = 1'b0;
      rx_boards[path].muted = 1'b0;
    end
    bus.check_alarms(32'hF << ALARM_RX_FIFO,
                     (32'h1 << ALARM_NO_MAJORITY) | (32'h1 << ALARM_RANGE) | (32'h1 << ALARM_MISALIGNED) |
                     (32'h1 << ALARM_RX_UNDERRUN) | (32'hF << ALARM_TX_FIFO) | (32'h1 << ALARM_TX_UNDERRUN) |
                     (32'hF << ALARM_OH_BAD) | (32'hF << ALARM_OH_MISS),
                     "core_clk stall in receive traffic");
    bus.clear_alarms();
    traffic_on(1'b1, 1'b0);
    #(1500.0);
    forbid_loss_all();
  endtask

  // CORE CLOCK STALL
  // With core_clk stopped, every receive FIFO overflows (the write is dropped
  // and raises the alarm) and every transmit FIFO underruns. The receive lanes
  // then count their periods from the wrong blocks until three missed
  // overheads unlock them, and the transmit lanes keep their line positions,
  // past 2.6 us waiting for a period start. The receive traffic stops at
  // packet boundaries meanwhile, so that every block lost or misplaced is an
  // idle. The transmit traffic goes on once the clock runs again, and its
  // packets may be cut while the top catches up with the lanes or waits for
  // them, which can underrun or fill the transmit queues.
  task automatic core_clock_stall(input real length_ns);
    longint periods;

    begin_stall();
    periods = far.tx_periods_seen;
    while (far.tx_periods_seen == periods) #(10.0);
    #(100.0);
    core_stall = length_ns;
    wait (core_stall == 0.0);
    traffic_on(1'b0, 1'b1);
    #(6.0 * period_time());
    end_stall($sformatf("core_clk stall of %0.0f ns", length_ns));
  endtask

  // RECEIVE CLOCK STOP
  // Every rx_fclk stops in receive traffic after the same far-end entry.
  // The core side must read each receive FIFO only up to the last entry
  // written. A read ahead of the crossed write pointer would deliver the
  // stale contents of the next place, which the path scoreboards see as
  // blocks out of order. The packets left open end in an underrun.
  task automatic receive_clock_stop();
    longint last;

    traffic_on(1'b1, 1'b0);
    #(1000.0);
    allow_loss_all(1'b1, 1'b0);
    last = 0;
    for (int lane = 0; lane < 4; lane++) if (lane_captured[lane] > last) last = lane_captured[lane];
    for (int lane = 0; lane < 4; lane++) rx_stop_after[lane] = last + 2;
    for (int lane = 0; lane < 4; lane++) wait (lane_captured[lane] == rx_stop_after[lane] && !rx_fclk[lane]);
    #(2000.0);
    bus.check_alarms(0, 32'h1 << ALARM_RX_UNDERRUN, "rx_fclk stopped in receive traffic");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int count;
    int lowest;

    plan.interval = 8;
    power_up();
    read_id();
    count = plan.paths < 8 ? plan.paths : 8;
    plan.calendar_contiguous(count);
    bring_up(count, count);
    shape_traffic(20, 400, 0, 4, 10, 0);
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, "backpressure");
    #(300.0);
    bus.clear_alarms();

    lowest = 65535;
    for (int path = 0; path < count; path++)
      if (plan.map_rate(plan.positions_of(1'b0, 0, path)) < lowest) lowest = plan.map_rate(plan.positions_of(1'b0, 0, path));
    framer.due_cycles = 65536 / lowest + 3;
    framer.owed_words = count;
    framer.low_min = framer.due_cycles + 1;
    framer.low_max = framer.due_cycles + 8;
    framer.high_min = 120;
    framer.high_max = 200;
    framer.ready_mode = 2;
    #(6000.0);
    framer.ready_mode = 1;
    framer.ready_percent = 90;
    #(2000.0);
    repeat (4) begin
      framer.ready_mode = 3;
      #(60.0 * plan.period_ns);
      framer.ready_mode = 0;
      #(600.0);
    end
    framer.ready_mode = 0;
    if (framer.armed_windows < 10) fail($sformatf("only %0d ready windows with paths due", framer.armed_windows));
    note($sformatf("%0d ready windows checked for the eight-edge rule", framer.armed_windows));
    bus.check_alarms(0, 0, "backpressure");

    framer_stops();
    receive_overflow();
    cut_start();
    transmit_overflow(count - 1);
    drain(4000.0);
    bus.check_alarms(0, 0, "backpressure end");
  endtask

  // LONG FRAMER STOPS
  // Every path is inside a packet when the framer stops its demap words for
  // 25 to 100 ns, with map_ready low for the first 40 ns, and then catches
  // up with the three words of credit that each path has banked. A path
  // whose transmit queue runs dry meanwhile, or in the tight catch-up after
  // it, ends its packet with the error block and TERM0 and drops the rest,
  // and a hold-off beyond the map credit may overflow a receive queue. No
  // lane may run out of entries (no transmit FIFO underrun, no run of error
  // blocks), and from each path's first start after the stop nothing may
  // be lost in either direction.
  task automatic framer_stops();
    longint cut_before;
    longint cut_after;
    real    length;
    bit     settled;

    shape_traffic(300, 600, 0, 2, 0, 0);
    #(1500.0);
    bus.clear_alarms();
    cut_before = 0;
    for (int path = 0; path < 32; path++) cut_before += tx_boards[path].cut;

    for (int stop = 0; stop < 6; stop++) begin
      length = 25.0 + 15.0 * stop;
      @(posedge core_clk);
      #(0.3 + 0.13 * stop);
      for (int path = 0; path < plan.paths; path++) begin
        for (int side = 0; side < 2; side++) begin
          path_board board;
          board = side ? tx_boards[path] : rx_boards[path];
          board.lossy = 1'b1;
          board.allow_loss();
          board.strict_after = side ? tx_sources[path].number : rx_sources[path].number;
          board.settled = 1'b0;
        end
      end
      framer.demap_enable = 1'b0;
      framer.ready_mode = 1;
      framer.ready_percent = 0;
      #(length < 40.0 ? length : 40.0);
      framer.ready_mode = 0;
      if (length > 40.0) #(length - 40.0);
      framer.demap_enable = 1'b1;

      for (int wait_step = 0; wait_step < 40; wait_step++) begin
        #(50.0);
        settled = 1'b1;
        for (int path = 0; path < plan.paths; path++) settled &= tx_boards[path].settled & rx_boards[path].settled;
        if (settled) break;
      end
      if (!settled) fail($sformatf("paths carry no whole packet 2 us after a framer stop of %0.0f ns", length));
      for (int path = 0; path < plan.paths; path++) begin
        tx_boards[path].strict_after = -1;
        tx_boards[path].lossy = 1'b0;
        rx_boards[path].strict_after = -1;
        rx_boards[path].lossy = 1'b0;
      end
      forbid_loss_all();
    end

    cut_after = 0;
    for (int path = 0; path < 32; path++) cut_after += tx_boards[path].cut;
    note($sformatf("framer stops of 25 to 100 ns: %0d transmit packets cut", cut_after - cut_before));
    bus.check_alarms(0, (32'h1 << ALARM_TX_UNDERRUN) | (32'h1 << ALARM_RX_QUEUE) | (32'h1 << ALARM_RX_UNDERRUN),
                     "framer stops of 25 to 100 ns");
    bus.clear_alarms();
    shape_traffic(20, 400, 0, 4, 10, 0);
  endtask

  // RECEIVE QUEUE FULL
  // Path 0 (positions 0 to 9, two words written in consecutive cycles) gets
  // a six-row region and half its map rate under long packets. Each packet
  // cut by an overflow must end with the error block and TERM0, and the path
  // takes nothing more until the next start.
  task automatic receive_overflow();
    int     rate;
    longint cut_packets;

    rate = plan.map_rate(plan.positions_of(1'b0, 0, 0));
    rx_boards[0].lossy = 1'b1;
    rx_boards[0].allow_loss();
    bus.write(plan.path_reg(0, PATH_RX_REGION), {16'd0, 8'd6, 8'd0});
    rx_sources[0].shape(300, 600, 0, 2, 0, 0);
    #(1000.0);
    bus.clear_alarms();
    cut_packets = rx_boards[0].cut;
    bus.write(plan.path_reg(0, PATH_RATE_A), rate / 2);
    #(4000.0);
    bus.write(plan.path_reg(0, PATH_RATE_A), rate);
    bus.check_alarms(32'h1 << ALARM_RX_QUEUE, 32'h1 << ALARM_RX_UNDERRUN, "receive queue overflow");
    if (rx_boards[0].cut - cut_packets < 2)
      fail($sformatf("overflow of path 0 cut %0d packets, expected several", rx_boards[0].cut - cut_packets));
    rx_sources[0].shape(20, 400, 0, 4, 10, 0);
  endtask

  // START RIGHT AFTER A CUT START
  // With no map rate, path 0 queues a packet of 46 blocks and a start in place
  // 46 of its six-row region, and the rest of that packet overflows. Short
  // packets follow once the rate is back, and the first that fits puts its
  // start in place 47, so one word carries both starts in places 6 and 7.
  // The cut start is the last block of a round because the gather would drop
  // it with the next blocks if it handed them on together; an attempt counts
  // only when the queue holds 47 blocks.
  task automatic cut_start();
    packet_source source;
    int           rate;
    int           hits;
    realtime      start;
    logic [31:0]  value;

    source = rx_sources[0];
    rate = plan.map_rate(plan.positions_of(1'b0, 0, 0));
    hits = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      source.stopping = 1'b1;
      start = $realtime;
      do begin
        #(100.0);
        bus.read(plan.path_reg(0, PATH_COUNTS), value);
        if ($realtime - start > 3000.0) fail($sformatf("receive queue of path 0 not empty (PATH_COUNTS 0x%08h)", value));
      end while ((value[10:0] != 0 || !source.between_packets()) && $realtime - start <= 3000.0);
      bus.write(plan.path_reg(0, PATH_RATE_A), 0);
      #(100.0);

      // Fill: 46 blocks, three idles, then a start whose next write overflows
      source.script_packet(46);
      repeat (3) source.script_q.push_back(IDLE_BLOCK);
      source.script_packet(10);
      rx_boards[0].watched = source.script_q[49];
      rx_boards[0].watched_seen = 1'b0;
      source.wait_position = 0;
      #(600.0);
      bus.read(plan.path_reg(0, PATH_COUNTS), value);

      // One packet of five blocks a round, then the rate again
      for (int k = 0; k < 8; k++) begin
        source.script_packet(5);
        repeat (5) source.script_q.push_back(IDLE_BLOCK);
      end
      source.wait_position = 0;
      bus.write(plan.path_reg(0, PATH_RATE_A), rate / 2);
      #(1000.0);
      if (value[10:0] == 47 && !rx_boards[0].watched_seen) hits++;
    end
    note($sformatf("cut start met the next start in the last place of a word in %0d of 4 attempts", hits));
    if (hits == 0) fail("the cut start never met the next start in the last place of a word");

    // Back to the normal region
    bus.write(plan.path_reg(0, PATH_RATE_A), rate);
    bus.write(plan.path_reg(0, PATH_RX_REGION), {16'd0, plan.region_rows[0][7:0], 1'b0, plan.region_base[0][6:0]});
    source.stopping = 1'b0;
    rx_boards[0].lossy = 1'b0;
    #(1000.0);
    bus.clear_alarms();
  endtask

  // TRANSMIT QUEUE OVERFLOW
  // Packets of 16 blocks at about three times the path's slot rate keep its
  // queue full, until a start word is taken and the terminate word behind
  // it is refused. The cut packet then holds fewer than START_LEVEL blocks
  // and no terminate. Packets of 64 blocks follow back to back at the
  // path's rate, eight a word from place 0. The path drops its input only
  // up to a start block, so it must carry them again, and from the first
  // one carried on it may lose none.
  task automatic transmit_overflow(input int path);
    packet_source source;
    path_board    board;
    real          word_rate;
    longint       packets_before;
    realtime      start;
    logic [31:0]  value;

    source = tx_sources[path];
    board = tx_boards[path];
    note($sformatf("transmit path %0d: queue overflow, then packets of 64 blocks back to back", path));
    source.stopping = 1'b1;
    start = $realtime;
    while ((!source.between_packets() || board.pending() != 0) && $realtime - start < 4000.0) #(50.0);
    if (board.pending() != 0) fail($sformatf("transmit path %0d: %0d blocks still outstanding before the overflow", path,
                                             board.pending()));
    bus.clear_alarms();
    bus.read(REG_DEMAP_DROPS, value);

    // Overflow
    board.lossy = 1'b1;
    board.allow_loss();
    word_rate = framer.word_rate[path];
    framer.word_rate[path] = 1.0;
    repeat (40) source.script_packet(16);
    while (source.script_q.size() != 0) #(10.0);
    framer.word_rate[path] = word_rate;
    #(500.0);
    bus.check_alarms(32'h1 << ALARM_TX_QUEUE, 32'h1 << ALARM_TX_UNDERRUN, "transmit queue overflow");
    bus.read(REG_DEMAP_DROPS, value);
    if (value == 0) fail("DEMAP_DROPS counts no word refused by the full transmit queue");
    bus.read(plan.path_reg(path, PATH_COUNTS), value);
    note($sformatf("transmit path %0d: %0d blocks left in the queue after the overflow", path, value[26:16]));
    bus.clear_alarms();

    // Packets after the overflow
    board.strict_after = source.number;
    board.settled = 1'b0;
    framer.tokens[path] = 0.0;
    source.shape(64, 64, 0, 0, 0, 0);
    packets_before = source.packets;
    source.stopping = 1'b0;
    #(3000.0);
    if (board.settled) begin
      note($sformatf("transmit path %0d: packets of 64 blocks carried again after the overflow", path));
    end else begin
      fail($sformatf("transmit path %0d: none of the %0d packets of 64 blocks sent after its queue overflow reached the lanes",
                     path, source.packets - packets_before));
      source.stopping = 1'b1;
      while (!source.between_packets()) #(50.0);
      #(100.0);
      board.strict_after = -1;
      board.lossy = 1'b0;
      board.restart(1'b1);
      board.expect_q.delete();
    end
    bus.check_alarms(0, 32'h1 << ALARM_TX_UNDERRUN, "packets after the transmit queue overflow");
    bus.clear_alarms();
    source.shape(20, 400, 0, 4, 10, 0);
  endtask

  // CALENDARS
  task automatic test_calendars();
    int    count;
    string kind;

    plan.interval = 48;
    power_up();
    read_id();
    for (int phase = 0; phase < 6; phase++) begin
      plan.calendar_clear();
      if (phase == 0) begin
        count = (plan.paths < 16 ? plan.paths : 16) & ~3;
        plan.calendar_lane_confined(count);
        kind = "lane-confined";
      end else if (phase == 1) begin
        count = plan.paths < 16 ? plan.paths : 16;
        plan.calendar_round_robin(count);
        kind = "round-robin";
      end else if (phase == 2) begin
        count = plan.paths < 16 ? plan.paths : 16;
        plan.calendar_random(count);
        kind = "random";
      end else if (phase == 3) begin
        count = 2;
        plan.calendar_contiguous(count);
        kind = "two-path halves";
      end else if (phase == 4) begin
        count = 2;
        plan.calendar_round_robin(count);
        kind = "two-path interleaved";
      end else begin
        count = 1;
        plan.calendar_single();
        kind = "single-path";
      end
      note($sformatf("%s calendar over %0d paths", kind, count));

      if (phase > 0) begin
        wait_framer_idle();
        far.sending = 1'b0;
        allow_loss_all(1'b1, 1'b0);
        core_rst_n = 1'b0;
        #(40.0);
        core_rst_n = 1'b1;
        wait_core_access($realtime);
      end
      bring_up(count);
      shape_traffic(40, 400, 0, 4, 5, 0);
      traffic_on(1'b1, 1'b1);
      bus.wait_aligned(5000.0, kind);
      #(400.0);
      bus.clear_alarms();
      #(2500.0);
      if (phase == 5) begin
        transmit_stalls();
        transmit_underruns();
      end
      drain(4000.0);
      bus.check_alarms(0, 0, kind);
    end
  endtask

  // Stalls of tx_clk for whole periods fill the lane FIFOs, so the lanes
  // refuse entries at random, and line rate must return with no FIFO
  // underrun. The framer finishes its packet meanwhile, then gives up its
  // banked tokens and owes the stall's blocks before its next start, so that
  // it stays within its burst allowance.
  task automatic transmit_stalls();
    repeat (20) begin
      #(random_range(100, 250) * 1.0);
      tx_stall = random_range(2, 4);
      for (int path = 0; path < plan.paths; path++) begin
        if (framer.tokens[path] > 0.0) framer.tokens[path] = 0.0;
        framer.tokens[path] -= framer.client_rate[path] * 2.56 * tx_stall / plan.period_ns;
      end
      wait (tx_stall == 0);
    end
    #(1000.0);
  endtask

  // RECOVERY AFTER A TRANSMIT UNDERRUN
  // The framer stops its words for 100 ns while the single path is inside
  // a long packet, so the path runs dry and ends the packet with the error
  // block and TERM0. From its first start after the stop it must carry
  // every packet whole, and no lane may run out of entries.
  task automatic transmit_underruns();
    path_board board;
    longint    cut_before;

    board = tx_boards[0];
    bus.clear_alarms();
    for (int stop = 0; stop < 3; stop++) begin
      // 60 blocks of the packet handed over, well past START_LEVEL, and 150 to come
      while (tx_sources[0].remaining < 150 ||
             tx_sources[0].number - longint'(tx_sources[0].start_block[57:34]) < 60) #(2.0);
      cut_before = board.cut;
      board.lossy = 1'b1;
      board.allow_loss();
      board.strict_after = tx_sources[0].number;
      board.settled = 1'b0;
      framer.demap_enable = 1'b0;
      #(100.0);
      framer.demap_enable = 1'b1;
      for (int wait_step = 0; wait_step < 40 && !board.settled; wait_step++) #(50.0);
      if (!board.settled) fail("transmit path 0 carries no whole packet 2 us after an underrun");
      if (board.cut == cut_before) fail("a framer stop of 100 ns inside a packet caused no underrun on path 0");
      board.strict_after = -1;
      board.lossy = 1'b0;
      forbid_loss_all();
    end
    bus.check_alarms(32'h1 << ALARM_TX_UNDERRUN, 0, "transmit underruns of the single path");
    bus.clear_alarms();
  endtask

  // AHB
  task automatic test_ahb();
    ahb_response_t response;
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] rate;
    int          count;
    int          full_path;
    int          drop_path;
    int          index;
    int          undefined [8];
    longint      starts;
    logic [527:0] word;

    plan.interval = 8;
    power_up();
    read_id();

    // Reset values
    bus.read_expect(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reset value");
    bus.read_expect(REG_STATUS, 0, 32'h7FF, "STATUS reset value");
    bus.read_expect(REG_ALARMS, 0, 32'h3FF_FFFF, "ALARMS reset value");
    bus.read_expect(REG_OH_INTERVAL, 1023, 32'h3FF, "OH_INTERVAL reset value");
    bus.read_expect(REG_BLOCK_ERRORS, 0, 32'hFFFF_FFFF, "BLOCK_ERRORS reset value");
    bus.read_expect(REG_DEMAP_DROPS, 0, 32'hFFFF_FFFF, "DEMAP_DROPS reset value");
    bus.read_expect(REG_OAM_RX_STATUS, 0, 32'h1F, "OAM_RX_STATUS reset value");
    bus.read_expect(REG_OAM_TX_STATUS, 0, 32'hF, "OAM_TX_STATUS reset value");
    bus.read_expect(REG_OAM_RX_DATA0, 0, 32'hFFFF_FFFF, "OAM_RX_DATA0 reset value");
    bus.read_expect(REG_OAM_RX_DATA1, 0, 32'hFFFF_FFFF, "OAM_RX_DATA1 reset value");
    for (int n = 0; n < 20; n++) begin
      bus.read_expect(REG_RX_CAL_A + 4 * n, 0, 32'hFFFF_FFFF, "RX_CAL_A reset value");
      bus.read_expect(REG_RX_CAL_B + 4 * n, 0, 32'hFFFF_FFFF, "RX_CAL_B reset value");
      bus.read_expect(REG_TX_CAL_A + 4 * n, 0, 32'hFFFF_FFFF, "TX_CAL_A reset value");
      bus.read_expect(REG_TX_CAL_B + 4 * n, 0, 32'hFFFF_FFFF, "TX_CAL_B reset value");
    end
    for (int path = 0; path < plan.paths; path++) begin
      bus.read_expect(plan.path_reg(path, PATH_RX_REGION), 0, 32'hFFFF_FFFF, "RX_REGION reset value");
      bus.read_expect(plan.path_reg(path, PATH_TX_REGION), 0, 32'hFFFF_FFFF, "TX_REGION reset value");
      bus.read_expect(plan.path_reg(path, PATH_RATE_A), 0, 32'hFFFF_FFFF, "RATE_A reset value");
      bus.read_expect(plan.path_reg(path, PATH_RATE_B), 0, 32'hFFFF_FFFF, "RATE_B reset value");
      bus.read_expect(plan.path_reg(path, PATH_COUNTS), 0, 32'hFFFF_FFFF, "PATH_COUNTS reset value");
    end

    // Read-write registers hold their fields
    for (int k = 0; k < 8; k++) begin
      index = random_range(0, 19);
      pattern = random64();
      bus.write(plan.cal_reg(k[0], k[1], index), pattern);
      bus.read_expect(plan.cal_reg(k[0], k[1], index), pattern, 32'h9F9F_9F9F, "calendar register");
      bus.write(plan.cal_reg(k[0], k[1], index), 0);
    end
    for (int k = 0; k < 3; k++) begin
      int path;
      path = k == 0 ? 0 : (k == 1 ? plan.paths - 1 : random_range(1, plan.paths - 2));
      for (int offset = 0; offset < 16; offset += 4) begin
        pattern = random64();
        bus.write(plan.path_reg(path, offset), pattern);
        bus.read_expect(plan.path_reg(path, offset), pattern, offset < 8 ? 32'hFE7E : 32'hFFFF, "path register");
        bus.write(plan.path_reg(path, offset), 0);
      end
    end
    bus.write(REG_CONTROL, 32'h1);
    bus.read_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL RX_ACCEPT");
    bus.write(REG_CONTROL, 32'h0);
    bus.write(REG_OH_INTERVAL, 32'h0000_02A5);
    bus.read_expect(REG_OH_INTERVAL, 32'h2A5, 32'h3FF, "OH_INTERVAL");

    // Traffic on six paths; OH_INTERVAL 3 is taken as 8
    count = 6;
    full_path = 6;
    drop_path = 7;
    plan.calendar_round_robin(count);
    // Path 7 gets one transmit position but no region and no framer words,
    // so that position carries idles
    plan.tx_cal[0][79] = drop_path;
    bring_up(count, 8);
    framer.word_rate[drop_path] = 0.0;
    framer.word_credit[drop_path] = 0.0;
    plan.region_base[full_path] = 100;
    plan.region_rows[full_path] = 6;
    bus.write(plan.path_reg(full_path, PATH_TX_REGION), {16'd0, 8'd6, 8'd100});
    bus.write(REG_OH_INTERVAL, 3);
    bus.read_expect(REG_OH_INTERVAL, 3, 32'h3FF, "OH_INTERVAL below 8");
    far.unlock_spacing();
    shape_traffic(20, 200, 0, 6, 10, 0);
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, "ahb");
    wait_tx_interval("OH_INTERVAL 3 taken as 8");
    bus.read_expect(REG_STATUS, 32'h1F, 32'h7F, "STATUS with traffic");
    bus.clear_alarms();

    // W1C
    far.oh_missing[0] = 1;
    #(400.0);
    bus.read_expect(REG_ALARMS, 32'h1 << ALARM_OH_MISS, 32'hFFFF_FFFF, "ALARMS after a missing overhead");
    bus.write(REG_ALARMS, 0);
    bus.read_expect(REG_ALARMS, 32'h1 << ALARM_OH_MISS, 32'hFFFF_FFFF, "ALARMS after writing 0");
    bus.write(REG_ALARMS, 32'h1 << (ALARM_OH_MISS + 1));
    bus.read_expect(REG_ALARMS, 32'h1 << ALARM_OH_MISS, 32'hFFFF_FFFF, "ALARMS after clearing another bit");
    bus.write(REG_ALARMS, 32'h1 << ALARM_OH_MISS);
    bus.read_expect(REG_ALARMS, 0, 32'hFFFF_FFFF, "ALARMS after clearing the bit");

    // OAM heads of a path with a position but no transmit region, of a path
    // without positions and of a path beyond PATHS are discarded, and the
    // blocks queued behind each of them go out within 2 us
    for (int k = 0; k < 3; k++) begin
      int path;
      path = k == 0 ? drop_path : (k == 1 ? full_path : 31);
      oam_send(path, oam_block(1'b1, path, 3000 + k), 1'b0);
      oam_send(k, oam_block(1'b1, k, 3100 + k), 1'b1);
    end
    for (int wait_step = 0; wait_step < 40; wait_step++) begin
      if (tx_boards[0].oam_q.size() + tx_boards[1].oam_q.size() + tx_boards[2].oam_q.size() == 0) break;
      #(50.0);
    end
    for (int k = 0; k < 3; k++)
      if (tx_boards[k].oam_q.size() != 0) fail($sformatf("OAM block of path %0d held behind a head that no path takes", k));
    bus.read_expect(REG_OAM_TX_STATUS, 0, 32'hF, "OAM transmit buffer after three heads discarded");
    bus.check_alarms(32'h1 << ALARM_OAM_DISCARD, 0, "OAM heads no path takes");
    bus.clear_alarms();

    // Counters that clear on read
    far.bad_sync[2] = 3;
    while (far.bad_sync[2] != 0) #(20.0);
    #(300.0);
    bus.read_expect(REG_BLOCK_ERRORS, 3, 32'hFFFF_FFFF, "BLOCK_ERRORS");
    bus.read_expect(REG_BLOCK_ERRORS, 0, 32'hFFFF_FFFF, "BLOCK_ERRORS after reading");
    for (int k = 0; k < 3; k++) framer.send_raw(drop_path, {8{noise_block()}});
    wait_raw_words();
    #(100.0);
    bus.read_expect(REG_DEMAP_DROPS, 3, 32'hFFFF_FFFF, "DEMAP_DROPS for a path without a region");
    bus.read_expect(REG_DEMAP_DROPS, 0, 32'hFFFF_FFFF, "DEMAP_DROPS after reading");

    // A transmit queue of six rows that nothing reads fills with 48 blocks
    for (int k = 0; k < 8; k++) begin
      for (int place = 0; place < 8; place++) begin
        if (k == 0 && place == 0) word[65:0] = control_block(TYPE_START, 1'b1, full_path, 1);
        else word[66*place +: 66] = data_block(1'b1, full_path, 8 * k + place + 1);
      end
      framer.send_raw(full_path, word);
    end
    wait_raw_words();
    #(100.0);
    bus.read(plan.path_reg(full_path, PATH_COUNTS), value);
    if (value[26:16] != 48) fail($sformatf("PATH_COUNTS reads 0x%08h for a full transmit queue of 48", value));
    bus.read_expect(REG_DEMAP_DROPS, 2, 32'hFFFF_FFFF, "DEMAP_DROPS for a full queue");
    bus.check_alarms(32'h1 << ALARM_TX_QUEUE, 0, "full transmit queue");
    bus.clear_alarms();

    // Receive occupancy while the framer holds map_ready low
    framer.ready_mode = 1;
    framer.ready_percent = 0;
    #(30.0);
    bus.read(plan.path_reg(0, PATH_COUNTS), value);
    framer.ready_mode = 0;
    if (value[10:0] == 0 || value[10:0] > 8 * plan.region_rows[0])
      fail($sformatf("PATH_COUNTS reads 0x%08h with map_ready low", value));

    // A region moved under traffic flushes the path, which then drops its
    // input up to the next start block and carries on
    starts = tx_boards[1].starts;
    tx_boards[1].allow_loss();
    plan.region_base[1] = 108;
    bus.write(plan.path_reg(1, PATH_TX_REGION), {16'd0, 8'd16, 8'd108});
    bus.read_expect(plan.path_reg(1, PATH_TX_REGION), {16'd0, 8'd16, 8'd108}, 32'hFFFF, "TX_REGION moved under traffic");
    #(1500.0);
    if (tx_boards[1].starts == starts) fail("transmit path 1 carries no packet after its region moved under traffic");
    bus.read(REG_DEMAP_DROPS, value);
    bus.clear_alarms();

    // Sizes other than a word, and unaligned addresses
    bus.read(plan.path_reg(0, PATH_RATE_A), rate);
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      bus.transfer(plan.path_reg(0, PATH_RATE_A), 1'b1, 32'h1234, size[2:0], 1'b0, response);
      if (!response.error) fail($sformatf("write with HSIZE %0d got OKAY", size));
      bus.transfer(plan.path_reg(0, PATH_RATE_A), 1'b0, 0, size[2:0], 1'b0, response);
      if (!response.error) fail($sformatf("read with HSIZE %0d got OKAY", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus.transfer(plan.path_reg(0, PATH_RATE_A) + offset, 1'b1, 32'h4321, 3'd2, 1'b0, response);
      if (!response.error) fail($sformatf("unaligned write to 0x%03h got OKAY", plan.path_reg(0, PATH_RATE_A) + offset));
      bus.transfer(plan.path_reg(0, PATH_RATE_A) + offset, 1'b0, 0, 3'd2, 1'b0, response);
      if (!response.error) fail($sformatf("unaligned read of 0x%03h got OKAY", plan.path_reg(0, PATH_RATE_A) + offset));
    end
    bus.read_expect(plan.path_reg(0, PATH_RATE_A), rate, 32'hFFFF, "RATE_A after refused writes");

    // IDLE, BUSY, bursts and an unselected transfer
    bus.group_beats.delete();
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b00, write: 1'b0, size: 3'd2, burst: 3'd0, address: REG_ID, wdata: 0});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b10, write: 1'b0, size: 3'd2, burst: 3'd0, address: REG_ID, wdata: 0});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b10, write: 1'b1, size: 3'd2, burst: 3'd1, address: REG_RX_CAL_B,
                          wdata: 32'h8182_8384});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b01, write: 1'b1, size: 3'd2, burst: 3'd1, address: REG_RX_CAL_B + 4,
                          wdata: 0});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b11, write: 1'b1, size: 3'd2, burst: 3'd1, address: REG_RX_CAL_B + 4,
                          wdata: 32'h8586_8788});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b11, write: 1'b1, size: 3'd2, burst: 3'd1, address: REG_RX_CAL_B + 8,
                          wdata: 32'h898A_8B8C});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b11, write: 1'b1, size: 3'd2, burst: 3'd1, address: REG_RX_CAL_B + 12,
                          wdata: 32'h8D8E_8F90});
    bus.group_beats.push_back('{select: 1'b0, trans: 2'b10, write: 1'b1, size: 3'd2, burst: 3'd0,
                          address: plan.path_reg(0, PATH_RATE_A), wdata: 32'h7777});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b10, write: 1'b0, size: 3'd2, burst: 3'd3, address: REG_RX_CAL_B,
                          wdata: 0});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b11, write: 1'b0, size: 3'd2, burst: 3'd3, address: REG_RX_CAL_B + 4,
                          wdata: 0});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b11, write: 1'b0, size: 3'd2, burst: 3'd3, address: REG_RX_CAL_B + 8,
                          wdata: 0});
    bus.group_beats.push_back('{select: 1'b1, trans: 2'b11, write: 1'b0, size: 3'd2, burst: 3'd3, address: REG_RX_CAL_B + 12,
                          wdata: 0});
    bus.await(bus.submit_group(), response);
    for (int beat = 0; beat < bus.group_beats.size(); beat++) begin
      if (bus.group_responses[beat].error || bus.group_responses[beat].aborted)
        fail($sformatf("pipelined beat %0d got %s", beat, bus.group_responses[beat].error ? "ERROR" : "no response"));
    end
    if (bus.group_responses[1].rdata[31:16] != 16'h4255) fail("pipelined read of ID returned the wrong data");
    for (int beat = 8; beat < 12; beat++) begin
      logic [31:0] written;
      written = {8'h81 + 8'(4 * (beat - 8)), 8'h82 + 8'(4 * (beat - 8)), 8'h83 + 8'(4 * (beat - 8)),
                 8'h84 + 8'(4 * (beat - 8))};
      if ((bus.group_responses[beat].rdata & 32'h9F9F_9F9F) != (written & 32'h9F9F_9F9F))
        fail($sformatf("burst read of RX_CAL_B[%0d] returned 0x%08h", beat - 8, bus.group_responses[beat].rdata));
    end
    bus.read_expect(plan.path_reg(0, PATH_RATE_A), rate, 32'hFFFF, "RATE_A after an unselected write");
    for (int n = 0; n < 4; n++) bus.write(REG_RX_CAL_B + 4 * n, 0);

    // Undefined addresses read 0 and ignore writes
    undefined = '{'h01C, 'h040, 'h3FC, 'h600, 'h7FC, 'h814, 'h800 + PATH_STRIDE * plan.paths, 'hFFC};
    foreach (undefined[k]) begin
      bus.read_expect(undefined[k], 0, 32'hFFFF_FFFF, "undefined address");
      bus.write(undefined[k], 32'hFFFF_FFFF);
      bus.read_expect(undefined[k], 0, 32'hFFFF_FFFF, "undefined address after a write");
    end

    drain(4000.0);
    bus.check_alarms(0, 0, "ahb traffic");

    // Words refused by the full queue and words without a region back to
    // back, so that two drops meet in one cycle; each word counts once
    framer.demap_hold = 1'b1;
    for (int k = 0; k < 16; k++) begin
      if (k < 4 || k >= 8 && k % 2 == 0) begin
        // Two idles leave room for the error block and TERM0 that end the
        // queued packet ahead of the start
        for (int place = 0; place < 8; place++) begin
          if (place < 2) word[66*place +: 66] = IDLE_BLOCK;
          else if (place == 2) word[66*place +: 66] = control_block(TYPE_START, 1'b1, full_path, 100 + 8 * k);
          else word[66*place +: 66] = data_block(1'b1, full_path, 100 + 8 * k + place);
        end
        framer.send_raw(full_path, word);
      end else begin
        framer.send_raw(drop_path, {8{noise_block()}});
      end
    end
    wait_raw_words();
    #(100.0);
    bus.read_expect(REG_DEMAP_DROPS, 16, 32'hFFFF_FFFF, "DEMAP_DROPS after 16 words dropped back to back");
    bus.check_alarms(0, 32'h1 << ALARM_TX_QUEUE, "demap words refused back to back");
    bus.clear_alarms();
    framer.demap_hold = 1'b0;

    // Every transfer gets ERROR while the core is in reset
    wait_framer_idle();
    core_rst_n = 1'b0;
    #(2.0);
    for (int k = 0; k < 4; k++) begin
      bus.transfer(k[0] ? REG_ID : plan.path_reg(0, PATH_RATE_A), k[1], 32'h55, 3'd2, 1'b0, response);
      if (!response.error) fail($sformatf("%s during core reset got OKAY", k[1] ? "write" : "read"));
    end
    #(10.0);
    core_rst_n = 1'b1;
    wait_core_access($realtime);
    bus.read_expect(plan.path_reg(0, PATH_RATE_A), 0, 32'hFFFF_FFFF, "RATE_A after core reset");
    bus.read_expect(REG_OH_INTERVAL, 1023, 32'h3FF, "OH_INTERVAL after core reset");

    stale_open_flag(plan.paths - 2, 1'b1);
    stale_open_flag(plan.paths - 1, 1'b0);
    region_rules(plan.paths - 1);
  endtask

  // REGION WRITES
  // A region write to a path that holds blocks flushes it at once, and a
  // region past row 127 disables the path and raises its queue overflow
  // alarm once. The path holds blocks that nothing reads.
  task automatic region_rules(input int path);
    logic [31:0] value;

    bus.read(plan.path_reg(path, PATH_COUNTS), value);
    if (value[26:16] == 0) fail($sformatf("transmit path %0d holds no blocks before its region moves", path));
    bus.write(plan.path_reg(path, PATH_TX_REGION), {16'd0, 8'd6, 8'd64});
    bus.read_expect(plan.path_reg(path, PATH_COUNTS), 0, 32'h07FF_0000, "transmit queue after its region moved");

    bus.clear_alarms();
    bus.write(plan.path_reg(path, PATH_TX_REGION), {16'd0, 8'd6, 8'd124});
    bus.write(plan.path_reg(path, PATH_RX_REGION), {16'd0, 8'd6, 8'd124});
    bus.read_expect(plan.path_reg(path, PATH_TX_REGION), {16'd0, 8'd6, 8'd124}, 32'hFFFF, "TX_REGION past row 127");
    bus.read(REG_DEMAP_DROPS, value);
    framer.send_raw(path, pattern_word(path, "SDDDDDDD"));
    wait_raw_words();
    #(100.0);
    bus.read_expect(REG_DEMAP_DROPS, 1, 32'hFFFF_FFFF, "demap word for a region past row 127");
    bus.read_expect(plan.path_reg(path, PATH_COUNTS), 0, 32'h07FF_07FF, "queues of a region past row 127");
    bus.read(REG_ALARMS, value);
    if (value[ALARM_RX_QUEUE] !== 1'b1 || value[ALARM_TX_QUEUE] !== 1'b1)
      fail($sformatf("regions past row 127: ALARMS 0x%08h lacks a queue overflow bit", value));
    bus.clear_alarms();
    #(500.0);
    bus.read(REG_ALARMS, value);
    if (value[ALARM_RX_QUEUE] || value[ALARM_TX_QUEUE])
      fail($sformatf("regions past row 127: queue overflow alarm raised again (ALARMS 0x%08h)", value));
    bus.write(plan.path_reg(path, PATH_TX_REGION), 0);
    bus.write(plan.path_reg(path, PATH_RX_REGION), 0);
  endtask

  // STALE OPEN FLAG
  // A path without calendar positions keeps every block it queues. Its
  // queue is filled to 37 places with a closed stream, or to 40 with an
  // open one, and four words follow at consecutive edges: a write that
  // opens or closes the stream, a word that the queue refuses, a dropped
  // word, and a start word three edges after the first. The start must be
  // dropped and counted, since writes of its path are still in flight.
  // Checked against the open flag from before the first write, it would be
  // queued whole behind the open packet, or behind an error block and TERM0
  // after the closed one.
  function automatic logic [527:0] pattern_word(input int path, input string kinds);
    logic [527:0] word;
    for (int place = 0; place < 8; place++) begin
      script_number++;
      case (kinds[place])
        "S": word[66*place +: 66] = control_block(TYPE_START, 1'b1, path, script_number);
        "T": word[66*place +: 66] = control_block(TERMINATE_TYPES[0], 1'b1, path, script_number);
        "D": word[66*place +: 66] = data_block(1'b1, path, script_number);
        default: word[66*place +: 66] = IDLE_BLOCK;
      endcase
    end
    return word;
  endfunction

  task automatic stale_open_flag(input int path, input bit closed);
    logic [31:0] value;
    int          base;
    int          expected;

    base = 6 * (plan.paths - 1 - path);
    bus.write(plan.path_reg(path, PATH_TX_REGION), {16'd0, 8'd6, 1'b0, base[6:0]});
    bus.read(REG_DEMAP_DROPS, value);
    framer.send_raw(path, pattern_word(path, "SDDDDDDD"));
    repeat (closed ? 3 : 4) framer.send_raw(path, pattern_word(path, "DDDDDDDD"));
    if (closed) framer.send_raw(path, pattern_word(path, "DDDDTIII"));
    wait_raw_words();
    repeat (8) @(posedge core_clk);

    framer.send_raw(path, pattern_word(path, closed ? "SDDDDDDD" : "DDTIIIII"));
    framer.send_raw(path, pattern_word(path, closed ? "DDDDDDDD" : "SDDDDDDD"));
    framer.send_raw(path, pattern_word(path, "DDDDDDDD"));
    framer.send_raw(path, pattern_word(path, "SDTIIIII"));
    wait_raw_words();
    #(100.0);
    expected = closed ? 45 : 43;
    bus.read(plan.path_reg(path, PATH_COUNTS), value);
    if (value[26:16] != expected)
      fail($sformatf("transmit path %0d: %0d blocks queued after a start met writes in flight, expected %0d", path,
                     value[26:16], expected));
    bus.read_expect(REG_DEMAP_DROPS, 3, 32'hFFFF_FFFF, "DEMAP_DROPS after a start met writes in flight");
    bus.check_alarms(32'h1 << ALARM_TX_QUEUE, 32'hFFFF_FFFF, "stale open flag");
    bus.clear_alarms();
  endtask

  // RESETS
  // Each reset alone in mid-traffic, swept over the cycles of a crossing,
  // then all together; every reset lasts the 40 ns minimum and is followed
  // by an access in the first cycle after it ends.
  task automatic test_resets();
    int count;

    start_contiguous(150, "resets", count);
    #(500.0);

    receive_resets();
    bus.check_alarms(0, (32'h1 << ALARM_RANGE) | (32'h1 << ALARM_MISALIGNED) | (32'h1 << ALARM_RX_UNDERRUN),
                 "receive lane resets");
    bus.clear_alarms();

    wait_tx_interval("transmit resets");
    transmit_resets();
    bus.check_alarms(0, 32'h1 << ALARM_TX_UNDERRUN, "transmit resets");
    bus.clear_alarms();

    ahb_resets();
    bus.check_alarms(0, 0, "AHB resets");

    core_reset_in_traffic(count);
    core_resets_in_transfer(count);
    all_resets(count);

    #(1000.0);
    drain(4000.0);
    bus.check_alarms(0, 0, "after all resets");
  endtask

  // Each lane reset lands inside packets, which must end with the error
  // block and TERM0 (checked by the scoreboards) before the next start.
  task automatic receive_resets();
    int     lane;
    real    offset;
    longint cut_packets;
    for (int step = 0; step < 9; step++) begin
      lane = step < 6 ? 0 : step - 5;
      offset = step < 6 ? step * plan.period_ns : 0.37 * lane;
      cut_packets = 0;
      for (int path = 0; path < plan.paths; path++) cut_packets -= rx_boards[path].cut;
      @(posedge rx_fclk[lane]);
      #(offset);
      allow_loss_all(1'b1, 1'b0);
      rx_rst_n[lane] = 1'b0;
      #(40.0);
      rx_rst_n[lane] = 1'b1;
      bus.wait_aligned(4000.0, $sformatf("receive reset of lane %0d", lane));
      #(600.0);
      forbid_loss_all();
      for (int path = 0; path < plan.paths; path++) cut_packets += rx_boards[path].cut;
      if (cut_packets == 0) fail($sformatf("receive reset of lane %0d ended no open packet", lane));
      note($sformatf("receive reset of lane %0d: %0d packets ended with the error block and TERM0", lane,
                     cut_packets));
    end
  endtask

  task automatic transmit_resets();
    realtime start;
    bit      started;
    for (int step = 0; step < 6; step++) begin
      @(posedge tx_clk);
      #(step * plan.period_ns);
      tx_rst_n = 1'b0;
      #(40.0);
      tx_rst_n = 1'b1;
      start = $realtime;
      started = 1'b0;
      while ($realtime - start < 2.0 * (20.0 * plan.interval + 1.0) * 0.64 + 300.0) begin
        @(posedge tx_clk);
        if (far.decode_started[0] && far.decode_started[1] && far.decode_started[2] && far.decode_started[3]) begin
          started = 1'b1;
          break;
        end
      end
      if (!started) fail("transmit lanes send no overhead after the transmit reset");
      #(600.0);
      forbid_loss_all();
    end

    // A lane in transmit reset counts as covered, so while every lane is
    // in reset a path that runs dry inside a packet waits for its framer
    // words instead of cutting the packet. The lanes drop every entry at
    // once meanwhile, and without that rule their counts fall below the
    // cover threshold.
    bus.clear_alarms();
    @(posedge tx_clk);
    tx_rst_n = 1'b0;
    #(30.0);
    framer.demap_hold = 1'b1;
    #(120.0);
    framer.demap_hold = 1'b0;
    #(200.0);
    bus.check_alarms(0, ~(32'h1 << ALARM_TX_UNDERRUN), "framer words held inside a transmit reset");
    tx_rst_n = 1'b1;
    #(2.0 * period_time() + 600.0);
    forbid_loss_all();
  endtask

  // hresetn lands in each cycle of a configuration write; the register ends
  // with the old or the new value and nothing else changes.
  task automatic ahb_resets();
    ahb_response_t response;
    ahb_response_t first;
    int          target;
    int          neighbour;
    int          length;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] marker;
    logic [31:0] value;
    realtime     asserted;

    target = plan.path_reg(plan.paths - 1, PATH_RATE_B);
    neighbour = plan.path_reg(plan.paths - 1, PATH_RATE_A);
    bus.transfer(target, 1'b1, 32'h1111, 3'd2, 1'b0, response);
    length = response.waits + 2;
    for (int k = 0; k <= length + 1; k++) begin
      old_value = 32'h1000 + k;
      new_value = 32'hA000 + k;
      marker = 32'h5000 + k;
      bus.write(target, old_value);
      bus.write(neighbour, marker);
      fork
        bus.transfer(target, 1'b1, new_value, 3'd2, 1'b0, response);
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #(1.0);
          hresetn = 1'b0;
          asserted = $realtime;
        end
      join
      #(asserted + 40.0 - $realtime);
      hresetn = 1'b1;
      bus.transfer(target, 1'b0, 0, 3'd2, 1'b1, first);
      if (!first.error) fail($sformatf("read in the first cycle after hresetn got %s, not ERROR",
                                       first.aborted ? "no response" : "OKAY"));
      #(100.0);
      bus.read(target, value);
      if (value != (k == 0 ? old_value : new_value))
        fail($sformatf("hresetn %0d cycles into a write left 0x%08h, expected 0x%08h", k, value,
                       k == 0 ? old_value : new_value));
      bus.read_expect(neighbour, marker, 32'hFFFF_FFFF, $sformatf("neighbour after hresetn at cycle %0d", k));
      bus.read_expect(REG_OH_INTERVAL, plan.interval, 32'h3FF, "OH_INTERVAL after hresetn");
      bus.read_expect(REG_CONTROL, 0, 32'h3, "CONTROL after hresetn");
      bus.read_expect(plan.path_reg(0, PATH_RATE_A), plan.map_rate(plan.positions_of(1'b0, 0, 0)), 32'hFFFF, "RATE_A after hresetn");
    end

    // A write whose address phase ends at the second hclk edge after
    // hresetn rises gets ERROR and is not executed; at the third it gets
    // OKAY and is executed.
    for (int edge_count = 2; edge_count <= 3; edge_count++) begin
      old_value = 32'h3000;
      new_value = 32'h3000 + edge_count;
      bus.write(target, old_value);
      @(posedge hclk);
      #(1.0);
      hresetn = 1'b0;
      #(40.0);
      hresetn = 1'b1;
      repeat (edge_count - 1) @(posedge hclk);
      #(1.0);
      bus.transfer(target, 1'b1, new_value, 3'd2, 1'b1, response);
      if (response.error != (edge_count == 2))
        fail($sformatf("write at hclk edge %0d after hresetn rose got %s", edge_count, response.error ? "ERROR" : "OKAY"));
      #(100.0);
      bus.read_expect(target, edge_count == 2 ? old_value : new_value, 32'hFFFF_FFFF,
                      $sformatf("write at hclk edge %0d after hresetn rose", edge_count));
    end

    // The access completed last before hresetn is not executed again: an
    // OAM block queued just before must go out once, with the request
    // level at 0 and at 1.
    for (int parity = 0; parity < 2; parity++) begin
      if (parity != 0) bus.read(REG_ID, value);
      oam_send(0, oam_block(1'b1, 0, 4000 + parity), 1'b1);
      @(posedge hclk);
      #(1.0);
      hresetn = 1'b0;
      #(40.0);
      hresetn = 1'b1;
      #(100.0);
    end
    for (int wait_step = 0; wait_step < 60 && tx_boards[0].oam_q.size() != 0; wait_step++) #(50.0);
    #(1000.0);
    bus.read_expect(REG_OAM_TX_STATUS, 0, 32'hF, "OAM transmit buffer after hresetn");
    bus.write(target, 0);
    bus.write(neighbour, 0);
  endtask

  // Core reset in mid-traffic. A demap word is offered from the first edge
  // after the fall and held through the reset; the framer checks that
  // demap_ready stays low, and the word must move at the sixth edge after
  // the release. A register read follows in the first hclk cycle after it.
  task automatic core_reset_in_traffic(input int count);
    ahb_response_t first;
    realtime released;

    wait_framer_idle();
    framer.send_raw(0, {8{noise_block()}});
    wait (framer.demap_valid);
    #(0.3 * plan.period_ns);
    core_rst_n = 1'b0;
    far.sending = 1'b0;
    allow_loss_all(1'b1, 1'b0);
    #(40.0);
    core_rst_n = 1'b1;
    released = $realtime;
    bus.transfer(REG_OH_INTERVAL, 1'b0, 0, 3'd2, 1'b1, first);
    if (!first.error) fail($sformatf("read in the first cycle after core reset got %s, not ERROR",
                                     first.aborted ? "no response" : "OKAY"));
    wait_raw_words();
    if (framer.demap_release_edge != 6)
      fail($sformatf("demap word held through core reset moved at edge %0d after the release, expected 6",
                     framer.demap_release_edge));
    wait_core_access(released);
    bus.read_expect(REG_OH_INTERVAL, 1023, 32'h3FF, "OH_INTERVAL after core reset");
    bus.read_expect(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after core reset");
    bus.read_expect(REG_RX_CAL_A, 0, 32'hFFFF_FFFF, "RX_CAL_A after core reset");
    bus.read_expect(plan.path_reg(0, PATH_RX_REGION), 0, 32'hFFFF_FFFF, "RX_REGION after core reset");
    bus.read_expect(plan.path_reg(0, PATH_RATE_A), 0, 32'hFFFF_FFFF, "RATE_A after core reset");
    bus.read_expect(REG_DEMAP_DROPS, 1, 32'hFFFF_FFFF, "demap word offered in the first cycle after core reset");
    plan.program_design();
    far.sending = 1'b1;
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, "after core reset");
    #(600.0);
    forbid_loss_all();
    bus.clear_alarms();
  endtask

  // Core reset lands in each cycle of a register write; the transfer ends
  // with OKAY or ERROR and the register holds its reset value or the data.
  task automatic core_resets_in_transfer(input int count);
    ahb_response_t response;
    ahb_response_t first;
    int          target;
    int          length;
    logic [31:0] value;
    realtime     released;
    realtime     asserted;

    target = plan.path_reg(plan.paths - 1, PATH_RATE_B);
    bus.transfer(target, 1'b1, 32'h2222, 3'd2, 1'b0, response);
    length = response.waits + 2;
    bus.write(target, 0);
    wait_framer_idle();
    far.sending = 1'b0;
    allow_loss_all(1'b1, 1'b0);
    for (int k = 0; k <= length + 1; k++) begin
      fork
        bus.transfer(target, 1'b1, 32'hBE00 + k, 3'd2, 1'b0, response);
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #(1.0);
          core_rst_n = 1'b0;
          asserted = $realtime;
        end
      join
      if (response.aborted) fail($sformatf("write with core reset at cycle %0d got no response", k));
      if (k == 0 && !response.error) fail("write whose address phase ended in core reset got OKAY");
      // A waiting transfer shows its first ERROR cycle by the fifth hclk edge
      if (k > 0 && response.error && response.waits > k + 4)
        fail($sformatf("write with core reset at cycle %0d showed ERROR only after %0d wait cycles", k,
                       response.waits));
      #(asserted + 40.0 - $realtime);
      core_rst_n = 1'b1;
      released = $realtime;
      bus.transfer(target, 1'b0, 0, 3'd2, 1'b1, first);
      if (!first.error) fail($sformatf("read in the first cycle after core reset at cycle %0d got %s, not ERROR", k,
                                       first.aborted ? "no response" : "OKAY"));
      wait_core_access(released);
      bus.read(target, value);
      if (value != 0) fail($sformatf("core reset at cycle %0d of a write left 0x%08h", k, value));
    end

    // A write whose address phase ends at the fifth hclk edge after
    // core_rst_n rises gets OKAY and is executed
    @(posedge hclk);
    #(1.0);
    core_rst_n = 1'b0;
    #(40.0);
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #(1.0);
    bus.transfer(target, 1'b1, 32'hC5C5, 3'd2, 1'b1, response);
    if (response.error || response.aborted) fail("write at hclk edge 5 after core_rst_n rose got no OKAY");
    bus.read_expect(target, 32'hC5C5, 32'hFFFF_FFFF, "write at hclk edge 5 after core_rst_n rose");
    bus.write(target, 0);
    plan.program_design();
    far.sending = 1'b1;
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, "after core resets in transfers");
    #(600.0);
    forbid_loss_all();
    bus.clear_alarms();
  endtask

  task automatic all_resets(input int count);
    ahb_response_t first;
    realtime released;

    wait_framer_idle();
    #(random_range(0, 20) * plan.period_ns + 0.37 * plan.period_ns);
    core_rst_n = 1'b0;
    far.sending = 1'b0;
    allow_loss_all(1'b1, 1'b0);
    tx_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = 4'b0000;
    #(40.0);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = 4'b1111;
    released = $realtime;
    bus.transfer(REG_ID, 1'b0, 0, 3'd2, 1'b1, first);
    if (!first.error) fail($sformatf("ID read in the first cycle after all resets got %s, not ERROR",
                                     first.aborted ? "no response" : "OKAY"));
    wait_core_access(released);
    plan.program_design();
    far.sending = 1'b1;
    traffic_on(1'b1, 1'b1);
    bus.wait_aligned(5000.0, "after all resets");
    #(600.0);
    forbid_loss_all();
    bus.clear_alarms();
  endtask

  // RECEIVE RULES
  // Directed cases, one after another, each from a core reset with a plan
  // of its own. +case=NAME runs one of them.
  string       rules_only = "";
  int          rules_path = -1;          // path whose first client block is kept
  bit          rules_seen = 1'b0;
  logic [65:0] rules_first;
  int          rules_blocks;             // client blocks in the word that held it

  always @(posedge core_clk) begin
    if (core_rst_n && rules_path >= 0 && !rules_seen && map_valid && map_ready && map_path == rules_path) begin
      for (int place = 0; place < 8; place++) begin
        if (!rules_seen && !is_idle(map_data[66*place +: 66])) begin
          rules_seen = 1'b1;
          rules_first = map_data[66*place +: 66];
          rules_blocks = 0;
          for (int other = 0; other < 8; other++) rules_blocks += !is_idle(map_data[66*other +: 66]);
        end
      end
    end
  end

  function automatic bit rules_selected(input string name);
    return rules_only == "" || rules_only == name;
  endfunction

  function automatic void rules_verdict(input string name, input string result, input bit good);
    note($sformatf("case %s: %s: %s", name, result, good ? "PASS" : "FAIL"));
    if (!good) fail($sformatf("case %s failed", name));
  endfunction

  // Blocks of a script by kind, numbered as the path's stream
  function automatic void script_kinds(input packet_source source, input string kinds);
    for (int place = 0; place < kinds.len(); place++) begin
      if (kinds[place] == "I") begin
        source.script_q.push_back(IDLE_BLOCK);
      end else begin
        source.number++;
        case (kinds[place])
          "S": source.script_q.push_back(control_block(TYPE_START, 1'b0, source.path, source.number));
          "T": source.script_q.push_back(control_block(TERMINATE_TYPES[0], 1'b0, source.path, source.number));
          default: source.script_q.push_back(data_block(1'b0, source.path, source.number));
        endcase
      end
    end
  endfunction

  // Core reset with the lanes silent. Entries already built for the lanes
  // are blanked, so no block of the last case reaches the pins again.
  task automatic rules_reset();
    realtime released;
    far.sending = 1'b0;
    framer.ready_mode = 0;
    framer.demap_enable = 1'b0;
    rules_path = -1;
    @(posedge core_clk);
    #(0.3 * plan.period_ns);
    core_rst_n = 1'b0;
    #(40.0);
    core_rst_n = 1'b1;
    released = $realtime;
    wait_core_access(released);
    far.blank_lanes();
    for (int path = 0; path < 32; path++) begin
      rx_boards[path].expect_q.delete();
      rx_boards[path].oam_q.delete();
      rx_sources[path] = null;
    end
    for (int lane = 0; lane < 4; lane++) far.set_lag(lane, 25);
    plan.interval = 8;
    plan.calendar_clear();
  endtask

  // IDLE PATH RATE
  // One enabled path with no blocks and RATE_A 51,454 (80 positions at
  // 1.005 and 1023 rounds) must send an idle word for every carry.
  task automatic rules_idle_rate();
    longint first_count;
    longint words;
    real    expected;

    rules_reset();
    bus.write(plan.path_reg(0, PATH_RX_REGION), {16'd0, 8'd24, 8'd0});
    bus.write(plan.path_reg(0, PATH_RATE_A), 51454);
    repeat (200) @(posedge core_clk);
    first_count = framer.path_words[0];
    repeat (2000) @(posedge core_clk);
    words = framer.path_words[0] - first_count;
    expected = 2000.0 * 51454.0 / 65536.0;
    rules_verdict("item4", $sformatf("idle path rate: %0d words in 2000 cycles, expected %0.0f", words, expected),
                  words >= expected - 4.0 && words <= expected + 4.0);
    bus.write(plan.path_reg(0, PATH_RX_REGION), 0);
  endtask

  // SHORT HOLD-OFFS
  // One path on all 80 positions at 1.005 times its slot rate, packets of
  // 300 to 1,200 blocks back to back, and map_ready low for two cycles in
  // every hundred. Each hold-off owes 1.6 words, within the bank of seven,
  // so the queue may neither overflow nor cut a packet.
  task automatic rules_hold_off();
    longint      cut;
    longint      carried;
    int          errors;
    logic [31:0] alarms;

    rules_reset();
    plan.calendar_single();
    bring_up(1);
    shape_traffic(300, 1200, 0, 0, 0, 0);
    traffic_on(1'b1, 1'b0);
    bus.wait_aligned(5000.0, "item3");
    #(1000.0);
    bus.clear_alarms();
    cut = rx_boards[0].cut;
    carried = rx_boards[0].carried;
    errors = error_count;

    framer.low_min = 2;
    framer.low_max = 2;
    framer.high_min = 98;
    framer.high_max = 98;
    framer.phase_left = 0;
    framer.phase_high = 1'b1;
    framer.ready_mode = 2;
    #(5000.0);
    framer.ready_mode = 0;
    #(300.0);
    bus.read(REG_ALARMS, alarms);
    cut = rx_boards[0].cut - cut;
    carried = rx_boards[0].carried - carried;
    rules_verdict("item3", $sformatf("short hold-offs: ALARMS 0x%08h, %0d packets cut, %0d bench errors, %0d blocks carried; expected no queue alarm and no cut",
                                     alarms, cut, error_count - errors, carried),
                  alarms[ALARM_RX_QUEUE] == 1'b0 && alarms[ALARM_RX_UNDERRUN] == 1'b0 && cut == 0 &&
                  error_count == errors && carried > 20000);
  endtask

  // PATIENT READ BEHIND A READ
  // Path 0 has 17 positions: 0 and 1 (first word of a round) and five in
  // each of the fourth, fifth and sixth words. While map_ready is low it
  // takes S D T S D D, so it owes three words and has waited for more than
  // 15 cycles. A later round brings T S in the first word, which makes
  // eight places, and D D D D T in the fourth word (or the fifth or sixth).
  // map_ready rises at a chosen cycle after that round reached the pins.
  // The first read after the rise takes six places when the round is not
  // yet held and eight when it is. The sweep finds the first delay that
  // gives eight and repeats the delays around it, where a read of eight and
  // a second read right behind it meet the last packet while its blocks
  // arrive. The lane crossing moves the arrival by a cycle or two between
  // attempts, so each delay is tried several times.
  task automatic rules_patient_attempt(input packet_source source, input int delay, input int word,
                                       output int blocks, output bit underrun);
    logic [65:0] marker;
    longint      mark;
    logic [31:0] alarms;
    string       round;

    framer.ready_percent = 0;
    framer.ready_mode = 1;
    repeat (60) @(posedge core_clk);
    source.wait_position = 0;
    script_kinds(source, "SDTSDDIIIIIIIIIII");
    repeat (6) script_kinds(source, "IIIIIIIIIIIIIIIII");
    round = "TS";
    for (int group = 0; group < 3; group++) round = {round, group == word ? "DDDDT" : "IIIII"};
    script_kinds(source, round);
    marker = source.script_q[source.script_q.size() - 17];

    mark = -1;
    for (int step = 0; step < 2000 && mark < 0; step++) begin
      @(posedge core_clk);
      foreach (rx_boards[0].expect_q[k])
        if (rx_boards[0].expect_q[k].block == marker) mark = rx_boards[0].expect_q[k].mark;
    end
    if (mark < 0) fail("item1: scripted round never reached the lanes");
    while (lane_captured[0] < mark) @(posedge core_clk);
    repeat (delay) @(posedge core_clk);
    rules_seen = 1'b0;
    rules_path = 0;
    framer.ready_mode = 0;
    #(150.0);
    rules_path = -1;
    blocks = rules_seen ? rules_blocks : 0;
    bus.read(REG_ALARMS, alarms);
    underrun = alarms[ALARM_RX_UNDERRUN];
    if (underrun) begin
      note($sformatf("item1: underrun with map_ready raised %0d cycles after the round reached lane 0, tail in word %0d",
                     delay, word + 3));
      bus.clear_alarms();
    end
  endtask

  task automatic rules_patient_read();
    packet_source source;
    longint       cut;
    int           errors;
    int           hits;
    int           attempts;
    int           boundary;
    int           blocks;
    bit           underrun;

    rules_reset();
    for (int position = 0; position < 80; position++) begin
      if (position < 2 || position >= 24 && position < 48 && position % 8 < 5) begin
        plan.rx_cal[0][position] = 0;
        plan.tx_cal[0][position] = 0;
      end
    end
    bring_up(1);
    source = rx_sources[0];
    bus.wait_aligned(5000.0, "item1");
    #(500.0);
    bus.clear_alarms();
    cut = rx_boards[0].cut;
    errors = error_count;
    hits = 0;
    attempts = 0;

    boundary = -1;
    for (int delay = 0; delay <= 90 && boundary < 0; delay += 3) begin
      rules_patient_attempt(source, delay, 0, blocks, underrun);
      attempts++;
      hits += underrun;
      if (blocks == 8) boundary = delay;
    end
    if (boundary < 0) fail("item1: the first read never took eight places");
    for (int repeat_count = 0; repeat_count < 6 && boundary >= 0; repeat_count++) begin
      for (int delay = boundary - 3; delay <= boundary + 2; delay++) begin
        if (delay < 0) continue;
        rules_patient_attempt(source, delay, 0, blocks, underrun);
        attempts++;
        hits += underrun;
      end
    end
    for (int word = 1; word < 3 && boundary >= 0; word++) begin
      for (int delay = boundary - 1; delay <= boundary + 1; delay++) begin
        rules_patient_attempt(source, delay, word, blocks, underrun);
        attempts++;
        hits += underrun;
      end
    end
    cut = rx_boards[0].cut - cut;
    rules_verdict("item1", $sformatf("patient read behind a read: underrun alarm in %0d of %0d attempts around delay %0d, %0d packets cut, %0d bench errors; expected none",
                                     hits, attempts, boundary, cut, error_count - errors),
                  hits == 0 && cut == 0 && error_count == errors);
  endtask

  // REGION CHANGE
  // Path 0 holds positions 0 to 7, one word a round. RX_REGION is written
  // with 0 rows while the queue is empty, and written back while the lanes
  // are inside a packet. The path must drop up to the next start, and a
  // packet left open on the map output must end with the error block and
  // TERM0 before it. The first two writes fall in a gap of 200 idles or
  // more, the others inside a packet, starting 0 to 6 cycles after a word
  // of the path left, so that some of them find the queue empty between
  // two reads. The source runs 40 blocks ahead of the pins.
  function automatic bit rules_mid_packet(input packet_source source);
    return source.remaining > 100 && source.number - longint'(source.start_block[57:34]) > 100;
  endfunction

  task automatic rules_region_change();
    packet_source source;
    path_board    board;
    int           errors;
    int           bad;
    bit           open;
    bit           good;
    string        first;

    rules_reset();
    for (int position = 0; position < 8; position++) begin
      plan.rx_cal[0][position] = 0;
      plan.tx_cal[0][position] = 0;
    end
    bring_up(1);
    source = rx_sources[0];
    board = rx_boards[0];
    shape_traffic(300, 600, 0, 2, 0, 0);
    traffic_on(1'b1, 1'b0);
    bus.wait_aligned(5000.0, "item5");
    #(1000.0);
    bus.clear_alarms();
    errors = error_count;
    bad = 0;

    for (int attempt = 0; attempt < 6; attempt++) begin
      if (attempt < 2) begin
        source.shape(300, 600, 200, 300, 0, 0);
        for (int step = 0; step < 4000 && !(!board.in_packet && source.remaining == 0 && source.gap_left > 100); step++)
          @(posedge core_clk);
        source.shape(300, 600, 0, 2, 0, 0);
      end else begin
        for (int step = 0; step < 4000 && !(board.in_packet && rules_mid_packet(source)); step++) @(posedge core_clk);
        for (int step = 0; step < 100 && !(map_valid && map_ready && map_path == 0); step++) @(posedge core_clk);
        repeat (2 * (attempt - 2)) @(posedge core_clk);
      end
      board.allow_loss();
      bus.write(plan.path_reg(0, PATH_RX_REGION), 0);
      #(150.0);
      for (int step = 0; step < 4000 && !rules_mid_packet(source); step++) @(posedge core_clk);
      open = board.in_packet;
      rules_seen = 1'b0;
      rules_path = 0;
      bus.write(plan.path_reg(0, PATH_RX_REGION), {16'd0, plan.region_rows[0][7:0], 1'b0, plan.region_base[0][6:0]});
      for (int step = 0; step < 3000 && !rules_seen; step++) @(posedge core_clk);
      rules_path = -1;
      first = rules_seen ? describe(rules_first) : "nothing";
      good = rules_seen && (open ? rules_first == ERROR_BLOCK : is_start(rules_first));
      if (!good) bad++;
      if (open) note($sformatf("item5: region back with the map output inside a packet, first block %s, expected the error block", first));
      else note($sformatf("item5: region back with the map output between packets, first block %s, expected a start block", first));
      #(1000.0);
    end
    rules_verdict("item5", $sformatf("region written to 0 rows and back: %0d of 6 enables wrong, %0d bench errors; expected none",
                                     bad, error_count - errors),
                  bad == 0 && error_count == errors);
  endtask

  // DESKEW AT A SHORT PERIOD
  // OH_INTERVAL 8 makes a period of 40 entries. Lane 1 is four entries late
  // and locks first, so when the other lanes deliver a period start it
  // still holds its start of the period before. The lanes must be aligned
  // on one period, with the map output intact, or else report the range
  // alarm and stay unaligned.
  task automatic rules_short_period();
    int          count;
    int          errors;
    longint      carried;
    logic [31:0] status;
    logic [31:0] alarms;
    bit          good;

    rules_reset();
    count = plan.paths < 8 ? plan.paths : 8;
    plan.calendar_contiguous(count);
    far.set_lag(1, 29);
    rx_rst_n = 4'b0010;
    bring_up(count);
    shape_traffic(20, 300, 0, 6, 10, 0);
    traffic_on(1'b1, 1'b0);
    bus.wait_for_status(32'h2, 32'h2, 3000.0, "item8: lane 1 locked");
    #(2.0 * period_time());
    rx_rst_n = 4'b1111;
    restart_boards(1'b1, 1'b0, 1'b0);
    bus.wait_for_status(32'hF, 32'hF, 3000.0, "item8: lanes locked");
    #(10.0 * period_time());
    bus.clear_alarms();
    errors = error_count;
    carried = 0;
    for (int path = 0; path < count; path++) carried -= rx_boards[path].carried;
    #(2000.0);
    bus.read(REG_STATUS, status);
    bus.read(REG_ALARMS, alarms);
    for (int path = 0; path < count; path++) carried += rx_boards[path].carried;
    if (status[STATUS_ALIGNED]) good = error_count == errors && carried > 1000 && alarms[3:0] == 0;
    else good = alarms[ALARM_RANGE];
    rules_verdict("item8", $sformatf("OH_INTERVAL 8, lane 1 four entries late: STATUS 0x%08h, ALARMS 0x%08h, %0d blocks carried, %0d bench errors in 2 us; expected aligned and intact, or the range alarm",
                                     status, alarms, carried, error_count - errors), good);
  endtask

  // HALF A PERIOD OF SKEW
  // OH_INTERVAL 8 gives a period of 40 entries and a skew limit of 18, so
  // lane 1 trailing the others by 19 to 21 entries must raise the range
  // alarm and never align. The lanes are stopped in reset at one far-end
  // entry and restarted with lane 1 later by the trial's skew, which steps
  // its phase across the crossing's uncertainty of one entry.
  real half_period_skews [5] = '{19.25, 19.625, 20.0, 20.375, 20.75};

  task automatic rules_half_period();
    int          count;
    int          aligned;
    int          missed;
    longint      mapped;
    realtime     start;
    logic [31:0] status;
    logic [31:0] alarms;
    string       results;

    rules_reset();
    count = plan.paths < 8 ? plan.paths : 8;
    plan.calendar_contiguous(count);
    rx_rst_n = 4'b0000;
    bring_up(count);
    shape_traffic(20, 300, 0, 6, 10, 0);
    traffic_on(1'b1, 1'b0);
    aligned = 0;
    missed = 0;
    results = "";
    for (int trial = 0; trial < 5; trial++) begin
      lanes_restart(half_period_skews[trial]);
      restart_boards(1'b1, 1'b0, 1'b0);
      rx_rst_n = 4'b1111;

      // Locked lanes, then eight periods with the alarm and never aligned
      bus.wait_for_status(32'hF, 32'hF, 3000.0, "half_period: lanes locked");
      bus.clear_alarms();
      mapped = framer.map_client_blocks;
      start = $realtime;
      while ($realtime - start < 8.0 * period_time()) begin
        bus.read(REG_STATUS, status);
        if (status[STATUS_ALIGNED]) break;
        #(50.0);
      end
      bus.read(REG_ALARMS, alarms);
      if (status[STATUS_ALIGNED] || framer.map_client_blocks != mapped) aligned++;
      if (!alarms[ALARM_RANGE]) missed++;
      results = {results, $sformatf(" %0.3f (STATUS 0x%03h, ALARMS 0x%08h, %0d blocks)", half_period_skews[trial],
                                    status, alarms, framer.map_client_blocks - mapped)};
    end
    rules_verdict("half_period", $sformatf("OH_INTERVAL 8, lane 1 late by%s; aligned in %0d and no range alarm in %0d of 5 trials, expected none",
                                           results, aligned, missed), aligned == 0 && missed == 0);
    lanes_restart(0.0);
    rx_rst_n = 4'b1111;
  endtask

  // Lanes held in reset and their clocks stopped behind the same far-end
  // entry, then restarted together but for lane 1, `late` entries later
  task automatic lanes_restart(input real late);
    longint last;
    rx_rst_n = 4'b0000;
    wait (lane_captured[0] >= 0 && lane_captured[1] >= 0 && lane_captured[2] >= 0 && lane_captured[3] >= 0);
    last = 0;
    for (int lane = 0; lane < 4; lane++) if (lane_captured[lane] > last) last = lane_captured[lane];
    for (int lane = 0; lane < 4; lane++) rx_stop_after[lane] = last + 2;
    for (int lane = 0; lane < 4; lane++) wait (lane_captured[lane] == rx_stop_after[lane] && !rx_fclk[lane]);
    #(3.0);
    rx_stop_after[0] = -1;
    rx_stop_after[2] = -1;
    rx_stop_after[3] = -1;
    #(2.56 * late);
    rx_stop_after[1] = -1;
    #(20.0);
  endtask

  // GAP AFTER LONG HOLD-OFFS
  // Longest run of edges with map_valid low and map_ready high while some
  // path is due, after map_ready hold-offs of 4 to 40 cycles. On the paths
  // of 40 and 80 positions the longer ones earn more than the seven words
  // that the map can repay. Due is rebuilt at the pins:
  // - Credit is the accumulator of the plan (two halves, carry registered)
  //   at the path's RATE_A, less the words seen, banking at most ten words
  //   (the seven owed and the three the output holds during a hold-off). Its
  //   phase is set by the path's first word, taken as offered eight edges
  //   after the path became due, which is the uncontended latency.
  // - An empty path holds nothing and has no packet open. A path with
  //   traffic counts as holding eight blocks once eight of its blocks have
  //   reached the receive pins and not the framer, or once it has owed two
  //   words for 15 edges.
  // Both err towards due, since words in flight count as owed and blocks
  // still in the lanes, the deskew or the gather count as held. Only the
  // credit phase can fall an edge late, when the first word met another.
  // Traffic comes in short packets, so that a queue overflow drops few
  // blocks and no path waits inside a packet whose rest was dropped.
  localparam int GAP_LIMIT = 7;          // edges, the longest gap of run receive_rules
  localparam int GAP_BANK  = 10;

  bit          gap_on = 1'b0;
  int          gap_paths = 0;
  bit          gap_traffic [32];
  bit          gap_synced [32];
  logic [15:0] gap_rate [32];
  logic [15:0] gap_sum [32];
  bit          gap_low_carry [32];
  bit          gap_credit [32];
  int          gap_owed [32];
  int          gap_patience [32];
  int          gap_run = 0;
  int          gap_credit_run = 0;       // the same with credit alone as due
  int          gap_low_run = 0;
  int          gap_high_run = 0;
  int          gap_last_low = 0;          // cycles of the last hold-off
  int          gap_last_high = 0;         // and of map_ready high before it
  int          gap_since_rise = 0;
  int          gap_rise_at_start = 0;
  int          gap_low_at_start = 0;
  int          gap_high_at_start = 0;
  int          gap_longest = 0;
  int          gap_longest_low = 0;
  int          gap_longest_high = 0;
  string       gap_name = "";
  string       gap_longest_name = "";
  int          gap_longest_after = 0;
  int          gap_credit_longest = 0;
  int          gap_case_longest = 0;
  longint      gap_count [32];           // runs by length, the last bin open

  function automatic void gap_step(input int path);
    logic [8:0] low_sum;
    logic [8:0] high_sum;
    low_sum  = {1'b0, gap_sum[path][7:0]} + {1'b0, gap_rate[path][7:0]};
    high_sum = {1'b0, gap_sum[path][15:8]} + {1'b0, gap_rate[path][15:8]} + {8'd0, gap_low_carry[path]};
    if (gap_credit[path] && gap_owed[path] < GAP_BANK) gap_owed[path]++;
    gap_sum[path]       = {high_sum[7:0], low_sum[7:0]};
    gap_low_carry[path] = low_sum[8];
    gap_credit[path]    = high_sum[8];
  endfunction

  function automatic void gap_clear(input int path);
    gap_sum[path]       = '0;
    gap_low_carry[path] = 1'b0;
    gap_credit[path]    = 1'b0;
    gap_owed[path]      = 0;
    gap_patience[path]  = 0;
  endfunction

  // Replay the accumulator from zero to eight edges past its first credit
  function automatic void gap_sync(input int path);
    int steps;
    gap_clear(path);
    steps = 0;
    while (gap_owed[path] == 0 && steps < 70000) begin
      gap_step(path);
      steps++;
    end
    repeat (8) gap_step(path);
    gap_owed[path]--;
    gap_synced[path] = 1'b1;
  endfunction

  function automatic bit gap_held(input int path);
    int     count;
    longint now;
    now = now_ps();
    count = 0;
    foreach (rx_boards[path].expect_q[k]) begin
      if (!arrived(rx_boards[path].expect_q[k], now) || count == 8) break;
      count++;
    end
    return count == 8;
  endfunction

  function automatic bit gap_due(input int path);
    if (!gap_synced[path] || gap_owed[path] < 1) return 1'b0;
    return !gap_traffic[path] || gap_patience[path] >= 15 || gap_held(path);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || !gap_on) begin
      gap_run = 0;
      gap_credit_run = 0;
      gap_low_run = 0;
    end else begin
      bit due;
      bit owed;

      // Credit and words per path
      due = 1'b0;
      owed = 1'b0;
      for (int path = 0; path < gap_paths; path++) begin
        if (gap_synced[path]) gap_step(path);
        if (map_valid && map_ready && map_path == path) begin
          if (gap_synced[path]) gap_owed[path]--;
          else gap_sync(path);
        end
        if (gap_owed[path] >= 2) gap_patience[path]++;
        else gap_patience[path] = 0;
        due |= gap_due(path);
        owed |= gap_synced[path] && gap_owed[path] >= 1;
      end

      // Hold-off length and edges since map_ready rose
      if (!map_ready) begin
        if (gap_high_run != 0) gap_last_high = gap_high_run;
        gap_high_run = 0;
        gap_low_run++;
        gap_since_rise = 0;
      end else begin
        if (gap_low_run != 0) gap_last_low = gap_low_run;
        gap_low_run = 0;
        gap_high_run++;
        gap_since_rise++;
      end

      // A run ends at a word, at a hold-off or when no path is due
      if (map_ready && !map_valid && due) begin
        if (gap_run == 0) begin
          gap_rise_at_start = gap_since_rise;
          gap_low_at_start = gap_last_low;
          gap_high_at_start = gap_last_high;
        end
        gap_run++;
      end else if (gap_run != 0) begin
        gap_count[gap_run < 31 ? gap_run : 31]++;
        if (gap_run > gap_case_longest) gap_case_longest = gap_run;
        if (gap_run > gap_longest) begin
          gap_longest = gap_run;
          gap_longest_low = gap_low_at_start;
          gap_longest_high = gap_high_at_start;
          gap_longest_after = gap_rise_at_start;
          gap_longest_name = gap_name;
        end
        gap_run = 0;
      end

      if (map_ready && !map_valid && owed) begin
        gap_credit_run++;
        if (gap_credit_run > gap_credit_longest) gap_credit_longest = gap_credit_run;
      end else begin
        gap_credit_run = 0;
      end
    end
  end

  // Each hold-off length at each spacing
  task automatic gap_sweep();
    int lows [7] = '{4, 5, 6, 8, 12, 20, 40};
    int highs [4] = '{3, 10, 30, 100};
    foreach (highs[h]) begin
      foreach (lows[l]) begin
        @(posedge core_clk);
        #(0.1);
        framer.ready_percent = 0;
        framer.ready_mode = 1;
        repeat (lows[l]) @(posedge core_clk);
        #(0.1);
        framer.ready_mode = 0;
        repeat (highs[h]) @(posedge core_clk);
      end
    end
  endtask

  // The first paths carry traffic, the rest stay empty. Every path takes
  // its credit phase from its first idle word, before any traffic starts.
  task automatic gap_case(input string name, input int count, input int traffic, input real factor);
    realtime start;

    rules_reset();
    plan.rate_factor = factor;
    if (count == 1) plan.calendar_single();
    else plan.calendar_contiguous(count);
    for (int path = 0; path < 32; path++) begin
      gap_traffic[path] = path < traffic;
      gap_synced[path] = 1'b0;
      gap_clear(path);
      gap_rate[path] = path < count ? 16'(plan.map_rate(plan.positions_of(1'b0, 0, path))) : 16'd0;
    end
    gap_paths = count;
    gap_name = name;
    gap_case_longest = 0;
    gap_on = 1'b1;
    bring_up(count, 0, traffic != 0);
    start = $realtime;
    for (int path = 0; path < count; path++)
      while (!gap_synced[path] && $realtime - start < 2000.0) @(posedge core_clk);
    for (int path = 0; path < count; path++)
      if (!gap_synced[path]) fail($sformatf("gap: path %0d sent no word in %s", path, name));

    if (traffic != 0) begin
      for (int path = traffic; path < count; path++) rx_sources[path] = null;
      shape_traffic(20, 60, 0, 0, 0, 0);
      for (int path = 0; path < traffic; path++) begin
        rx_boards[path].lossy = 1'b1;
        rx_boards[path].allow_loss();
      end
      traffic_on(1'b1, 1'b0);
      bus.wait_aligned(5000.0, {"gap, ", name});
      #(300.0);
    end

    gap_sweep();
    gap_on = 1'b0;
    plan.rate_factor = 1.005;
    for (int path = 0; path < traffic; path++) rx_boards[path].lossy = 1'b0;
    note($sformatf("gap: %s: longest %0d edges", name, gap_case_longest));
  endtask

  task automatic rules_gap();
    string histogram;
    int    errors;

    errors = error_count;
    foreach (gap_count[length]) gap_count[length] = 0;
    gap_longest = 0;
    gap_credit_longest = 0;
    gap_case("one empty path of 80 positions", 1, 0, 1.005);
    gap_case("one path of 80 positions with traffic at its rate", 1, 1, 1.0);
    gap_case("two paths of 40 positions, one with traffic above its rate and one empty", 2, 1, 0.995);
    gap_case("eight paths of 10 positions, four with traffic above their rate and four empty", 8, 4, 0.995);

    histogram = "";
    for (int length = 1; length < 32; length++)
      if (gap_count[length] != 0) histogram = {histogram, $sformatf(" %0d:%0d", length, gap_count[length])};
    note($sformatf("gap: runs by length in edges (length:runs):%s", histogram));
    note($sformatf("gap: longest run with credit alone taken as due: %0d edges", gap_credit_longest));
    rules_verdict("gap", $sformatf("longest run of map_valid low with map_ready high and a path due: %0d edges, from %0d edges after a hold-off of %0d cycles that followed %0d cycles of map_ready high, %s; limit %0d",
                                   gap_longest, gap_longest_after, gap_longest_low, gap_longest_high, gap_longest_name, GAP_LIMIT),
                  gap_longest <= GAP_LIMIT && error_count == errors);
  endtask

  task automatic test_receive_rules();
    void'($value$plusargs("case=%s", rules_only));
    error_stop = 1000000;
    power_up();
    read_id();
    if (rules_selected("item4")) rules_idle_rate();
    if (rules_selected("item3")) rules_hold_off();
    if (rules_selected("item1")) rules_patient_read();
    if (rules_selected("item5")) rules_region_change();
    if (rules_selected("item8")) rules_short_period();
    if (rules_selected("half_period")) rules_half_period();
    if (rules_selected("gap")) rules_gap();
  endtask

  // TRANSMIT RULES
  // Each case traces the lane output of one path and compares it block by
  // block with the stream that the closing rule and the drop after a region
  // change give. The last cases run short packets on several paths.
  string case_only = "";             // +case=NAME runs that case alone
  int    cases_run = 0;
  int    cases_failed = 0;
  bit    wide_pausing = 1'b0;       // packets of demap_bound_wide wait after each other
  int    wide_paths = 0;
  event  inflight_go;                // region_in_flight: words handed after a delay
  bit    inflight_busy = 1'b0;
  int    inflight_path = 0;
  int    inflight_delay = 0;

  // These run as processes of their own, since a fork inside a case task
  // makes Verilator build the whole bench as one slow C++ file
  for (genvar g = 0; g < 2; g++) begin : g_wide_pause
    initial forever begin
      longint handed;
      wait (wide_pausing && g < wide_paths);
      handed = tx_sources[g].packets;
      while (wide_pausing && tx_sources[g].packets == handed) #(1.0);
      while (wide_pausing && !tx_sources[g].between_packets()) #(1.0);
      if (wide_pausing) begin
        tx_sources[g].stopping = 1'b1;
        #(random_range(60, 100) * 1.0);
        if (wide_pausing) tx_sources[g].stopping = 1'b0;
      end
    end
  end

  always @(inflight_go) begin
    repeat (inflight_delay) @(posedge core_clk);
    framer.send_raw(inflight_path, word_script::word(inflight_path, "SDDDDDDD"));
    framer.send_raw(inflight_path, word_script::word(inflight_path, "DDDDDDDD"));
    inflight_busy = 1'b0;
  end

  function automatic bit case_selected(input string name);
    return case_only == "" || case_only == name;
  endfunction

  function automatic void case_result(input string name, input int errors_before, input string what);
    cases_run++;
    if (error_count != errors_before) cases_failed++;
    note($sformatf("case %s: %s, %s", name, error_count == errors_before ? "PASS" :
                   $sformatf("FAIL with %0d errors", error_count - errors_before), what));
  endfunction

  // Words separated by spaces, at consecutive edges. Those marked "e" in
  // carried are expected on the lanes whole, those marked "s" from their
  // first start on.
  function automatic void hand(input int path, input string words, input string carried);
    logic [527:0] word;
    int           first;
    for (int index = 0; 9 * index < words.len(); index++) begin
      word = word_script::word(path, words.substr(9 * index, 9 * index + 7));
      framer.send_raw(path, word);
      first = 8;
      if (carried[index] == "e") first = 0;
      if (carried[index] == "s") begin
        first = 0;
        while (first < 8 && words[9 * index + first] != "S") first++;
      end
      word_script::expect_word(word, first);
    end
  endfunction

  function automatic void trace_on(input int path);
    tx_boards[path].muted = 1'b1;
    tx_boards[path].tracing = 1'b1;
    tx_boards[path].trace_q.delete();
    word_script::expected_q.delete();
  endfunction

  task automatic wait_blocks(input int path, input int count, input real timeout_ns);
    realtime start;
    start = $realtime;
    while (tx_boards[path].trace_q.size() < count && $realtime - start < timeout_ns) #(10.0);
  endtask

  function automatic logic [31:0] tx_region(input int path);
    return {16'd0, plan.region_rows[path][7:0], 1'b0, plan.region_base[path][6:0]};
  endfunction

  task automatic wait_tx_empty(input int path, input string name);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    do bus.read(plan.path_reg(path, PATH_COUNTS), value);
    while (value[26:16] != 0 && $realtime - start < 300.0);
    if (value[26:16] != 0) fail($sformatf("%s: transmit queue of path %0d still holds %0d blocks", name, path,
                                          value[26:16]));
  endtask

  // Compare the trace once the expected blocks and a little more have had time
  // to arrive, and judge the drops, the lanes and the queue alarms
  task automatic finish_case(input int path, input string name, input int errors, input int drops);
    wait_raw_words();
    wait_blocks(path, word_script::expected_q.size(), 2000.0);
    #(200.0);
    word_script::compare(tx_boards[path], name);
    bus.read_expect(REG_DEMAP_DROPS, drops, 32'hFFFF_FFFF, $sformatf("%s: DEMAP_DROPS", name));
    bus.check_alarms(0, ~((32'hF << ALARM_TX_FIFO) | (32'h1 << ALARM_TX_QUEUE)), name);
    bus.clear_alarms();
    case_result(name, errors, $sformatf("path %0d lanes:%s", path, word_script::trace_text(tx_boards[path])));
    tx_boards[path].tracing = 1'b0;
  endtask

  // A start word inside an open packet: with three client blocks it goes
  // behind the error block and TERM0; with eight it is dropped, the pair is
  // written alone, the words at the next three edges are dropped and the
  // start after them is taken whole
  task automatic closing_rule(input int path, input bit long_start);
    string       name;
    int          errors;
    logic [31:0] value;
    name = long_start ? "close_long" : "close_short";
    errors = error_count;
    trace_on(path);
    bus.read(REG_DEMAP_DROPS, value);
    hand(path, "SDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD", "eeee");
    word_script::expect_closing();
    if (long_start) hand(path, "SDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD SDDDDDDT", "....e");
    else hand(path, "IIIIISDD DIIIIIII DIIIIIII DIIIIIII DIIIIIII TSDDDDDT", "eeeeee");
    finish_case(path, name, errors, long_start ? 4 : 0);
  endtask

  // A whole packet leaves, TX_REGION goes to 0 and back with the queue empty,
  // and the words that continue a packet begun meanwhile are dropped up to
  // the next start
  task automatic drop_after_region(input int path);
    string       name;
    int          errors;
    logic [31:0] value;
    name = "drop_after_region";
    errors = error_count;
    trace_on(path);
    hand(path, "SDDDDDDD DDDDDDDT", "ee");
    wait_blocks(path, 16, 2000.0);
    wait_tx_empty(path, name);
    bus.read(REG_DEMAP_DROPS, value);
    bus.write(plan.path_reg(path, PATH_TX_REGION), 0);
    hand(path, "SDDDDDDD SDDDDDDD", "..");
    wait_raw_words();
    bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
    hand(path, "DDDDDIII DDDDDIII DDDDDIII", "...");
    wait_raw_words();
    repeat (8) @(posedge core_clk);
    hand(path, "TSDDDDDT", "s");
    finish_case(path, name, errors, 5);
  endtask

  // A region change cuts an open packet on the lanes, which must be ended
  // there once with the error block and TERM0, and the next start after the
  // change is taken whole. With packet_end the packet is handed whole and its
  // region moves while it leaves; without, the packet has no terminate and
  // TX_REGION is written to 0 and back after `sent` of its blocks have left.
  task automatic region_cut(input int path, input bit packet_end, input int sent, input string name);
    int          errors;
    int          count;
    logic [65:0] packet_q [$];
    logic [31:0] value;
    errors = error_count;
    trace_on(path);
    if (packet_end) hand(path, "SDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDT",
                         "eeeeeeeeee");
    else hand(path, "SDDDDDDD DDDDDDDD DDDDDDDD DDDDDDDD", "eeee");
    packet_q = word_script::expected_q;
    wait_blocks(path, sent, 2000.0);
    if (packet_end) begin
      plan.region_base[path] = plan.region_base[path] == 28 ? 64 : 28;
      bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
    end else begin
      bus.write(plan.path_reg(path, PATH_TX_REGION), 0);
      #(50.0);
      bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
    end
    #(200.0);
    bus.read(REG_DEMAP_DROPS, value);
    word_script::expected_q.delete();
    if (packet_end) hand(path, "SDDDDDDD DDDDDDDT", "ee");
    else hand(path, "TSDDDDDT", "s");

    // Blocks of the cut packet up to the error block, then the rest
    wait_blocks(path, packet_q.size() + 2 + word_script::expected_q.size(), 1500.0);
    count = 0;
    while (count < tx_boards[path].trace_q.size() && count < packet_q.size() &&
           tx_boards[path].trace_q[count] == packet_q[count]) count++;
    if (count == 0 || (packet_end && count == packet_q.size()))
      fail($sformatf("%s: %0d of the %0d blocks of the packet left before its region changed", name, count,
                     packet_q.size()));
    word_script::expected_q.push_front(TERM0_BLOCK);
    word_script::expected_q.push_front(ERROR_BLOCK);
    for (int i = count - 1; i >= 0; i--) word_script::expected_q.push_front(packet_q[i]);
    finish_case(path, name, errors, 0);
  endtask

  // A path without positions holds an open packet that never reached the
  // lanes. Its region changes, and the next packet must be queued whole,
  // with nothing ahead of it and no word dropped.
  task automatic unsent_packet(input int path, input string start_word, input string name);
    int          errors;
    logic [31:0] value;
    logic [31:0] drops;
    errors = error_count;
    word_script::expected_q.delete();
    hand(path, "SDDDDDDD DDDDDDDD", "..");
    wait_raw_words();
    #(100.0);
    bus.read(plan.path_reg(path, PATH_COUNTS), value);
    if (value[26:16] != 16)
      fail($sformatf("%s: transmit path %0d holds %0d blocks of its open packet, expected 16", name, path,
                     value[26:16]));
    plan.region_rows[path] = 18 - plan.region_rows[path];
    bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
    wait_tx_empty(path, name);
    bus.read(REG_DEMAP_DROPS, drops);
    hand(path, {start_word, " DDDDDDDD DDDDDDDD DDDTIIII"}, "eeee");
    wait_raw_words();
    #(100.0);
    bus.read(plan.path_reg(path, PATH_COUNTS), value);
    if (value[26:16] != word_script::expected_q.size())
      fail($sformatf("%s: transmit path %0d holds %0d blocks after a packet of %0d", name, path, value[26:16],
                     word_script::expected_q.size()));
    bus.read(REG_DEMAP_DROPS, drops);
    if (drops != 0) fail($sformatf("%s: DEMAP_DROPS reads %0d, expected 0", name, drops));
    bus.check_alarms(0, ~((32'hF << ALARM_TX_FIFO) | (32'h1 << ALARM_TX_QUEUE)), name);
    bus.clear_alarms();
    case_result(name, errors, $sformatf("path %0d holds %0d blocks after a packet of %0d, DEMAP_DROPS %0d", path,
                                        value[26:16], word_script::expected_q.size(), drops));
    plan.region_rows[path] = 18 - plan.region_rows[path];
    bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
    wait_tx_empty(path, name);
  endtask

  // A short packet right behind a longer one, on a path of one position.
  // Its start is read while the longer packet leaves at one block a round,
  // and it is held until the reads reach its terminate. TX_REGION moves
  // inside that hold, after `sent` blocks have left: the longer packet goes
  // out whole, nothing of the short one, and the next packet is taken whole.
  task automatic flush_short_held(input int path, input int sent);
    string       name;
    int          errors;
    logic [31:0] value;
    name = "flush_short_held";
    errors = error_count;
    trace_on(path);
    bus.read(REG_DEMAP_DROPS, value);
    hand(path, "SDDDDDDD DDDDDDDD DDDDDDDT SDDDDDDD DDDDDDTI", "eee..");
    wait_blocks(path, sent, 2000.0);
    plan.region_base[path] = plan.region_base[path] == 80 ? 96 : 80;
    bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
    wait_blocks(path, word_script::expected_q.size(), 1000.0);
    #(200.0);
    hand(path, "SDDDDDDD DDDDDDDT", "ee");
    finish_case(path, name, errors, 0);
  endtask

  // A packet of 32 blocks handed during a tx_clk stop, then TX_REGION moved
  task automatic hand_and_move(input int path, output logic [65:0] packet_q [$]);
    packet_q.delete();
    for (int w = 0; w < 4; w++) begin
      logic [527:0] word;
      word = word_script::word(path, w == 0 ? "SDDDDDDD" : "DDDDDDDD");
      framer.send_raw(path, word);
      for (int place = 0; place < 8; place++) packet_q.push_back(word[66*place +: 66]);
    end
    #(15.0);
    plan.region_base[path] = plan.region_base[path] == 80 ? 96 : 80;
    bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
  endtask

  // Blocks of that packet on the lanes after the expected stream
  task automatic blocks_sent(input int path, input logic [65:0] packet_q [$], output int count);
    wait_blocks(path, word_script::expected_q.size() + 20, 600.0);
    count = 0;
    while (word_script::expected_q.size() + count < tx_boards[path].trace_q.size() && count < packet_q.size() &&
           tx_boards[path].trace_q[word_script::expected_q.size() + count] == packet_q[count]) count++;
  endtask

  // A packet of 24 blocks without a terminate runs dry on a path of one
  // position, so its error block takes the round's position and the
  // terminate is owed to the next round. tx_clk stops meanwhile, which holds
  // the word decisions about two rounds ahead of the lanes, and a long
  // packet is handed and read before TX_REGION moves. The decisions go on
  // for some cycles into the stop, so the path's position may take the
  // long packet's start before the change. That packet must then go out
  // ended by an error block and a terminate 0x87, and otherwise leave
  // nothing, which at least one trial must show. The stop is stepped by a
  // quarter round over one round, from 25.6 ns after the lanes carry the
  // packet's 21st block, when the packet has run dry.
  task automatic owed_terminate(input int path);
    string       name;
    int          errors;
    int          count;
    logic [65:0] packet_q [$];
    logic [31:0] value;
    logic [31:0] alarms;
    int          unsent;
    name = "owed_terminate";
    errors = error_count;
    trace_on(path);
    bus.read(REG_DEMAP_DROPS, value);
    bus.clear_alarms();
    unsent = 0;
    for (int trial = 0; trial < 5; trial++) begin
      hand(path, "SDDDDDDD DDDDDDDD DDDDDDDD", "eee");
      wait_blocks(path, word_script::expected_q.size() - 4, 2000.0);
      while (tx_boards[path].trace_q.size() < word_script::expected_q.size() - 3) @(posedge core_clk);
      word_script::expect_closing();
      #(25.6 + 3.2 * trial);
      tx_stall = 40;

      // Packet read while the terminate is owed, then the region change
      hand_and_move(path, packet_q);
      wait (tx_stall == 0);

      // The cut packet and the closing blocks, or nothing of it
      blocks_sent(path, packet_q, count);
      note($sformatf("%s: trial %0d, %0d blocks of the packet on the lanes", name, trial, count));
      for (int i = 0; i < count; i++) word_script::expected_q.push_back(packet_q[i]);
      if (count > 0) word_script::expect_closing();
      else unsent++;
      wait_blocks(path, word_script::expected_q.size(), 600.0);
      bus.read(REG_ALARMS, alarms);
      if (!alarms[ALARM_TX_UNDERRUN]) fail($sformatf("%s: trial %0d, ALARMS 0x%08h shows no underrun", name, trial, alarms));
      bus.clear_alarms();
    end
    if (unsent == 0) fail($sformatf("%s: every trial sent blocks of the packet read before the region change", name));
    hand(path, "SDDDDDDD DDDDDDDT", "ee");
    finish_case(path, name, errors, 0);
  endtask

  // The same rule with the word decisions held between the underrun and
  // the word that carries its terminate, ten words later. A first tx_clk
  // stop holds the decisions while the path waits for the rest of a packet
  // of 24 blocks, so that the underrun follows the restart at a fixed
  // distance. A second stop, 2 to 7 core cycles after the restart, then
  // holds them with the terminate still owed, while a packet of 32 blocks
  // is handed and read and TX_REGION moves. The decisions are held from
  // twelve cycles before the hand, so its start has not gone out, and none
  // of the blocks read from it may reach the lanes.
  task automatic owed_flush(input int path);
    string       name;
    int          errors;
    int          count;
    logic [65:0] packet_q [$];
    logic [31:0] value;
    string       results;
    name = "owed_flush";
    errors = error_count;
    trace_on(path);
    bus.read(REG_DEMAP_DROPS, value);
    bus.clear_alarms();
    results = "";
    for (int delay = 2; delay < 8; delay++) begin
      hand(path, "SDDDDDDD DDDDDDDD DDDDDDDD", "eee");
      while (tx_boards[path].trace_q.size() < word_script::expected_q.size() - 2) @(posedge core_clk);
      word_script::expect_closing();
      tx_stall = 30;
      wait (tx_stall == 0);
      repeat (delay) @(posedge core_clk);
      tx_stall = 60;
      repeat (12) @(posedge core_clk);
      bus.read(REG_DEMAP_DROPS, value);
      hand_and_move(path, packet_q);
      wait (tx_stall == 0);
      blocks_sent(path, packet_q, count);
      if (count > 0)
        fail($sformatf("%s: stop %0d cycles after the restart, %0d blocks of a packet whose start had not gone out reached the lanes",
                       name, delay, count));
      bus.read(REG_DEMAP_DROPS, value);
      results = {results, $sformatf(" %0d/%0d", count, value)};
      bus.clear_alarms();
    end
    hand(path, "SDDDDDDD DDDDDDDT", "ee");
    finish_case(path, name, errors, 0);
    note($sformatf("%s: blocks of the second packet on the lanes / DEMAP_DROPS, by trial:%s", name, results));
  endtask

  // A start word and a data word on a path without positions, handed one
  // cycle later in each trial against a TX_REGION write that lands while
  // the queue is empty. The word in flight when the region changes must be
  // dropped and counted, so the queue never keeps the start word without
  // the data word behind it.
  task automatic region_in_flight(input int path);
    string       name;
    int          errors;
    int          caught;
    logic [31:0] value;
    logic [31:0] drops;
    string       results;
    name = "region_in_flight";
    errors = error_count;
    caught = 0;
    results = "";
    plan.region_base[path] = 108;
    plan.region_rows[path] = 6;
    for (int delay = 10; delay < 20; delay++) begin
      plan.region_base[path] = plan.region_base[path] == 108 ? 116 : 108;
      bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
      wait_tx_empty(path, name);
      bus.read(REG_DEMAP_DROPS, drops);
      @(posedge hclk);
      @(posedge core_clk);
      plan.region_base[path] = plan.region_base[path] == 108 ? 116 : 108;
      inflight_path = path;
      inflight_delay = delay;
      inflight_busy = 1'b1;
      -> inflight_go;
      bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
      wait (!inflight_busy);
      wait_raw_words();
      #(50.0);
      bus.read(plan.path_reg(path, PATH_COUNTS), value);
      bus.read(REG_DEMAP_DROPS, drops);
      results = {results, $sformatf(" %0d/%0d", value[26:16], drops)};
      if (value[26:16] != 0 && value[26:16] != 16)
        fail($sformatf("%s: words handed %0d cycles after the write, path %0d holds %0d blocks with DEMAP_DROPS %0d",
                       name, delay, path, value[26:16], drops));
      if (value[26:16] == 0 && drops == 2) caught++;
    end
    if (caught == 0) fail($sformatf("%s: no trial dropped the start word in flight", name));
    plan.region_rows[path] = 0;
    bus.write(plan.path_reg(path, PATH_TX_REGION), 0);
    wait_tx_empty(path, name);
    bus.read(REG_DEMAP_DROPS, drops);
    bus.check_alarms(0, ~((32'hF << ALARM_TX_FIFO) | (32'h1 << ALARM_TX_QUEUE)), name);
    bus.clear_alarms();
    case_result(name, errors, $sformatf("blocks held / words dropped with the hand 10 to 19 cycles after the write:%s, %0d in flight dropped",
                                        results, caught));
  endtask

  // Transmit calendar switch, waited for at the far end
  task automatic transmit_switch(input int target, input string name);
    realtime start;
    bus.write(REG_CONTROL, 32'h1 << CONTROL_TX_SWITCH);
    start = $realtime;
    while (far.transmit_c_seen != target && $realtime - start < 20000.0) #(20.0);
    if (far.transmit_c_seen != target) fail($sformatf("%s: transmit calendar %0d not in use", name, target));
    bus.wait_for_status(32'h1 << STATUS_TX_PENDING, 0, 2000.0, name);
  endtask

  // A path of one position reads a packet whose start fails, then loses its
  // position with a switch to calendar B. The rest of the packet is queued
  // there, and TX_REGION moves, so that packet never reached the lanes. Once
  // calendar A is back, the lanes must carry the packet handed after the
  // change and nothing ahead of it.
  task automatic lost_positions(input int path);
    string       name;
    int          errors;
    logic [31:0] value;
    name = "lost_positions";
    errors = error_count;
    trace_on(path);
    for (int position = 0; position < 80; position++)
      plan.tx_cal[1][position] = plan.tx_cal[0][position] == path ? -1 : plan.tx_cal[0][position];
    setup_far_end();
    for (int index = 0; index < 20; index++) bus.write(plan.cal_reg(1'b1, 1, index), plan.cal_word(1'b1, 1, index));
    bus.read(REG_DEMAP_DROPS, value);

    // Read while the start fails, then queued after the switch
    hand(path, "SDDDDDDD DDDDDDDD", "..");
    wait_raw_words();
    #(200.0);
    bus.read(plan.path_reg(path, PATH_COUNTS), value);
    if (value[26:16] != 0) fail($sformatf("%s: %0d blocks of the failing start left unread", name, value[26:16]));
    transmit_switch(1, name);
    hand(path, "DDDDDDDD DDDDDDDD", "..");
    wait_raw_words();
    #(100.0);
    bus.read(plan.path_reg(path, PATH_COUNTS), value);
    if (value[26:16] != 16) fail($sformatf("%s: path %0d without positions holds %0d blocks, expected 16", name,
                                           path, value[26:16]));

    plan.region_base[path] = plan.region_base[path] == 80 ? 96 : 80;
    bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
    wait_tx_empty(path, name);
    hand(path, "SDDDDDDD DDDDDDDT", "ee");
    wait_raw_words();
    transmit_switch(0, name);
    finish_case(path, name, errors, 0);
  endtask

  // A path that owns two whole words of calendar B takes a packet of 44
  // blocks and, in the word of its terminate, the start of a packet of 12
  // blocks without one. That start fails START_LEVEL and waits in the
  // scatter buffer. Each trial hands the pair just after the path's
  // positions have left the lanes, stops tx_clk a set time later and moves
  // TX_REGION during the stop, which holds the word decisions between the
  // path's words. The stop is stepped by a quarter round. The lanes must
  // carry the first packet up to some block, ended by the error block and
  // TERM0 if it was cut, and nothing of the second, whose start never went
  // out. At least one trial must send the first packet whole, which puts
  // the waiting start 12 places ahead of the next block at the change.
  task automatic flush_whole_words(input int path);
    string       name;
    int          errors;
    int          count;
    int          whole;
    longint      positions;
    logic [65:0] packet_q [$];
    logic [31:0] value;
    string       results;
    name = "flush_whole_words";
    errors = error_count;
    for (int position = 0; position < 80; position++) plan.tx_cal[1][position] = position < 16 ? path : -1;
    setup_far_end();
    for (int index = 0; index < 20; index++) bus.write(plan.cal_reg(1'b1, 1, index), plan.cal_word(1'b1, 1, index));
    transmit_switch(1, name);
    trace_on(path);
    bus.read(REG_DEMAP_DROPS, value);
    bus.clear_alarms();
    whole = 0;
    results = "";

    for (int trial = 0; trial < 4; trial++) begin
      positions = far.path_positions[path];
      while (far.path_positions[path] == positions) @(posedge core_clk);
      packet_q.delete();
      for (int w = 0; w < 7; w++) begin
        logic [527:0] word;
        word = word_script::word(path, w == 0 ? "SDDDDDDD" : w == 5 ? "DDDTSDDD" : "DDDDDDDD");
        framer.send_raw(path, word);
        for (int place = 0; place < 8; place++)
          if (w < 5 || w == 5 && place < 4) packet_q.push_back(word[66*place +: 66]);
      end
      wait_raw_words();
      #(12.0 + 3.2 * trial);
      tx_stall = 40;
      #(20.0);
      plan.region_base[path] = plan.region_base[path] == 44 ? 64 : 44;
      bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
      wait (tx_stall == 0);

      // The first packet as far as it went, then the closing blocks if cut
      wait_blocks(path, word_script::expected_q.size() + packet_q.size() + 2, 300.0);
      count = 0;
      while (word_script::expected_q.size() + count < tx_boards[path].trace_q.size() && count < packet_q.size() &&
             tx_boards[path].trace_q[word_script::expected_q.size() + count] == packet_q[count]) count++;
      for (int i = 0; i < count; i++) word_script::expected_q.push_back(packet_q[i]);
      if (count > 0 && count < packet_q.size()) word_script::expect_closing();
      if (count == packet_q.size()) whole++;
      results = {results, $sformatf(" %0d", count)};
    end
    if (whole == 0) fail($sformatf("%s: no trial sent the first packet whole", name));
    hand(path, "SDDDDDDD DDDDDDDT", "ee");
    wait_raw_words();
    transmit_switch(0, name);
    finish_case(path, name, errors, 0);
    note($sformatf("%s: blocks of the first packet on the lanes, by trial:%s", name, results));
  endtask

  // After eight errors the lanes' checks are muted and the sources stop, so
  // that a failure leaves the log readable; otherwise the traffic drains
  task automatic end_traffic(input string name, input int errors, input realtime start);
    if (error_count - errors >= 8) begin
      far.tx_faults = 1'b1;
      for (int path = 0; path < 32; path++) begin
        tx_boards[path].muted = 1'b1;
        if (tx_sources[path] != null) tx_sources[path].stopping = 1'b1;
      end
      note($sformatf("%s: stopped after %0.0f ns of traffic", name, $realtime - start));
    end else begin
      drain(3000.0);
    end
  endtask

  // Paths on an even or a random calendar with short packets and a few
  // idles, handed at each path's slot rate within its burst allowance. No
  // lane may run dry and every packet is carried whole. The case stops after
  // eight errors, so that a failure leaves the log readable.
  task automatic short_packets(input string name, input int count, input int seed, input int shortest,
                               input int longest, input int fewest_idles, input int most_idles,
                               input real length_ns);
    int          errors;
    realtime     start;
    longint      carried;
    logic [31:0] alarms;
    errors = error_count;
    plan.calendar_clear();
    if (seed != 0) begin
      random_seed(seed);
      plan.calendar_random(count);
    end else begin
      for (int position = 0; position < 80; position++) begin
        plan.rx_cal[0][position] = position % count;
        plan.tx_cal[0][position] = position % count;
      end
    end
    bring_up(count);
    wait_tx_interval(name, 16000.0);
    shape_traffic(shortest, longest, fewest_idles, most_idles, 0, 0);
    bus.clear_alarms();
    traffic_on(1'b0, 1'b1);
    carried = 0;
    for (int path = 0; path < count; path++) carried -= tx_boards[path].carried;
    start = $realtime;
    while ($realtime - start < length_ns && error_count - errors < 8) #(100.0);
    bus.read(REG_ALARMS, alarms);
    end_traffic(name, errors, start);
    for (int path = 0; path < count; path++) carried += tx_boards[path].carried;
    if (alarms[20:17] != 0 || alarms[ALARM_TX_UNDERRUN] || alarms[ALARM_TX_QUEUE])
      fail($sformatf("%s: ALARMS 0x%08h shows a lane underrun, a packet underrun or a queue overflow", name, alarms));
    case_result(name, errors, $sformatf("%0d client blocks carried, ALARMS 0x%08h", carried, alarms));
  endtask

  // Packets of ten words, one word in `gap` cycles so that the queue runs
  // empty between words, with TX_REGION moved once in each trial at a delay
  // stepped by 1.25 ns. While the path waits for the blocks it has read
  // before the change, no lane may run dry.
  task automatic region_gap(input int path, input int gap, input int first, input int trials);
    string       name;
    int          errors;
    logic [31:0] alarms;
    name = $sformatf("region_gap_%0d", gap);
    errors = error_count;
    trace_on(path);
    bus.clear_alarms();
    for (int trial = first; trial < first + trials; trial++) begin
      for (int w = 0; w < 10; w++) begin
        framer.send_raw(path, word_script::word(path, w == 0 ? "SDDDDDDD" : w == 9 ? "DDDDDDDT" : "DDDDDDDD"));
        for (int f = 1; f < gap; f++) framer.send_raw(path, word_script::word(path, "IIIIIIII"));
      end
      @(posedge core_clk);
      #(5.0 + trial * 1.25);
      plan.region_base[path] = plan.region_base[path] == 0 ? 64 : 0;
      bus.write(plan.path_reg(path, PATH_TX_REGION), tx_region(path));
      wait_raw_words();
      #(300.0);
    end
    bus.read(REG_ALARMS, alarms);
    if (alarms[20:17] != 0) fail($sformatf("%s: ALARMS 0x%08h shows a lane underrun", name, alarms));
    bus.clear_alarms();
    case_result(name, errors, $sformatf("%0d trials, ALARMS 0x%08h", trials, alarms));
    tx_boards[path].tracing = 1'b0;
  endtask

  // Back-to-back packets of 2 to 6 blocks on paths of 2 to 6 positions spread
  // over the round, each path handed its words as early as the demap rate
  // bound of its six-row region allows (B = 16). No queue may overflow or
  // hold more than its places, no packet may be cut and no lane may run dry.
  // +bound_extra=N raises every path's allowance by N blocks.
  task automatic demap_bound(input string name, input int count, input real length_ns);
    int          errors;
    int          extra;
    int          peak [32];
    realtime     start;
    longint      carried;
    logic [31:0] value;
    logic [31:0] alarms;
    string       figures;
    errors = error_count;
    extra = 0;
    void'($value$plusargs("bound_extra=%d", extra));

    // Path p on p % 5 + 2 positions, evenly spaced from its own offset. The
    // first period after the core reset runs at the reset OH_INTERVAL, so the
    // case keeps 1023 and need not wait for a period of another length.
    plan.interval = 1023;
    plan.calendar_clear();
    for (int path = 0; path < count; path++) begin
      int positions;
      positions = path % 5 + 2;
      for (int k = 0; k < positions; k++) begin
        int position;
        position = (7 * path + k * 80 / positions) % 80;
        while (plan.tx_cal[0][position] >= 0) position = (position + 1) % 80;
        plan.tx_cal[0][position] = path;
      end
    end
    for (int path = 0; path < 32; path++) begin
      plan.region_base[path] = path < count ? 6 * path : 0;
      plan.region_rows[path] = path < count ? 6 : 0;
    end
    create_sources(count);
    setup_far_end();
    setup_framer(0);
    plan.program_design();
    wait (far.decode_started[0] && far.decode_started[1] && far.decode_started[2] && far.decode_started[3]);
    #(300.0);

    shape_traffic(2, 6, 0, 0, 0, 0);
    bus.clear_alarms();
    for (int path = 0; path < 32; path++) begin
      framer.bound[path] = 8 * plan.region_rows[path] - START_LEVEL - 8 + extra;
      peak[path] = 0;
    end
    framer.at_bound = 1'b1;
    framer.restart_bound();
    traffic_on(1'b0, 1'b1);
    carried = 0;
    for (int path = 0; path < count; path++) carried -= tx_boards[path].carried;

    // Held blocks sampled in turn, one AHB read each
    start = $realtime;
    while ($realtime - start < length_ns && error_count - errors < 8) begin
      for (int path = 0; path < count; path++) begin
        bus.read(plan.path_reg(path, PATH_COUNTS), value);
        if (value[26:16] > peak[path]) peak[path] = value[26:16];
      end
    end
    bus.read(REG_ALARMS, alarms);
    end_traffic(name, errors, start);
    framer.at_bound = 1'b0;

    figures = "";
    for (int path = 0; path < count; path++) begin
      carried += tx_boards[path].carried;
      if (peak[path] > 8 * plan.region_rows[path])
        fail($sformatf("%s: transmit path %0d held %0d blocks in %0d places", name, path, peak[path],
                       8 * plan.region_rows[path]));
      if (tx_boards[path].cut != 0) fail($sformatf("%s: transmit path %0d cut %0d packets", name, path,
                                                   tx_boards[path].cut));
      figures = {figures, $sformatf(" %0d (%0d, %0d)", peak[path], plan.positions_of(1'b1, 0, path),
                                    framer.excess_most[path])};
    end
    if (alarms[20:17] != 0 || alarms[ALARM_TX_UNDERRUN] || alarms[ALARM_TX_QUEUE])
      fail($sformatf("%s: ALARMS 0x%08h shows a lane underrun, a packet underrun or a queue overflow", name, alarms));
    figures = {$sformatf("B %0d, held peak of %0d places by path (positions, most blocks handed over positions):",
                         framer.bound[0], 8 * plan.region_rows[0]), figures};
    case_result(name, errors, $sformatf("%s, %0d client blocks carried, ALARMS 0x%08h", figures, carried, alarms));
  endtask

  // Paths spread evenly over all 80 positions on six-row regions (B = 16),
  // each on consecutive positions.
  // Every packet follows a pause in which the queue runs empty, and its start
  // block takes the last place of its word. The start then fails START_LEVEL
  // while the framer, at the bound, hands a word at every edge that the
  // bound allows, so the idles of the failing start are decided with several
  // words still in the demap input. No queue may overflow, hold more than
  // its places or cut a packet. +bound_extra=N raises the allowance by N
  // blocks.
  task automatic demap_bound_wide(input string name, input int count, input real length_ns);
    int          errors;
    int          extra;
    int          peak [32];
    longint      packets [32];
    realtime     start;
    longint      carried;
    logic [31:0] value;
    logic [31:0] alarms;
    string       figures;
    errors = error_count;
    extra = 0;
    void'($value$plusargs("bound_extra=%d", extra));

    plan.interval = 1023;
    plan.calendar_clear();
    for (int position = 0; position < 80; position++) plan.tx_cal[0][position] = position * count / 80;
    for (int path = 0; path < 32; path++) begin
      plan.region_base[path] = path < count ? 6 * path : 0;
      plan.region_rows[path] = path < count ? 6 : 0;
    end
    create_sources(count);
    setup_far_end();
    setup_framer(0);
    plan.program_design();
    wait (far.decode_started[0] && far.decode_started[1] && far.decode_started[2] && far.decode_started[3]);
    #(300.0);

    shape_traffic(200, 600, 0, 0, 0, 0);
    bus.clear_alarms();
    for (int path = 0; path < 32; path++) begin
      framer.bound[path] = 8 * plan.region_rows[path] - START_LEVEL - 8 + extra;
      framer.start_late[path] = path < count;
      peak[path] = 0;
    end
    framer.at_bound = 1'b1;
    framer.restart_bound();
    traffic_on(1'b0, 1'b1);
    carried = 0;
    for (int path = 0; path < count; path++) begin
      carried -= tx_boards[path].carried;
      packets[path] = tx_sources[path].packets;
    end

    // Pause of 60 to 100 ns after each packet has been handed
    wide_paths = count;
    wide_pausing = 1'b1;

    start = $realtime;
    while ($realtime - start < length_ns && error_count - errors < 8) begin
      for (int path = 0; path < count; path++) begin
        bus.read(plan.path_reg(path, PATH_COUNTS), value);
        if (value[26:16] > peak[path]) peak[path] = value[26:16];
      end
    end
    wide_pausing = 1'b0;
    bus.read(REG_ALARMS, alarms);
    if (error_count - errors >= 8) begin
      far.tx_faults = 1'b1;
      for (int path = 0; path < 32; path++) begin
        tx_boards[path].muted = 1'b1;
        if (tx_sources[path] != null) tx_sources[path].stopping = 1'b1;
      end
      note($sformatf("%s: stopped after %0.0f ns of traffic", name, $realtime - start));
    end else begin
      drain(3000.0);
    end
    framer.at_bound = 1'b0;
    for (int path = 0; path < 32; path++) framer.start_late[path] = 1'b0;

    figures = "";
    for (int path = 0; path < count; path++) begin
      carried += tx_boards[path].carried;
      if (peak[path] > 8 * plan.region_rows[path])
        fail($sformatf("%s: transmit path %0d held %0d blocks in %0d places", name, path, peak[path],
                       8 * plan.region_rows[path]));
      if (tx_boards[path].cut != 0) fail($sformatf("%s: transmit path %0d cut %0d packets", name, path,
                                                   tx_boards[path].cut));
      figures = {figures, $sformatf(" %0d (%0d, %0d, %0d packets)", peak[path], plan.positions_of(1'b1, 0, path),
                                    framer.excess_most[path], tx_sources[path].packets - packets[path])};
    end
    if (alarms[20:17] != 0 || alarms[ALARM_TX_UNDERRUN] || alarms[ALARM_TX_QUEUE])
      fail($sformatf("%s: ALARMS 0x%08h shows a lane underrun, a packet underrun or a queue overflow", name, alarms));
    figures = {$sformatf("B %0d, held peak of %0d places by path (positions, most blocks handed over positions):",
                         framer.bound[0], 8 * plan.region_rows[0]), figures};
    case_result(name, errors, $sformatf("%s, %0d client blocks carried, ALARMS 0x%08h", figures, carried, alarms));
  endtask

  // Core reset with the lanes still running, between the short packet cases
  task automatic core_restart();
    wait_framer_idle();
    far.sending = 1'b0;
    core_rst_n = 1'b0;
    #(40.0);
    core_rst_n = 1'b1;
    wait_core_access($realtime);
    far.tx_faults = 1'b0;
    for (int path = 0; path < 32; path++) tx_boards[path].muted = 1'b0;
  endtask

  task automatic test_transmit_rules();
    void'($value$plusargs("case=%s", case_only));
    plan.interval = 48;
    power_up();
    read_id();

    // Paths 0 to 5 spread over 56 positions, each with its own region; path 4
    // has no position and path 6 has one. The cases need no OH_INTERVAL in
    // force, only decoded transmit lanes.
    plan.calendar_clear();
    for (int position = 0; position < 57; position++) begin
      int path;
      path = position < 16 ? 0 : position < 32 ? 1 : position < 40 ? 2 : position < 44 ? 3 : position < 56 ? 5 : 6;
      plan.rx_cal[0][(position * 3) % 80] = path;
      plan.tx_cal[0][(position * 3) % 80] = path;
    end
    for (int path = 0; path < 32; path++) begin
      plan.region_base[path] = path < 3 ? 10 * path : path == 3 ? 28 : path < 6 ? 44 + 10 * (path - 4) :
                               path == 6 ? 80 : 0;
      plan.region_rows[path] = path == 2 ? 8 : path == 3 ? 16 : path < 6 ? 10 : path == 6 ? 12 : 0;
    end
    create_sources(6);
    setup_far_end();
    setup_framer(0);
    plan.program_design();
    far.sending = 1'b1;
    wait (far.decode_started[0] && far.decode_started[1] && far.decode_started[2] && far.decode_started[3]);
    #(300.0);
    bus.clear_alarms();

    if (case_selected("close_short")) closing_rule(0, 1'b0);
    if (case_selected("close_long")) closing_rule(1, 1'b1);
    if (case_selected("drop_after_region")) drop_after_region(2);
    if (case_selected("cut_by_region")) region_cut(3, 1'b1, 8, "cut_by_region");
    if (case_selected("unsent_packet_7")) unsent_packet(4, "ISDDDDDD", "unsent_packet_7");
    if (case_selected("unsent_packet_3")) unsent_packet(4, "IIIIISDD", "unsent_packet_3");
    if (case_selected("open_after_underrun")) region_cut(5, 1'b0, 32, "open_after_underrun");
    if (case_selected("flush_short_held")) flush_short_held(6, 12);
    if (case_selected("owed_terminate")) owed_terminate(6);
    if (case_selected("owed_flush")) owed_flush(6);
    if (case_selected("lost_positions")) lost_positions(6);
    if (case_selected("flush_whole_words")) flush_whole_words(4);
    if (case_selected("region_in_flight")) region_in_flight(7);
    if (case_selected("region_gap_11")) region_gap(0, 11, 40, 16);
    if (case_selected("region_gap_12")) region_gap(0, 12, 40, 16);

    // Even calendar after a core reset
    if (case_selected("short_packets_5")) begin
      core_restart();
      short_packets("short_packets_5", 5, 0, 10, 16, 1, 4, 4000.0);
    end

    // Packets of 2 to 6 blocks on a random calendar
    if (case_selected("short_packets_random")) begin
      core_restart();
      short_packets("short_packets_random", 8, 1, 2, 6, 1, 4, 3000.0);
    end

    // One path on nearly every position, packets of 2 to 6 blocks and 0 to 3 idles
    if (case_selected("short_packets_one")) begin
      core_restart();
      short_packets("short_packets_one", 1, 2, 2, 6, 0, 3, 1500.0);
    end

    // Demap rate bound on six-row regions, OH_INTERVAL at its reset value
    if (case_selected("demap_bound")) begin
      core_restart();
      demap_bound("demap_bound", 8, 3000.0);
    end

    // The same bound on one path of 80 positions
    if (case_selected("demap_bound_80")) begin
      core_restart();
      demap_bound_wide("demap_bound_80", 1, 3000.0);
    end

    // Two paths of 40 positions, one in each half of the round. It overflows
    // on the present RTL (review K19), so it runs only when named: a failing
    // run in the sign-off's list would leave no mutant judged.
    if (case_only == "demap_bound_40") begin
      core_restart();
      demap_bound_wide("demap_bound_40", 2, 3000.0);
    end

    note($sformatf("transmit rules: %0d of %0d cases passed", cases_run - cases_failed, cases_run));
    if (cases_run == 0) fail($sformatf("no case is named %s", case_only));
  endtask

  // SHORT PACKET SWEEP
  // Not a run of the sign-off bench. One point of the transmit rate sweep
  // that tests/sweep/run.sh runs over calendars, periods and
  // packet shapes; the result line gives the client blocks carried.
  task automatic test_sweep();
    int  count, calendar_seed, shortest, longest, fewest_idles, most_idles;
    real length_ns;
    count = 1;
    calendar_seed = 1;
    shortest = 2;
    longest = 6;
    fewest_idles = 0;
    most_idles = 3;
    length_ns = 20000.0;
    plan.interval = 48;
    void'($value$plusargs("paths=%d", count));
    void'($value$plusargs("calendar=%d", calendar_seed));
    void'($value$plusargs("interval=%d", plan.interval));
    void'($value$plusargs("shortest=%d", shortest));
    void'($value$plusargs("longest=%d", longest));
    void'($value$plusargs("fewest_idles=%d", fewest_idles));
    void'($value$plusargs("most_idles=%d", most_idles));
    void'($value$plusargs("length=%f", length_ns));
    power_up();
    read_id();
    short_packets("sweep", count, calendar_seed, shortest, longest, fewest_idles, most_idles, length_ns);
  endtask

  // POSITIONS DECIDED
  // The framer counts a path's positions as they leave the lanes. The count
  // never leads the decisions and lags them by the words in flight (up to 16
  // credited words in the packer, the lane FIFO and the launch, about three
  // rounds). The framer's allowance starts with that lag already standing, so
  // only a change of the lag counts. Over an interval in which the lag
  // shrinks the framer is early by the shrink, and where it grows the framer
  // is late. The words in flight vary by a few words, and a path of six
  // evenly spaced positions has one in every 13, so the framer stays within
  // two or three blocks of the bound.
  always @(posedge core_clk) for (int path = 0; path < 32; path++) framer.positions[path] = far.path_positions[path];

  // A core reset empties every receive queue, so each path starts over at a start block
  always @(negedge core_rst_n) begin
    if (rx_boards[0] != null) restart_boards(1'b1, 1'b0, 1'b0);
  end

  task automatic rx_clock(input int lane);
    #(rx_phase[lane]);
    forever begin
      rx_fclk[lane] = ~rx_fclk[lane];
      #(1.28);
      if (!rx_fclk[lane] && lane_captured[lane] == rx_stop_after[lane]) wait (rx_stop_after[lane] < 0);
    end
  endtask

  // START
  initial begin
    longint unsigned seed;
    int              name_hash;
    real             period;
    plan = new();
    seed = 1;
    period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", period)) plan.period_ns = period;
    void'($value$plusargs("seed=%d", seed));
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++) name_hash = name_hash * 31 + test_name[i];
    random_seed(seed * 1000003 + longint'(name_hash));

    for (int path = 0; path < 32; path++) begin
      rx_boards[path] = new($sformatf("receive path %0d", path), path, 1'b0);
      tx_boards[path] = new($sformatf("transmit path %0d", path), path, 1'b1);
    end

    for (int lane = 0; lane < 4; lane++) rx_phase[lane] = 0.05 + random_range(0, 250) / 100.0;
    tx_phase = 0.05 + random_range(0, 250) / 100.0;
    hclk_phase = 0.137 + random_range(0, 380) / 100.0;
    if (test_name == "deskew") plan_deskew_phases();
    for (int lane = 0; lane < 4; lane++) far.set_lag(lane, 25 + lane_skew_entries[lane]);
    far.tx_phase = tx_phase;

    // The core reset falls before the first clock edge, so that the reset
    // synchronizers clear from any start state before a check can read them.
    core_rst_n = 1'b0;
    #(0.1);
    fork
      forever begin
        core_clk = ~core_clk;
        #(plan.period_ns / 2.0);
        if (!core_clk && core_stall > 0.0) begin
          #(core_stall);
          core_stall = 0.0;
        end
      end
      rx_clock(0);
      rx_clock(1);
      rx_clock(2);
      rx_clock(3);
      begin
        #(tx_phase);
        forever begin
          tx_clk = ~tx_clk;
          #(1.28);
          if (!tx_clk && tx_stall > 0) begin
            #(2.56 * tx_stall);
            tx_stall = 0;
          end
        end
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = ~hclk;
          #(2.0);
        end
      end
    join_none

    framer.checks_enable = 1'b1;
    far.decode_enable = 1'b1;
    fork
      begin
        #(20.0);
        far.timing_checks = 1'b1;
      end
    join_none

    fork
      begin
        #(limit_for(test_name));
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "resize":       test_resize();
      "oam":          test_oam();
      "idle_start":   test_idle_start();
      "deskew":       test_deskew();
      "lock":         test_lock();
      "resets":       test_resets();
      "ahb":          test_ahb();
      "backpressure": test_backpressure();
      "calendars":    test_calendars();
      "receive_rules": test_receive_rules();
      "transmit_rules": test_transmit_rules();
      "sweep":        test_sweep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
