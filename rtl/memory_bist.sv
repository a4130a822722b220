// Memory BIST for the twelve SRAMs at core_clk. After a start it waits until
// the units have been idle for a few cycles, switches every wrapper to its
// BIST port, runs March C- on the staging, sort and table macros in
// parallel, and switches back once the last read has been checked. The fail
// bits are collected per macro and become the result only at the end, so
// the previous result stays readable while a test runs.
module memory_bist (
  input  logic        clock,
  input  logic        reset,
  input  logic        start,
  input  logic        units_idle,
  output logic        running,
  output logic        done,
  output logic [11:0] fail,

  output logic        select,

  output logic        staging_enable,
  output logic        staging_write,
  output logic [5:0]  staging_address,
  output logic        staging_data,
  output logic        staging_compare,
  input  logic [3:0]  staging_fail,

  output logic        sort_enable,
  output logic        sort_write,
  output logic [7:0]  sort_address,
  output logic        sort_data,
  output logic        sort_compare,
  input  logic [3:0]  sort_fail,

  output logic        table_enable,
  output logic        table_write,
  output logic [6:0]  table_address,
  output logic        table_data,
  output logic        table_compare,
  input  logic [3:0]  table_fail
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_SELECT,
    BIST_MARCH,
    BIST_FINISH
  } bist_state_t;

  // Idle cycles seen before the select changes, and cycles after the last
  // operation for the wrapper pipeline (fail pulse at t+4) to empty
  localparam logic [3:0] DRAIN_CYCLES = 4'd4;
  localparam logic [3:0] FINISH_CYCLES = 4'd8;

  bist_state_t state;
  logic [3:0]  count;
  logic [11:0] fail_seen;
  logic        march_start;
  logic        staging_busy;
  logic        sort_busy;
  logic        table_busy;

  // Sequencers
  march_sequencer #(.ADDRESS_BITS(6)) u_staging_march (
    .clock   (clock),
    .reset   (reset),
    .start   (march_start),
    .busy    (staging_busy),
    .enable  (staging_enable),
    .write   (staging_write),
    .address (staging_address),
    .data    (staging_data),
    .compare (staging_compare)
  );

  march_sequencer #(.ADDRESS_BITS(8)) u_sort_march (
    .clock   (clock),
    .reset   (reset),
    .start   (march_start),
    .busy    (sort_busy),
    .enable  (sort_enable),
    .write   (sort_write),
    .address (sort_address),
    .data    (sort_data),
    .compare (sort_compare)
  );

  march_sequencer #(.ADDRESS_BITS(7)) u_table_march (
    .clock   (clock),
    .reset   (reset),
    .start   (march_start),
    .busy    (table_busy),
    .enable  (table_enable),
    .write   (table_write),
    .address (table_address),
    .data    (table_data),
    .compare (table_compare)
  );

  // Test sequence
  always_ff @(posedge clock) begin
    if (reset) begin
      state <= BIST_IDLE;
      count <= 4'd0;
      running <= 1'b0;
      select <= 1'b0;
      march_start <= 1'b0;
    end else begin
      march_start <= 1'b0;

      case (state)
        BIST_IDLE: begin
          if (start) begin
            running <= 1'b1;
            count <= 4'd0;
            state <= BIST_DRAIN;
          end
        end

        BIST_DRAIN: begin
          if (!units_idle) begin
            count <= 4'd0;
          end else if (count != DRAIN_CYCLES) begin
            count <= count + 4'd1;
          end else begin
            select <= 1'b1;
            state <= BIST_SELECT;
          end
        end

        BIST_SELECT: begin
          march_start <= 1'b1;
          state <= BIST_MARCH;
        end

        // busy rises the cycle after march_start
        BIST_MARCH: begin
          if (!march_start && !staging_busy && !sort_busy && !table_busy) begin
            count <= FINISH_CYCLES;
            state <= BIST_FINISH;
          end
        end

        BIST_FINISH: begin
          if (count != 4'd0) begin
            count <= count - 4'd1;
          end else begin
            select <= 1'b0;
            running <= 1'b0;
            state <= BIST_IDLE;
          end
        end

        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Fail bits, per macro
  always_ff @(posedge clock) begin
    if (reset || start) begin
      fail_seen <= 12'd0;
    end else if (running) begin
      fail_seen <= fail_seen | {table_fail, sort_fail, staging_fail};
    end
  end

  // Result of the last completed test
  always_ff @(posedge clock) begin
    if (reset) begin
      done <= 1'b0;
      fail <= 12'd0;
    end else if (state == BIST_FINISH && count == 4'd0) begin
      done <= 1'b1;
      fail <= fail_seen;
    end
  end

endmodule
