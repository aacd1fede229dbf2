// Response crossbar at the hub. For each table it keeps the bank that the
// lookup and the resolver's operation went to, delayed to the cycle in which
// their responses reach the bank pins, and registers the two responses picked
// from the table's four banks. A response is presented to the resolver exactly
// seven cycles after its lookup or operation.
module bfc_response_xbar (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          lookup_valid,
  input  logic [1:0]                    lookup_bank_a,
  input  logic [1:0]                    lookup_bank_b,
  input  logic [1:0]                    op_valid,
  input  logic [1:0][1:0]               op_bank,
  input  bfc_pkg::response_t [1:0][3:0] bank_response,
  output bfc_pkg::response_t [1:0]      lookup_response,
  output bfc_pkg::response_t [1:0]      op_response
);

  import bfc_pkg::*;

  // request register, then the bank's own five cycles
  localparam int DELAY = BANK_LATENCY + 1;

  logic [DELAY-1:0]           lookup_pending;
  logic [DELAY-1:0][1:0][1:0] lookup_bank;
  logic [DELAY-1:0][1:0]      op_pending;
  logic [DELAY-1:0][1:0][1:0] op_bank_pending;
  logic [1:0]                 lookup_clk;
  logic [1:0]                 op_clk;
  response_t [1:0]            lookup_selected;
  response_t [1:0]            op_selected;
  logic [1:0]                 lookup_valid_q;
  logic [1:0]                 op_valid_q;
  logic [1:0][RESPONSE_BITS-1:1] lookup_payload;
  logic [1:0][RESPONSE_BITS-1:1] op_payload;

  // bank delay line
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_pending <= '0;
      op_pending <= '0;
    end else begin
      lookup_pending <= {lookup_pending[DELAY-2:0], lookup_valid};
      op_pending <= {op_pending[DELAY-2:0], op_valid};
    end
  end

  always_ff @(posedge clk) begin
    lookup_bank <= {lookup_bank[DELAY-2:0], {lookup_bank_b, lookup_bank_a}};
    op_bank_pending <= {op_bank_pending[DELAY-2:0], op_bank};
  end

  for (genvar table_index = 0; table_index < 2; table_index++) begin : gen_table

    assign lookup_selected[table_index] = bank_response[table_index][lookup_bank[DELAY-1][table_index]];
    assign op_selected[table_index] = bank_response[table_index][op_bank_pending[DELAY-1][table_index]];

    bfc_clock_gate u_lookup_gate (
      .clk         (clk),
      .enable      (lookup_pending[DELAY-1]),
      .test_enable (scan_en),
      .gated_clk   (lookup_clk[table_index])
    );

    bfc_clock_gate u_op_gate (
      .clk         (clk),
      .enable      (op_pending[DELAY-1][table_index]),
      .test_enable (scan_en),
      .gated_clk   (op_clk[table_index])
    );

    // response register
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lookup_valid_q[table_index] <= 1'b0;
        op_valid_q[table_index] <= 1'b0;
      end else begin
        lookup_valid_q[table_index] <= lookup_pending[DELAY-1] && lookup_selected[table_index].valid;
        op_valid_q[table_index] <= op_pending[DELAY-1][table_index] && op_selected[table_index].valid;
      end
    end

    always_ff @(posedge lookup_clk[table_index]) begin
      lookup_payload[table_index] <= lookup_selected[table_index][RESPONSE_BITS-1:1];
    end

    always_ff @(posedge op_clk[table_index]) begin
      op_payload[table_index] <= op_selected[table_index][RESPONSE_BITS-1:1];
    end

    assign lookup_response[table_index] = {lookup_payload[table_index], lookup_valid_q[table_index]};
    assign op_response[table_index] = {op_payload[table_index], op_valid_q[table_index]};

  end

endmodule
