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
  int            wait_limit = 500;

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

  // Outputs change 1 ns after the edge; a process resumed by the edge must
  // not race the design's own sampling of that edge.
  localparam real OUTPUT_DELAY = 1.0;

  function automatic void drive_address(input ahb_beat_t beat);
    hsel = beat.select;
    htrans = beat.trans;
    haddr = beat.address;
    hwrite = beat.write;
    hsize = beat.size;
    hburst = beat.burst;
  endfunction

  function automatic void drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hburst = 3'd0;
  endfunction

  // BEAT SEQUENCER
  // Runs the queued beats in pipelined AHB-Lite order. With `immediate` the
  // first address phase is driven at once, so the caller can place it in
  // the first cycle after a reset.
  task automatic run_beats(input bit immediate);
    int            next_beat;
    int            address_beat;
    int            data_beat;
    int            waits;
    int            new_address;
    bit            new_idle;
    bit            new_data;
    bit            error_first;
    ahb_response_t result;

    responses.delete();
    for (int i = 0; i < beats.size(); i++) responses.push_back('{error: 1'b0, aborted: 1'b1, rdata: '0, waits: 0});
    if (!immediate) begin
      @(posedge hclk);
      #(OUTPUT_DELAY);
    end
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
      new_address = -1;
      new_idle = 1'b0;
      new_data = 1'b0;
      if (!hresetn) begin
        #(OUTPUT_DELAY);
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
        new_data = data_beat >= 0 && beats[data_beat].write;
        if (next_beat < beats.size()) begin
          new_address = next_beat;
          address_beat = next_beat;
          next_beat++;
        end else begin
          new_idle = 1'b1;
          address_beat = -1;
        end
        if (data_beat < 0 && address_beat < 0) begin
          #(OUTPUT_DELAY);
          drive_idle();
          break;
        end
      end else begin
        if (error_first && !hresp) fail("AHB ERROR response withdrawn after its first cycle");
        if (hresp) begin
          error_first = 1'b1;
          // The second ERROR cycle may cancel the next transfer
          if (address_beat >= 0) begin
            new_idle = 1'b1;
            address_beat = -1;
            next_beat = beats.size();
          end
        end
        waits++;
        if (waits > wait_limit) begin
          fail($sformatf("AHB transfer to 0x%03h stalled for %0d cycles", beats[data_beat >= 0 ? data_beat : 0].address,
                         waits));
          #(OUTPUT_DELAY);
          drive_idle();
          return;
        end
      end
      #(OUTPUT_DELAY);
      if (new_data) hwdata = beats[data_beat].wdata;
      if (new_address >= 0) drive_address(beats[new_address]);
      else if (new_idle) drive_idle();
    end
  endtask

  // SERVER
  // One process drives the bus, so the sequencer exists once in the model
  // however many places ask for transfers.
  initial begin
    ahb_request_t request;
    ahb_request_t group [$];
    string        what [$];
    int           served;
    bus = new();
    served = 0;
    forever begin
      wait (ahb_submitted != served);
      group.delete();
      what.delete();
      beats.delete();
      do begin
        request = bus.request_q.pop_front();
        served++;
        group.push_back(request);
        what.push_back(bus.request_what.pop_front());
        beats.push_back(request.beat);
      end while (!request.last);
      run_beats(group[0].immediate);
      bus.group_responses = responses;
      for (int i = 0; i < group.size(); i++) begin
        if (group[i].check) begin
          if (responses[i].aborted)
            fail($sformatf("%s: AHB %s 0x%03h aborted", what[i], group[i].beat.write ? "write to" : "read of",
                           group[i].beat.address));
          else if (responses[i].error)
            fail($sformatf("%s: AHB %s 0x%03h got ERROR", what[i], group[i].beat.write ? "write to" : "read of",
                           group[i].beat.address));
          else if ((responses[i].rdata & group[i].mask) != (group[i].expected & group[i].mask))
            fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what[i],
                           group[i].beat.address, responses[i].rdata, group[i].expected, group[i].mask));
        end
      end
      bus.results[request.ticket] = responses[responses.size() - 1];
      ahb_completed = request.ticket + 1;
    end
  end

endmodule
