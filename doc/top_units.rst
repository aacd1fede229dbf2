Blueberry-FC top-level units
============================

The top is cut into a few units with fixed interfaces, so that each can be
built and tested on its own. This page gives the timing convention of the
core pipeline and the ports of the units that meet inside ``bfc_top``. The
ports seen from outside are in the interface document.

.. code-block:: text

   Timing inside bfc_top (cycle c is the cycle in which rec_valid is sampled high):
     E1 input register (west edge)      end of c      -> record visible in c+1
     E2 feed register (hub)             end of c+1
     E3 hash register                   end of c+2    -> lookup presented to resolver and request crossbar during t = c+3
     E4 request crossbar register       end of t      (per bank request register in the hub)
     E5..E9 inside the bank: request at bank pins during t+1, response at bank pins during t+6
     E10 response crossbar register     end of t+6    -> responses presented to resolver during t+7
     E11 resolver decision register     end of t+7    -> result_valid/result visible during t+8 (registered output of the resolver)
     E12 result feed register (row gap) end of t+8
     E13 output register (east edge)    end of t+9    -> res_valid during t+10 = c+13
   Bank index b of a hash is hash[9:8], bucket is hash[7:0]. Physical columns: bank 0 is column 0 (outer, west), 1 column 1 (inner, west of hub), 2 column 2 (inner, east of hub), 3 column 3 (outer, east). Table A is the north row, table B the south row. Instances: u_bank_a0..u_bank_a3, u_bank_b0..u_bank_b3. The outer banks' request and response links pass through the inner bank beside them on its ft_ buses (a0 through a1, a3 through a2, b0 through b1, b3 through b2); the inner banks' ft_ inputs that feed nothing real (ft_req_in of an inner bank carries the outer bank's request; ft_rsp_in of an inner bank carries the outer bank's response) are connected, and the outer banks' own ft_ inputs are tied to 0 at the top, their ft_ outputs left unconnected.
   
   module bfc_resolver (
     input  logic                     clk,
     input  logic                     reset_n,            // synchronous, core domain, from the top's reset pipeline
     input  logic                     scan_en,            // test enable of clock gates
     // lookup now in the hash register (cycle t); it enters the request crossbar register at the end of t
     input  logic                     lookup_valid,
     input  bfc_pkg::entry_t          lookup_entry,       // the record as a one-packet entry
     input  logic [9:0]               lookup_hash_a,
     input  logic [9:0]               lookup_hash_b,
     output logic                     lookup_grant,       // restart grant carried by this lookup to both banks
     // one resolver operation per table (index 0 = table A, 1 = table B), valid in cycle t, registered by the crossbar at the end of t.
     // The resolver guarantees op_valid[i] only when !lookup_valid or op_bank[i] != lookup_hash_{a,b}[9:8] (may be combinational on the lookup inputs).
     output logic [1:0]               op_valid,
     output bfc_pkg::op_t [1:0]       op_code,
     output logic [1:0][1:0]          op_bank,
     output logic [1:0][7:0]          op_bucket,
     output logic [1:0][1:0]          op_way,
     output bfc_pkg::entry_t [1:0]    op_entry,
     // responses in cycle t+7 for the lookup and op issued in cycle t, per table, from the response crossbar register
     input  bfc_pkg::response_t [1:0] lookup_response,    // .valid set exactly when a lookup was issued to that table 7 cycles earlier
     input  bfc_pkg::response_t [1:0] op_response,        // .valid set exactly when an op was issued to that table 7 cycles earlier
     // result in cycle t+8 for the lookup of cycle t (registered output)
     output logic                     result_valid,
     output bfc_pkg::result_t         result,
     // head of the export FIFO, to the east-edge export port (valid/ready, transfer when both high)
     output logic                     export_valid,
     input  logic                     export_ready,
     output bfc_pkg::entry_t          export_entry,
     // settings and flush, core domain
     input  logic [23:0]              pkt_limit,
     input  logic                     flush_start,        // one-cycle pulse
     output logic                     flush_busy,
     // counter increments for the registers 0x10 + i, i = 0..15 (value 0..3 per cycle)
     output logic [15:0][1:0]         count_increment,
     input  logic                     export_transferred  // from bfc_export_port, one cycle after each transfer on exp_
   );
   
   module bfc_export_port (          // at the east edge: output registers and a two-entry skid buffer for exp_ready
     input  logic                     clk,
     input  logic                     reset_n,
     input  logic                     scan_en,
     input  logic                     fifo_valid,
     output logic                     fifo_ready,
     input  bfc_pkg::entry_t          fifo_entry,
     output logic                     exp_valid,          // registered, never combinational on exp_ready
     input  logic                     exp_ready,          // registered at the edge (370 ps budget)
     output logic [255:0]             exp_data,
     output logic                     transferred         // registered: high the cycle after a transfer on exp_
   );
   The bfc_export_port may take its time: fifo_ready may depend only on registers, the skid buffer absorbs the registered exp_ready delay. Its entries count as part of the export path; the interface's FIFO of 16 entries is the resolver's FIFO (the skid entries come on top).
   
   module bfc_config (               // ring node, register file, clock-domain handshakes, core counters
     input  logic                     ring_clk,
     input  logic                     ring_reset_n,       // synchronous to ring_clk, from the top's ring reset synchronizer
     input  logic                     ring_in_valid,
     input  logic [7:0]               ring_in_data,
     output logic                     ring_out_valid,
     output logic [7:0]               ring_out_data,
     input  logic                     clk,
     input  logic                     core_reset_n,       // synchronous to clk, from the top's core reset synchronizer
     input  logic                     scan_en,
     output logic [23:0]              pkt_limit,          // core domain, registered
     output logic                     flush_start,        // core domain, one-cycle pulse
     input  logic                     flush_busy,         // core domain
     input  logic [15:0][1:0]         count_increment     // core domain
   );
   The top synchronizes rst_n into clk and ring_rst_n into ring_clk with bfc_sync (two stages) and drives reset_n / core_reset_n / ring_reset_n from those synchronizers (plus any registered distribution stages it needs). bfc_config synchronizes what it needs across (the other side's reset state, toggles) itself with bfc_sync.
   Reset release: the interface says that with rst_n high at edges k, k+1, k+2 the record sampled at edge k+2 is the first accepted. So the west-edge input register takes its reset straight from the core synchronizer's output; units further down may get registered copies of it, as long as each leaves reset no later than the first accepted record (or ring byte) reaches it. The same holds for ring_rst_n and the first ring byte.
