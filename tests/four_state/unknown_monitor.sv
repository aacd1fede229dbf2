// Counts the clock edges at which any of its signals is unknown, once its domain is out of reset
module unknown_monitor #(
  parameter int WIDTH = 1,
  parameter string NAMES = "",
  parameter bit RING = 1'b0,
  parameter bit SRAM = 1'b0
) (
  input logic             clk,
  input logic [WIDTH-1:0] signals
);

  int checked_edges = 0;
  int unknown_edges = 0;

  // registration, so that a monitor which was never bound is noticed
  initial begin
    four_state_tb.monitors++;
  end

  always @(posedge clk) begin
    if (RING ? four_state_tb.ring_checking : four_state_tb.core_checking) begin
      if (checked_edges == 0) four_state_tb.active_monitors++;
      checked_edges++;
      four_state_tb.checked_edges++;
      if ($isunknown(signals)) begin
        if (unknown_edges == 0) begin
          $display("FOUR STATE unknown %s = %b at %0t ps in %m", NAMES, signals, $realtime);
        end
        unknown_edges++;
        four_state_tb.unknown_edges++;
      end
      if (SRAM && signals[WIDTH-1] === 1'b1) four_state_tb.sram_enables++;
    end
  end

endmodule
