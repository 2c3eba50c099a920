`timescale 1ns/1ps
module bursa_framer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [527:0] map_data,
  input  logic [4:0]   map_path,
  input  logic         map_valid,
  output logic         map_ready,
  output logic [527:0] demap_data,
  output logic [4:0]   demap_path,
  output logic         demap_valid,
  input  logic         demap_ready
);
  import bursa_pkg::*;
  import bursa_tb_pkg::*;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_WINDOWS = 2;
  localparam int READY_PULSES  = 3;

  // CONFIGURATION
  int     paths = 16;
  real    word_rate [32];          // demap words per cycle of each path
  real    client_rate [32];        // client blocks per cycle of each path
  real    token_cap [32];          // client blocks a path may bank, within its burst allowance
  bit     start_late [32];         // a start block waits for the last place of a word
  bit     demap_enable = 1'b0;
  bit     demap_hold = 1'b0;       // no new words and no credit
  bit     record_demap = 1'b1;
  bit     checks_enable = 1'b0;
  int     ready_mode = READY_ALWAYS;
  int     ready_percent = 100;
  int     low_min = 20;
  int     low_max = 30;
  int     high_min = 100;
  int     high_max = 150;
  int     due_cycles = 1000;       // low cycles after which every rated path owes a word
  int     owed_words = 0;          // words owed after such a low phase
  bit     at_bound = 1'b0;         // words handed as early as the demap rate bound allows
  int     bound [32];              // client blocks a path may run ahead of its positions
  longint positions [32];          // positions decided for each path, as the testbench counts them

  // STATE
  real    word_credit [32];
  real    tokens [32];
  longint cycle = 0;
  int     edges_in_reset = 0;
  int     edges_since_release = 1000;
  bit     reset_seen = 1'b0;
  realtime release_time = -1.0;
  realtime clock_edge_time = -1.0;
  bit     release_on_edge = 1'b0;
  int     demap_release_edge = 0;  // edge after the release at which the first word moved
  bit     held_valid = 1'b0;
  logic [527:0] held_data;
  logic [4:0]   held_path;
  int     phase_left = 0;
  bit     phase_high = 1'b1;
  int     low_run = 0;
  int     armed = 0;
  int     wait_edges = 0;
  longint armed_windows = 0;
  longint map_words = 0;
  longint path_words [32];
  longint map_client_blocks = 0;
  longint map_idle_blocks = 0;
  longint demap_words = 0;
  longint raw_words = 0;
  logic [527:0] raw_data_q [$];
  logic [4:0]   raw_path_q [$];
  bit     demap_accepted = 1'b0;
  bit     raw_pending = 1'b0;
  longint handed [32];             // client blocks handed for each path
  longint excess_least [32];       // least of handed - positions so far
  longint excess_most [32];        // most that handed - positions rose over its least

  initial begin
    map_ready = 1'b1;
    demap_valid = 1'b0;
    demap_data = '0;
    demap_path = '0;
    for (int path = 0; path < 32; path++) begin
      word_rate[path] = 0.0;
      client_rate[path] = 0.0;
      start_late[path] = 1'b0;
      token_cap[path] = 0.0;
      word_credit[path] = 0.0;
      tokens[path] = 0.0;
      path_words[path] = 0;
      bound[path] = 0;
      positions[path] = 0;
    end
    restart_bound();
  end

  always @(posedge core_rst_n) begin
    release_time = $realtime;
    release_on_edge = clock_edge_time == $realtime;
  end

  function automatic void send_raw(input int path, input logic [527:0] data);
    raw_data_q.push_back(data);
    raw_path_q.push_back(path[4:0]);
  endfunction

  // Each path starts with its whole allowance
  function automatic void restart_bound();
    for (int path = 0; path < 32; path++) begin
      handed[path] = 0;
      excess_least[path] = -positions[path];
      excess_most[path] = 0;
    end
  endfunction

  function automatic logic [527:0] build_word(input int path);
    logic [527:0] word;
    logic [65:0]  block;
    packet_source source;
    source = tx_sources[path];
    for (int place = 0; place < 8; place++) begin
      block = IDLE_BLOCK;
      if (source != null && !(source.start_next() && (tokens[path] < 0.0 && !at_bound ||
                                                      start_late[path] && place != 7))) begin
        block = source.next();
        if (!is_idle(block)) begin
          tokens[path] -= 1.0;
          handed[path]++;
        end
      end
      word[66*place +: 66] = block;
    end
    return word;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_RANDOM: return random_percent(ready_percent);
      READY_WINDOWS, READY_PULSES: begin
        if (phase_left == 0) begin
          phase_high = !phase_high;
          if (ready_mode == READY_WINDOWS) phase_left = phase_high ? random_range(high_min, high_max)
                                                                   : random_range(low_min, low_max);
          else phase_left = phase_high ? 1 : random_range(1, 3);
        end
        phase_left--;
        return phase_high;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit     moved;
    longint now;
    now = now_ps();
    cycle++;

    // RESET TRACKING
    if (!core_rst_n) begin
      edges_in_reset++;
      edges_since_release = 0;
      reset_seen = 1'b1;
      held_valid = 1'b0;
      armed = 0;
      demap_release_edge = 0;
    end else begin
      if (edges_since_release == 0) edges_in_reset = 0;
      edges_since_release++;
    end
    clock_edge_time = $realtime;
    if (release_time == $realtime) release_on_edge = 1'b1;

    // PORT RULES DURING RESET
    // demap_ready rises at the fifth edge after the release and the first
    // word moves at the sixth. A release that meets an edge may count that
    // edge or not, so it is held to the wider bounds. The first edge of the
    // run is not checked, since the reset falls at time 0 from no state.
    if (checks_enable) begin
      if (!core_rst_n && (edges_in_reset >= 2 || cycle > 1) && demap_ready) begin
        if (demap_valid) fail($sformatf("demap word taken at edge %0d after core_rst_n fell", edges_in_reset));
        else fail($sformatf("demap_ready is 1 at edge %0d after core_rst_n fell", edges_in_reset));
      end
      if (!core_rst_n && edges_in_reset >= 2 && map_valid)
        fail("map_valid is 1 while core_rst_n is asserted");
      if (core_rst_n && reset_seen && demap_ready && edges_since_release <= (release_on_edge ? 4 : 5)) begin
        if (demap_valid) fail($sformatf("demap word taken at edge %0d after core_rst_n rose", edges_since_release));
        else fail($sformatf("demap_ready is 1 at edge %0d after core_rst_n rose", edges_since_release));
      end
      if (core_rst_n && reset_seen && edges_since_release <= 2 && map_valid)
        fail("map_valid is 1 right after core_rst_n was released");
      if (core_rst_n && !demap_ready && edges_since_release >= (release_on_edge ? 7 : 6))
        fail($sformatf("demap_ready is 0 at edge %0d after core_rst_n rose", edges_since_release));
    end

    // MAP OUTPUT
    if (core_rst_n && edges_since_release >= 1) begin
      if (held_valid && checks_enable) begin
        if (!map_valid || map_data != held_data || map_path != held_path)
          fail("map word changed before the framer took it");
      end
      moved = map_valid && map_ready;
      if (moved) begin
        map_words++;
        if (map_path >= paths) fail($sformatf("map_path %0d is not below PATHS", map_path));
        else path_words[map_path]++;
        for (int place = 0; place < 8; place++) begin
          if (is_idle(map_data[66*place +: 66])) map_idle_blocks++;
          else map_client_blocks++;
          rx_boards[map_path].take(map_data[66*place +: 66], now);
        end
      end
      held_valid = map_valid && !map_ready;
      held_data = map_data;
      held_path = map_path;

      // After a long low phase every rated path owes a word and holds a
      // word's worth, so with map_ready high valid may not stay low for
      // more than eight edges until those words have gone.
      if (!map_ready) begin
        low_run++;
        armed = 0;
      end else begin
        if (low_run >= due_cycles && owed_words > 0) begin
          armed = owed_words;
          wait_edges = 0;
          armed_windows++;
        end
        low_run = 0;
        if (armed > 0) begin
          if (map_valid) begin
            armed--;
            wait_edges = 0;
          end else begin
            wait_edges++;
            if (wait_edges > 8) begin
              fail("map_valid low for more than eight edges with map_ready high and paths due");
              armed = 0;
            end
          end
        end
      end
    end

    // DEMAP INPUT
    if (demap_valid && demap_ready && core_rst_n) begin
      demap_words++;
      if (demap_release_edge == 0) demap_release_edge = edges_since_release;
      if (!raw_pending) begin
        if (record_demap) begin
          for (int place = 0; place < 8; place++) begin
            if (!is_idle(demap_data[66*place +: 66]))
              tx_boards[demap_path].push(demap_data[66*place +: 66], 1'b0, 0, now);
          end
        end
      end
      demap_valid <= 1'b0;
      demap_accepted = 1'b1;
    end else begin
      demap_accepted = !demap_valid;
    end

    for (int path = 0; path < paths && !demap_hold; path++) begin
      word_credit[path] += word_rate[path];
      if (word_credit[path] > 3.0) word_credit[path] = 3.0;
      tokens[path] += client_rate[path];
      if (tokens[path] > token_cap[path]) tokens[path] = token_cap[path];
    end

    // Blocks handed less positions, against their least so far. A path at
    // the bound takes a word of eight client blocks only while that stays
    // within `bound` of the least.
    for (int path = 0; path < paths; path++) begin
      longint excess;
      excess = handed[path] - positions[path];
      if (excess < excess_least[path]) excess_least[path] = excess;
      if (excess - excess_least[path] > excess_most[path]) excess_most[path] = excess - excess_least[path];
    end

    // Extra words only take cycles that no path is due in
    if (demap_accepted) begin
      raw_pending = 1'b0;
      // The path with the most room under its bound goes first
      if (demap_enable && !demap_hold && at_bound) begin
        int     chosen;
        longint most;
        longint room;
        chosen = -1;
        most = 7;
        for (int path = 0; path < paths; path++) begin
          room = excess_least[path] + bound[path] - (handed[path] - positions[path]);
          if (tx_sources[path] != null && tx_sources[path].enabled &&
              !(tx_sources[path].stopping && tx_sources[path].between_packets()) && room > most) begin
            most = room;
            chosen = path;
          end
        end
        if (chosen >= 0) begin
          demap_data <= build_word(chosen);
          demap_path <= chosen[4:0];
          demap_valid <= 1'b1;
          demap_accepted = 1'b0;
        end
      end
      // The path furthest behind its rate goes first, so no path waits
      // for a round of the others
      if (demap_enable && !demap_hold && !at_bound) begin
        int  chosen;
        real most;
        chosen = -1;
        most = 0.999;
        for (int path = 0; path < paths; path++) begin
          if (word_credit[path] > most) begin
            most = word_credit[path];
            chosen = path;
          end
        end
        if (chosen >= 0) begin
          word_credit[chosen] -= 1.0;
          demap_data <= build_word(chosen);
          demap_path <= chosen[4:0];
          demap_valid <= 1'b1;
          demap_accepted = 1'b0;
        end
      end
      if (demap_accepted && raw_data_q.size() != 0) begin
        demap_data <= raw_data_q.pop_front();
        demap_path <= raw_path_q.pop_front();
        demap_valid <= 1'b1;
        raw_pending = 1'b1;
        raw_words++;
      end
    end

    map_ready <= next_ready();
  end

endmodule
