// Register slices for sorted_out and duplicate_out
module record_output (
  input  logic         clock,
  input  logic         reset,

  input  logic         record_valid,
  output logic         record_ready,
  input  logic [127:0] record_data,
  input  logic         record_last,

  input  logic         index_valid,
  output logic         index_ready,
  input  logic [31:0]  index_data,
  input  logic [3:0]   index_keep,
  input  logic         index_last,

  output logic [127:0] sorted_out_tdata,
  output logic         sorted_out_tvalid,
  input  logic         sorted_out_tready,
  output logic         sorted_out_tlast,

  output logic [31:0]  duplicate_out_tdata,
  output logic         duplicate_out_tvalid,
  input  logic         duplicate_out_tready,
  output logic         duplicate_out_tlast,
  output logic [3:0]   duplicate_out_tkeep
);

  // sorted records
  logic         record_full;
  logic         record_spare_full;
  logic [127:0] record_spare_data;
  logic         record_spare_last;
  logic         record_move;
  logic         record_accept;

  assign record_ready = !record_spare_full;
  assign record_accept = record_valid & record_ready;
  assign record_move = !record_full | sorted_out_tready;

  // The synchronized reset is asserted asynchronously, so tvalid drops at
  // once rather than at the next edge, and no beat leaves during a reset.
  assign sorted_out_tvalid = record_full & !reset;

  always_ff @(posedge clock) begin
    if (reset) begin
      record_full <= 1'b0;
      record_spare_full <= 1'b0;
    end else if (record_move) begin
      record_full <= record_spare_full | record_accept;
      record_spare_full <= 1'b0;
    end else if (record_accept) begin
      record_spare_full <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      sorted_out_tlast <= 1'b0;
    else if (record_move & record_spare_full)
      sorted_out_tlast <= record_spare_last;
    else if (record_move & record_accept)
      sorted_out_tlast <= record_last;
  end

  always_ff @(posedge clock) begin
    if (record_move & record_spare_full)
      sorted_out_tdata <= record_spare_data;
    else if (record_move & record_accept)
      sorted_out_tdata <= record_data;
  end

  always_ff @(posedge clock) begin
    if (!record_move & record_accept) begin
      record_spare_data <= record_data;
      record_spare_last <= record_last;
    end
  end

  // duplicate indices
  logic        index_full;
  logic        index_spare_full;
  logic [31:0] index_spare_data;
  logic        index_spare_keep;
  logic        duplicate_keep;
  logic        index_spare_last;
  logic        index_move;
  logic        index_accept;

  assign index_ready = !index_spare_full;
  assign index_accept = index_valid & index_ready;
  assign index_move = !index_full | duplicate_out_tready;
  assign duplicate_out_tvalid = index_full & !reset;

  // All four tkeep bits are equal, so one register drives them.
  assign duplicate_out_tkeep = {4{duplicate_keep}};

  always_ff @(posedge clock) begin
    if (reset) begin
      index_full <= 1'b0;
      index_spare_full <= 1'b0;
    end else if (index_move) begin
      index_full <= index_spare_full | index_accept;
      index_spare_full <= 1'b0;
    end else if (index_accept) begin
      index_spare_full <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      duplicate_keep <= 1'b0;
      duplicate_out_tlast <= 1'b0;
    end else if (index_move & index_spare_full) begin
      duplicate_keep <= index_spare_keep;
      duplicate_out_tlast <= index_spare_last;
    end else if (index_move & index_accept) begin
      duplicate_keep <= index_keep[0];
      duplicate_out_tlast <= index_last;
    end
  end

  always_ff @(posedge clock) begin
    if (index_move & index_spare_full)
      duplicate_out_tdata <= index_spare_data;
    else if (index_move & index_accept)
      duplicate_out_tdata <= index_data;
  end

  always_ff @(posedge clock) begin
    if (!index_move & index_accept) begin
      index_spare_data <= index_data;
      index_spare_keep <= index_keep[0];
      index_spare_last <= index_last;
    end
  end

endmodule
