// Framer demap input: idle removal, compaction and the write into the transmit path queue.
module demap_input
  import bursa_pkg::*;
#(
  parameter int PATHS = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [527:0]     demap_data,
  input  logic [4:0]       demap_path,
  input  logic             demap_valid,
  output logic             demap_ready,

  input  logic [PATHS-1:0] enabled,          // queue region of the path
  input  logic [PATHS-1:0] flushing,         // region change in progress in the queue
  input  logic [PATHS-1:0] packet_open,      // queued stream of the path ends inside a packet

  output logic             wr_valid,
  output logic [4:0]       wr_path,
  output logic [3:0]       wr_count,
  output logic [575:0]     wr_blocks,
  input  logic             wr_overflow,
  input  logic [4:0]       wr_overflow_path,
  input  logic             wr_dropped,

  // Write accepted by the queue, in the cycle before its places count as held
  output logic             update_valid,
  output logic [4:0]       update_path,
  output logic [3:0]       update_count,
  output logic             update_start,      // a start among the places
  output logic [2:0]       update_start_index,   // place of the last start
  output logic             update_tagged,     // a start or terminate among the places
  output logic             update_open,       // the last of them is a start

  output logic             demap_drop,
  output logic             alarm_queue_overflow
);

  // READY
  // Ready falls at the first edge of the reset, so a word offered at that
  // edge is taken and lost. It rises at the second edge after the reset
  // synchronizer releases, the fourth after core_rst_n rises.
  logic ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_next  <= 1'b0;
      demap_ready <= 1'b0;
    end else begin
      ready_next  <= 1'b1;
      demap_ready <= ready_next;
    end
  end

  // INPUT REGISTERS
  // The blocks are classified ahead of the input registers, which the
  // framer's input delay of 450 ps leaves room for, so that the compaction
  // below fits its cycle.
  logic         in_valid;
  logic [527:0] in_data;
  logic [4:0]   in_path;
  logic [7:0]   idle;
  logic [7:0]   start;
  logic [7:0]   terminate;
  logic [7:0]   error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= demap_valid && demap_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (demap_valid && demap_ready) begin
      in_data <= demap_data;
      in_path <= demap_path;
      for (int k = 0; k < 8; k++) begin
        idle[k]      <= is_idle(demap_data[66*k +: 66]);
        start[k]     <= is_start(demap_data[66*k +: 66]);
        terminate[k] <= is_terminate(demap_data[66*k +: 66]);
        error[k]     <= demap_data[66*k +: 66] == ERROR_BLOCK;
      end
    end
  end

  // PATH STATE
  // After a reset or an overflow the path drops its input until a start
  // block. If the queued stream was left inside a packet, an error block and
  // a terminate go ahead of that start, and a start with too little room in
  // its word for them is dropped as well.
  logic [PATHS-1:0] dropping;
  logic             path_on;
  logic             path_dropping;
  logic             path_open;

  always_comb begin
    path_on       = 1'b0;
    path_dropping = 1'b0;
    path_open     = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (in_path == 5'(p)) begin
        path_on       = enabled[p];
        path_dropping = dropping[p] || flushing[p] || (wr_overflow && wr_overflow_path == 5'(p));
        path_open     = packet_open[p];
      end
    end
  end

  // Blocks from the first start on, and whether the closing pair fits
  logic [3:0] place_all  [9];       // non-idle blocks before k
  logic [3:0] place_from [9];       // the same from the first start on
  logic [7:0] from_start;
  logic [3:0] after_start;
  logic       has_start;
  logic       closing;
  logic       resume;
  logic [7:0] keep;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      seen          = seen || start[k];
      from_start[k] = seen;
    end
  end

  assign has_start = from_start[7];
  assign closing   = path_dropping && path_open;
  assign resume    = has_start && (!closing || after_start <= 4'd6);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      keep[k] = !idle[k] && (!path_dropping || (resume && from_start[k]));
    end
  end

  // COMPACTION
  // The places of both kinds of kept set are counted ahead of the path
  // lookup, which then only selects one.
  logic [3:0]   place [8];
  logic [575:0] packed_places;
  logic [3:0]   packed_count;
  logic         prepend;

  assign prepend = path_dropping && resume && closing;

  always_comb begin
    place_all[0]  = '0;
    place_from[0] = '0;
    for (int k = 0; k < 8; k++) begin
      place_all[k+1]  = place_all[k] + 4'(!idle[k]);
      place_from[k+1] = place_from[k] + 4'(!idle[k] && from_start[k]);
    end
  end

  assign after_start = place_from[8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (!path_dropping) begin
        place[k] = place_all[k];
      end else if (prepend) begin
        place[k] = place_from[k] + 4'd2;
      end else begin
        place[k] = place_from[k];
      end
    end
    if (!path_dropping) begin
      packed_count = place_all[8];
    end else if (!resume) begin
      packed_count = '0;
    end else if (prepend) begin
      packed_count = place_from[8] + 4'd2;
    end else begin
      packed_count = place_from[8];
    end
  end

  always_comb begin
    packed_places = '0;
    if (prepend) begin
      packed_places[71:0]   = {3'b000, 1'b1, 1'b0, 1'b0, ERROR_BLOCK};
      packed_places[143:72] = {3'b000, 1'b0, 1'b1, 1'b0, TERM0_BLOCK};
    end
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 8; k++) begin
        if (keep[k] && place[k] == 4'(m)) begin
          packed_places[72*m +: 72] = packed_places[72*m +: 72] |
            {3'b000, error[k], terminate[k], start[k], in_data[66*k +: 66]};
        end
      end
    end
  end

  // Summary of the tags written
  logic       sum_start;
  logic [2:0] sum_start_index;
  logic       sum_tagged;
  logic       sum_open;

  always_comb begin
    sum_start       = 1'b0;
    sum_start_index = '0;
    sum_tagged      = prepend;
    sum_open        = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (keep[k] && start[k]) begin
        sum_start       = 1'b1;
        sum_start_index = place[k][2:0];
      end
      if (keep[k] && (start[k] || terminate[k])) begin
        sum_tagged = 1'b1;
        sum_open   = start[k];
      end
    end
  end

  // Drop state, cleared by a start that resumes the path. A flush of the
  // path's queue throws away part of its stream, so it starts a drop too.
  logic write_now;
  logic discard_now;

  assign write_now   = in_valid && path_on && packed_count != 4'd0;
  assign discard_now = in_valid && !path_on;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '1;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (flushing[p]) begin
          dropping[p] <= 1'b1;
        end else if (in_valid && in_path == 5'(p) && path_on && path_dropping && resume) begin
          dropping[p] <= 1'b0;
        end else if (wr_overflow && wr_overflow_path == 5'(p)) begin
          dropping[p] <= 1'b1;
        end
      end
    end
  end

  // QUEUE WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      wr_path   <= in_path;
      wr_count  <= packed_count;
      wr_blocks <= packed_places;
    end
  end

  // The summary follows the write by one cycle, when the queue reports
  // whether it was taken.
  logic       tried;
  logic [4:0] tried_path;
  logic [3:0] tried_count;
  logic       tried_start;
  logic [2:0] tried_start_index;
  logic       tried_tagged;
  logic       tried_open;
  logic       sum_start_q;
  logic [2:0] sum_start_index_q;
  logic       sum_tagged_q;
  logic       sum_open_q;
  logic       path_on_now;

  always_comb begin
    path_on_now = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (wr_path == 5'(p)) begin
        path_on_now = enabled[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tried <= 1'b0;
    end else begin
      tried <= wr_valid && path_on_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      sum_start_q       <= sum_start;
      sum_start_index_q <= sum_start_index;
      sum_tagged_q      <= sum_tagged;
      sum_open_q        <= sum_open;
    end
    tried_path        <= wr_path;
    tried_count       <= wr_count;
    tried_start       <= sum_start_q;
    tried_start_index <= sum_start_index_q;
    tried_tagged      <= sum_tagged_q;
    tried_open        <= sum_open_q;
  end

  assign update_valid       = tried && !wr_dropped;
  assign update_path        = tried_path;
  assign update_count       = tried_count;
  assign update_start       = tried_start;
  assign update_start_index = tried_start_index;
  assign update_tagged      = tried_tagged;
  assign update_open        = tried_open;

  // DROP COUNT
  // A word dropped for a disabled path and one refused by the queue can
  // meet in one cycle, so the second pulse waits.
  logic       discarded;
  logic [1:0] drops_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded  <= 1'b0;
      drops_owed <= '0;
    end else begin
      discarded <= discard_now;
      if (discarded && wr_dropped) begin
        drops_owed <= (drops_owed == 2'd3) ? 2'd3 : drops_owed + 2'd1;
      end else if (!discarded && !wr_dropped && drops_owed != 2'd0) begin
        drops_owed <= drops_owed - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_drop <= 1'b0;
    end else begin
      demap_drop <= discarded || wr_dropped || drops_owed != 2'd0;
    end
  end

  assign alarm_queue_overflow = wr_overflow;

endmodule
