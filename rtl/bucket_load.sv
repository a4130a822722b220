// Bucket loader. Beats from bucket_in are registered next to the pins, and
// their kept records are packed in arrival order into the fill buffer, two to
// an address. A record without a partner yet waits in the carry register, so
// a one-record beat anywhere in a bucket moves the records behind it up by
// one place and leaves no gap. A bucket that grows past 512 records is
// dropped through its tlast.
module bucket_load (
  input  logic              clock,
  input  logic              reset,

  input  logic [255:0]      bucket_in_tdata,
  input  logic              bucket_in_tvalid,
  output logic              bucket_in_tready,
  input  logic              bucket_in_tlast,
  input  logic [31:0]       bucket_in_tkeep,
  input  logic              hold_input,

  input  logic              fill_open,
  output logic [1:0]        write_enable,
  output logic [7:0]        write_address,
  output logic [1:0][127:0] write_data,

  output logic              load_done,
  output logic [9:0]        load_count,
  output logic              oversize_pulse,
  output logic              busy
);

  logic closing;
  logic accept;

  assign bucket_in_tready = fill_open & !closing & !reset & !hold_input;
  assign accept = bucket_in_tvalid & bucket_in_tready;

  // input registers
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_low_kept;
  logic         beat_high_kept;
  logic         beat_last;

  always_ff @(posedge clock) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  always_ff @(posedge clock) begin
    beat_data <= bucket_in_tdata;
    beat_low_kept <= &bucket_in_tkeep[15:0];
    beat_high_kept <= &bucket_in_tkeep[31:16];
    beat_last <= bucket_in_tlast;
  end

  // packing
  // The carry holds the even record of an unfinished pair, so count is odd
  // exactly when it is full and count / 2 is always the next pair address.
  // Count never passes 512, so bit 9 alone marks a full bucket.
  logic         flush;
  logic         loading;
  logic         dropping;
  logic [9:0]   count;
  logic         carry_valid;
  logic [127:0] carry;

  logic         step;
  logic         low;
  logic         high;
  logic         last;
  logic [127:0] single;
  logic [1:0]   items;
  logic [9:0]   total;
  logic         overflow;
  logic         spill;
  logic         finish;

  assign step = beat_valid | flush;
  assign low = beat_valid & beat_low_kept;
  assign high = beat_valid & beat_high_kept;
  assign last = flush | (beat_valid & beat_last);
  assign single = low ? beat_data[127:0] : beat_data[255:128];
  assign items = 2'(carry_valid) + 2'(low) + 2'(high);
  assign total = count + 10'(low) + 10'(high);
  assign overflow = dropping | (count[9] & (low | high)) | ((count[8:0] == 9'h1FF) & low & high);
  assign spill = items == 2'd3;
  assign finish = last & (overflow | !spill);

  assign write_enable[0] = step & !overflow & (items[1] | (last & (items == 2'd1)));
  assign write_enable[1] = step & !overflow & items[1];
  assign write_address = count[8:1];
  assign write_data[0] = carry_valid ? carry : single;
  assign write_data[1] = carry_valid ? single : beat_data[255:128];

  always_ff @(posedge clock) begin
    if (reset | finish) begin
      count <= 10'd0;
      carry_valid <= 1'b0;
      dropping <= 1'b0;
    end else if (step) begin
      if (overflow)
        dropping <= 1'b1;
      else begin
        count <= total;
        carry_valid <= items[0];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (step & (spill | (!carry_valid & (items == 2'd1))))
      carry <= spill ? beat_data[255:128] : single;
  end

  // A bucket that ends with a spare record writes it in one more cycle.
  always_ff @(posedge clock) begin
    if (reset) begin
      flush <= 1'b0;
      closing <= 1'b0;
      loading <= 1'b0;
      load_done <= 1'b0;
      oversize_pulse <= 1'b0;
    end else begin
      flush <= last & spill & !overflow;
      if (accept & bucket_in_tlast)
        closing <= 1'b1;
      else if (load_done | oversize_pulse)
        closing <= 1'b0;
      if (accept)
        loading <= 1'b1;
      else if (finish)
        loading <= 1'b0;
      load_done <= finish & !overflow;
      oversize_pulse <= finish & overflow;
    end
  end

  always_ff @(posedge clock) begin
    if (finish)
      load_count <= total;
  end

  assign busy = loading | load_done | oversize_pulse;

endmodule
