// one clock gate and the registers behind it, for the gate copy case
module gate_copy_case (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic       scan_en,
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  logic       gated_clk;
  logic [7:0] held;

  bfc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    held <= data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= held ^ {held[6:0], held[7]};
    end
  end

endmodule
