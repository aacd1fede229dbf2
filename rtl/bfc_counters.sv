// Event counters and their ring-side shadows.
// The sixteen counters run in the core and are copied to the ring side one at a time in round
// robin, each copy one handshake with the counter value and its index held. The ring half of
// the copy handshake is reset by the synchronized core reset and not by the ring reset: the
// shadows mirror core state, so they clear while the core is in reset and keep being refreshed
// through a ring reset, which leaves the counters running.
module bfc_counters (
  input  logic              clk,
  input  logic              core_reset_n,
  input  logic [15:0][1:0]  count_increment,

  input  logic              ring_clk,
  input  logic              core_in_reset,
  input  logic              scan_en,
  output logic [15:0][31:0] shadows
);

  localparam int COUNTERS = 16;

  logic [15:0][31:0] counters;
  logic [3:0]        copy_index;
  logic              copy_idle;
  logic              copy_send;
  logic              copy_request;
  logic [35:0]       copy_value;
  logic              shadow_load;
  logic [31:0]       shadow_data;
  logic [15:0]       shadow_enable;
  logic [15:0]       shadow_clk;

  // core counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_reset_n) begin
        counters[i] <= '0;
      end else begin
        counters[i] <= counters[i] + 32'(count_increment[i]);
      end
    end
  end

  // round-robin copy
  assign copy_send = core_reset_n & copy_idle;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      copy_index <= '0;
    end else if (copy_send) begin
      copy_index <= copy_index + 4'd1;
    end
  end

  bfc_toggle_handshake #(
    .WIDTH (36)
  ) u_copy (
    .scan_en                 (scan_en),
    .source_clk              (clk),
    .source_clear            (~core_reset_n),
    .source_send             (copy_send),
    .source_data             ({copy_index, counters[copy_index]}),
    .source_idle             (copy_idle),
    .destination_clk         (ring_clk),
    .destination_clear       (core_in_reset),
    .destination_acknowledge (shadow_load),
    .destination_request     (copy_request),
    .destination_data        (copy_value)
  );

  // ring-side shadows
  assign shadow_load = copy_request;
  assign shadow_data = core_in_reset ? '0 : copy_value[31:0];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_shadow
    logic [31:0] value;

    assign shadow_enable[i] = core_in_reset | (shadow_load & (copy_value[35:32] == 4'(i)));

    bfc_clock_gate u_shadow_gate (
      .clk         (ring_clk),
      .enable      (shadow_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[i])
    );

    always_ff @(posedge shadow_clk[i]) begin
      value <= shadow_data;
    end

    assign shadows[i] = value;
  end

endmodule
