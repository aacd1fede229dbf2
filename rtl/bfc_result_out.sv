// result feed in the row gap and output register at the east edge
module bfc_result_out (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             result_valid,
  input  bfc_pkg::result_t result,
  output logic             res_valid,
  output logic [63:0]      res_data
);

  logic        gap_valid;
  logic [63:0] gap_result;

  bfc_pipe_register #(
    .WIDTH (64)
  ) u_gap (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .valid_in  (result_valid),
    .data_in   (result),
    .valid_out (gap_valid),
    .data_out  (gap_result)
  );

  bfc_pipe_register #(
    .WIDTH (64)
  ) u_edge (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .valid_in  (gap_valid),
    .data_in   (gap_result),
    .valid_out (res_valid),
    .data_out  (res_data)
  );

endmodule
