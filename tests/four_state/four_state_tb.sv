// Four-state reset check of bfc_top: every register starts unknown, both
// resets are held for exactly their minimum lengths, and from the end of each
// reset no control output of the top, of a bank or of an SRAM may be unknown.
// Records keep arriving after the reset so the banks and macros are exercised.
`timescale 1ps/1ps

module four_state_tb;

  import bfc_pkg::*;

  localparam int CLK_PERIOD_PS = 741;
  localparam int RING_PERIOD_PS = 4000;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 16;
  localparam int RESET_END_EDGES = 3;
  localparam int IDLE_CYCLES = 600;
  localparam int RECORD_CYCLES = 2400;
  localparam int DRAIN_CYCLES = 600;
  localparam int FLOWS = 96;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         rec_valid = 1'b0;
  logic [191:0] rec_data = '0;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         exp_valid;
  logic         exp_ready = 1'b1;
  logic [255:0] exp_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  bfc_top dut (.*);

  always #(CLK_PERIOD_PS / 2) clk = ~clk;
  always #(RING_PERIOD_PS / 2) ring_clk = ~ring_clk;

  // monitors in every bank and SRAM
  bind bfc_bank unknown_monitor #(.NAMES("rsp_valid")) u_rsp_monitor (
    .clk     (clk),
    .signals (rsp_valid)
  );

  bind fakeram_256x128 unknown_monitor #(.WIDTH(2), .NAMES("{ce_in, we_in}"), .SRAM(1'b1)) u_enable_monitor (
    .clk     (clk),
    .signals ({ce_in, we_in})
  );

  unknown_monitor #(.WIDTH(2), .NAMES("{res_valid, exp_valid}")) u_top_monitor (
    .clk     (clk),
    .signals ({res_valid, exp_valid})
  );

  unknown_monitor #(.NAMES("ring_out_valid"), .RING(1'b1)) u_ring_monitor (
    .clk     (ring_clk),
    .signals (ring_out_valid)
  );

  localparam int MONITORS = 8 + 64 + 2;

  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int monitors = 0;
  int active_monitors = 0;
  int checked_edges = 0;
  int unknown_edges = 0;
  int results = 0;
  int ring_bytes = 0;
  int sram_enables = 0;
  bit started_unknown;

  always @(posedge clk) begin
    if (core_checking && res_valid === 1'b1) results++;
  end

  always @(posedge ring_clk) begin
    if (ring_checking && ring_out_valid === 1'b1) ring_bytes++;
  end

  // core reset: 64 clk cycles, which also covers its 6 ring_clk cycles
  initial begin
    started_unknown = 1'b0;
    #1;
    started_unknown = $isunknown({res_valid, exp_valid});
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("FOUR STATE core reset released at %0t ps", $realtime);
    repeat (RESET_END_EDGES) @(posedge clk);
    core_checking = 1'b1;
  end

  // ring reset: 16 ring_clk cycles, longer than its 64 clk cycles
  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("FOUR STATE ring reset released at %0t ps", $realtime);
    repeat (RESET_END_EDGES) @(posedge ring_clk);
    ring_checking = 1'b1;
  end

  // ring frames: read ID, write PKT_LIMIT with its reset value, read it back
  task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    logic [7:0] frame [7];

    frame = '{8'd0, command, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (8) @(negedge ring_clk);
  endtask

  initial begin
    wait (ring_checking);
    repeat (40) @(posedge ring_clk);
    ring_frame(8'h00, 8'h00, 32'd0);
    ring_frame(8'h01, 8'h03, 32'h00ffffff);
    ring_frame(8'h00, 8'h03, 32'd0);
  end

  // idle, then a record every cycle from a small set of flows, then idle
  initial begin
    record_t record;

    wait (core_checking && ring_checking);
    repeat (IDLE_CYCLES) @(posedge clk);
    for (int cycle = 0; cycle < RECORD_CYCLES; cycle++) begin
      @(negedge clk);
      record = '0;
      record.key = {16'd0, 8'd6, 16'd443, 16'($urandom_range(FLOWS - 1)), 32'h0a000002, 32'h0a000001};
      record.length = 16'd64 + 16'($urandom_range(1400));
      record.timestamp = 48'(cycle);
      record.flags = 8'($urandom);
      rec_data = record;
      rec_valid = 1'b1;
    end
    @(negedge clk);
    rec_valid = 1'b0;
    rec_data = '0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    finish_check();
  end

  task automatic finish_check();
    bit passed;

    passed = started_unknown && monitors == MONITORS && active_monitors == MONITORS && unknown_edges == 0
          && results == RECORD_CYCLES && ring_bytes == 21 && sram_enables > 0;
    $display("FOUR STATE unknown at the start: %s", started_unknown ? "yes" : "no");
    $display("FOUR STATE monitors %0d bound, %0d checked, %0d expected (top, ring, 8 banks, 64 SRAMs)",
             monitors, active_monitors, MONITORS);
    $display("FOUR STATE results %0d, ring bytes out %0d, SRAM enables %0d", results, ring_bytes, sram_enables);
    $display("FOUR STATE edges checked %0d, unknown %0d", checked_edges, unknown_edges);
    $display("FOUR STATE %s", passed ? "PASS" : "FAIL");
    $finish;
  endtask

endmodule
