`timescale 1ns/1ps
module bursa_far_end (
  input  logic [3:0]        rx_fclk,
  output logic [3:0][263:0] rx_data,
  input  logic              tx_clk,
  input  logic              tx_rst_n,
  input  logic              core_rst_n,
  input  logic [3:0]        tx_fclk,
  input  logic [3:0][263:0] tx_data
);
  import bursa_pkg::*;
  import bursa_tb_pkg::*;

  // CONFIGURATION
  int         paths = 16;
  int         interval = 8;                // rounds per period sent to us
  int         tx_interval = 1023;          // rounds per period expected from us
  int         tx_interval_old = -1;        // also accepted while the lanes are not locked to tx_interval
  logic [5:0] rx_calendar [2][80];         // {enable, path} per position, what we send
  logic [5:0] tx_calendar [2][80];         // what the design is programmed to send
  real        tx_phase = 0.0;              // time of a tx_clk rising edge
  bit         timing_checks = 1'b0;
  bit         decode_enable = 1'b0;
  bit         sending = 1'b0;              // lanes carry the stream, else only data blocks
  bit         tx_faults = 1'b0;            // transmitted overheads may fail their check

  // SENDING STATE
  int         block_index = 0;             // 0 is the overhead place of the period
  int         period_interval = 8;
  longint     entry_count = 0;
  longint     start_entries [$];           // entries that hold an overhead, latest last
  longint     period_count = 0;
  bit         cal_select = 1'b0;           // C of the period being built
  bit         request = 1'b0;              // we ask the design's receive side to switch
  bit         accept_enable = 1'b1;        // we answer the design's requests
  bit         switch_pending = 1'b0;
  bit         unexpected_switch = 1'b0;
  bit         switch_in_period = 1'b0;
  bit         period_cr = 1'b0;
  bit         period_ca = 1'b0;
  logic [3:0] switch_error_lanes = '0;     // overheads to fail in our next switch period
  int         switch_idle_position = -1;   // position sent as an idle in that period
  int         ca_hold = 0;                 // periods of CA = 1 after CR = 0 is seen
  int         ca_hold_left = 0;
  int         ca_force = -1;               // CA sent in every period when 0 or 1
  bit         ca_zero_sent = 1'b0;         // since the design's last switch
  bit         ca_fresh = 1'b0;             // CA = 1 sent after that CA = 0
  longint     switches = 0;
  longint     transmit_switches = 0;
  int         oh_bad [4] = '{0, 0, 0, 0};        // periods with a wrong check byte
  int         oh_reserved [4] = '{0, 0, 0, 0};   // periods with a reserved bit set
  int         oh_missing [4] = '{0, 0, 0, 0};    // periods with no overhead block
  int         oh_flip [4] = '{0, 0, 0, 0};       // periods announcing the other calendar
  int         bad_sync [4] = '{0, 0, 0, 0};      // client data blocks to send with a bad sync header
  int         fake_overhead [4] = '{0, 0, 0, 0}; // overhead blocks to send at calendar positions
  longint     bad_sync_sent = 0;
  longint     errored_overheads = 0;

  typedef struct packed {
    logic [263:0] data;
    longint       index;
  } lane_entry_t;

  lane_entry_t lane_q [4][$];
  longint      on_pins [4] = '{-1, -1, -1, -1};
  int          lane_lag [4] = '{0, 0, 0, 0};

  // DECODER STATE
  typedef struct packed {
    longint      period;
    int          count;
    logic [2:0]  flags;
    logic [65:0] block;
  } tx_item_t;

  tx_item_t   tx_q [4][$];
  bit         decode_started [4] = '{0, 0, 0, 0};
  bit         spacing_locked [4] = '{0, 0, 0, 0};
  longint     decode_period [4] = '{0, 0, 0, 0};
  int         decode_count [4] = '{0, 0, 0, 0};
  logic [2:0] decode_flags [4];
  int         reset_samples [4] = '{0, 0, 0, 0};
  bit         lanes_out_of_step = 1'b0;
  bit         transmit_c_known = 1'b0;
  bit         transmit_c_seen = 1'b0;
  bit         transmit_cr_seen = 1'b0;
  bit         transmit_ca_seen = 1'b0;
  longint     tx_periods_seen = 0;
  longint     ca_periods_seen = 0;
  longint     cr_periods_seen = 0;
  longint     tx_client_blocks = 0;
  longint     tx_positions_seen = 0;
  longint     path_positions [32];         // positions of each path that have left the lanes
  int         first_overhead_count [4] = '{0, 0, 0, 0};

  initial begin
    for (int lane = 0; lane < 4; lane++) rx_data[lane] = {4{noise_block()}};
    for (int path = 0; path < 32; path++) path_positions[path] = 0;
    for (int select = 0; select < 2; select++) begin
      for (int position = 0; position < 80; position++) begin
        rx_calendar[select][position] = '0;
        tx_calendar[select][position] = '0;
      end
    end
  end

  // LANE DELAY
  // A lane is delayed by whole entries held in front of its queue; the rest
  // of the skew is the phase of its clock.
  function automatic void set_lag(input int lane, input int lag);
    lane_entry_t filler;
    while (lane_lag[lane] < lag) begin
      filler.data = {noise_block(), noise_block(), noise_block(), noise_block()};
      filler.index = -1;
      lane_q[lane].push_front(filler);
      lane_lag[lane]++;
    end
    while (lane_lag[lane] > lag) begin
      if (lane_q[lane].size() == 0) generate_entry();
      void'(lane_q[lane].pop_front());
      lane_lag[lane]--;
    end
  endfunction

  // Entries already built become noise, keeping each lane's delay
  function automatic void blank_lanes();
    lane_entry_t filler;
    int          size;
    for (int lane = 0; lane < 4; lane++) begin
      size = lane_q[lane].size();
      lane_q[lane].delete();
      for (int k = 0; k < size; k++) begin
        filler.data = {noise_block(), noise_block(), noise_block(), noise_block()};
        filler.index = -1;
        lane_q[lane].push_back(filler);
      end
    end
  endfunction

  // SENDING
  function automatic void begin_period();
    period_count++;
    period_interval = interval;
    switch_in_period = 1'b0;
    if (switch_pending || unexpected_switch) begin
      cal_select = !cal_select;
      switch_in_period = 1'b1;
      switches++;
      if (switch_pending) request = 1'b0;
      switch_pending = 1'b0;
      unexpected_switch = 1'b0;
    end
    period_cr = request;
    period_ca = accept_enable && transmit_cr_seen;
    if (period_ca) ca_hold_left = ca_hold;
    else if (ca_hold_left > 0) begin
      ca_hold_left--;
      period_ca = 1'b1;
    end
    if (!period_ca) ca_zero_sent = 1'b1;
    else if (ca_zero_sent) ca_fresh = 1'b1;
    if (ca_force >= 0) period_ca = ca_force[0];
  endfunction

  function automatic logic [65:0] overhead_for(input int lane);
    logic [65:0] block;
    bit          select;
    select = cal_select;
    if (oh_flip[lane] > 0) begin
      oh_flip[lane]--;
      select = !select;
    end
    block = overhead_block(select, period_cr, period_ca, lane[1:0]);
    if (switch_in_period && switch_error_lanes[lane]) begin
      block[26] = !block[26];
      switch_error_lanes[lane] = 1'b0;
      errored_overheads++;
    end
    if (oh_bad[lane] > 0) begin
      oh_bad[lane]--;
      block[33] = !block[33];
      errored_overheads++;
    end
    if (oh_reserved[lane] > 0) begin
      oh_reserved[lane]--;
      block[17] = 1'b1;
      block[33:26] = ~(block[17:10] ^ block[25:18]);
      errored_overheads++;
    end
    if (oh_missing[lane] > 0) begin
      oh_missing[lane]--;
      block = noise_block();
    end
    return block;
  endfunction

  function automatic logic [65:0] calendar_block(input int lane, input int position);
    logic [5:0]  entry;
    logic [65:0] block;
    int          path;
    if (fake_overhead[lane] > 0) begin
      fake_overhead[lane]--;
      return overhead_block(cal_select, period_cr, period_ca, lane[1:0]);
    end
    entry = rx_calendar[cal_select][position];
    path = entry[4:0];
    if (!entry[5] || path >= paths || rx_sources[path] == null) return noise_block();
    if (switch_in_period && position == switch_idle_position) return IDLE_BLOCK;
    if (rx_sources[path].wait_position >= 0) begin
      if (position != rx_sources[path].wait_position) return IDLE_BLOCK;
      rx_sources[path].wait_position = -1;
    end

    block = rx_sources[path].next();
    if (is_idle(block)) return block;
    if (is_oam(block)) begin
      rx_boards[path].push_oam(block);
      return block;
    end
    if (bad_sync[lane] > 0 && block[1:0] == SYNC_DATA) begin
      bad_sync[lane]--;
      bad_sync_sent++;
      rx_boards[path].push(ERROR_BLOCK, 1'b1, lane, entry_count);
      block[1:0] = random_percent(50) ? 2'b00 : 2'b11;
      return block;
    end
    rx_boards[path].push(block, 1'b1, lane, entry_count);
    return block;
  endfunction

  // One entry of four block times on all four lanes, in position order
  function automatic void generate_entry();
    logic [263:0] words [4];
    lane_entry_t  item;
    for (int slot = 0; slot < 4; slot++) begin
      // Separate loops: Verilator evaluates both arms of a wide conditional
      // assignment, so calls with side effects must not share one
      if (block_index == 0) begin
        begin_period();
        start_entries.push_back(entry_count);
        if (start_entries.size() > 4) void'(start_entries.pop_front());
        for (int lane = 0; lane < 4; lane++) words[lane][66*slot +: 66] = overhead_for(lane);
      end else begin
        for (int lane = 0; lane < 4; lane++)
          words[lane][66*slot +: 66] = calendar_block(lane, ((block_index - 1) % 20) * 4 + lane);
      end
      block_index++;
      if (block_index > 20 * period_interval) block_index = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      item.data = words[lane];
      item.index = entry_count;
      lane_q[lane].push_back(item);
    end
    entry_count++;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge rx_fclk[lane]) begin
      lane_entry_t item;
      if (sending) begin
        if (lane_q[lane].size() == 0) generate_entry();
        item = lane_q[lane].pop_front();
      end else begin
        item.data = {noise_block(), noise_block(), noise_block(), noise_block()};
        item.index = -1;
      end
      rx_data[lane] <= item.data;
      on_pins[lane] = item.index;
    end

    always @(posedge rx_fclk[lane]) lane_captured[lane] = on_pins[lane];

    always @(posedge tx_fclk[lane]) decode(lane, tx_data[lane]);

    always @(tx_data[lane]) if (timing_checks) check_edge_time(lane, "tx_data");

    always @(negedge tx_fclk[lane]) if (timing_checks) check_edge_time(lane, "tx_fclk falling edge");
  end

  // TRANSMIT TIMING
  // Zero-delay simulation puts every transition exactly on the tx_clk edge;
  // the window of the interface is 150 ps around the falling tx_fclk edge.
  function automatic void check_edge_time(input int lane, input string what);
    real offset;
    offset = $realtime - tx_phase;
    offset = offset - 2.56 * $floor(offset / 2.56);
    if (offset > 0.15 && offset < 2.41)
      fail($sformatf("lane %0d: %s changes %0.3f ns after the tx_clk rising edge", lane, what, offset));
  endfunction

  // DECODER
  function automatic void restart_decoders();
    for (int lane = 0; lane < 4; lane++) begin
      decode_started[lane] = 1'b0;
      spacing_locked[lane] = 1'b0;
      decode_period[lane] = 0;
      decode_count[lane] = 0;
      tx_q[lane].delete();
    end
    lanes_out_of_step = 1'b0;
    transmit_c_known = 1'b0;
  endfunction

  function automatic void unlock_spacing();
    for (int lane = 0; lane < 4; lane++) spacing_locked[lane] = 1'b0;
  endfunction

  // The design sends CR = 1 only after CA = 0 has reached it since its last
  // switch, and switches only on a CA = 1 sent after that CA = 0.
  function automatic void handshake(input logic [65:0] block);
    if (transmit_c_known && block[10] != transmit_c_seen) begin
      if (!ca_fresh) fail("transmit calendar switched without a CA = 1 sent after CA = 0");
      ca_zero_sent = 1'b0;
      ca_fresh = 1'b0;
      transmit_switches++;
    end
    if (block[11] && !ca_zero_sent) fail("CR = 1 sent before CA = 0 was sent since the last switch");
    transmit_c_known = 1'b1;
    transmit_c_seen = block[10];
    transmit_cr_seen = block[11];
    transmit_ca_seen = block[12];
    tx_periods_seen++;
    if (transmit_ca_seen) ca_periods_seen++;
    if (transmit_cr_seen) cr_periods_seen++;
    if (request && transmit_ca_seen && !switch_pending) switch_pending = 1'b1;
  endfunction

  function automatic void decode(input int lane, input logic [263:0] data);
    logic [65:0] block;
    tx_item_t    item;
    if (!decode_enable) return;
    if (!tx_rst_n) begin
      reset_samples[lane]++;
      if (reset_samples[lane] > 2 && data != '0)
        fail($sformatf("lane %0d: tx_data is not zero during transmit reset", lane));
      return;
    end
    reset_samples[lane] = 0;

    for (int slot = 0; slot < 4; slot++) begin
      block = data[66*slot +: 66];
      if (is_overhead(block)) begin
        if (!overhead_check_ok(block) && !tx_faults)
          fail($sformatf("lane %0d: transmitted overhead fails its check (%h)", lane, block));
        if (block[19:18] != lane[1:0])
          fail($sformatf("lane %0d: transmitted overhead carries lane number %0d", lane, block[19:18]));
        if (decode_started[lane]) begin
          if (decode_count[lane] == 20 * tx_interval) spacing_locked[lane] = 1'b1;
          else if (spacing_locked[lane]) begin
            fail($sformatf("lane %0d: transmitted period of %0d calendar blocks, expected %0d", lane,
                           decode_count[lane], 20 * tx_interval));
            spacing_locked[lane] = 1'b0;
          end else if (tx_interval_old >= 0 && decode_count[lane] != 20 * tx_interval_old) begin
            fail($sformatf("lane %0d: transmitted period of %0d calendar blocks after OH_INTERVAL changed, expected %0d or %0d",
                           lane, decode_count[lane], 20 * tx_interval_old, 20 * tx_interval));
          end
        end else begin
          first_overhead_count[lane]++;
        end
        decode_started[lane] = 1'b1;
        decode_period[lane]++;
        decode_count[lane] = 0;
        decode_flags[lane] = block[12:10];
        if (lane == 0) handshake(block);
      end else if (decode_started[lane]) begin
        item.period = decode_period[lane];
        item.count = decode_count[lane];
        item.flags = decode_flags[lane];
        item.block = block;
        tx_q[lane].push_back(item);
        decode_count[lane]++;
        if (spacing_locked[lane] && decode_count[lane] > 20 * tx_interval) begin
          fail($sformatf("lane %0d: transmitted overhead missing after %0d blocks", lane, decode_count[lane]));
          spacing_locked[lane] = 1'b0;
        end
        if (!spacing_locked[lane] && tx_interval_old >= 0 && decode_count[lane] > 20 * tx_interval &&
            decode_count[lane] > 20 * tx_interval_old) begin
          fail($sformatf("lane %0d: transmitted overhead missing after %0d blocks while OH_INTERVAL changed", lane,
                         decode_count[lane]));
          tx_interval_old = -1;
        end
      end
    end
    merge();
  endfunction

  // Positions leave in slot order, lanes 0 to 3 within a slot
  function automatic void merge();
    tx_item_t   items [4];
    logic [5:0] entry;
    longint     now;
    now = now_ps();
    while (tx_q[0].size() != 0 && tx_q[1].size() != 0 && tx_q[2].size() != 0 && tx_q[3].size() != 0) begin
      for (int lane = 0; lane < 4; lane++) items[lane] = tx_q[lane].pop_front();
      for (int lane = 1; lane < 4; lane++) begin
        if (!lanes_out_of_step && (items[lane].period != items[0].period || items[lane].count != items[0].count ||
                                   items[lane].flags != items[0].flags)) begin
          fail($sformatf("transmit lanes out of step: lane 0 at period %0d block %0d flags %b, lane %0d at %0d %0d %b",
                         items[0].period, items[0].count, items[0].flags, lane, items[lane].period,
                         items[lane].count, items[lane].flags));
          lanes_out_of_step = 1'b1;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        entry = tx_calendar[items[lane].flags[0]][(items[lane].count % 20) * 4 + lane];
        tx_positions_seen++;
        if (entry[5] && entry[4:0] < paths) begin
          path_positions[entry[4:0]]++;
          if (!is_idle(items[lane].block) && !is_oam(items[lane].block)) tx_client_blocks++;
          tx_boards[entry[4:0]].take(items[lane].block, now);
        end else if (!is_idle(items[lane].block)) begin
          fail($sformatf("lane %0d: position %0d has no path but carries %s", lane,
                         (items[lane].count % 20) * 4 + lane, describe(items[lane].block)));
        end
      end
    end
  endfunction

  always @(negedge tx_rst_n or negedge core_rst_n) begin
    if (decode_enable) begin
      restart_decoders();
      for (int path = 0; path < 32; path++) tx_boards[path].restart(1'b1);
    end
  end

endmodule
