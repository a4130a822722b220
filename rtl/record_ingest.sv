// Record input stream with a two-entry skid buffer
module record_ingest (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,

  input  logic [127:0] record_in_tdata,
  input  logic         record_in_tvalid,
  input  logic         record_in_tlast,
  output logic         record_in_tready,

  input  logic         hold_input,
  input  logic         flush_busy,
  output logic         last_accepted,
  output logic         record_accepted,
  output logic         holding,

  output logic         record_valid,
  output logic [127:0] record,
  input  logic         record_take
);

  logic         ready;
  logic         spare_valid;
  logic [127:0] spare_record;
  logic         accept;
  logic         main_free;

  // Reset, BIST hold and a running flush act on tready at once. All of them
  // come from registers, as does the skid flag.
  assign record_in_tready = ready & !flush_busy & !hold_input & !reset;
  assign accept = record_in_tvalid & record_in_tready;
  assign last_accepted = accept & record_in_tlast;
  assign main_free = !record_valid | record_take;
  assign holding = record_valid | spare_valid;

  // control
  always_ff @(posedge clock) begin
    if (reset) begin
      record_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b1;
      record_accepted <= 1'b0;
    end else begin
      record_accepted <= accept;
      if (main_free) begin
        record_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
        ready <= 1'b1;
      end else if (accept) begin
        spare_valid <= 1'b1;
        ready <= 1'b0;
      end
    end
  end

  // data, behind two clock gates
  // The gates open on tready rather than on an accepted record, to keep the
  // tvalid port off their enables. A register loaded without a record holds
  // nothing, since its valid flag stays low.
  logic main_clock;
  logic spare_clock;

  clock_gate u_main_gate (
    .clock       (clock),
    .enable      (main_free & (spare_valid | record_in_tready)),
    .test_enable (scan_enable),
    .gated_clock (main_clock)
  );

  clock_gate u_spare_gate (
    .clock       (clock),
    .enable      (!main_free & record_in_tready),
    .test_enable (scan_enable),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge main_clock) begin
    if (spare_valid)
      record <= spare_record;
    else
      record <= record_in_tdata;
  end

  always_ff @(posedge spare_clock)
    spare_record <= record_in_tdata;

endmodule
