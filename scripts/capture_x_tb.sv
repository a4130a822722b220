// Scan load, one capture and an unload, with every unloaded bit checked for X
`timescale 1ns/1ps

module capture_x_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 48;
  localparam real HALF_PERIOD = 1.25;

  // The tester drives every input in every cycle. Resets are held inactive
  // and the functional clocks low, as the specification asks for test modes.
  logic          core_clk = 0;
  logic          ring_clk = 0;
  logic          test_clk = 0;
  logic          core_rst_n = 1;
  logic          ring_rst_n = 1;
  logic [127:0]  record_in_tdata;
  logic          record_in_tvalid;
  logic          record_in_tlast;
  wire           record_in_tready;
  wire  [255:0]  stage_out_tdata;
  wire           stage_out_tvalid;
  logic          stage_out_tready;
  wire           stage_out_tlast;
  wire  [5:0]    stage_out_tdest;
  wire  [31:0]   stage_out_tkeep;
  logic [255:0]  bucket_in_tdata;
  logic          bucket_in_tvalid;
  wire           bucket_in_tready;
  logic          bucket_in_tlast;
  logic [31:0]   bucket_in_tkeep;
  wire  [127:0]  sorted_out_tdata;
  wire           sorted_out_tvalid;
  logic          sorted_out_tready;
  wire           sorted_out_tlast;
  wire  [31:0]   duplicate_out_tdata;
  wire           duplicate_out_tvalid;
  logic          duplicate_out_tready;
  wire           duplicate_out_tlast;
  wire  [3:0]    duplicate_out_tkeep;
  logic [511:0]  channel_in_data;
  logic [15:0]   channel_in_side;
  wire  [511:0]  channel_out_data;
  wire  [15:0]   channel_out_side;
  logic          ring_in_valid;
  logic [31:0]   ring_in_data;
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
  int longest;

  // load, unload and what came out
  bit   load [CHAINS][MAX_LENGTH];
  bit   tail [CHAINS][MAX_LENGTH + TAIL + 1];
  logic observed [CHAINS][MAX_LENGTH + TAIL + 1];
  int   shifts [CHAINS];

  bit [31:0] random_state;

  function automatic bit [15:0] lfsr_next(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic random_fill(output logic [511:0] value);
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = random_word();
  endtask

  int skipped = -1;
  int unknown_bits = 0;
  int wrong_chains = 0;
  int unloaded = 0;

  initial begin
    int file;
    int chain;
    int items;
    int seed;
    string description;
    bit [15:0] state;
    logic [511:0] word;

    if (!$value$plusargs("chains=%s", description)) begin
      $display("CAPTURE X FAIL: no +chains=FILE");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    void'($value$plusargs("skip_load=%d", skipped));

    file = $fopen(description, "r");
    if (file == 0) begin
      $display("CAPTURE X FAIL: cannot read %s", description);
      $finish;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      items = $fscanf(file, "%d %d %d %d\n", chain, group[c], length[c], inverting[c]);
      if (items != 4 || chain != c || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("CAPTURE X FAIL: bad chain line %0d in %s", c, description);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end
    $fclose(file);

    // Primary inputs
    random_fill(word);
    record_in_tdata = word[127:0];
    random_fill(word);
    bucket_in_tdata = word[255:0];
    bucket_in_tkeep = word[287:256];
    channel_in_side = word[303:288];
    ring_in_data = word[335:304];
    {record_in_tvalid, record_in_tlast, stage_out_tready, bucket_in_tvalid, bucket_in_tlast,
     sorted_out_tready, duplicate_out_tready, ring_in_valid} = word[343:336];
    random_fill(channel_in_data);
    $display("inputs driven from seed %0d: record_in_tvalid %b, bucket_in_tvalid %b, ring_in_valid %b",
             seed, record_in_tvalid, bucket_in_tvalid, ring_in_valid);

    // Every chain shifts the longest chain's count, so a shorter chain
    // drops its first bits.
    for (int c = 0; c < CHAINS; c++) begin
      state = 16'h5A3C ^ 16'(c * 16'h2B61) ^ 16'(seed);
      for (int i = 0; i < longest; i++) begin
        load[c][i] = state[0];
        state = lfsr_next(state);
      end
      for (int i = 0; i <= longest + TAIL; i++) begin
        tail[c][i] = state[0];
        state = lfsr_next(state);
      end
      shifts[c] = 0;
    end

    // Phase counter clear
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = load[c][0];
    if (skipped >= 0 && skipped < CHAINS)
      scan_in[skipped] = 1'bx;
    repeat (3) @(posedge test_clk);
    @(negedge test_clk);
    scan_enable = 1;

    // Load
    // Edge e (from 1) shifts group (e - 1) mod 4, and the group's next bit
    // is applied on the falling edge after its shift.
    for (int edge_number = 1; edge_number <= GROUPS * longest; edge_number++) begin
      int shifting;
      shifting = (edge_number - 1) % GROUPS;
      @(posedge test_clk);
      @(negedge test_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (group[c] == shifting) begin
          shifts[c]++;
          if (shifts[c] < longest)
            scan_in[c] = load[c][shifts[c]];
        end
      end
      if (skipped >= 0 && skipped < CHAINS)
        scan_in[skipped] = 1'bx;
    end

    // Capture
    scan_enable = 0;
    @(posedge test_clk);
    @(negedge test_clk);
    for (int c = 0; c < CHAINS; c++) begin
      observed[c][0] = scan_out[c];
      shifts[c] = 0;
      scan_in[c] = tail[c][0];
    end
    scan_enable = 1;

    // Unload
    // After shift k the last flop holds what flop L - 1 - k captured, and
    // from shift L on it holds the tail shifted in behind the unload.
    for (int edge_number = 1; edge_number <= GROUPS * (longest + TAIL); edge_number++) begin
      int shifting;
      shifting = (edge_number - 1) % GROUPS;
      @(posedge test_clk);
      @(negedge test_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (group[c] == shifting) begin
          shifts[c]++;
          observed[c][shifts[c]] = scan_out[c];
          scan_in[c] = tail[c][shifts[c]];
        end
      end
    end

    // Captured bits
    // Icarus 13 gives a wrong $isunknown for an element of a two-dimensional
    // array indexed by variables, so each bit is compared with 0 and 1.
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < length[c]; k++) begin
        unloaded++;
        if (observed[c][k] !== 1'b0 && observed[c][k] !== 1'b1) begin
          unknown_bits++;
          $display("unknown chain %0d position %0d", c, length[c] - 1 - k);
        end
      end
    end

    // Chain length
    // The tail must come out after exactly L shifts, inverted when L is odd.
    for (int c = 0; c < CHAINS; c++) begin
      int wrong;
      wrong = 0;
      for (int k = length[c]; k < length[c] + TAIL; k++)
        if (observed[c][k] !== (tail[c][k - length[c]] ^ inverting[c]))
          wrong++;
      if (wrong) begin
        wrong_chains++;
        $display("error: chain %0d: %0d of %0d tail bits wrong after %0d shifts", c, wrong, TAIL, length[c]);
        for (int delay = length[c] - TAIL / 2; delay <= length[c] + TAIL / 2; delay++) begin
          for (int flip = 0; flip < 2; flip++) begin
            int matched;
            matched = 1;
            for (int k = delay; k < longest + TAIL && matched; k++)
              if (k >= length[c])
                matched = observed[c][k] === (tail[c][k - delay] ^ 1'(flip));
            if (matched)
              $display("  chain %0d unloads like %0d flops, %s", c, delay, flip ? "inverting" : "not inverting");
          end
        end
      end else begin
        $display("chain %0d: group %0d, %0d flops, tail out after %0d shifts", c, group[c], length[c], length[c]);
      end
    end

    $display("unloaded %0d captured bits", unloaded);
    if (skipped >= 0)
      $display("scan_in[%0d] was left unknown during the load", skipped);
    if (unknown_bits == 0 && wrong_chains == 0)
      $display("CAPTURE X PASS: %0d bits captured and unloaded, none unknown", unloaded);
    else
      $display("CAPTURE X FAIL: %0d unknown bits, %0d chains of the wrong length", unknown_bits, wrong_chains);
    $finish;
  end

endmodule
