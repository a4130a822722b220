// March C- over one address range, one operation per cycle. The elements are
// up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0. Reads carry
// the expected background on data and raise compare; the memory wrappers
// check the word and pulse their fail outputs.
module march_sequencer #(
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    start,
  output logic                    busy,

  output logic                    enable,
  output logic                    write,
  output logic [ADDRESS_BITS-1:0] address,
  output logic                    data,
  output logic                    compare
);

  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = '1;

  logic [2:0]              element;
  logic                    second;
  logic [ADDRESS_BITS-1:0] position;
  logic                    descending;
  logic                    paired;
  logic                    first_data;
  logic                    operation_write;
  logic                    operation_data;
  logic                    element_end;
  logic                    next_descending;

  assign descending = element == 3'd3 || element == 3'd4;
  assign paired = element != 3'd0 && element != 3'd5;
  assign first_data = element == 3'd2 || element == 3'd4;
  assign operation_write = second || element == 3'd0;
  assign operation_data = second ? !first_data : first_data;
  assign element_end = (!paired || second) && position == (descending ? '0 : LAST_ADDRESS);
  assign next_descending = element == 3'd2 || element == 3'd3;

  // Operation to the memories
  always_ff @(posedge clock) begin
    if (reset) begin
      enable <= 1'b0;
      write <= 1'b0;
      address <= '0;
      data <= 1'b0;
      compare <= 1'b0;
    end else begin
      enable <= busy;
      write <= busy && operation_write;
      address <= position;
      data <= busy && operation_data;
      compare <= busy && !operation_write;
    end
  end

  // Element, address and operation within the pair
  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      position <= '0;
    end else if (start) begin
      busy <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      position <= '0;
    end else if (busy) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (element_end) begin
          busy <= element != 3'd5;
          element <= element + 3'd1;
          position <= next_descending ? LAST_ADDRESS : '0;
        end else begin
          position <= descending ? position - 1'b1 : position + 1'b1;
        end
      end
    end
  end

endmodule
