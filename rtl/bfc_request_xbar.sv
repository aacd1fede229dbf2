// Request crossbar at the hub. Each bank has its own request register, loaded
// with the lookup when the table's hash picks that bank and otherwise with the
// resolver's operation for the table when it names the bank. The resolver never
// sends both to one bank in a cycle, so the lookup simply wins the select. The
// packet limit is registered once and shared by all eight requests.
module bfc_request_xbar (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          lookup_valid,
  input  bfc_pkg::entry_t               lookup_entry,
  input  logic [9:0]                    lookup_hash_a,
  input  logic [9:0]                    lookup_hash_b,
  input  logic                          lookup_grant,
  input  logic [1:0]                    op_valid,
  input  bfc_pkg::op_t [1:0]            op_code,
  input  logic [1:0][1:0]               op_bank,
  input  logic [1:0][7:0]               op_bucket,
  input  logic [1:0][1:0]               op_way,
  input  bfc_pkg::entry_t [1:0]         op_entry,
  input  logic [23:0]                   pkt_limit,
  output bfc_pkg::request_t [1:0][3:0]  bank_request
);

  import bfc_pkg::*;

  logic [1:0][9:0]  lookup_hash;
  logic [1:0][3:0]  lookup_select;
  logic [1:0][3:0]  op_select;
  logic [1:0][3:0]  request_load;
  logic [1:0][3:0]  request_clk;
  logic [1:0][3:0]  request_valid;
  op_t  [1:0][3:0]  request_op;
  logic [1:0][3:0][7:0] request_bucket;
  logic [1:0][3:0][1:0] request_way;
  logic [1:0][3:0]  request_grant;
  entry_t [1:0][3:0] request_entry;
  logic [23:0]      limit;

  assign lookup_hash[0] = lookup_hash_a;
  assign lookup_hash[1] = lookup_hash_b;

  // shared packet limit
  always_ff @(posedge clk) begin
    limit <= pkt_limit;
  end

  for (genvar table_index = 0; table_index < 2; table_index++) begin : gen_table
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank

      // bank select
      assign lookup_select[table_index][bank] = lookup_valid && (lookup_hash[table_index][9:8] == 2'(bank));
      assign op_select[table_index][bank] = op_valid[table_index] && (op_bank[table_index] == 2'(bank));
      assign request_load[table_index][bank] = lookup_select[table_index][bank] || op_select[table_index][bank];

      bfc_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load[table_index][bank]),
        .test_enable (scan_en),
        .gated_clk   (request_clk[table_index][bank])
      );

      // request register
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          request_valid[table_index][bank] <= 1'b0;
        end else begin
          request_valid[table_index][bank] <= request_load[table_index][bank];
        end
      end

      always_ff @(posedge request_clk[table_index][bank]) begin
        if (lookup_select[table_index][bank]) begin
          request_op[table_index][bank] <= OP_LOOKUP;
          request_bucket[table_index][bank] <= lookup_hash[table_index][7:0];
          request_way[table_index][bank] <= 2'd0;
          request_grant[table_index][bank] <= lookup_grant;
          request_entry[table_index][bank] <= lookup_entry;
        end else begin
          request_op[table_index][bank] <= op_code[table_index];
          request_bucket[table_index][bank] <= op_bucket[table_index];
          request_way[table_index][bank] <= op_way[table_index];
          request_grant[table_index][bank] <= 1'b0;
          request_entry[table_index][bank] <= op_entry[table_index];
        end
      end

      always_comb begin
        bank_request[table_index][bank].valid = request_valid[table_index][bank];
        bank_request[table_index][bank].op = request_op[table_index][bank];
        bank_request[table_index][bank].bucket = request_bucket[table_index][bank];
        bank_request[table_index][bank].way = request_way[table_index][bank];
        bank_request[table_index][bank].grant = request_grant[table_index][bank];
        bank_request[table_index][bank].entry = request_entry[table_index][bank];
        bank_request[table_index][bank].limit = limit;
      end

    end
  end

endmodule
