// Configuration block: register ring, settings transfer and event counters
module bfc_config (
  input  logic                     ring_clk,
  input  logic                     ring_reset_n,
  input  logic                     ring_in_valid,
  input  logic [7:0]               ring_in_data,
  output logic                     ring_out_valid,
  output logic [7:0]               ring_out_data,
  input  logic                     clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,
  output logic [23:0]              pkt_limit,
  output logic                     flush_start,
  input  logic                     flush_busy,
  input  logic [15:0][1:0]         count_increment
);

  logic              core_in_reset;
  logic              core_in_reset_sync;
  logic              flush_busy_status;
  logic              flush_busy_sync;

  logic [7:0]        probe_address;
  logic              probe_known;
  logic [7:0]        read_address;
  logic [31:0]       read_data;
  logic              write_enable;
  logic [7:0]        write_address;
  logic [31:0]       write_data;
  logic [15:0][31:0] shadows;

  logic              settings_idle;
  logic              settings_send;
  logic [24:0]       settings_data;
  logic              settings_request;
  logic [24:0]       settings_held;
  logic              settings_acknowledge;

  // core state for the ring side
  always_ff @(posedge clk) begin
    core_in_reset <= ~core_reset_n;
  end

  bfc_sync u_core_reset_sync (
    .clk      (ring_clk),
    .async_in (core_in_reset),
    .sync_out (core_in_reset_sync)
  );

  bfc_sync u_flush_busy_sync (
    .clk      (ring_clk),
    .async_in (flush_busy_status),
    .sync_out (flush_busy_sync)
  );

  // ring side
  bfc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .probe_address  (probe_address),
    .probe_known    (probe_known),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  bfc_ring_regs u_ring_regs (
    .ring_clk      (ring_clk),
    .ring_reset_n  (ring_reset_n),
    .scan_en       (scan_en),
    .probe_address (probe_address),
    .probe_known   (probe_known),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .core_in_reset (core_in_reset_sync),
    .flush_busy    (flush_busy_sync),
    .counters      (shadows),
    .settings_idle (settings_idle),
    .settings_send (settings_send),
    .settings_data (settings_data)
  );

  // settings into the core
  // Each handshake is cleared only by its own side's reset. A reset that flips a toggle causes at
  // most one extra take of unchanged held data, or one early acknowledge followed by the reload,
  // and either settles within a round trip of about five ring_clk cycles. Both minimum reset
  // lengths are longer than that, so no side sends or takes again before it has settled.
  bfc_toggle_handshake #(
    .WIDTH (25)
  ) u_settings (
    .scan_en                 (scan_en),
    .source_clk              (ring_clk),
    .source_clear            (~ring_reset_n),
    .source_send             (settings_send),
    .source_data             (settings_data),
    .source_idle             (settings_idle),
    .destination_clk         (clk),
    .destination_clear       (~core_reset_n),
    .destination_acknowledge (settings_acknowledge),
    .destination_request     (settings_request),
    .destination_data        (settings_held)
  );

  bfc_core_settings u_core_settings (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .request           (settings_request),
    .settings          (settings_held),
    .acknowledge       (settings_acknowledge),
    .pkt_limit         (pkt_limit),
    .flush_start       (flush_start),
    .flush_busy        (flush_busy),
    .flush_busy_status (flush_busy_status)
  );

  // counters and their copies
  bfc_counters u_counters (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .count_increment (count_increment),
    .ring_clk        (ring_clk),
    .core_in_reset   (core_in_reset_sync),
    .scan_en         (scan_en),
    .shadows         (shadows)
  );

endmodule
