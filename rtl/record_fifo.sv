// Record FIFO whose oldest entry always sits in the head register
module record_fifo #(
  parameter int DEPTH = 2
) (
  input  logic         clock,
  input  logic         reset,

  input  logic         push,
  input  logic         push_token,
  input  logic         push_end,
  input  logic [127:0] push_record,
  output logic         space,

  output logic         head_valid,
  output logic         head_token,
  output logic         head_end,
  output logic [127:0] head_record,
  input  logic         pop
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_BITS = SLOTS > 1 ? $clog2(SLOTS) : 1;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(SLOTS - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  logic [COUNT_BITS-1:0]   stored;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [129:0]            slot [SLOTS];
  logic                    stored_any;
  logic [129:0]            incoming;
  logic [129:0]            after_pop;
  logic [129:0]            without_pop;

  // pop comes late in the cycle from the consumer's key compare, so every
  // register here picks between two values prepared without it.
  assign space = !head_valid | (stored != COUNT_BITS'(SLOTS));
  assign stored_any = stored != '0;
  assign incoming = {push_token, push_end, push_record};
  assign after_pop = stored_any ? slot[read_pointer] : incoming;
  assign without_pop = head_valid ? {head_token, head_end, head_record} : incoming;

  // head
  always_ff @(posedge clock) begin
    if (reset)
      head_valid <= 1'b0;
    else if (pop)
      head_valid <= stored_any | push;
    else
      head_valid <= head_valid | push;
  end

  always_ff @(posedge clock) begin
    if (pop)
      {head_token, head_end, head_record} <= after_pop;
    else
      {head_token, head_end, head_record} <= without_pop;
  end

  // slots
  // The free slot at the write pointer takes every push, including one that
  // goes straight to the head, so the slot enables never wait for pop.
  always_ff @(posedge clock) begin
    if (push)
      slot[write_pointer] <= incoming;
  end

  // slot count and pointers
  logic [COUNT_BITS-1:0]   stored_after_pop;
  logic [COUNT_BITS-1:0]   stored_without_pop;
  logic [POINTER_BITS-1:0] write_after_pop;
  logic [POINTER_BITS-1:0] write_without_pop;

  assign stored_after_pop = !stored_any ? '0 : push ? stored : stored - 1'b1;
  assign stored_without_pop = (push & head_valid) ? stored + 1'b1 : stored;
  assign write_after_pop = (push & stored_any) ? advance(write_pointer) : write_pointer;
  assign write_without_pop = (push & head_valid) ? advance(write_pointer) : write_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      stored <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else if (pop) begin
      stored <= stored_after_pop;
      write_pointer <= write_after_pop;
      if (stored_any)
        read_pointer <= advance(read_pointer);
    end else begin
      stored <= stored_without_pop;
      write_pointer <= write_without_pop;
    end
  end

endmodule
