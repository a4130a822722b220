// Scan shift through every chain of a netlist, from an unknown state
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD = 1.25;

  logic          core_clk = 0;
  logic          ring_clk = 0;
  logic          test_clk = 0;
  logic          core_rst_n = 1;
  logic          ring_rst_n = 1;
  logic [127:0]  record_in_tdata = '0;
  logic          record_in_tvalid = 0;
  logic          record_in_tlast = 0;
  wire           record_in_tready;
  wire  [255:0]  stage_out_tdata;
  wire           stage_out_tvalid;
  logic          stage_out_tready = 0;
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
  logic          sorted_out_tready = 0;
  wire           sorted_out_tlast;
  wire  [31:0]   duplicate_out_tdata;
  wire           duplicate_out_tvalid;
  logic          duplicate_out_tready = 0;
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
  logic [3:0]    ring_node_id = 4'h3;
  logic          test_mode = 1;
  logic          scan_enable = 0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  shofar_smd dut (.*);

  always #(HALF_PERIOD) test_clk = !test_clk;

  // chain description
  int length [CHAINS];
  bit inverting [CHAINS];
  int group [CHAINS];

  // patterns in and what came out, per chain and shift
  bit   pattern [CHAINS][2 * MAX_LENGTH];
  logic observed [CHAINS][2 * MAX_LENGTH];
  int   shifts [CHAINS];
  int   errors = 0;

  function automatic bit [15:0] lfsr_next(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("error: %s", message);
  endtask

  int total_shifts;
  logic [15:0] held;

  initial begin
    int file;
    int chain;
    int items;
    string description;
    bit [15:0] state;

    if (!$value$plusargs("chains=%s", description)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(description, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", description);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      items = $fscanf(file, "%d %d %d %d\n", chain, group[c], length[c], inverting[c]);
      if (items != 4 || chain != c || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: bad chain line %0d in %s", c, description);
        $finish;
      end
    end
    $fclose(file);

    // Every chain gets its own pseudo-random pattern, so a crossed or
    // swapped chain shows.
    total_shifts = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state = 16'hACE1 ^ 16'(c * 16'h1F35);
      for (int i = 0; i < 2 * length[c]; i++) begin
        pattern[c][i] = state[0];
        state = lfsr_next(state);
      end
      if (2 * length[c] > total_shifts)
        total_shifts = 2 * length[c];
      shifts[c] = 0;
    end

    // Every flop starts unknown. Three capture edges with scan_enable low
    // must clear the phase counter, and bit 0 of every chain is applied
    // before scan_enable rises.
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    repeat (3) @(posedge test_clk);
    @(negedge test_clk);
    scan_enable = 1;

    // Edge e (from 1) shifts group (e - 1) mod 4. After each edge the
    // shifted group's outputs are read and its next bits applied, and
    // every other group's outputs must hold.
    held = scan_out;
    for (int edge_number = 1; edge_number <= GROUPS * total_shifts; edge_number++) begin
      int shifting;
      shifting = (edge_number - 1) % GROUPS;
      @(posedge test_clk);
      @(negedge test_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (group[c] != shifting) begin
          if (scan_out[c] !== held[c])
            fail($sformatf("scan_out[%0d] changed on edge %0d, which belongs to group %0d", c, edge_number, shifting));
        end else if (shifts[c] < 2 * length[c]) begin
          observed[c][shifts[c]] = scan_out[c];
          shifts[c]++;
          if (shifts[c] < 2 * length[c])
            scan_in[c] = pattern[c][shifts[c]];
        end
      end
      held = scan_out;
    end

    // After shift s (from 1) the last flop holds bit s - L, inverted once
    // for every flop on the way.
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      wrong = 0;
      for (int s = length[c]; s <= 2 * length[c]; s++) begin
        if (observed[c][s - 1] !== (pattern[c][s - length[c]] ^ inverting[c]))
          wrong++;
      end
      if (wrong) begin
        fail($sformatf("chain %0d: %0d of %0d bits came out wrong", c, wrong, length[c] + 1));
        for (int delay = 1; delay <= length[c] + length[c] / 2; delay++) begin
          for (int flip = 0; flip < 2; flip++) begin
            int matched;
            matched = 1;
            for (int s = delay; s <= 2 * length[c] && matched; s++)
              matched = observed[c][s - 1] === (pattern[c][s - delay] ^ 1'(flip));
            if (matched)
              $display("  chain %0d shifts like %0d flops, %s", c, delay, flip ? "inverting" : "not inverting");
          end
        end
      end else begin
        $display("chain %0d: group %0d, %0d flops, %s, %0d bits out as shifted in", c, group[c], length[c],
                 inverting[c] ? "inverting" : "not inverting", length[c] + 1);
      end
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS: 16 chains, %0d test_clk edges", GROUPS * total_shifts);
    else
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
