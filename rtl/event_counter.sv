// 32-bit event counter, split in halves to keep the carry chain short
module event_counter (
  input  logic        clock,
  input  logic        reset,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic [15:0] lower;
  logic [15:0] upper;
  logic        lower_full;

  // lower_full tracks lower == 16'hffff, so the upper half steps on the
  // same edge as the lower half wraps and a read never sees them apart.
  always_ff @(posedge clock) begin
    if (reset) begin
      lower <= 16'd0;
      upper <= 16'd0;
      lower_full <= 1'b0;
    end else if (event_pulse) begin
      lower <= lower + 16'd1;
      upper <= upper + {15'd0, lower_full};
      lower_full <= lower == 16'hfffe;
    end
  end

  assign count = {upper, lower};

endmodule
