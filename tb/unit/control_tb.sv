// Unit testbench for the ring node, control registers and memory BIST
`timescale 1ns/1ps

module control_tb;

  import shofar_pkg::*;

  localparam logic [3:0] NODE = 4'h3;
  localparam logic [3:0] HOST = 4'h5;
  localparam logic [3:0] OTHER = 4'h9;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  logic core_reset;
  logic ring_reset;

  reset_sync u_core_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clock   (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  // Ring node
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = 32'd0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        core_in_reset;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [2:0]  response_status;
  logic [31:0] response_read_data;

  ring_node u_ring_node (
    .clock              (ring_clk),
    .reset              (ring_reset),
    .core_reset_n       (core_rst_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (NODE),
    .core_in_reset      (core_in_reset),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_status    (response_status),
    .response_read_data (response_read_data)
  );

  // Registers
  logic        record_in_tvalid = 1'b0;
  logic        bucket_in_tvalid = 1'b0;
  logic        split_write;
  logic [5:0]  split_index;
  logic [31:0] split_write_data;
  logic [31:0] split_read_data;
  logic        flush_request;
  logic        hold_input;
  logic        flush_busy = 1'b0;
  logic        binner_idle = 1'b1;
  logic        record_accepted = 1'b0;
  logic        sort_idle = 1'b1;
  logic        oversize_pulse = 1'b0;
  logic        bucket_done_pulse = 1'b0;
  logic        clear_request;
  logic        clearing = 1'b0;
  logic        replace_pulse = 1'b0;
  logic        duplicate_pulse = 1'b0;
  logic        duplicate_idle = 1'b1;
  logic        bist_start;
  logic        units_idle;
  logic        bist_running;
  logic        bist_done;
  logic [11:0] bist_fail;

  control_registers u_control_registers (
    .clock              (core_clk),
    .reset              (core_reset),
    .core_reset_flag    (core_in_reset),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_status    (response_status),
    .response_read_data (response_read_data),
    .record_in_tvalid   (record_in_tvalid),
    .bucket_in_tvalid   (bucket_in_tvalid),
    .split_write        (split_write),
    .split_index        (split_index),
    .split_write_data   (split_write_data),
    .split_read_data    (split_read_data),
    .flush_request      (flush_request),
    .hold_input         (hold_input),
    .flush_busy         (flush_busy),
    .binner_idle        (binner_idle),
    .record_accepted    (record_accepted),
    .sort_idle          (sort_idle),
    .oversize_pulse     (oversize_pulse),
    .bucket_done_pulse  (bucket_done_pulse),
    .merge_ways         (4'd8),
    .merge_passes       (4'd3),
    .clear_request      (clear_request),
    .clearing           (clearing),
    .replace_pulse      (replace_pulse),
    .duplicate_pulse    (duplicate_pulse),
    .duplicate_idle     (duplicate_idle),
    .bist_start         (bist_start),
    .units_idle         (units_idle),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail)
  );

  // Memory BIST and the BIST side of twelve wrappers
  logic       bist_select;
  logic       staging_enable;
  logic       staging_write;
  logic [5:0] staging_address;
  logic       staging_data;
  logic       staging_compare;
  logic [3:0] staging_fail;
  logic       sort_enable;
  logic       sort_write;
  logic [7:0] sort_address;
  logic       sort_data;
  logic       sort_compare;
  logic [3:0] sort_fail;
  logic       table_enable;
  logic       table_write;
  logic [6:0] table_address;
  logic       table_data;
  logic       table_compare;
  logic [3:0] table_fail;

  memory_bist u_memory_bist (
    .clock           (core_clk),
    .reset           (core_reset),
    .start           (bist_start),
    .units_idle      (units_idle),
    .running         (bist_running),
    .done            (bist_done),
    .fail            (bist_fail),
    .select          (bist_select),
    .staging_enable  (staging_enable),
    .staging_write   (staging_write),
    .staging_address (staging_address),
    .staging_data    (staging_data),
    .staging_compare (staging_compare),
    .staging_fail    (staging_fail),
    .sort_enable     (sort_enable),
    .sort_write      (sort_write),
    .sort_address    (sort_address),
    .sort_data       (sort_data),
    .sort_compare    (sort_compare),
    .sort_fail       (sort_fail),
    .table_enable    (table_enable),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_compare   (table_compare),
    .table_fail      (table_fail)
  );

  // Injected faults: staging macro 1, sort macro 2, table macro 3
  logic [11:0] model_broken;
  logic [11:0] model_complete;
  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : gen_memory
      bist_memory_model #(.ADDRESS_BITS(6), .FAULT_ADDRESS(m == 1 ? 37 : -1)) u_staging (
        .clock (core_clk), .select (bist_select), .enable (staging_enable), .write (staging_write),
        .address (staging_address), .data (staging_data), .compare (staging_compare), .fail (staging_fail[m]),
        .reset (core_reset), .broken (model_broken[0 + m]), .complete (model_complete[0 + m]));
      bist_memory_model #(.ADDRESS_BITS(8), .FAULT_ADDRESS(m == 2 ? 200 : -1)) u_sort (
        .clock (core_clk), .select (bist_select), .enable (sort_enable), .write (sort_write),
        .address (sort_address), .data (sort_data), .compare (sort_compare), .fail (sort_fail[m]),
        .reset (core_reset), .broken (model_broken[4 + m]), .complete (model_complete[4 + m]));
      bist_memory_model #(.ADDRESS_BITS(7), .FAULT_ADDRESS(m == 3 ? 0 : -1)) u_table (
        .clock (core_clk), .select (bist_select), .enable (table_enable), .write (table_write),
        .address (table_address), .data (table_data), .compare (table_compare), .fail (table_fail[m]),
        .reset (core_reset), .broken (model_broken[8 + m]), .complete (model_complete[8 + m]));
    end
  endgenerate

  // Clock roots and shift groups on test_clk
  logic       test_clk = 1'b0;
  logic       test_mode = 1'b1;
  logic       scan_enable = 1'b0;
  logic       core_root_clock;
  logic       ring_root_clock;
  logic [3:0] group_clock;
  logic       ring_group_clock;
  int         group_edges [4] = '{0, 0, 0, 0};
  int         ring_group_edges = 0;
  int         root_edges = 0;
  logic [4:0] passed [16];

  always #1.25 test_clk = !test_clk;

  clock_mux u_core_clock_mux (
    .functional_clock (core_clk),
    .test_clock       (test_clk),
    .test_mode        (test_mode),
    .clock            (core_root_clock)
  );

  clock_mux u_ring_clock_mux (
    .functional_clock (ring_clk),
    .test_clock       (test_clk),
    .test_mode        (test_mode),
    .clock            (ring_root_clock)
  );

  shift_phase u_shift_phase (
    .clock            (core_root_clock),
    .ring_clock       (ring_root_clock),
    .scan_enable      (scan_enable),
    .group_clock      (group_clock),
    .ring_group_clock (ring_group_clock)
  );

  always @(posedge core_root_clock) root_edges++;
  always @(posedge group_clock[0]) group_edges[0]++;
  always @(posedge group_clock[1]) group_edges[1]++;
  always @(posedge group_clock[2]) group_edges[2]++;
  always @(posedge group_clock[3]) group_edges[3]++;
  always @(posedge ring_group_clock) ring_group_edges++;

  // Edges that each group and the ring gate passed over the next root edges,
  // as a bit per group with the ring gate in bit 4
  task automatic groups_over(input int edges);
    int counted [5];
    for (int i = 0; i < edges; i++) begin
      counted = '{group_edges[0], group_edges[1], group_edges[2], group_edges[3], ring_group_edges};
      @(negedge test_clk);
      passed[i] = {ring_group_edges != counted[4], group_edges[3] != counted[3], group_edges[2] != counted[2],
                   group_edges[1] != counted[1], group_edges[0] != counted[0]};
    end
  endtask

  initial begin
    int counted [6];
    @(negedge test_clk);
    @(negedge test_clk);
    groups_over(3);
    for (int i = 0; i < 3; i++) check(passed[i] == 5'b11111, $sformatf("capture edge %0d passed %b", i, passed[i]));

    // The first shift edge goes to group 0, then one group an edge
    scan_enable = 1'b1;
    groups_over(10);
    for (int i = 0; i < 10; i++) begin
      check(passed[i] == (i % 4 == 2 ? 5'b10100 : 5'b00001 << (i % 4)), $sformatf("shift edge %0d passed %b", i, passed[i]));
    end

    // Back to capture in the middle of a round
    scan_enable = 1'b0;
    groups_over(2);
    check(passed[0] == 5'b11111 && passed[1] == 5'b11111, "capture after shift");
    scan_enable = 1'b1;
    groups_over(1);
    check(passed[0] == 5'b00001, "shift restarts at group 0");
    scan_enable = 1'b0;

    // Functional clocks
    test_mode = 1'b0;
    #10;
    counted = '{group_edges[0], group_edges[1], group_edges[2], group_edges[3], ring_group_edges, root_edges};
    #100;
    check(root_edges - counted[5] == 100, "functional core clock at the root");
    for (int g = 0; g < 4; g++) begin
      check(group_edges[g] - counted[g] == 100, $sformatf("group %0d in functional mode", g));
    end
    check(ring_group_edges - counted[4] == 10, "functional ring clock");
  end

  // A counter of its own, run past the carry between its halves
  logic        wrap_reset = 1'b1;
  logic        wrap_event = 1'b0;
  logic [31:0] wrap_count;
  logic [31:0] wrap_previous;

  event_counter u_wrap_counter (
    .clock       (core_clk),
    .reset       (wrap_reset),
    .event_pulse (wrap_event),
    .count       (wrap_count)
  );

  logic        wrap_done = 1'b0;

  initial begin
    repeat (4) @(negedge core_clk);
    wrap_reset = 1'b0;
    wrap_event = 1'b1;
    repeat (65540) @(negedge core_clk);
    wrap_event = 1'b0;
    @(negedge core_clk);
    check(wrap_count == 32'd65540, $sformatf("counter reads %0d after 65540 events", wrap_count));
    wrap_done = 1'b1;
  end

  always @(posedge core_clk) begin
    wrap_previous <= wrap_count;
    if (!wrap_reset && wrap_previous !== 32'hx && wrap_count != wrap_previous + 32'd1 && wrap_count != wrap_previous) begin
      fail_test($sformatf("counter stepped from %h to %h", wrap_previous, wrap_count));
    end
  end

  // Binner split points, read back one cycle after the index
  logic [31:0] split_point [63];

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 63; i++) begin
      if (core_reset) begin
        split_point[i] <= (i + 1) << 26;
      end else if (split_write && split_index == 6'(i)) begin
        split_point[i] <= split_write_data;
      end
    end
    split_read_data <= split_index < 6'd63 ? split_point[split_index] : 32'hdead_beef;
  end

  // The core's own end of each handshake
  real last_acknowledge_fall = 0.0;

  always @(negedge acknowledge) begin
    last_acknowledge_fall = $realtime;
  end

  // Command pulses seen by the units
  int  flush_count = 0;
  int  clear_count = 0;
  int  start_count = 0;
  real last_flush_time = 0.0;

  always @(posedge core_clk) begin
    if (flush_request) begin
      flush_count <= flush_count + 1;
      last_flush_time <= $realtime;
    end
    if (clear_request) begin
      clear_count <= clear_count + 1;
    end
    if (bist_start) begin
      start_count <= start_count + 1;
    end
  end

  // The select may only rise after the units have been idle for a while
  real last_busy_time = 0.0;

  always @(posedge core_clk) begin
    if (!binner_idle || !sort_idle || !duplicate_idle || flush_busy || clearing) begin
      last_busy_time <= $realtime;
    end
  end

  always @(posedge bist_select) begin
    check($realtime - last_busy_time > 3.0, "BIST select rose while a unit was busy");
  end

  // The units hold their inputs while hold_input is high
  always @(posedge core_clk) begin
    if (bist_running && !hold_input) begin
      fail_test("hold_input low while BIST runs");
    end
  end

  // Ring monitor: parses ring_out into packets, checks forwarded words
  int          ring_cycle = 0;
  logic [31:0] expected_word [1024];
  int          expected_cycle [1024];
  int          expected_head = 0;
  int          expected_tail = 0;
  logic [31:0] response_header [64];
  logic [31:0] response_data [64];
  int          response_head = 0;
  int          response_tail = 0;
  logic        out_second = 1'b0;
  logic        out_response = 1'b0;
  int          forwarded_words = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  always @(negedge ring_clk) begin
    if (ring_reset) begin
      out_second = 1'b0;
    end else if (ring_out_valid) begin
      if (!out_second) begin
        out_response = ring_out_data[27:24] == NODE && ring_out_data[23];
        if (out_response) begin
          response_header[response_tail % 64] = ring_out_data;
        end
      end else if (out_response) begin
        response_data[response_tail % 64] = ring_out_data;
        response_tail = response_tail + 1;
      end
      if (!out_response) begin
        forwarded_words = forwarded_words + 1;
        if (expected_head == expected_tail) begin
          fail_test($sformatf("unexpected forwarded word %h", ring_out_data));
        end else if (expected_word[expected_head % 1024] != ring_out_data || expected_cycle[expected_head % 1024] != ring_cycle) begin
          fail_test($sformatf("forwarded word %h at cycle %0d, expected %h at %0d", ring_out_data, ring_cycle,
            expected_word[expected_head % 1024], expected_cycle[expected_head % 1024]));
        end
        expected_head = expected_head + 1;
      end
      out_second = !out_second;
    end else if (out_second) begin
      fail_test("packet split on ring_out");
    end
  end

  int errors = 0;

  task automatic fail_test(input string message);
    $display("ERROR at %0t: %s", $realtime, message);
    errors = errors + 1;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail_test(message);
    end
  endtask

  function automatic logic [31:0] header(input logic [3:0] destination, input logic [3:0] source, input logic [1:0] kind,
                                         input logic [7:0] address);
    return {destination, source, kind, 3'd0, 11'd0, address};
  endfunction

  // Drives one word in the next ring cycle. A word that the node forwards
  // is expected on ring_out two cycles after the edge that samples it.
  task automatic drive_word(input logic [31:0] word, input logic forwarded);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    if (forwarded) begin
      expected_word[expected_tail % 1024] = word;
      expected_cycle[expected_tail % 1024] = ring_cycle + 2;
      expected_tail = expected_tail + 1;
    end
  endtask

  task automatic drive_idle();
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 32'd0;
  endtask

  task automatic send_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    drive_word(header(NODE, HOST, {1'b0, write}, address), 1'b0);
    drive_word(write ? data : 32'd0, 1'b0);
  endtask

  task automatic send_forwarded(input logic [31:0] first, input logic [31:0] second);
    drive_word(first, 1'b1);
    drive_word(second, 1'b1);
  endtask

  task automatic wait_response(output logic [31:0] head, output logic [31:0] data, input int limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (response_head == response_tail && $realtime < deadline) begin
      @(negedge ring_clk);
    end
    if (response_head == response_tail) begin
      fail_test("no response");
      head = 32'hffff_ffff;
      data = 32'hffff_ffff;
    end else begin
      head = response_header[response_head % 64];
      data = response_data[response_head % 64];
      response_head = response_head + 1;
      check(head[31:28] == HOST && head[27:24] == NODE && head[18:8] == 11'd0, $sformatf("response header %h", head));
    end
  endtask

  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [2:0] status, output logic [31:0] read_data);
    logic [31:0] head;
    send_request(write, address, data);
    drive_idle();
    wait_response(head, read_data, 4000);
    status = head[21:19];
    check(head[23:22] == {1'b1, write}, $sformatf("response kind for address %h", address));
    check(head[7:0] == address, $sformatf("response address %h for %h", head[7:0], address));
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [2:0]  status;
    logic [31:0] data;
    access(1'b0, address, 32'd0, status, data);
    check(status == STATUS_OK && data == value, $sformatf("%s read %h status %0d, expected %h", name, data, status, value));
  endtask

  task automatic expect_status(input logic write, input logic [7:0] address, input logic [31:0] value,
                               input logic [2:0] expected, input string name);
    logic [2:0]  status;
    logic [31:0] data;
    access(write, address, value, status, data);
    check(status == expected, $sformatf("%s answered %0d, expected %0d", name, status, expected));
    check(data == 32'd0 || (!write && status == STATUS_OK), $sformatf("%s data %h", name, data));
  endtask

  // Polls until the core answers again after a reset
  task automatic wait_core_ready();
    logic [2:0]  status;
    logic [31:0] data;
    int          tries;
    tries = 0;
    status = STATUS_CORE_RESET;
    while (status != STATUS_OK && tries < 20) begin
      access(1'b0, ADDRESS_IDENT, 32'd0, status, data);
      tries = tries + 1;
    end
    check(status == STATUS_OK, "core never answered after reset");
  endtask

  task automatic pulse_core_reset(input real width_ns);
    core_rst_n = 1'b0;
    #(width_ns);
    core_rst_n = 1'b1;
  endtask

  // One flush write with a core reset a given time after the request starts
  task automatic reset_during_access(input real offset_ns, input real width_ns, output logic [2:0] status);
    logic [31:0] head;
    logic [31:0] data;
    real         start_time;
    real         reset_time;
    int          flushes;
    flushes = flush_count;
    @(negedge ring_clk);
    start_time = $realtime;
    reset_time = start_time + offset_ns;
    fork
      begin
        send_request(1'b1, ADDRESS_CONTROL, 32'h1);
        drive_idle();
      end
      begin
        #(offset_ns);
        pulse_core_reset(width_ns);
      end
    join
    wait_response(head, data, 4000);
    status = head[21:19];
    #200;
    check(status == STATUS_OK || status == STATUS_CORE_RESET, $sformatf("offset %0.1f: status %0d", offset_ns, status));
    if (flush_count != flushes) begin
      check(last_flush_time < reset_time, $sformatf("offset %0.1f: flush ran after the core reset", offset_ns));
    end
    if (status == STATUS_OK) begin
      check(flush_count == flushes + 1, $sformatf("offset %0.1f: OK without its flush", offset_ns));
      check(last_acknowledge_fall < reset_time, $sformatf("offset %0.1f: OK although the reset ended the handshake", offset_ns));
    end
    check(flush_count <= flushes + 1, $sformatf("offset %0.1f: flush ran twice", offset_ns));
    wait_core_ready();
  endtask

  initial begin
    logic [2:0]  status;
    logic [31:0] data;
    logic [31:0] head;
    logic [31:0] first_head;
    logic [31:0] first_data;
    int          ok_count;
    int          reset_count;
    int          flushes;
    real         release_time;

    // Power-up
    #50;
    ring_rst_n = 1'b1;
    #7;
    core_rst_n = 1'b1;
    wait_core_ready();

    // Control outputs are known once both resets have acted
    check((^{ring_out_valid, request, acknowledge, hold_input, bist_select, flush_request, clear_request,
                       bist_start, split_write, staging_enable, sort_enable, table_enable, staging_compare, sort_compare,
                       table_compare}) !== 1'bx, "control output unknown after reset");

    // Registers
    expect_read(ADDRESS_IDENT, IDENT_VALUE, "IDENT");
    expect_read(ADDRESS_PARAMS, 32'h0000_4038, "PARAMS");
    expect_read(ADDRESS_STATUS, 32'h0000_0001, "STATUS");
    expect_read(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT");
    expect_read(ADDRESS_CONTROL, 32'd0, "CONTROL");
    expect_read(ADDRESS_SPLIT + 8'd5, 32'h1800_0000, "SPLIT[5]");
    expect_status(1'b1, ADDRESS_SPLIT + 8'd5, 32'h1234_5678, STATUS_OK, "split write");
    expect_read(ADDRESS_SPLIT + 8'd5, 32'h1234_5678, "SPLIT[5] written");
    expect_read(ADDRESS_SPLIT + 8'd62, 32'hfc00_0000, "SPLIT[62]");
    expect_status(1'b0, 8'h7f, 32'd0, STATUS_BAD_ADDRESS, "read 7f");
    expect_status(1'b0, 8'h0a, 32'd0, STATUS_BAD_ADDRESS, "read 0a");
    expect_status(1'b0, 8'h80, 32'd0, STATUS_BAD_ADDRESS, "read 80");
    expect_status(1'b0, 8'hff, 32'd0, STATUS_BAD_ADDRESS, "read ff");
    expect_status(1'b1, ADDRESS_IDENT, 32'h1, STATUS_BAD_ADDRESS, "write IDENT");
    expect_status(1'b1, ADDRESS_STATUS, 32'h1, STATUS_BAD_ADDRESS, "write STATUS");
    expect_status(1'b1, 8'h7f, 32'h1, STATUS_BAD_ADDRESS, "write 7f");

    // Commands
    flushes = flush_count;
    expect_status(1'b1, ADDRESS_CONTROL, 32'h3, STATUS_OK, "flush and clear");
    check(flush_count == flushes + 1 && clear_count == 1, "flush and clear pulses");
    flush_busy = 1'b1;
    clearing = 1'b1;
    expect_read(ADDRESS_STATUS, 32'h0000_0006, "STATUS busy");
    flush_busy = 1'b0;
    clearing = 1'b0;

    // Counters and the oversize flag
    repeat (5) begin
      @(negedge core_clk);
      record_accepted = 1'b1;
      replace_pulse = 1'b1;
      @(negedge core_clk);
      record_accepted = 1'b0;
      replace_pulse = 1'b0;
    end
    repeat (3) begin
      @(negedge core_clk);
      duplicate_pulse = 1'b1;
      bucket_done_pulse = 1'b1;
      @(negedge core_clk);
      duplicate_pulse = 1'b0;
      bucket_done_pulse = 1'b0;
    end
    @(negedge core_clk);
    oversize_pulse = 1'b1;
    @(negedge core_clk);
    oversize_pulse = 1'b0;
    expect_read(ADDRESS_RECORDS, 32'd5, "RECORDS");
    expect_read(ADDRESS_REPLACEMENTS, 32'd5, "REPLACEMENTS");
    expect_read(ADDRESS_DUPLICATES, 32'd3, "DUPLICATES");
    expect_read(ADDRESS_BUCKETS, 32'd3, "BUCKETS");
    expect_read(ADDRESS_OVERSIZE, 32'd1, "OVERSIZE");
    expect_read(ADDRESS_STATUS, 32'h0000_0041, "STATUS oversize");
    expect_status(1'b1, ADDRESS_CONTROL, 32'h8, STATUS_OK, "oversize clear");
    expect_read(ADDRESS_STATUS, 32'h0000_0001, "STATUS oversize cleared");
    expect_read(ADDRESS_OVERSIZE, 32'd1, "OVERSIZE kept");

    // Forwarding, back to back and interleaved with requests
    send_forwarded(header(OTHER, HOST, 2'd0, 8'h11), 32'hcafe_0001);
    send_forwarded(header(NODE, HOST, 2'd2, 8'h12), 32'hcafe_0002);
    send_forwarded(header(OTHER, 4'ha, 2'd3, 8'h13), 32'hcafe_0003);
    drive_idle();
    repeat (4) drive_idle();
    check(expected_head == expected_tail, "forwarded words missing");

    send_request(1'b0, ADDRESS_IDENT, 32'd0);
    for (int i = 0; i < 20; i++) begin
      send_forwarded(header(OTHER, HOST, 2'd1, 8'(i)), 32'h1000_0000 + i);
    end
    drive_idle();
    wait_response(head, data, 2000);
    check(head[21:19] == STATUS_OK && data == IDENT_VALUE, "IDENT behind forwarded traffic");
    repeat (4) drive_idle();
    check(expected_head == expected_tail, "forwarded words missing after traffic");

    // One idle cycle between forwarded packets is no room for a response
    send_request(1'b0, ADDRESS_PARAMS, 32'd0);
    for (int i = 0; i < 20; i++) begin
      send_forwarded(header(OTHER, HOST, 2'd1, 8'(i)), 32'h3000_0000 + i);
      drive_idle();
    end
    drive_idle();
    wait_response(head, data, 2000);
    check(head[21:19] == STATUS_OK && data == 32'h0000_4038, "PARAMS behind gapped traffic");
    repeat (4) drive_idle();
    check(expected_head == expected_tail, "forwarded words missing after gapped traffic");

    flushes = flush_count;
    send_request(1'b0, ADDRESS_IDENT, 32'd0);
    send_request(1'b0, ADDRESS_STATUS, 32'd0);
    send_request(1'b1, ADDRESS_CONTROL, 32'h1);
    for (int i = 0; i < 10; i++) begin
      send_forwarded(header(OTHER, HOST, 2'd0, 8'(i)), 32'h2000_0000 + i);
    end
    drive_idle();
    wait_response(head, data, 2000);
    check(head[21:19] == STATUS_BUSY && head[7:0] == ADDRESS_STATUS, "second request while one is served");
    wait_response(head, data, 2000);
    check(head[21:19] == STATUS_BUSY && head[23:22] == 2'd3, "third request while one is served");
    wait_response(head, data, 2000);
    check(head[21:19] == STATUS_OK && data == IDENT_VALUE, "request served under a burst");
    check(flush_count == flushes, "BUSY request executed");
    repeat (4) drive_idle();
    check(expected_head == expected_tail, "forwarded words missing after burst");

    // A ring reset alone keeps the core state, and the first cycle after
    // its release is an ordinary one
    expect_status(1'b1, ADDRESS_SPLIT + 8'd7, 32'h7777_0007, STATUS_OK, "split write before ring reset");
    send_request(1'b0, ADDRESS_IDENT, 32'd0);
    drive_idle();
    @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b0;
    #20;
    response_head = response_tail;
    ring_rst_n = 1'b1;
    send_forwarded(header(OTHER, HOST, 2'd0, 8'h21), 32'hcafe_0021);
    send_request(1'b0, ADDRESS_SPLIT + 8'd7, 32'd0);
    drive_idle();
    wait_response(head, data, 4000);
    check(head[21:19] == STATUS_OK && data == 32'h7777_0007, "first request after a ring reset");
    repeat (4) drive_idle();
    check(expected_head == expected_tail, "packet lost after a ring reset");

    // A request cut by a ring reset gets no response
    send_request(1'b0, ADDRESS_STATUS, 32'd0);
    drive_idle();
    repeat (3) drive_idle();
    #3;
    ring_rst_n = 1'b0;
    #20;
    ring_rst_n = 1'b1;
    repeat (30) drive_idle();
    check(response_head == response_tail, "response to a request cut by a ring reset");

    // A 1 ns core reset while idle is still seen by the ring side
    expect_read(ADDRESS_RECORDS, 32'd5, "RECORDS before reset");
    pulse_core_reset(1.0);
    expect_status(1'b0, ADDRESS_RECORDS, 32'd0, STATUS_CORE_RESET, "read after a 1 ns core reset");
    wait_core_ready();
    expect_read(ADDRESS_RECORDS, 32'd0, "RECORDS after reset");
    expect_read(ADDRESS_SPLIT + 8'd7, 32'h2000_0000, "SPLIT[7] after reset");

    // Core reset at every step of the handshake, long and 1 ns
    ok_count = 0;
    reset_count = 0;
    for (int i = 0; i < 36; i++) begin
      reset_during_access(i * 4.7, 40.0, status);
      if (status == STATUS_OK) ok_count++;
      if (status == STATUS_CORE_RESET) reset_count++;
      reset_during_access(i * 4.7 + 1.3, 1.0, status);
      if (status == STATUS_OK) ok_count++;
      if (status == STATUS_CORE_RESET) reset_count++;
    end
    $display("core reset sweep: %0d answered OK, %0d answered CORE_RESET", ok_count, reset_count);
    check(ok_count > 0 && reset_count > 0, "reset sweep missed one outcome");

    // BIST refused while busy
    flushes = flush_count;
    record_in_tvalid = 1'b1;
    expect_status(1'b1, ADDRESS_CONTROL, 32'h4, STATUS_REFUSED, "BIST start with a record waiting");
    record_in_tvalid = 1'b0;
    sort_idle = 1'b0;
    expect_status(1'b1, ADDRESS_CONTROL, 32'h4, STATUS_REFUSED, "BIST start with a bucket held");
    sort_idle = 1'b1;
    expect_status(1'b1, ADDRESS_CONTROL, 32'h5, STATUS_REFUSED, "BIST start with a flush");
    fork
      expect_status(1'b1, ADDRESS_CONTROL, 32'h4, STATUS_REFUSED, "BIST start with a record under the hold");
      begin
        wait (hold_input);
        record_in_tvalid = 1'b1;
      end
    join
    record_in_tvalid = 1'b0;
    #20;
    check(start_count == 0 && !hold_input && flush_count == flushes, "refused start left a trace");

    // BIST run with three faulty macros, and a table clear still running
    // in the marker when the start is taken
    fork
      expect_status(1'b1, ADDRESS_CONTROL, 32'h4, STATUS_OK, "BIST start");
      begin
        wait (bist_start);
        @(negedge core_clk);
        duplicate_idle = 1'b0;
        repeat (40) @(negedge core_clk);
        duplicate_idle = 1'b1;
      end
    join
    expect_read(ADDRESS_STATUS, 32'h0000_0008, "STATUS while BIST runs");
    expect_read(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT while BIST runs");
    expect_status(1'b1, ADDRESS_CONTROL, 32'h1, STATUS_REFUSED, "flush while BIST runs");
    expect_status(1'b1, ADDRESS_CONTROL, 32'h2, STATUS_REFUSED, "clear while BIST runs");
    expect_status(1'b1, ADDRESS_CONTROL, 32'h4, STATUS_REFUSED, "second BIST start");
    check(hold_input, "hold_input while BIST runs");
    check(flush_count == flushes && clear_count == 1, "refused command reached a unit");
    data = 32'd0;
    for (int i = 0; i < 40 && !data[16]; i++) begin
      #200;
      access(1'b0, ADDRESS_BIST_RESULT, 32'd0, status, data);
    end
    $display("BIST_RESULT %h at %0t", data, $realtime);
    check(data == 32'h0001_0842, $sformatf("BIST_RESULT %h", data));
    check(model_complete == 12'hfff, "March C- incomplete on some macro");
    expect_read(ADDRESS_STATUS, 32'h0000_0031, "STATUS after BIST");
    check(hold_input, "hold_input after BIST");
    check(start_count == 1, "one BIST start");

    // Second run shows the previous result meanwhile
    expect_status(1'b1, ADDRESS_CONTROL, 32'h4, STATUS_OK, "second BIST start");
    expect_read(ADDRESS_BIST_RESULT, 32'h0001_0842, "previous BIST_RESULT");
    pulse_core_reset(20.0);
    wait_core_ready();
    expect_read(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT after reset");
    #20;
    check(!hold_input && !bist_select, "BIST left on after core reset");

    wait (wrap_done);
    repeat (4) drive_idle();
    check(expected_head == expected_tail, "forwarded words missing at the end");
    check(model_broken == 12'd0, "BIST select changed with an enable high");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// BIST side of a memory wrapper: input registers, macro, output register and
// a compare one cycle later, as in the wrapper contract. One stuck-at-1 bit
// at FAULT_ADDRESS when it is not negative.
module bist_memory_model #(
  parameter int ADDRESS_BITS = 6,
  parameter int FAULT_ADDRESS = -1
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    select,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic                    data,
  input  logic                    compare,
  output logic                    fail,
  output logic                    broken,
  output logic                    complete
);

  localparam int WORDS = 2 ** ADDRESS_BITS;

  logic [7:0]              memory [WORDS];
  logic                    input_enable = 1'b0;
  logic                    input_write;
  logic [ADDRESS_BITS-1:0] input_address;
  logic                    input_data;
  logic                    input_compare = 1'b0;
  logic [7:0]              macro_word;
  logic                    macro_compare = 1'b0;
  logic                    macro_expected;
  logic [7:0]              output_word;
  logic                    output_compare = 1'b0;
  logic                    output_expected;
  logic                    previous_select = 1'b0;
  int                      reads = 0;
  int                      writes = 0;

  initial begin
    fail = 1'b0;
    broken = 1'b0;
    complete = 1'b0;
  end

  always @(posedge clock) begin
    input_enable <= select && enable;
    input_write <= write;
    input_address <= address;
    input_data <= data;
    input_compare <= select && compare;

    if (input_enable && input_write) begin
      memory[input_address] <= {8{input_data}};
      writes <= writes + 1;
    end else if (input_enable) begin
      macro_word <= memory[input_address] | (int'(input_address) == FAULT_ADDRESS ? 8'h10 : 8'h00);
      reads <= reads + 1;
    end
    macro_compare <= input_compare;
    macro_expected <= input_data;

    output_word <= macro_word;
    output_compare <= macro_compare;
    output_expected <= macro_expected;

    fail <= output_compare && output_word != {8{output_expected}};

    // Select moves only with every enable low; March C- is five reads and
    // five writes per word
    previous_select <= select;
    if (select != previous_select && !reset && (enable || input_enable || macro_compare || output_compare || fail)) begin
      broken <= 1'b1;
    end
    if (select && !previous_select) begin
      reads <= 0;
      writes <= 0;
    end
    if (!select && previous_select && !reset) begin
      complete <= reads == 5 * WORDS && writes == 5 * WORDS;
    end
  end

endmodule
