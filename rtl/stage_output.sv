// Staging stream to the DMA, registered next to the north pins
module stage_output (
  input  logic         clock,
  input  logic         reset,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_bucket,
  input  logic         beat_last,
  input  logic         beat_half,
  output logic         beat_take,

  output logic [255:0] stage_out_tdata,
  output logic         stage_out_tvalid,
  input  logic         stage_out_tready,
  output logic         stage_out_tlast,
  output logic [5:0]   stage_out_tdest,
  output logic [31:0]  stage_out_tkeep
);

  logic upper_kept;
  logic offer_valid;

  // The handshake uses the valid register. The port is that register with
  // the synchronized reset, which is asserted asynchronously, so tvalid drops
  // when core_rst_n falls rather than at the next edge.
  assign beat_take = beat_valid & (!offer_valid | stage_out_tready);
  assign stage_out_tvalid = offer_valid & !reset;
  assign stage_out_tkeep = {{16{upper_kept}}, 16'hFFFF};

  always_ff @(posedge clock) begin
    if (reset)
      offer_valid <= 1'b0;
    else if (!offer_valid || stage_out_tready)
      offer_valid <= beat_valid;
  end

  // Framing resets too, so no control output is unknown while tvalid is low.
  always_ff @(posedge clock) begin
    if (reset) begin
      stage_out_tlast <= 1'b0;
      stage_out_tdest <= 6'd0;
      upper_kept <= 1'b0;
    end else if (beat_take) begin
      stage_out_tlast <= beat_last;
      stage_out_tdest <= beat_bucket;
      upper_kept <= !beat_half;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_take)
      stage_out_tdata <= beat_data;
  end

endmodule
