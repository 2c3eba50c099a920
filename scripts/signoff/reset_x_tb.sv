`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.5;
  localparam real LANE_HALF = 1.28;
  localparam real AHB_HALF = 2.0;
  localparam real RESET_NS = 50.0;      // above the 40 ns minimum of every reset
  localparam real RUN_NS = 2000.0;
  localparam [65:0] IDLE_BLOCK = {56'd0, 8'h1E, 2'b10};

  // CLOCKS
  reg core_clk = 1'b0;
  reg tx_clk = 1'b0;
  reg hclk = 1'b0;
  reg [3:0] rx_fclk = 4'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(LANE_HALF) tx_clk = ~tx_clk;
  always #(AHB_HALF) hclk = ~hclk;

  // The lane clocks share one frequency and differ in phase.
  genvar lane;
  for (lane = 0; lane < 4; lane = lane + 1) begin : g_rx_clock
    initial begin
      #(0.37 * (lane + 1));
      forever #(LANE_HALF) rx_fclk[lane] = ~rx_fclk[lane];
    end
  end

  // STIMULUS
  reg core_rst_n = 1'b0;
  reg tx_rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg [3:0] rx_rst_n = 4'b0;

  reg hsel = 1'b0;
  reg [31:0] haddr = 32'd0;
  reg [1:0] htrans = 2'd0;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'd2;
  reg [2:0] hburst = 3'd0;
  reg [3:0] hprot = 4'd0;
  reg [31:0] hwdata = 32'd0;
  wire hready;

  wire [263:0] idle_entry = {4{IDLE_BLOCK}};
  wire [527:0] map_data;
  wire [4:0] map_path;
  wire map_valid;
  wire demap_ready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [47:0] scan_out;
  wire [263:0] tx_data0, tx_data1, tx_data2, tx_data3;
  wire [3:0] tx_fclk;

  // With one slave on the bus, its own response is the bus's ready.
  assign hready = hreadyout !== 1'b0;

  bursa_map dut (
    .rx_data0 (idle_entry), .rx_fclk0 (rx_fclk[0]), .tx_data0 (tx_data0), .tx_fclk0 (tx_fclk[0]),
    .rx_data1 (idle_entry), .rx_fclk1 (rx_fclk[1]), .tx_data1 (tx_data1), .tx_fclk1 (tx_fclk[1]),
    .rx_data2 (idle_entry), .rx_fclk2 (rx_fclk[2]), .tx_data2 (tx_data2), .tx_fclk2 (tx_fclk[2]),
    .rx_data3 (idle_entry), .rx_fclk3 (rx_fclk[3]), .tx_data3 (tx_data3), .tx_fclk3 (tx_fclk[3]),
    .map_data (map_data), .map_path (map_path), .map_valid (map_valid), .map_ready (1'b1),
    .demap_data (528'd0), .demap_path (5'd0), .demap_valid (1'b0), .demap_ready (demap_ready),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize),
    .hburst (hburst), .hprot (hprot), .hwdata (hwdata), .hready (hready),
    .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
    .core_clk (core_clk), .tx_clk (tx_clk), .hclk (hclk),
    .core_rst_n (core_rst_n), .tx_rst_n (tx_rst_n), .hresetn (hresetn),
    .rx_rst_n0 (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]), .rx_rst_n3 (rx_rst_n[3]),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (48'd0), .scan_out (scan_out)
  );

  // CONTROL OUTPUTS
  // The top's handshakes, AHB response and scan outputs, and the one-bit
  // control and status outputs of each partition.
  wire [51:0] top_control = {map_valid, demap_ready, hreadyout, hresp, scan_out};

  wire [9:0] lane_control [0:3];
  assign lane_control[0] = {dut.u_lane0.rx_entry_valid, dut.u_lane0.rx_entry_start, dut.u_lane0.tx_entry_ready,
    dut.u_lane0.lane_status_locked, dut.u_lane0.lane_status_rx_reset, dut.u_lane0.lane_status_tx_reset,
    dut.u_lane0.lane_status_oh_bad, dut.u_lane0.lane_status_oh_miss, dut.u_lane0.lane_status_rx_overflow,
    dut.u_lane0.lane_status_tx_underrun};
  assign lane_control[1] = {dut.u_lane1.rx_entry_valid, dut.u_lane1.rx_entry_start, dut.u_lane1.tx_entry_ready,
    dut.u_lane1.lane_status_locked, dut.u_lane1.lane_status_rx_reset, dut.u_lane1.lane_status_tx_reset,
    dut.u_lane1.lane_status_oh_bad, dut.u_lane1.lane_status_oh_miss, dut.u_lane1.lane_status_rx_overflow,
    dut.u_lane1.lane_status_tx_underrun};
  assign lane_control[2] = {dut.u_lane2.rx_entry_valid, dut.u_lane2.rx_entry_start, dut.u_lane2.tx_entry_ready,
    dut.u_lane2.lane_status_locked, dut.u_lane2.lane_status_rx_reset, dut.u_lane2.lane_status_tx_reset,
    dut.u_lane2.lane_status_oh_bad, dut.u_lane2.lane_status_oh_miss, dut.u_lane2.lane_status_rx_overflow,
    dut.u_lane2.lane_status_tx_underrun};
  assign lane_control[3] = {dut.u_lane3.rx_entry_valid, dut.u_lane3.rx_entry_start, dut.u_lane3.tx_entry_ready,
    dut.u_lane3.lane_status_locked, dut.u_lane3.lane_status_rx_reset, dut.u_lane3.lane_status_tx_reset,
    dut.u_lane3.lane_status_oh_bad, dut.u_lane3.lane_status_oh_miss, dut.u_lane3.lane_status_rx_overflow,
    dut.u_lane3.lane_status_tx_underrun};

  function automatic [8*24-1:0] top_name(input integer bit_index);
    case (bit_index)
      51: top_name = "map_valid";
      50: top_name = "demap_ready";
      49: top_name = "hreadyout";
      48: top_name = "hresp";
      default: top_name = "scan_out";
    endcase
  endfunction

  function automatic [8*24-1:0] lane_name(input integer bit_index);
    case (bit_index)
      9: lane_name = "rx_entry_valid";
      8: lane_name = "rx_entry_start";
      7: lane_name = "tx_entry_ready";
      6: lane_name = "lane_status_locked";
      5: lane_name = "lane_status_rx_reset";
      4: lane_name = "lane_status_tx_reset";
      3: lane_name = "lane_status_oh_bad";
      2: lane_name = "lane_status_oh_miss";
      1: lane_name = "lane_status_rx_overflow";
      default: lane_name = "lane_status_tx_underrun";
    endcase
  endfunction

  // CHECK
  // Every output is sampled in the middle of each core cycle from the end of
  // the resets on. The first few offenders are named.
  integer samples = 0;
  integer unknown = 0;
  reg [51:0] top_seen = 52'd0;
  reg [9:0] lane_seen [0:3];
  integer bit_index;
  integer lane_index;
  reg checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      for (bit_index = 0; bit_index < 52; bit_index = bit_index + 1) begin
        if (top_control[bit_index] !== 1'b0 && top_control[bit_index] !== 1'b1) begin
          unknown = unknown + 1;
          top_seen[bit_index] = 1'b1;
          if (unknown <= 10) begin
            if (bit_index < 48)
              $display("UNKNOWN %0.1f ns: scan_out[%0d] is %b", $realtime, bit_index, top_control[bit_index]);
            else
              $display("UNKNOWN %0.1f ns: %0s is %b", $realtime, top_name(bit_index), top_control[bit_index]);
          end
        end
      end
      for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
          if (lane_control[lane_index][bit_index] !== 1'b0 && lane_control[lane_index][bit_index] !== 1'b1) begin
            unknown = unknown + 1;
            lane_seen[lane_index][bit_index] = 1'b1;
            if (unknown <= 10)
              $display("UNKNOWN %0.1f ns: u_lane%0d.%0s is %b", $realtime, lane_index,
                       lane_name(bit_index), lane_control[lane_index][bit_index]);
          end
        end
      end
    end
  end

  // AHB READ
  reg [31:0] read_data;

  task ahb_read(input [31:0] address);
    begin
      @(posedge hclk);
      #0.1;
      hsel = 1'b1;
      haddr = address;
      htrans = 2'd2;
      hwrite = 1'b0;
      @(posedge hclk);
      #0.1;
      hsel = 1'b0;
      htrans = 2'd0;
      while (hreadyout !== 1'b1) begin
        @(posedge hclk);
        #0.1;
      end
      read_data = hrdata;
    end
  endtask

  // SEQUENCE
  // The reads run apart from the end of the test, so that a response that
  // never comes cannot stop it.
  initial begin
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
      lane_seen[lane_index] = 10'd0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = 4'hF;
    checking = 1'b1;
  end

  initial begin
    #(RESET_NS + 1000.0);
    ahb_read(32'h000);
    $display("ID read as %h, response %b", read_data, hresp);
    ahb_read(32'h008);
    $display("STATUS read as %h, response %b", read_data, hresp);
  end

  initial begin
    #(RUN_NS);
    $display("CHECKED %0d samples of %0d outputs from %0.1f ns to %0.1f ns", samples, 52 + 4 * 10,
             RESET_NS, $realtime);
    for (bit_index = 48; bit_index < 52; bit_index = bit_index + 1)
      if (top_seen[bit_index])
        $display("UNKNOWN OUTPUT %0s", top_name(bit_index));
    if (|top_seen[47:0])
      $display("UNKNOWN OUTPUT scan_out bits %b", top_seen[47:0]);
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
      for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
        if (lane_seen[lane_index][bit_index])
          $display("UNKNOWN OUTPUT u_lane%0d.%0s", lane_index, lane_name(bit_index));
    $display("UNKNOWN SAMPLES %0d", unknown);
    $finish;
  end

endmodule
