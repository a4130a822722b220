// Register file in the core domain. It takes one ring access at a time over
// the four-phase handshake, decodes it over a few cycles, drives the units'
// command and configuration ports, and holds the answer on its outputs until
// the ring side lowers the request. After every reset it takes no request
// until the ring side has flagged that reset and cleared the flag again, so
// a request that straddles the reset is answered CORE_RESET and never run.
module control_registers
  import shofar_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic        core_reset_flag,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [2:0]  response_status,
  output logic [31:0] response_read_data,

  input  logic        record_in_tvalid,
  input  logic        bucket_in_tvalid,

  output logic        split_write,
  output logic [5:0]  split_index,
  output logic [31:0] split_write_data,
  input  logic [31:0] split_read_data,
  output logic        flush_request,
  output logic        hold_input,
  input  logic        flush_busy,
  input  logic        binner_idle,
  input  logic        record_accepted,

  input  logic        sort_idle,
  input  logic        oversize_pulse,
  input  logic        bucket_done_pulse,
  input  logic [3:0]  merge_ways,
  input  logic [3:0]  merge_passes,

  output logic        clear_request,
  input  logic        clearing,
  input  logic        replace_pulse,
  input  logic        duplicate_pulse,
  input  logic        duplicate_idle,

  output logic        bist_start,
  output logic        units_idle,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_EXECUTE,
    ACCESS_CHECK,
    ACCESS_SETTLE,
    ACCESS_ANSWER
  } access_state_t;

  // Cycles from raising hold_input to the idle check. A unit drops tready
  // within two cycles of hold_input and its idle within four cycles of a
  // transfer, so this leaves margin.
  localparam logic [3:0] HOLD_CYCLES = 4'd12;

  // Cycles left for split_read_data to follow split_index
  localparam logic [3:0] READ_CYCLES = 4'd3;

  // Handshake
  logic request_seen;
  logic flag_seen;
  logic reset_flagged;
  logic armed;

  sync_bit u_request_sync (
    .clock        (clock),
    .data         (request),
    .synchronized (request_seen)
  );

  sync_bit u_core_reset_flag_sync (
    .clock        (clock),
    .data         (core_reset_flag),
    .synchronized (flag_seen)
  );

  // A short reset can end before the ring side raises a request that it
  // will then answer with CORE_RESET, so seeing the request low is not
  // enough. Once the flag has been up and down, the ring side has dropped
  // every request from before the reset.
  always_ff @(posedge clock) begin
    if (reset) begin
      reset_flagged <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (flag_seen) begin
        reset_flagged <= 1'b1;
      end
      if (reset_flagged && !flag_seen && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  // Counters
  logic        record_event;
  logic        oversize_event;
  logic        bucket_event;
  logic        replace_event;
  logic        duplicate_event;
  logic [31:0] records_count;
  logic [31:0] oversize_count;
  logic [31:0] buckets_count;
  logic [31:0] replacements_count;
  logic [31:0] duplicates_count;

  // Block state
  logic block_idle;
  logic oversize_seen;
  logic bist_failed;

  always_ff @(posedge clock) begin
    if (reset) begin
      units_idle <= 1'b0;
      block_idle <= 1'b0;
    end else begin
      units_idle <= binner_idle && sort_idle && duplicate_idle && !flush_busy && !clearing;
      block_idle <= units_idle && !record_in_tvalid && !bucket_in_tvalid && !bist_running;
    end
  end

  // STATUS[4] and [5] report the last completed test and are low while a
  // test runs; BIST_RESULT keeps the last result until the new one is in.
  logic bist_finished;
  assign bist_finished = bist_done && !bist_running;
  assign bist_failed = bist_finished && bist_fail != 12'd0;

  // Access
  access_state_t access_state;
  logic          access_taken;
  logic          access_write;
  logic [7:0]    access_address;
  logic [31:0]   access_data;
  logic [3:0]    wait_count;
  logic          address_known;
  logic          address_writable;
  logic          address_split;
  logic          address_control;
  logic          access_bad;
  logic          control_write;
  logic          wants_flush;
  logic          wants_clear;
  logic          wants_bist;
  logic          wants_oversize_clear;
  logic          refused;
  logic          oversize_clear;
  logic [31:0]   read_value;

  assign access_taken = access_state == ACCESS_IDLE && armed && request_seen;

  assign address_split = access_address[7:6] == 2'b01 && access_address[5:0] != 6'h3f;
  assign address_control = access_address == ADDRESS_CONTROL;
  assign address_known = access_address <= ADDRESS_RECORDS || address_split;
  assign address_writable = address_control || address_split;
  assign access_bad = !address_known || (access_write && !address_writable);
  assign control_write = access_write && address_control;

  assign wants_flush = access_data[0];
  assign wants_clear = access_data[1];
  assign wants_bist = access_data[2];
  assign wants_oversize_clear = access_data[3];

  // A start with flush or clear in the same write can't be taken, because
  // either one would make the block busy under the test.
  assign refused = (wants_bist && (wants_flush || wants_clear || !block_idle || bist_running)) || (bist_running && (wants_flush || wants_clear));

  assign split_index = access_address[5:0];
  assign split_write_data = access_data;

  always_comb begin
    case (access_address)
      ADDRESS_IDENT: read_value = IDENT_VALUE;
      ADDRESS_PARAMS: read_value = {16'd0, 8'd64, merge_passes, merge_ways};
      ADDRESS_STATUS: read_value = {25'd0, oversize_seen, bist_failed, bist_finished, bist_running, clearing, flush_busy, block_idle};
      ADDRESS_BIST_RESULT: read_value = {15'd0, bist_done, 4'd0, bist_fail};
      ADDRESS_REPLACEMENTS: read_value = replacements_count;
      ADDRESS_OVERSIZE: read_value = oversize_count;
      ADDRESS_DUPLICATES: read_value = duplicates_count;
      ADDRESS_BUCKETS: read_value = buckets_count;
      ADDRESS_RECORDS: read_value = records_count;
      default: read_value = address_split ? split_read_data : 32'd0;
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      response_status <= STATUS_OK;
      response_read_data <= 32'd0;
      split_write <= 1'b0;
      flush_request <= 1'b0;
      clear_request <= 1'b0;
      bist_start <= 1'b0;
      oversize_clear <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      split_write <= 1'b0;
      flush_request <= 1'b0;
      clear_request <= 1'b0;
      bist_start <= 1'b0;
      oversize_clear <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
          if (access_taken) begin
            access_state <= ACCESS_EXECUTE;
          end
        end

        ACCESS_EXECUTE: begin
          wait_count <= access_write ? 4'd0 : READ_CYCLES;
          access_state <= ACCESS_SETTLE;
          if (access_bad) begin
            response_status <= STATUS_BAD_ADDRESS;
          end else if (control_write && refused) begin
            response_status <= STATUS_REFUSED;
          end else if (control_write && wants_bist) begin
            wait_count <= HOLD_CYCLES;
            access_state <= ACCESS_CHECK;
          end else begin
            response_status <= STATUS_OK;
            split_write <= access_write && address_split;
            flush_request <= control_write && wants_flush;
            clear_request <= control_write && wants_clear;
            oversize_clear <= control_write && wants_oversize_clear;
          end
        end

        // Inputs are held while the idle check is repeated, so nothing can
        // slip in between the check and the start.
        ACCESS_CHECK: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            access_state <= ACCESS_SETTLE;
            if (block_idle) begin
              response_status <= STATUS_OK;
              bist_start <= 1'b1;
              oversize_clear <= wants_oversize_clear;
            end else begin
              response_status <= STATUS_REFUSED;
            end
          end
        end

        ACCESS_SETTLE: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else begin
            acknowledge <= 1'b1;
            response_read_data <= access_write || access_bad ? 32'd0 : read_value;
            access_state <= ACCESS_ANSWER;
          end
        end

        ACCESS_ANSWER: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // The ring side holds these steady while the request is high
  always_ff @(posedge clock) begin
    if (access_taken) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_write_data;
    end
  end

  // Held from a BIST start until the next core reset, because the staging
  // and sort contents are undefined after the test
  always_ff @(posedge clock) begin
    if (reset) begin
      hold_input <= 1'b0;
    end else begin
      hold_input <= access_state == ACCESS_CHECK || bist_start || bist_running || bist_done;
    end
  end

  // Oversize flag
  always_ff @(posedge clock) begin
    if (reset) begin
      oversize_seen <= 1'b0;
    end else if (oversize_event) begin
      oversize_seen <= 1'b1;
    end else if (oversize_clear) begin
      oversize_seen <= 1'b0;
    end
  end

  // Event counters
  always_ff @(posedge clock) begin
    if (reset) begin
      record_event <= 1'b0;
      oversize_event <= 1'b0;
      bucket_event <= 1'b0;
      replace_event <= 1'b0;
      duplicate_event <= 1'b0;
    end else begin
      record_event <= record_accepted;
      oversize_event <= oversize_pulse;
      bucket_event <= bucket_done_pulse;
      replace_event <= replace_pulse;
      duplicate_event <= duplicate_pulse;
    end
  end

  event_counter u_records_counter (
    .clock       (clock),
    .reset       (reset),
    .event_pulse (record_event),
    .count       (records_count)
  );

  event_counter u_oversize_counter (
    .clock       (clock),
    .reset       (reset),
    .event_pulse (oversize_event),
    .count       (oversize_count)
  );

  event_counter u_buckets_counter (
    .clock       (clock),
    .reset       (reset),
    .event_pulse (bucket_event),
    .count       (buckets_count)
  );

  event_counter u_replacements_counter (
    .clock       (clock),
    .reset       (reset),
    .event_pulse (replace_event),
    .count       (replacements_count)
  );

  event_counter u_duplicates_counter (
    .clock       (clock),
    .reset       (reset),
    .event_pulse (duplicate_event),
    .count       (duplicates_count)
  );

endmodule
