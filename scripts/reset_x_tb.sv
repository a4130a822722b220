// Four-state check that no control output is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.5;
  localparam real RING_HALF = 5.0;

  logic          core_clk = 0;
  logic          ring_clk = 0;
  logic          test_clk = 0;
  logic          core_rst_n = 0;
  logic          ring_rst_n = 0;
  logic [127:0]  record_in_tdata = '0;
  logic          record_in_tvalid = 0;
  logic          record_in_tlast = 0;
  wire           record_in_tready;
  wire  [255:0]  stage_out_tdata;
  wire           stage_out_tvalid;
  logic          stage_out_tready = 1;
  wire           stage_out_tlast;
  wire  [5:0]    stage_out_tdest;
  wire  [31:0]   stage_out_tkeep;
  logic [255:0]  bucket_in_tdata = '0;
  logic          bucket_in_tvalid = 0;
  wire           bucket_in_tready;
  logic          bucket_in_tlast = 0;
  logic [31:0]   bucket_in_tkeep = '0;
  wire  [127:0]  sorted_out_tdata;
  wire           sorted_out_tvalid;
  logic          sorted_out_tready = 1;
  wire           sorted_out_tlast;
  wire  [31:0]   duplicate_out_tdata;
  wire           duplicate_out_tvalid;
  logic          duplicate_out_tready = 1;
  wire           duplicate_out_tlast;
  wire  [3:0]    duplicate_out_tkeep;
  logic [511:0]  channel_in_data = '0;
  logic [15:0]   channel_in_side = '0;
  wire  [511:0]  channel_out_data;
  wire  [15:0]   channel_out_side;
  logic          ring_in_valid = 0;
  logic [31:0]   ring_in_data = '0;
  wire           ring_out_valid;
  wire  [31:0]   ring_out_data;
  logic [3:0]    ring_node_id = 4'h3;
  logic          test_mode = 0;
  logic          scan_enable = 0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;

  shofar_smd dut (.*);

  // The ring clock starts a third of a cycle late, so that no edge of the
  // two clocks meets.
  always #(CORE_HALF) core_clk = !core_clk;
  initial begin
    #3.3;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  // Control outputs: every output but the data buses and scan_out
  localparam int CONTROLS = 12;
  string names [CONTROLS] = '{"record_in_tready", "stage_out_tvalid", "stage_out_tlast", "stage_out_tdest",
                               "stage_out_tkeep", "bucket_in_tready", "sorted_out_tvalid", "sorted_out_tlast",
                               "duplicate_out_tvalid", "duplicate_out_tlast", "duplicate_out_tkeep",
                               "ring_out_valid"};
  bit unknown [CONTROLS];

  function automatic bit has_x(int index);
    case (index)
      0: return $isunknown(record_in_tready);
      1: return $isunknown(stage_out_tvalid);
      2: return $isunknown(stage_out_tlast);
      3: return $isunknown(stage_out_tdest);
      4: return $isunknown(stage_out_tkeep);
      5: return $isunknown(bucket_in_tready);
      6: return $isunknown(sorted_out_tvalid);
      7: return $isunknown(sorted_out_tlast);
      8: return $isunknown(duplicate_out_tvalid);
      9: return $isunknown(duplicate_out_tlast);
      10: return $isunknown(duplicate_out_tkeep);
      default: return $isunknown(ring_out_valid);
    endcase
  endfunction

  int checks = 0;
  int failures = 0;

  // Both resets are held for ten ring cycles from power-up, when every
  // flop, latch and SRAM word is unknown. From four ring cycles after the
  // release, through the table sweep and well beyond, every control output
  // is read on every falling core_clk edge.
  initial begin
    #100;
    core_rst_n = 1;
    ring_rst_n = 1;
    #40;
    repeat (600) begin
      @(negedge core_clk);
      for (int i = 0; i < CONTROLS; i++) begin
        checks++;
        if (has_x(i)) begin
          if (!unknown[i])
            $display("error: %s is unknown at %0t ps", names[i], $time);
          unknown[i] = 1;
          failures++;
        end
      end
    end
    for (int i = 0; i < CONTROLS; i++)
      if (!unknown[i])
        $display("%s known", names[i]);
    if (failures == 0)
      $display("RESET X PASS: %0d control outputs known in %0d reads", CONTROLS, checks);
    else
      $display("RESET X FAIL: %0d unknown reads", failures);
    $finish;
  end

endmodule
