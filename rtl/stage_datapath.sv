// Staging data path in the channel between the four staging macros.
// It holds the macro wrappers, the record of each read-modify-write until its
// read data returns, the pending writes, the waiting eighth records and the
// burst buffers with the beat multiplexer. Every choice is made in
// bucket_stage, and only the record, its slot and its bucket cross to here.
// The wide registers load through clock gates rather than hold multiplexers.
module stage_datapath #(
  parameter int ENTRIES = 3
) (
  input  logic                clock,
  input  logic                scan_enable,
  input  logic                test_mode,

  input  logic                record_load,
  input  logic [127:0]        record_in,

  input  logic                odd_issue,
  input  logic [2:1]          odd_valid,
  input  logic [2:0]          odd_select,

  input  logic [3:0]          macro_enable,
  input  logic [3:0]          macro_write,
  input  logic [3:0][5:0]     macro_address,
  input  logic [2:0]          data_from_issue,
  input  logic [2:0]          data_from_pending,
  input  logic [2:0]          data_from_spill,
  input  logic [2:0]          pending_load,
  input  logic                spill_load,

  input  logic [3:0]          return_valid,
  input  logic [3:0][1:0]     return_entry,
  input  logic [2:0]          return_keep,
  input  logic                deposit,
  input  logic [1:0]          deposit_entry,
  input  logic                eighth_from_issue,
  input  logic                eighth_from_queue,
  input  logic [1:0]          eighth_entry,

  input  logic                queue_push,
  input  logic                queue_write_slot,
  input  logic                queue_read_slot,

  input  logic [1:0]          beat_entry,
  input  logic [1:0]          beat_index,
  output logic [255:0]        beat_data,

  input  logic                bist_select,
  input  logic                bist_enable,
  input  logic                bist_write,
  input  logic [5:0]          bist_address,
  input  logic                bist_data,
  input  logic                bist_compare,
  output logic [3:0]          bist_fail
);

  // issue stage record
  logic         issue_clock;
  logic [127:0] issue_record;

  clock_gate u_issue_gate (
    .clock       (clock),
    .enable      (record_load),
    .test_enable (scan_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock)
    issue_record <= record_in;

  // odd records wait three cycles for the word they complete
  logic [3:1]   odd_clock;
  logic [3:1]   odd_load;
  logic [127:0] odd_record [1:3];

  assign odd_load = {odd_valid, odd_issue};

  for (genvar s = 1; s <= 3; s++) begin : g_odd
    logic [127:0] held;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (odd_load[s]),
      .test_enable (scan_enable),
      .gated_clock (odd_clock[s])
    );

    always_ff @(posedge odd_clock[s]) begin
      if (s == 1)
        held <= issue_record;
      else
        held <= odd_record[s - 1];
    end

    assign odd_record[s] = held;
  end

  // macros
  logic [3:0][255:0] write_data;
  logic [3:0][255:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    sram_stage u_sram (
      .clock        (clock),
      .test_mode    (test_mode),
      .enable       (macro_enable[m]),
      .write        (macro_write[m]),
      .address      (macro_address[m]),
      .write_data   (write_data[m]),
      .read_data    (read_data[m]),
      .bist_select  (bist_select),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_fail    (bist_fail[m])
    );
  end

  // read-modify-write merge and pending writes
  logic [2:0][255:0] merged;
  logic [2:0][255:0] pending_data;
  logic [255:0]      spill_data;

  for (genvar m = 0; m < 3; m++) begin : g_merge
    logic pending_clock;

    assign merged[m] = {odd_record[3], read_data[m][127:0]};

    clock_gate u_gate (
      .clock       (clock),
      .enable      (pending_load[m]),
      .test_enable (scan_enable),
      .gated_clock (pending_clock)
    );

    always_ff @(posedge pending_clock)
      pending_data[m] <= merged[m];

    assign write_data[m] = data_from_issue[m] ? {issue_record, issue_record}
                         : data_from_pending[m] ? pending_data[m]
                         : data_from_spill[m] ? spill_data
                         : merged[m];
  end

  // Macro 3 holds slot 6 and never takes a read-modify-write.
  assign write_data[3] = {issue_record, issue_record};

  // A third write owed to one macro waits in the spill register.
  logic spill_clock;

  clock_gate u_spill_gate (
    .clock       (clock),
    .enable      (spill_load),
    .test_enable (scan_enable),
    .gated_clock (spill_clock)
  );

  always_ff @(posedge spill_clock) begin
    if (odd_select[0])
      spill_data <= merged[0];
    else if (odd_select[1])
      spill_data <= merged[1];
    else
      spill_data <= merged[2];
  end

  // eighth records of deferred bursts
  logic [127:0] queue_record [2];

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic queue_clock;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (queue_push && queue_write_slot == 1'(q)),
      .test_enable (scan_enable),
      .gated_clock (queue_clock)
    );

    logic [127:0] held;

    always_ff @(posedge queue_clock)
      held <= issue_record;

    assign queue_record[q] = held;
  end

  // burst buffers, each half beat behind its own gate
  logic [255:0] burst [ENTRIES][4];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_burst
    for (genvar m = 0; m < 4; m++) begin : g_beat
      logic         return_here;
      logic         lower_clock;
      logic         upper_clock;
      logic [127:0] lower;
      logic [127:0] upper;

      assign burst[e][m] = {upper, lower};

      assign return_here = return_valid[m] && return_entry[m] == 2'(e);

      clock_gate u_lower_gate (
        .clock       (clock),
        .enable      (return_here),
        .test_enable (scan_enable),
        .gated_clock (lower_clock)
      );

      always_ff @(posedge lower_clock)
        lower <= read_data[m][127:0];

      if (m < 3) begin : g_odd_half
        logic deposit_here;

        assign deposit_here = deposit && deposit_entry == 2'(e) && odd_select[m];

        clock_gate u_upper_gate (
          .clock       (clock),
          .enable      (deposit_here | (return_here & !return_keep[m])),
          .test_enable (scan_enable),
          .gated_clock (upper_clock)
        );

        always_ff @(posedge upper_clock)
          upper <= deposit_here ? odd_record[3] : read_data[m][255:128];
      end else begin : g_eighth_half
        clock_gate u_upper_gate (
          .clock       (clock),
          .enable      ((eighth_from_issue | eighth_from_queue) && eighth_entry == 2'(e)),
          .test_enable (scan_enable),
          .gated_clock (upper_clock)
        );

        always_ff @(posedge upper_clock)
          upper <= eighth_from_issue ? issue_record : queue_record[queue_read_slot];
      end
    end
  end

  assign beat_data = burst[beat_entry][beat_index];

endmodule
