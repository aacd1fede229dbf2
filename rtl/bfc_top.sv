// Blueberry-FC top level. Records run from the west-edge input register
// through the hub's feed, hash and request crossbar registers to the eight
// bank partitions, whose responses come back through the response crossbar to
// the resolver. Results leave through the row gap to the east edge thirteen
// cycles after their record, whatever the bank.
module bfc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         rec_valid,
  input  logic [191:0] rec_data,
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [255:0] exp_data,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  import bfc_pkg::*;

  // record fields that a lookup uses
  typedef struct packed {
    logic [7:0]  flags;
    logic [31:0] timestamp;
    logic [15:0] length;
    key_t        key;
  } lookup_record_t;

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  bfc_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  bfc_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_n)
  );

  // Each copy of the core reset is delayed by no more register stages than a
  // record takes to reach the unit it resets, so every unit is out of reset
  // before the first accepted record arrives. The bank copies are taken from
  // the synchronizer like the hub's, because the resolver may issue an
  // operation in its first cycle out of reset and the bank registers its reset
  // again at the pin.
  logic            hub_reset_n;
  logic            edge_reset_n;
  logic [1:0][3:0] bank_reset_n;

  always_ff @(posedge clk) begin
    hub_reset_n <= core_reset_n;
    bank_reset_n <= {8{core_reset_n}};
    edge_reset_n <= hub_reset_n;
  end

  // input and feed registers
  record_t        record;
  lookup_record_t input_fields;
  logic           input_valid;
  lookup_record_t input_record;
  logic           feed_valid;
  lookup_record_t feed_record;

  assign record = rec_data;

  always_comb begin
    input_fields.flags = record.flags;
    input_fields.timestamp = record.timestamp[31:0];
    input_fields.length = record.length;
    input_fields.key = record.key;
  end

  bfc_pipe_register #(
    .WIDTH ($bits(lookup_record_t))
  ) u_input (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .valid_in  (rec_valid),
    .data_in   (input_fields),
    .valid_out (input_valid),
    .data_out  (input_record)
  );

  bfc_pipe_register #(
    .WIDTH ($bits(lookup_record_t))
  ) u_feed (
    .clk       (clk),
    .reset_n   (hub_reset_n),
    .scan_en   (scan_en),
    .valid_in  (input_valid),
    .data_in   (input_record),
    .valid_out (feed_valid),
    .data_out  (feed_record)
  );

  // hash register
  logic       lookup_valid;
  entry_t     lookup_entry;
  logic [9:0] lookup_hash_a;
  logic [9:0] lookup_hash_b;

  bfc_hash u_hash (
    .clk              (clk),
    .reset_n          (hub_reset_n),
    .scan_en          (scan_en),
    .record_valid     (feed_valid),
    .record_key       (feed_record.key),
    .record_length    (feed_record.length),
    .record_timestamp (feed_record.timestamp),
    .record_flags     (feed_record.flags),
    .lookup_valid     (lookup_valid),
    .lookup_entry     (lookup_entry),
    .lookup_hash_a    (lookup_hash_a),
    .lookup_hash_b    (lookup_hash_b)
  );

  // resolver
  logic                   lookup_grant;
  logic [1:0]             op_valid;
  op_t [1:0]              op_code;
  logic [1:0][1:0]        op_bank;
  logic [1:0][7:0]        op_bucket;
  logic [1:0][1:0]        op_way;
  entry_t [1:0]           op_entry;
  response_t [1:0]        lookup_response;
  response_t [1:0]        op_response;
  logic                   result_valid;
  result_t                result;
  logic                   export_valid;
  logic                   export_ready;
  entry_t                 export_entry;
  logic [23:0]            pkt_limit;
  logic                   flush_start;
  logic                   flush_busy;
  logic [15:0][1:0]       count_increment;
  logic                   export_transferred;

  bfc_resolver u_resolver (
    .clk             (clk),
    .reset_n         (hub_reset_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_entry    (lookup_entry),
    .lookup_hash_a   (lookup_hash_a),
    .lookup_hash_b   (lookup_hash_b),
    .lookup_grant    (lookup_grant),
    .op_valid        (op_valid),
    .op_code         (op_code),
    .op_bank         (op_bank),
    .op_bucket       (op_bucket),
    .op_way          (op_way),
    .op_entry        (op_entry),
    .lookup_response (lookup_response),
    .op_response     (op_response),
    .result_valid    (result_valid),
    .result          (result),
    .export_valid    (export_valid),
    .export_ready    (export_ready),
    .export_entry    (export_entry),
    .pkt_limit       (pkt_limit),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .count_increment (count_increment),
    .export_transferred (export_transferred)
  );

  // crossbars
  request_t [1:0][3:0]  hub_request;
  response_t [1:0][3:0] hub_response;

  bfc_request_xbar u_request_xbar (
    .clk           (clk),
    .reset_n       (hub_reset_n),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .lookup_entry  (lookup_entry),
    .lookup_hash_a (lookup_hash_a),
    .lookup_hash_b (lookup_hash_b),
    .lookup_grant  (lookup_grant),
    .op_valid      (op_valid),
    .op_code       (op_code),
    .op_bank       (op_bank),
    .op_bucket     (op_bucket),
    .op_way        (op_way),
    .op_entry      (op_entry),
    .pkt_limit     (pkt_limit),
    .bank_request  (hub_request)
  );

  bfc_response_xbar u_response_xbar (
    .clk             (clk),
    .reset_n         (hub_reset_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_bank_a   (lookup_hash_a[9:8]),
    .lookup_bank_b   (lookup_hash_b[9:8]),
    .op_valid        (op_valid),
    .op_bank         (op_bank),
    .bank_response   (hub_response),
    .lookup_response (lookup_response),
    .op_response     (op_response)
  );

  // Bank links. The inner banks (columns 1 and 2) take their own request from
  // the hub and pass the outer bank's request and response across on their
  // feedthrough buses.
  request_t [1:0][3:0]        bank_request;
  response_t [1:0][3:0]       bank_response;
  logic [1:0][3:0]            rsp_valid;
  logic [1:0][3:0][3:0]       rsp_status;
  logic [1:0][3:0][1:0]       rsp_way;
  logic [1:0][3:0][3:0]       rsp_mask;
  entry_t [1:0][3:0]          rsp_entry;

  for (genvar table_index = 0; table_index < 2; table_index++) begin : gen_link
    for (genvar column = 0; column < 4; column++) begin : gen_column
      assign bank_response[table_index][column] = {rsp_entry[table_index][column], rsp_mask[table_index][column], rsp_way[table_index][column], rsp_status[table_index][column], rsp_valid[table_index][column]};
    end

    assign bank_request[table_index][1] = hub_request[table_index][1];
    assign bank_request[table_index][2] = hub_request[table_index][2];
    assign hub_response[table_index][1] = bank_response[table_index][1];
    assign hub_response[table_index][2] = bank_response[table_index][2];
  end

  // table A banks, north row
  /* verilator lint_off PINCONNECTEMPTY */
  bfc_bank u_bank_a0 (
    .clk        (clk),
    .rst_n      (bank_reset_n[0][0]),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .req_valid  (bank_request[0][0].valid),
    .req_op     (bank_request[0][0].op),
    .req_bucket (bank_request[0][0].bucket),
    .req_way    (bank_request[0][0].way),
    .req_grant  (bank_request[0][0].grant),
    .req_entry  (bank_request[0][0].entry),
    .req_limit  (bank_request[0][0].limit),
    .rsp_valid  (rsp_valid[0][0]),
    .rsp_status (rsp_status[0][0]),
    .rsp_way    (rsp_way[0][0]),
    .rsp_mask   (rsp_mask[0][0]),
    .rsp_entry  (rsp_entry[0][0]),
    .ft_req_in  ('0),
    .ft_req_out (),
    .ft_rsp_in  ('0),
    .ft_rsp_out ()
  );

  bfc_bank u_bank_a1 (
    .clk        (clk),
    .rst_n      (bank_reset_n[0][1]),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .req_valid  (bank_request[0][1].valid),
    .req_op     (bank_request[0][1].op),
    .req_bucket (bank_request[0][1].bucket),
    .req_way    (bank_request[0][1].way),
    .req_grant  (bank_request[0][1].grant),
    .req_entry  (bank_request[0][1].entry),
    .req_limit  (bank_request[0][1].limit),
    .rsp_valid  (rsp_valid[0][1]),
    .rsp_status (rsp_status[0][1]),
    .rsp_way    (rsp_way[0][1]),
    .rsp_mask   (rsp_mask[0][1]),
    .rsp_entry  (rsp_entry[0][1]),
    .ft_req_in  (hub_request[0][0]),
    .ft_req_out (bank_request[0][0]),
    .ft_rsp_in  (bank_response[0][0]),
    .ft_rsp_out (hub_response[0][0])
  );

  bfc_bank u_bank_a2 (
    .clk        (clk),
    .rst_n      (bank_reset_n[0][2]),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .req_valid  (bank_request[0][2].valid),
    .req_op     (bank_request[0][2].op),
    .req_bucket (bank_request[0][2].bucket),
    .req_way    (bank_request[0][2].way),
    .req_grant  (bank_request[0][2].grant),
    .req_entry  (bank_request[0][2].entry),
    .req_limit  (bank_request[0][2].limit),
    .rsp_valid  (rsp_valid[0][2]),
    .rsp_status (rsp_status[0][2]),
    .rsp_way    (rsp_way[0][2]),
    .rsp_mask   (rsp_mask[0][2]),
    .rsp_entry  (rsp_entry[0][2]),
    .ft_req_in  (hub_request[0][3]),
    .ft_req_out (bank_request[0][3]),
    .ft_rsp_in  (bank_response[0][3]),
    .ft_rsp_out (hub_response[0][3])
  );

  bfc_bank u_bank_a3 (
    .clk        (clk),
    .rst_n      (bank_reset_n[0][3]),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .req_valid  (bank_request[0][3].valid),
    .req_op     (bank_request[0][3].op),
    .req_bucket (bank_request[0][3].bucket),
    .req_way    (bank_request[0][3].way),
    .req_grant  (bank_request[0][3].grant),
    .req_entry  (bank_request[0][3].entry),
    .req_limit  (bank_request[0][3].limit),
    .rsp_valid  (rsp_valid[0][3]),
    .rsp_status (rsp_status[0][3]),
    .rsp_way    (rsp_way[0][3]),
    .rsp_mask   (rsp_mask[0][3]),
    .rsp_entry  (rsp_entry[0][3]),
    .ft_req_in  ('0),
    .ft_req_out (),
    .ft_rsp_in  ('0),
    .ft_rsp_out ()
  );

  // table B banks, south row
  bfc_bank u_bank_b0 (
    .clk        (clk),
    .rst_n      (bank_reset_n[1][0]),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .req_valid  (bank_request[1][0].valid),
    .req_op     (bank_request[1][0].op),
    .req_bucket (bank_request[1][0].bucket),
    .req_way    (bank_request[1][0].way),
    .req_grant  (bank_request[1][0].grant),
    .req_entry  (bank_request[1][0].entry),
    .req_limit  (bank_request[1][0].limit),
    .rsp_valid  (rsp_valid[1][0]),
    .rsp_status (rsp_status[1][0]),
    .rsp_way    (rsp_way[1][0]),
    .rsp_mask   (rsp_mask[1][0]),
    .rsp_entry  (rsp_entry[1][0]),
    .ft_req_in  ('0),
    .ft_req_out (),
    .ft_rsp_in  ('0),
    .ft_rsp_out ()
  );

  bfc_bank u_bank_b1 (
    .clk        (clk),
    .rst_n      (bank_reset_n[1][1]),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .req_valid  (bank_request[1][1].valid),
    .req_op     (bank_request[1][1].op),
    .req_bucket (bank_request[1][1].bucket),
    .req_way    (bank_request[1][1].way),
    .req_grant  (bank_request[1][1].grant),
    .req_entry  (bank_request[1][1].entry),
    .req_limit  (bank_request[1][1].limit),
    .rsp_valid  (rsp_valid[1][1]),
    .rsp_status (rsp_status[1][1]),
    .rsp_way    (rsp_way[1][1]),
    .rsp_mask   (rsp_mask[1][1]),
    .rsp_entry  (rsp_entry[1][1]),
    .ft_req_in  (hub_request[1][0]),
    .ft_req_out (bank_request[1][0]),
    .ft_rsp_in  (bank_response[1][0]),
    .ft_rsp_out (hub_response[1][0])
  );

  bfc_bank u_bank_b2 (
    .clk        (clk),
    .rst_n      (bank_reset_n[1][2]),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .req_valid  (bank_request[1][2].valid),
    .req_op     (bank_request[1][2].op),
    .req_bucket (bank_request[1][2].bucket),
    .req_way    (bank_request[1][2].way),
    .req_grant  (bank_request[1][2].grant),
    .req_entry  (bank_request[1][2].entry),
    .req_limit  (bank_request[1][2].limit),
    .rsp_valid  (rsp_valid[1][2]),
    .rsp_status (rsp_status[1][2]),
    .rsp_way    (rsp_way[1][2]),
    .rsp_mask   (rsp_mask[1][2]),
    .rsp_entry  (rsp_entry[1][2]),
    .ft_req_in  (hub_request[1][3]),
    .ft_req_out (bank_request[1][3]),
    .ft_rsp_in  (bank_response[1][3]),
    .ft_rsp_out (hub_response[1][3])
  );

  bfc_bank u_bank_b3 (
    .clk        (clk),
    .rst_n      (bank_reset_n[1][3]),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (),
    .req_valid  (bank_request[1][3].valid),
    .req_op     (bank_request[1][3].op),
    .req_bucket (bank_request[1][3].bucket),
    .req_way    (bank_request[1][3].way),
    .req_grant  (bank_request[1][3].grant),
    .req_entry  (bank_request[1][3].entry),
    .req_limit  (bank_request[1][3].limit),
    .rsp_valid  (rsp_valid[1][3]),
    .rsp_status (rsp_status[1][3]),
    .rsp_way    (rsp_way[1][3]),
    .rsp_mask   (rsp_mask[1][3]),
    .rsp_entry  (rsp_entry[1][3]),
    .ft_req_in  ('0),
    .ft_req_out (),
    .ft_rsp_in  ('0),
    .ft_rsp_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // result feed and output register
  bfc_result_out u_result_out (
    .clk          (clk),
    .reset_n      (edge_reset_n),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result       (result),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // export port at the east edge
  bfc_export_port u_export_port (
    .clk        (clk),
    .reset_n    (edge_reset_n),
    .scan_en    (scan_en),
    .fifo_valid (export_valid),
    .fifo_ready (export_ready),
    .fifo_entry (export_entry),
    .exp_valid  (exp_valid),
    .exp_ready  (exp_ready),
    .exp_data   (exp_data),
    .transferred (export_transferred)
  );

  // register ring and settings
  bfc_config u_config (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_reset_n    (hub_reset_n),
    .scan_en         (scan_en),
    .pkt_limit       (pkt_limit),
    .flush_start     (flush_start),
    .flush_busy      (flush_busy),
    .count_increment (count_increment)
  );

endmodule
