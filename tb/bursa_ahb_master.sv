`timescale 1ns/1ps
module bursa_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import bursa_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  ahb_beat_t     beats [$];
  ahb_response_t responses [$];
  bit        busy = 1'b0;
  int        wait_limit = 500;
  int        error_responses = 0;
  longint    transfers = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic acquire();
    while (busy) @(posedge hclk);
    busy = 1'b1;
  endtask

  task automatic release_bus();
    busy = 1'b0;
  endtask

  function automatic void drive_address(input ahb_beat_t beat);
    hsel <= beat.select;
    htrans <= beat.trans;
    haddr <= beat.address;
    hwrite <= beat.write;
    hsize <= beat.size;
    hburst <= beat.burst;
  endfunction

  function automatic void drive_idle();
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    hburst <= 3'd0;
  endfunction

  // BEAT SEQUENCER
  // Runs the queued beats in pipelined AHB-Lite order. With `immediate` the
  // first address phase starts at the current edge, so the caller can place
  // it in the first cycle after a reset.
  task automatic run_beats(input bit immediate);
    int next_beat;
    int address_beat;
    int data_beat;
    int waits;
    bit error_first;
    ahb_response_t result;

    responses.delete();
    for (int i = 0; i < beats.size(); i++) responses.push_back('{error: 1'b0, aborted: 1'b1, rdata: '0, waits: 0});
    if (!immediate) @(posedge hclk);
    if (!hresetn) begin
      drive_idle();
      return;
    end
    drive_address(beats[0]);
    address_beat = 0;
    next_beat = 1;
    data_beat = -1;
    waits = 0;
    error_first = 1'b0;

    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        drive_idle();
        return;
      end
      if (hreadyout) begin
        if (data_beat >= 0) begin
          result.error = hresp;
          result.aborted = 1'b0;
          result.rdata = hrdata;
          result.waits = waits;
          responses[data_beat] = result;
          transfers++;
          if (hresp) error_responses++;
          if (hresp && !error_first)
            fail($sformatf("AHB ERROR response to 0x%03h without its first cycle", beats[data_beat].address));
          if (beats[data_beat].trans inside {IDLE, BUSY} && beats[data_beat].select) begin
            if (hresp) fail("AHB IDLE or BUSY transfer got ERROR");
            if (waits != 0) fail("AHB IDLE or BUSY transfer got wait states");
          end
        end
        error_first = 1'b0;
        waits = 0;
        data_beat = address_beat;
        if (data_beat >= 0 && beats[data_beat].write) hwdata <= beats[data_beat].wdata;
        if (next_beat < beats.size()) begin
          drive_address(beats[next_beat]);
          address_beat = next_beat;
          next_beat++;
        end else begin
          drive_idle();
          address_beat = -1;
        end
        if (data_beat < 0 && address_beat < 0) break;
      end else begin
        if (error_first && !hresp) fail("AHB ERROR response withdrawn after its first cycle");
        if (hresp) begin
          error_first = 1'b1;
          // The second ERROR cycle may cancel the next transfer
          if (address_beat >= 0) begin
            drive_idle();
            address_beat = -1;
            next_beat = beats.size();
          end
        end
        waits++;
        if (waits > wait_limit) begin
          fail($sformatf("AHB transfer to 0x%03h stalled for %0d cycles", beats[data_beat >= 0 ? data_beat : 0].address,
                         waits));
          drive_idle();
          return;
        end
      end
    end
  endtask

  // SINGLE TRANSFERS
  task automatic transfer(input logic [31:0] address, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, input bit immediate, output ahb_response_t response);
    ahb_beat_t beat;
    acquire();
    beat.select = 1'b1;
    beat.trans = NONSEQ;
    beat.write = write;
    beat.size = size;
    beat.burst = 3'd0;
    beat.address = address;
    beat.wdata = wdata;
    beats.delete();
    beats.push_back(beat);
    run_beats(immediate);
    response = responses[0];
    release_bus();
  endtask

  task automatic write(input int address, input logic [31:0] data);
    ahb_response_t response;
    transfer(address, 1'b1, data, 3'd2, 1'b0, response);
    if (response.aborted) fail($sformatf("AHB write to 0x%03h aborted", address));
    else if (response.error) fail($sformatf("AHB write to 0x%03h got ERROR", address));
  endtask

  task automatic read(input int address, output logic [31:0] data);
    ahb_response_t response;
    transfer(address, 1'b0, '0, 3'd2, 1'b0, response);
    data = response.rdata;
    if (response.aborted) fail($sformatf("AHB read of 0x%03h aborted", address));
    else if (response.error) fail($sformatf("AHB read of 0x%03h got ERROR", address));
  endtask

  task automatic read_expect(input int address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                     expected, mask));
  endtask

endmodule
