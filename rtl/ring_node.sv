// Ring node on ring_clk. Packets that are not requests for this node pass
// through an input and an output register, so they always leave two cycles
// after they arrive, and this path has no state to reset. A request for this
// node is handed to the core over a four-phase handshake, one at a time, and
// its response waits in a four-entry queue until a gap in the forwarded
// traffic lets both words out.
module ring_node
  import shofar_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        core_reset_n,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_node_id,

  output logic        core_in_reset,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [2:0]  response_status,
  input  logic [31:0] response_read_data
);

  typedef struct packed {
    logic [3:0]  destination;
    logic        write;
    logic [2:0]  status;
    logic [7:0]  address;
    logic [31:0] data;
  } response_t;

  typedef enum logic [2:0] {
    SERVE_IDLE,
    SERVE_WAIT,
    SERVE_REQUEST,
    SERVE_RELEASE,
    SERVE_ANSWER
  } serve_state_t;

  // Core side seen from the ring
  logic core_reset_held;
  logic acknowledge_seen;

  // A core reset pulse of any length holds this reset_sync until two ring
  // edges after it ends, so the flag behind it is set for at least a cycle.
  reset_sync u_core_in_reset_sync (
    .clock   (clock),
    .reset_n (core_reset_n),
    .reset   (core_reset_held)
  );

  sync_bit u_core_in_reset_flag (
    .clock        (clock),
    .data         (core_reset_held),
    .synchronized (core_in_reset)
  );

  sync_bit u_acknowledge_sync (
    .clock        (clock),
    .data         (acknowledge),
    .synchronized (acknowledge_seen)
  );

  // Input stage
  logic        input_valid;
  logic        input_header;
  logic        input_taken;
  logic        input_request;
  logic [31:0] input_word;
  logic        arriving_header;
  logic        arriving_taken;
  logic        arriving_request;
  logic        arriving_forward;
  logic        input_forward;

  assign arriving_header = !(input_valid && input_header);
  // Every packet addressed to this node leaves the ring here. This node sends
  // no requests, so a response addressed to it has no owner and would circle.
  assign arriving_taken = arriving_header ? ring_in_data[31:28] == ring_node_id : input_taken;
  assign arriving_request = arriving_header ? !ring_in_data[23] : input_request;
  assign arriving_forward = ring_in_valid && !arriving_taken;
  assign input_forward = input_valid && !input_taken;

  // Framing and forwarding run through a ring reset. The reset is released
  // two edges after ring_rst_n rises, which is exactly when a request that
  // started in the first cycle after the release reaches the serving logic.
  always_ff @(posedge clock) begin
    input_valid <= ring_in_valid;
    input_header <= arriving_header;
    input_taken <= arriving_taken;
    input_request <= arriving_request;
    input_word <= ring_in_data;
  end

  // Request capture
  logic [3:0] incoming_source;
  logic       incoming_write;
  logic [7:0] incoming_address;
  logic       request_arrived;

  assign request_arrived = input_valid && !input_header && input_taken && input_request;

  always_ff @(posedge clock) begin
    if (input_valid && input_header && input_taken && input_request) begin
      incoming_source <= input_word[27:24];
      incoming_write <= input_word[22];
      incoming_address <= input_word[7:0];
    end
  end

  // Response queue
  response_t  queue [4];
  logic [1:0] queue_write_pointer;
  logic [1:0] queue_read_pointer;
  logic [2:0] queue_count;
  logic       queue_full;
  logic       queue_push;
  logic       queue_pop;
  response_t  queue_entry;
  response_t  queue_head;

  assign queue_full = queue_count == 3'd4;
  assign queue_head = queue[queue_read_pointer];

  // Serving one request
  serve_state_t serve_state;
  logic [3:0]   serve_source;
  logic [2:0]   serve_status;
  logic [31:0]  serve_read_data;
  logic [1:0]   answer_delay;
  logic         start_serving;
  logic         answer_at_once;
  logic         answer_served;

  assign start_serving = request_arrived && !queue_full && !core_in_reset && serve_state == SERVE_IDLE;
  assign answer_at_once = request_arrived && !queue_full && (core_in_reset || serve_state != SERVE_IDLE);
  assign answer_served = serve_state == SERVE_ANSWER && answer_delay == 2'd0 && !answer_at_once && !queue_full;
  assign queue_push = answer_at_once || answer_served;

  always_comb begin
    if (answer_at_once) begin
      queue_entry.destination = incoming_source;
      queue_entry.write = incoming_write;
      queue_entry.status = core_in_reset ? STATUS_CORE_RESET : STATUS_BUSY;
      queue_entry.address = incoming_address;
      queue_entry.data = 32'd0;
    end else begin
      queue_entry.destination = serve_source;
      queue_entry.write = request_write;
      queue_entry.status = serve_status;
      queue_entry.address = request_address;
      queue_entry.data = serve_read_data;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      serve_state <= SERVE_IDLE;
      request <= 1'b0;
      answer_delay <= 2'd0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (start_serving) begin
            serve_state <= SERVE_WAIT;
          end
        end

        // An acknowledge left from before a ring reset must fall first
        SERVE_WAIT: begin
          if (core_in_reset) begin
            serve_state <= SERVE_ANSWER;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            serve_state <= SERVE_REQUEST;
          end
        end

        SERVE_REQUEST: begin
          if (core_in_reset) begin
            request <= 1'b0;
            serve_state <= SERVE_ANSWER;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            serve_state <= SERVE_RELEASE;
          end
        end

        // A core reset also clears acknowledge. The answer waits two cycles
        // so that the core-in-reset flag, which may trail the acknowledge by
        // a cycle, can still turn it into CORE_RESET.
        SERVE_RELEASE: begin
          if (core_in_reset || !acknowledge_seen) begin
            answer_delay <= 2'd2;
            serve_state <= SERVE_ANSWER;
          end
        end

        SERVE_ANSWER: begin
          if (answer_delay != 2'd0) begin
            answer_delay <= answer_delay - 2'd1;
          end else if (answer_served) begin
            serve_state <= SERVE_IDLE;
          end
        end

        default: begin
          serve_state <= SERVE_IDLE;
        end
      endcase
    end
  end

  // Request fields are held from capture until the answer is queued. The
  // core holds its status and read data while acknowledge is high.
  always_ff @(posedge clock) begin
    if (start_serving) begin
      serve_source <= incoming_source;
      request_write <= incoming_write;
      request_address <= incoming_address;
      request_write_data <= input_word;
    end

    if (serve_state != SERVE_IDLE && core_in_reset) begin
      serve_status <= STATUS_CORE_RESET;
      serve_read_data <= 32'd0;
    end else if (serve_state == SERVE_REQUEST && acknowledge_seen) begin
      serve_status <= response_status;
      serve_read_data <= response_read_data;
    end
  end

  // Output stage. A response that has started always finishes, so a ring
  // reset never leaves a header without its data word.
  logic sending_data;
  logic response_start;

  assign response_start = !reset && queue_count != 3'd0 && !sending_data && !input_forward && !arriving_forward;
  assign queue_pop = sending_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      sending_data <= 1'b0;
    end else begin
      sending_data <= response_start;
    end
  end

  always_ff @(posedge clock) begin
    if (input_forward) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= input_word;
    end else if (response_start) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {queue_head.destination, ring_node_id, 1'b1, queue_head.write, queue_head.status, 11'd0, queue_head.address};
    end else if (sending_data) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= queue_head.data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end
  end

  // Queue pointers
  always_ff @(posedge clock) begin
    if (reset) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (queue_push) begin
      queue[queue_write_pointer] <= queue_entry;
    end
  end

endmodule
