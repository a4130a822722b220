// Leaf fetch. At the start of a pass every leaf takes its run in the first
// group and reads it from the source buffer into its own FIFO, with the end
// flag on the run's last record. A leaf without a run in a group sends a
// flag-only end-of-run token instead, and a leaf that has sent its run goes
// straight on to its run in the next group. Each macro serves one read a
// cycle, and it goes to the emptiest leaf that wants that macro.
module leaf_fetch #(
  parameter int WAYS = 8,
  parameter int PASSES = 3
) (
  input  logic                   clock,
  input  logic                   reset,

  input  logic                   start,
  input  logic [2:0]             pass,
  input  logic [9:0]             record_count,

  output logic [1:0]             read_enable,
  output logic [1:0][7:0]        read_address,
  input  logic [1:0][127:0]      read_data,

  output logic [WAYS-1:0]        leaf_valid,
  output logic [WAYS-1:0]        leaf_token,
  output logic [WAYS-1:0]        leaf_end,
  output logic [WAYS-1:0][127:0] leaf_record,
  input  logic [WAYS-1:0]        leaf_pop
);

  // A record reaches the leaf head four cycles after its read is decided,
  // and the count sees a pop one cycle late, so five places let one leaf
  // feed the tree every cycle.
  localparam int LEAF_DEPTH = 5;
  localparam int COUNT_BITS = $clog2(LEAF_DEPTH + 1);
  localparam int READ_LATENCY = 3;

  function automatic int power(int exponent);
    int result = 1;
    for (int i = 0; i < exponent; i++)
      result = result * WAYS;
    return result;
  endfunction

  // Lengths from 512 up only tell a leaf that no further group exists.
  function automatic int limit(int value);
    return value > 1023 ? 1023 : value;
  endfunction

  // run lengths by pass
  logic [PASSES-1:0][8:0]  run_table;
  logic [PASSES-1:0][11:0] span_table;
  logic [PASSES-1:0][8:0]  step_table;
  logic [8:0]              run_length;
  logic signed [11:0]      span;
  logic [8:0]              step;

  for (genvar index = 0; index < PASSES; index++) begin : g_pass
    assign run_table[index] = 9'(power(index));
    assign span_table[index] = 12'(limit(power(index + 1)));
    assign step_table[index] = 9'(power(index + 1) - power(index) + 1);
  end

  assign run_length = run_table[pass];
  assign span = $signed(span_table[pass]);
  assign step = step_table[pass];

  // leaf state
  logic [WAYS-1:0]                 active;
  logic [WAYS-1:0][8:0]            position;
  logic [WAYS-1:0][8:0]            left;
  logic [WAYS-1:0][COUNT_BITS-1:0] count;
  logic [WAYS-1:0]                 token_issue;
  logic [WAYS-1:0]                 last_read;
  logic [1:0][WAYS-1:0]            request;
  logic [1:0][WAYS-1:0]            grant;

  // reads in flight, one-hot by leaf
  logic [READ_LATENCY-1:0][1:0][WAYS-1:0] fetch_leaf;
  logic [READ_LATENCY-1:0][1:0]           fetch_end;
  logic [READ_LATENCY-1:0][WAYS-1:0]      token_delay;

  // Part of a run that lies below the bucket end, given the records left
  // from the group start and the run's bounds inside the group. The compares
  // run beside the subtraction rather than after it.
  function automatic logic [8:0] run_part(logic signed [11:0] records, logic signed [11:0] run_start, logic signed [11:0] run_end, logic [8:0] run);
    logic signed [11:0] difference;
    difference = records - run_start;
    if (records <= run_start)
      return 9'd0;
    if (records >= run_end)
      return run;
    return difference[8:0];
  endfunction

  for (genvar leaf = 0; leaf < WAYS; leaf++) begin : g_leaf
    logic [PASSES-1:0][11:0] first_start_table;
    logic [PASSES-1:0][11:0] first_end_table;
    logic [PASSES-1:0][11:0] next_start_table;
    logic [PASSES-1:0][11:0] next_end_table;
    logic signed [11:0]      first_start;
    logic signed [11:0]      first_end;
    logic signed [11:0]      next_start;
    logic signed [11:0]      next_end;

    // A leaf's run starts at its own offset inside the group, and the run
    // after it lies one group span further on.
    for (genvar index = 0; index < PASSES; index++) begin : g_pass
      assign first_start_table[index] = 12'(limit(leaf * power(index)));
      assign first_end_table[index] = 12'(limit((leaf + 1) * power(index)));
      assign next_start_table[index] = 12'(limit(power(index + 1) + leaf * power(index)));
      assign next_end_table[index] = 12'(limit(power(index + 1) + (leaf + 1) * power(index)));
    end

    assign first_start = $signed(first_start_table[pass]);
    assign first_end = $signed(first_end_table[pass]);
    assign next_start = $signed(next_start_table[pass]);
    assign next_end = $signed(next_end_table[pass]);

    // issue
    // The run state is kept with flags for an empty run, a last record and a
    // free FIFO place, so a request comes straight from registers.
    logic       room;
    logic       run_empty;
    logic       run_last;
    logic       granted;

    assign token_issue[leaf] = active[leaf] & run_empty & room;
    assign request[0][leaf] = active[leaf] & !run_empty & room & !position[leaf][0];
    assign request[1][leaf] = active[leaf] & !run_empty & room & position[leaf][0];
    assign last_read[leaf] = run_last;
    assign granted = grant[0][leaf] | grant[1][leaf];

    // next run
    // group_left counts the records from the start of the current group to
    // the end of the bucket, and the leaf stops once no group is left.
    logic signed [11:0] group_left;
    logic signed [11:0] records;
    logic signed [11:0] next_group_left;
    logic               next_exists;
    logic [8:0]         next_left;
    logic [8:0]         next_position;
    logic [8:0]         first_left;

    assign records = $signed({2'b00, record_count});
    assign next_group_left = group_left - span;
    assign next_exists = group_left > span;
    assign next_left = run_part(group_left, next_start, next_end, run_length);
    assign next_position = position[leaf] + step;
    assign first_left = run_part(records, first_start, first_end, run_length);

    // state after a granted read, and without one
    logic               after_read_active;
    logic signed [11:0] after_read_group_left;
    logic [8:0]         after_read_position;
    logic [8:0]         after_read_left;
    logic               after_read_empty;
    logic               after_read_last;
    logic               without_read_active;
    logic signed [11:0] without_read_group_left;
    logic [8:0]         without_read_position;
    logic [8:0]         without_read_left;
    logic               without_read_empty;
    logic               without_read_last;

    assign after_read_active = run_last ? next_exists : 1'b1;
    assign after_read_group_left = run_last ? next_group_left : group_left;
    assign after_read_position = run_last ? next_position : position[leaf] + 9'd1;
    assign after_read_left = run_last ? next_left : left[leaf] - 9'd1;
    assign after_read_empty = run_last & (next_left == 9'd0);
    assign after_read_last = run_last ? (next_left == 9'd1) : (left[leaf] == 9'd2);
    assign without_read_active = token_issue[leaf] ? next_exists : active[leaf];
    assign without_read_group_left = token_issue[leaf] ? next_group_left : group_left;
    assign without_read_position = token_issue[leaf] ? next_position : position[leaf];
    assign without_read_left = token_issue[leaf] ? next_left : left[leaf];
    assign without_read_empty = token_issue[leaf] ? (next_left == 9'd0) : run_empty;
    assign without_read_last = token_issue[leaf] ? (next_left == 9'd1) : run_last;

    always_ff @(posedge clock) begin
      if (reset)
        active[leaf] <= 1'b0;
      else if (start)
        active[leaf] <= 1'b1;
      else if (granted)
        active[leaf] <= after_read_active;
      else
        active[leaf] <= without_read_active;
    end

    always_ff @(posedge clock) begin
      if (start) begin
        group_left <= records;
        position[leaf] <= first_start[8:0];
        left[leaf] <= first_left;
        run_empty <= first_left == 9'd0;
        run_last <= first_left == 9'd1;
      end else if (granted) begin
        group_left <= after_read_group_left;
        position[leaf] <= after_read_position;
        left[leaf] <= after_read_left;
        run_empty <= after_read_empty;
        run_last <= after_read_last;
      end else begin
        group_left <= without_read_group_left;
        position[leaf] <= without_read_position;
        left[leaf] <= without_read_left;
        run_empty <= without_read_empty;
        run_last <= without_read_last;
      end
    end

    // FIFO places taken, counting reads in flight
    logic                  issued;
    logic [COUNT_BITS-1:0] count_after_pop;
    logic [COUNT_BITS-1:0] count_without_pop;

    assign issued = token_issue[leaf] | granted;
    assign count_after_pop = issued ? count[leaf] : count[leaf] - 1'b1;
    assign count_without_pop = issued ? count[leaf] + 1'b1 : count[leaf];

    always_ff @(posedge clock) begin
      if (reset) begin
        count[leaf] <= '0;
        room <= 1'b1;
      end else if (leaf_pop[leaf]) begin
        count[leaf] <= count_after_pop;
        room <= !issued | room;
      end else begin
        count[leaf] <= count_without_pop;
        room <= issued ? (count[leaf] < COUNT_BITS'(LEAF_DEPTH - 1)) : room;
      end
    end

    // arrivals
    logic from_even;
    logic from_odd;
    logic from_token;

    assign from_even = fetch_leaf[READ_LATENCY-1][0][leaf];
    assign from_odd = fetch_leaf[READ_LATENCY-1][1][leaf];
    assign from_token = token_delay[READ_LATENCY-1][leaf];

    record_fifo #(
      .DEPTH (LEAF_DEPTH)
    ) u_fifo (
      .clock       (clock),
      .reset       (reset),
      .push        (from_even | from_odd | from_token),
      .push_token  (from_token),
      .push_end    (from_token | (from_even & fetch_end[READ_LATENCY-1][0]) | (from_odd & fetch_end[READ_LATENCY-1][1])),
      .push_record (from_odd ? read_data[1] : read_data[0]),
      .space       (),
      .head_valid  (leaf_valid[leaf]),
      .head_token  (leaf_token[leaf]),
      .head_end    (leaf_end[leaf]),
      .head_record (leaf_record[leaf]),
      .pop         (leaf_pop[leaf])
    );
  end

  // emptiest leaf first on each macro, lower leaf on a tie
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    for (genvar leaf = 0; leaf < WAYS; leaf++) begin : g_grant
      logic [WAYS-1:0] clear;

      for (genvar other = 0; other < WAYS; other++) begin : g_other
        if (other == leaf) begin : g_self
          assign clear[other] = 1'b1;
        end else if (other < leaf) begin : g_lower
          assign clear[other] = !request[macro][other] | (count[leaf] < count[other]);
        end else begin : g_higher
          assign clear[other] = !request[macro][other] | (count[leaf] <= count[other]);
        end
      end

      assign grant[macro][leaf] = request[macro][leaf] & (&clear);
    end

    assign read_enable[macro] = |request[macro];
  end

  // granted addresses, at most one per macro
  logic [7:0] granted_address [2][WAYS];

  for (genvar macro = 0; macro < 2; macro++) begin : g_address
    for (genvar leaf = 0; leaf < WAYS; leaf++) begin : g_leaf
      assign granted_address[macro][leaf] = grant[macro][leaf] ? position[leaf][8:1] : 8'd0;
    end

    always_comb begin
      read_address[macro] = 8'd0;
      for (int leaf = 0; leaf < WAYS; leaf++)
        read_address[macro] = read_address[macro] | granted_address[macro][leaf];
    end
  end

  // read tags
  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_leaf <= '0;
      fetch_end <= '0;
      token_delay <= '0;
    end else begin
      fetch_leaf <= {fetch_leaf[READ_LATENCY-2:0], grant};
      fetch_end <= {fetch_end[READ_LATENCY-2:0], |(grant[1] & last_read), |(grant[0] & last_read)};
      token_delay <= {token_delay[READ_LATENCY-2:0], token_issue};
    end
  end

endmodule
