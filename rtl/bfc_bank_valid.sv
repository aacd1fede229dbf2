// Valid bits of a bank, 256 buckets of four ways in flops
//
// The flops are clocked in groups of 16 buckets, each through its own clock
// gate, because only INSERT, SWAP and EVICT change them. Reset opens every
// gate so the whole bank empties in one cycle.
module bfc_bank_valid
  import bfc_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic [7:0]          read_bucket,
  output logic [WAYS-1:0]     read_mask,
  input  logic                write,
  input  logic [7:0]          write_bucket,
  input  logic [1:0]          write_way,
  input  logic                write_value
);

  localparam int GROUPS = 16;
  localparam int GROUP_BUCKETS = BUCKETS / GROUPS;

  logic [GROUPS-1:0][GROUP_BUCKETS-1:0][WAYS-1:0] valid;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_write;
    logic group_clk;
    logic [GROUP_BUCKETS-1:0][WAYS-1:0] bits;

    assign group_write = write & (write_bucket[7:4] == 4'(group));

    bfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!reset_n) begin
        bits <= '0;
      end else if (group_write) begin
        bits[write_bucket[3:0]][write_way] <= write_value;
      end
    end

    assign valid[group] = bits;
  end

  assign read_mask = valid[read_bucket[7:4]][read_bucket[3:0]];

endmodule
