// Flush engine. A flush first lets the transit set drain to the export FIFO,
// then sends one EVICT per cycle to every way of every bucket of both tables,
// each with an export entry reserved before it enters the crossbar. The flush
// ends in the cycle in which the last EVICT response is written to the FIFO.
module bfc_resolver_flush (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     flush_start,
  output logic                     flush_busy,
  input  logic                     transit_idle,
  // lookup in the hash register
  input  logic                     lookup_valid,
  input  logic [1:0][1:0]          lookup_bank,
  input  logic                     second_room,
  // EVICT out
  output logic                     evict_valid,
  output logic                     evict_waiting,
  output logic                     evict_table,
  output logic [1:0]               evict_bank,
  output logic [7:0]               evict_bucket,
  output logic [1:0]               evict_way,
  // EVICT responses
  input  bfc_pkg::response_t [1:0] op_response,
  output logic                     evict_export,
  output logic                     evict_release,
  output bfc_pkg::entry_t          evict_entry
);

  import bfc_pkg::*;

  typedef enum logic [1:0] {
    PHASE_IDLE  = 2'd0,
    PHASE_DRAIN = 2'd1,
    PHASE_EVICT = 2'd2
  } phase_t;

  localparam int FLIGHT = BANK_LATENCY + 2;

  phase_t            phase;
  logic [12:0]       position;
  logic              scan_done;
  logic [FLIGHT:1]   flight_valid;
  logic [FLIGHT:1]   flight_table;
  logic              in_flight;
  logic              conflict;
  /* verilator lint_off UNUSEDSIGNAL */
  response_t         response;
  /* verilator lint_on UNUSEDSIGNAL */

  assign flush_busy = (phase != PHASE_IDLE);

  // scan order: table, bank, way, bucket from the low bits up
  assign evict_table = position[0];
  assign evict_bank = position[2:1];
  assign evict_way = position[4:3];
  assign evict_bucket = position[12:5];

  assign conflict = lookup_valid && (lookup_bank[evict_table] == evict_bank);
  assign evict_waiting = (phase == PHASE_EVICT) && !scan_done;
  assign evict_valid = evict_waiting && second_room && !conflict && reset_n;
  assign in_flight = |flight_valid[FLIGHT-1:1];

  // phase
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      position <= '0;
      scan_done <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (flush_start) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (transit_idle) begin
            phase <= PHASE_EVICT;
            position <= '0;
            scan_done <= 1'b0;
          end
        end
        PHASE_EVICT: begin
          if (evict_valid) begin
            position <= position + 13'd1;
            scan_done <= (position == 13'h1FFF);
          end
          if (scan_done && !in_flight) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // EVICTs in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-1:1], evict_valid};
    end
  end

  always_ff @(posedge clk) begin
    flight_table <= {flight_table[FLIGHT-1:1], evict_table};
  end

  // responses
  assign response = op_response[flight_table[FLIGHT]];
  assign evict_export = flight_valid[FLIGHT] && response.valid && (response.status == RSP_EVICTED);
  assign evict_release = flight_valid[FLIGHT] && !evict_export;
  assign evict_entry = response.entry;

endmodule
