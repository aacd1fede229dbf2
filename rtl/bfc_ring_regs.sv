// Ring-side register file.
// It holds the master copies of PKT_LIMIT and of the flush request, and sends both to the core
// as one settings word whenever one of them changes, when the ring side leaves reset and when
// the core leaves reset. A flush request stays pending until the core reports its flush
// running, so a request that meets a core reset is sent again with the reload.
module bfc_ring_regs (
  input  logic              ring_clk,
  input  logic              ring_reset_n,
  input  logic              scan_en,

  input  logic [7:0]        probe_address,
  output logic              probe_known,
  input  logic [7:0]        read_address,
  output logic [31:0]       read_data,
  input  logic              write_enable,
  input  logic [7:0]        write_address,
  input  logic [31:0]       write_data,

  input  logic              core_in_reset,
  input  logic              flush_busy,
  input  logic [15:0][31:0] counters,

  input  logic              settings_idle,
  output logic              settings_send,
  output logic [24:0]       settings_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_PKT_LIMIT = 8'h03;
  localparam logic [3:0] COUNTER_PAGE = 4'h1;
  localparam logic [31:0] ID_VALUE = 32'h4246_4301;
  localparam logic [23:0] LIMIT_RESET = 24'hFF_FFFF;

  logic        flush_pending;
  logic        flush_running;
  logic        flush_accept;
  logic        flush_taken;
  logic        limit_write;
  logic        limit_enable;
  logic        limit_clk;
  logic [23:0] pkt_limit;
  logic        update_needed;

  // address map
  assign probe_known = (probe_address[7:2] == 6'd0) | (probe_address[7:4] == COUNTER_PAGE);

  always_comb begin
    read_data = '0;
    if (read_address[7:4] == COUNTER_PAGE) begin
      read_data = counters[read_address[3:0]];
    end else begin
      case (read_address)
        ADDRESS_ID: begin
          read_data = ID_VALUE;
        end
        ADDRESS_CONTROL: begin
          read_data[0] = flush_running;
        end
        ADDRESS_STATUS: begin
          read_data[0] = flush_running;
          read_data[1] = core_in_reset;
        end
        ADDRESS_PKT_LIMIT: begin
          read_data[23:0] = pkt_limit;
        end
        default: begin
          read_data = '0;
        end
      endcase
    end
  end

  // flush request
  assign flush_running = flush_pending | flush_busy;
  assign flush_accept = write_enable & (write_address == ADDRESS_CONTROL) & write_data[0] & ~flush_running;
  assign flush_taken = flush_pending & flush_busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      flush_pending <= 1'b0;
    end else if (flush_accept) begin
      flush_pending <= 1'b1;
    end else if (flush_busy) begin
      flush_pending <= 1'b0;
    end
  end

  // packet limit
  assign limit_write = write_enable & (write_address == ADDRESS_PKT_LIMIT);
  assign limit_enable = limit_write | ~ring_reset_n;

  bfc_clock_gate u_limit_gate (
    .clk         (ring_clk),
    .enable      (limit_enable),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (!ring_reset_n) begin
      pkt_limit <= LIMIT_RESET;
    end else begin
      pkt_limit <= write_data[23:0];
    end
  end

  // settings transfer
  // A core reset keeps update_needed set, so the full settings go again once it has ended. The
  // transfer after flush_taken clears the flush bit that the core still holds.
  assign settings_send = ring_reset_n & update_needed & settings_idle;
  assign settings_data = {flush_pending, pkt_limit};

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      update_needed <= 1'b1;
    end else if (core_in_reset || limit_write || flush_accept || flush_taken) begin
      update_needed <= 1'b1;
    end else if (settings_send) begin
      update_needed <= 1'b0;
    end
  end

endmodule
