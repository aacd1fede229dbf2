// Core-side settings receiver.
// A settings word from the ring is applied when its synchronized request arrives, unless the
// core is in reset. A word with the flush bit set starts a flush if none is
// running, and is acknowledged only once flush_busy is seen high, so the ring side sees the
// flush running no later than the acknowledge.
module bfc_core_settings (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [24:0] settings,
  output logic        acknowledge,

  output logic [23:0] pkt_limit,
  output logic        flush_start,
  input  logic        flush_busy,
  output logic        flush_busy_status
);

  localparam logic [23:0] LIMIT_RESET = 24'hFF_FFFF;

  logic take;
  logic flush_request;
  logic flush_waiting;
  logic limit_enable;
  logic limit_clk;

  // flush state for the ring
  always_ff @(posedge clk) begin
    flush_busy_status <= flush_busy;
  end

  // take and acknowledge
  assign take = core_reset_n & request & ~flush_waiting;
  assign flush_request = settings[24] & ~flush_busy_status;
  assign acknowledge = (take & ~flush_request) | (flush_waiting & flush_busy_status);

  // flush start
  always_ff @(posedge clk) begin
    flush_start <= take & flush_request;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      flush_waiting <= 1'b0;
    end else if (take && flush_request) begin
      flush_waiting <= 1'b1;
    end else if (flush_busy_status) begin
      flush_waiting <= 1'b0;
    end
  end

  // packet limit
  assign limit_enable = take | ~core_reset_n;

  bfc_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (limit_enable),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!core_reset_n) begin
      pkt_limit <= LIMIT_RESET;
    end else begin
      pkt_limit <= settings[23:0];
    end
  end

endmodule
