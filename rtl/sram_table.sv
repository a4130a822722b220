// Register file wrapper for one way of the duplicate table
module sram_table (
  input  logic        clock,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  output logic [63:0] read_data,

  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  output logic        bist_fail
);

  // input registers
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;

  always_ff @(posedge clock) begin
    if (bist_select) begin
      macro_read_enable <= bist_enable & !bist_write;
      macro_read_address <= bist_address;
      macro_write_enable <= bist_enable & bist_write;
      macro_write_address <= bist_address;
      macro_write_data <= {64{bist_data}};
    end else begin
      macro_read_enable <= read_enable;
      macro_read_address <= read_address;
      macro_write_enable <= write_enable;
      macro_write_address <= write_address;
      macro_write_data <= write_data;
    end
  end

  // macro
  logic [63:0] macro_read_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clock),
    .ren_in    (macro_read_enable & !test_mode),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data),
    .wclk      (clock),
    .wen_in    (macro_write_enable & !test_mode),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // output register
  // In test mode the macro is disabled and its output is unknown, so capture
  // sees the input registers folded into one word instead.
  logic [63:0] input_copy;

  assign input_copy = macro_write_data ^ {48'd0, macro_write_address, macro_read_address, macro_read_enable, macro_write_enable};

  always_ff @(posedge clock) begin
    if (test_mode)
      read_data <= input_copy;
    else
      read_data <= macro_read_data;
  end

  // BIST compare
  logic [2:0] compare_delay;
  logic [2:0] expected_delay;

  always_ff @(posedge clock) begin
    compare_delay <= {compare_delay[1:0], bist_compare};
    expected_delay <= {expected_delay[1:0], bist_data};
    bist_fail <= compare_delay[2] & (read_data != {64{expected_delay[2]}});
  end

endmodule
