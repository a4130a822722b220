// Sort control. A loaded bucket is sorted in PASSES passes, each reading one
// buffer and writing the other, and the last pass streams out instead. The
// buffer that the last pass does not read is opened to the loader, and a
// bucket that finishes loading before that pass ends waits there.
module sort_control #(
  parameter int PASSES = 3
) (
  input  logic       clock,
  input  logic       reset,

  input  logic       load_done,
  input  logic [9:0] load_count,
  output logic       fill_open,
  output logic       fill_buffer,

  output logic       start,
  output logic [2:0] pass,
  output logic       last_pass,
  output logic       source_buffer,
  output logic [9:0] record_count,
  input  logic       pass_done,

  output logic       bucket_done_pulse,
  output logic       busy
);

  logic       running;
  logic       waiting;
  logic       waiting_buffer;
  logic [9:0] waiting_count;

  // events
  logic finish_bucket;
  logic next_pass;
  logic launch_waiting;
  logic launch_loaded;
  logic park_loaded;

  assign finish_bucket = pass_done & last_pass;
  assign next_pass = pass_done & !last_pass;
  assign launch_waiting = finish_bucket & waiting;
  assign launch_loaded = load_done & (!running | finish_bucket);
  assign park_loaded = load_done & running & !finish_bucket;

  // pass sequence
  logic       running_next;
  logic [2:0] pass_next;
  logic       source_next;
  logic       waiting_next;

  assign running_next = launch_waiting | launch_loaded | (running & !finish_bucket);
  assign waiting_next = park_loaded | (waiting & !launch_waiting);

  always_comb begin
    pass_next = pass;
    source_next = source_buffer;
    if (launch_waiting | launch_loaded) begin
      pass_next = 3'd0;
      source_next = launch_waiting ? waiting_buffer : fill_buffer;
    end else if (next_pass) begin
      pass_next = pass + 3'd1;
      source_next = !source_buffer;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      running <= 1'b0;
      waiting <= 1'b0;
      pass <= 3'd0;
      last_pass <= 1'b0;
      source_buffer <= 1'b0;
      start <= 1'b0;
      bucket_done_pulse <= 1'b0;
    end else begin
      running <= running_next;
      waiting <= waiting_next;
      pass <= pass_next;
      source_buffer <= source_next;
      last_pass <= pass_next == 3'(PASSES - 1);
      start <= launch_waiting | launch_loaded | next_pass;
      bucket_done_pulse <= finish_bucket;
    end
  end

  always_ff @(posedge clock) begin
    if (launch_waiting)
      record_count <= waiting_count;
    else if (launch_loaded)
      record_count <= load_count;
  end

  always_ff @(posedge clock) begin
    if (park_loaded) begin
      waiting_buffer <= fill_buffer;
      waiting_count <= load_count;
    end
  end

  // fill buffer
  // The loader gets a buffer when nothing is sorting, or when the last pass
  // has left the other buffer free. It keeps it until its bucket is done.
  logic can_open;

  assign can_open = !waiting_next & (!running_next | (pass_next == 3'(PASSES - 1)));

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_open <= 1'b1;
      fill_buffer <= 1'b0;
    end else begin
      fill_open <= !load_done & (fill_open | can_open);
      if (!fill_open & can_open & running_next)
        fill_buffer <= !source_next;
    end
  end

  assign busy = running | waiting | start | bucket_done_pulse;

endmodule
