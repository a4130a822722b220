// Staging macro wrapper with its input, output and BIST registers
module sram_stage (
  input  logic         clock,
  input  logic         test_mode,

  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,

  output logic [255:0] read_data,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  output logic         bist_fail
);

  // input registers
  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;

  always_ff @(posedge clock) begin
    if (bist_select) begin
      macro_enable <= bist_enable;
      macro_write <= bist_write;
      macro_address <= bist_address;
      macro_write_data <= {256{bist_data}};
    end else begin
      macro_enable <= enable;
      macro_write <= write;
      macro_address <= address;
      macro_write_data <= write_data;
    end
  end

  // macro
  logic [255:0] macro_read_data;

  fakeram7_64x256 u_macro (
    .clk     (clock),
    .ce_in   (macro_enable & !test_mode),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // output register
  // The macro is disabled in test mode, so we capture its input registers
  // folded into one word. Capture then sees no unknown and the input cone
  // stays observable.
  logic [255:0] input_copy;

  assign input_copy = macro_write_data ^ {248'd0, macro_address, macro_enable, macro_write};

  always_ff @(posedge clock) begin
    if (test_mode)
      read_data <= input_copy;
    else
      read_data <= macro_read_data;
  end

  // BIST compare, three cycles behind the request
  logic [2:0] compare_delay;
  logic [2:0] expected_delay;

  always_ff @(posedge clock) begin
    compare_delay <= {compare_delay[1:0], bist_compare};
    expected_delay <= {expected_delay[1:0], bist_data};
    bist_fail <= compare_delay[2] & (read_data != {256{expected_delay[2]}});
  end

endmodule
