// Memory BIST through the ring: start, poll STATUS, read BIST_RESULT
`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_HALF = 0.5;
  localparam real RING_HALF = 5.0;
  localparam logic [3:0] NODE = 4'h3;
  localparam logic [3:0] HOST = 4'hA;

  logic          core_clk = 0;
  logic          ring_clk = 0;
  logic          test_clk = 0;
  logic          core_rst_n = 0;
  logic          ring_rst_n = 0;
  logic [127:0]  record_in_tdata = '0;
  logic          record_in_tvalid = 0;
  logic          record_in_tlast = 0;
  wire           record_in_tready;
  wire  [255:0]  stage_out_tdata;
  wire           stage_out_tvalid;
  logic          stage_out_tready = 1;
  wire           stage_out_tlast;
  wire  [5:0]    stage_out_tdest;
  wire  [31:0]   stage_out_tkeep;
  logic [255:0]  bucket_in_tdata = '0;
  logic          bucket_in_tvalid = 0;
  wire           bucket_in_tready;
  logic          bucket_in_tlast = 0;
  logic [31:0]   bucket_in_tkeep = '0;
  wire  [127:0]  sorted_out_tdata;
  wire           sorted_out_tvalid;
  logic          sorted_out_tready = 1;
  wire           sorted_out_tlast;
  wire  [31:0]   duplicate_out_tdata;
  wire           duplicate_out_tvalid;
  logic          duplicate_out_tready = 1;
  wire           duplicate_out_tlast;
  wire  [3:0]    duplicate_out_tkeep;
  logic [511:0]  channel_in_data = '0;
  logic [15:0]   channel_in_side = '0;
  wire  [511:0]  channel_out_data;
  wire  [15:0]   channel_out_side;
  logic          ring_in_valid = 0;
  logic [31:0]   ring_in_data = '0;
  wire           ring_out_valid;
  wire  [31:0]   ring_out_data;
  logic [3:0]    ring_node_id = NODE;
  logic          test_mode = 0;
  logic          scan_enable = 0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  shofar_smd dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;
  initial begin
    #3.3;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // The failing run sticks one SRAM output bit at 0 (+stuck). The driver
  // writes the force, since it names a netlist instance.
  initial begin
    if ($test$plusargs("stuck")) begin
`include "bist_fault.svh"
    end
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("error: %s", message);
  endtask

  // One ring access: a request of two words, then the response of two
  // words addressed to the host.
  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [2:0] status, output bit [31:0] read_data);
    bit [31:0] header;
    bit answered;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {NODE, HOST, 1'b0, write, 3'd0, 11'd0, address};
    @(negedge ring_clk);
    ring_in_data = write ? data : 32'd0;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
    answered = 0;
    for (int cycle = 0; cycle < 200 && !answered; cycle++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        header = ring_out_data;
        @(negedge ring_clk);
        read_data = ring_out_data;
        answered = 1;
      end
    end
    if (!answered) begin
      fail($sformatf("no response to the access at %02h", address));
      status = 3'd7;
      read_data = '0;
      return;
    end
    if (header[31:28] !== HOST || header[27:24] !== NODE || header[23:22] !== {1'b1, write} || header[7:0] !== address)
      fail($sformatf("response header %08h does not answer the access at %02h", header, address));
    status = header[21:19];
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] read_data);
    bit [2:0] status;
    ring_access(0, address, '0, status, read_data);
    if (status != 3'd0)
      fail($sformatf("read of %02h answered status %0d", address, status));
  endtask

  bit [31:0] value;
  bit [2:0]  status;
  bit [11:0] expected;
  int        polls;

  initial begin
    if (!$value$plusargs("expected=%h", expected))
      expected = '0;

    // Both resets from power-up, then the table sweep
    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    #400;

    ring_read(8'h00, value);
    if (value !== 32'h5348_4D01)
      fail($sformatf("IDENT reads %08h", value));

    polls = 0;
    do begin
      ring_read(8'h03, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    if (value[0] !== 1'b1)
      fail($sformatf("the block is not idle, STATUS %08h", value));

    // Start
    ring_access(1, 8'h02, 32'h4, status, value);
    if (status != 3'd0)
      fail($sformatf("BIST start answered status %0d", status));

    // March C- on 256 words takes 2,560 core cycles, so STATUS is polled
    // every microsecond for up to 20 us.
    polls = 0;
    do begin
      #1000;
      ring_read(8'h03, value);
      polls++;
    end while (value[4] !== 1'b1 && polls < 20);
    if (value[4] !== 1'b1)
      fail($sformatf("BIST not done after %0d polls, STATUS %08h", polls, value));
    if (value[5] !== (expected != 0))
      fail($sformatf("STATUS %08h, BIST failed bit should be %0d", value, expected != 0));

    ring_read(8'h04, value);
    $display("BIST_RESULT %08h after %0d polls, expected fails %03h", value, polls, expected);
    if (value[16] !== 1'b1)
      fail("BIST_RESULT done bit is low");
    if (value[11:0] !== expected)
      fail($sformatf("BIST_RESULT fails %03h, expected %03h", value[11:0], expected));

    if (errors == 0)
      $display("BIST PASS: result %03h as expected", value[11:0]);
    else
      $display("BIST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BIST FAIL: watchdog at 100 us");
    $finish;
  end

endmodule
