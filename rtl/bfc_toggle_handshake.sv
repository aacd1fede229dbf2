// Toggle handshake with held data between two clocks.
// The source loads its data register and flips the request toggle in the same cycle, and keeps
// the data until the synchronized acknowledge toggle matches again. The destination takes the
// data while its synchronized request differs from its own acknowledge, and flips the
// acknowledge when it is done, which can be cycles later. A clear returns either side to
// toggle 0, and source_send must stay low while source_clear is high or source_idle is low.
module bfc_toggle_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             source_clk,
  input  logic             source_clear,
  input  logic             source_send,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_idle,

  input  logic             destination_clk,
  input  logic             destination_clear,
  input  logic             destination_acknowledge,
  output logic             destination_request,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             data_clk;
  logic [WIDTH-1:0] data;

  // source toggle and held data
  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request <= 1'b0;
    end else if (source_send) begin
      request <= ~request;
    end
  end

  bfc_clock_gate u_data_gate (
    .clk         (source_clk),
    .enable      (source_send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= source_data;
  end

  bfc_sync u_acknowledge_sync (
    .clk      (source_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign source_idle = request == acknowledge_sync;

  // destination toggle
  bfc_sync u_request_sync (
    .clk      (destination_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always_ff @(posedge destination_clk) begin
    if (destination_clear) begin
      acknowledge <= 1'b0;
    end else if (destination_acknowledge) begin
      acknowledge <= ~acknowledge;
    end
  end

  assign destination_request = request_sync ^ acknowledge;
  assign destination_data = data;

endmodule
