// Compare-stage decision: the way that an operation works on and its outcome
//
// A LOOKUP takes the way whose key matched. INSERT and SWAP take the lowest
// free way; a SWAP in a full bucket displaces the lowest way that holds no
// write buffer slot, else the requested way. An EVICT takes the requested
// way. The entry of the chosen way is passed on to the merge stage.
module bfc_bank_compare
  import bfc_pkg::*;
(
  input  logic                valid,
  input  op_t                 op,
  input  logic                busy,
  input  logic [1:0]          request_way,
  input  logic [WAYS-1:0]     mask,
  input  logic [WAYS-1:0]     hit,
  input  logic [WAYS-1:0]     held,
  input  entry_t [WAYS-1:0]   view,
  output rsp_status_t         status,
  output logic [WAYS-1:0]     select,
  output logic [1:0]          way,
  output entry_t              base
);

  // lowest free and lowest unheld way
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] unheld_way;
  logic [WAYS-1:0] request_select;

  always_comb begin
    free_way = '0;
    unheld_way = '0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (!mask[index]) begin
        free_way = '0;
        free_way[index] = 1'b1;
      end
      if (!held[index]) begin
        unheld_way = '0;
        unheld_way[index] = 1'b1;
      end
    end
  end

  always_comb begin
    request_select = '0;
    request_select[request_way] = 1'b1;
  end

  // outcome by operation
  always_comb begin
    status = RSP_MISS;
    select = '0;
    case (op)
      OP_LOOKUP: begin
        select = hit;
        status = |hit ? RSP_HIT : RSP_MISS;
      end
      OP_INSERT: begin
        select = free_way;
        status = |free_way ? RSP_INSERTED : RSP_FULL;
      end
      OP_SWAP: begin
        if (|free_way) begin
          select = free_way;
          status = RSP_INSERTED;
        end else if (|unheld_way) begin
          select = unheld_way;
          status = RSP_SWAPPED;
        end else begin
          select = request_select;
          status = RSP_SWAPPED;
        end
      end
      default: begin
        select = request_select;
        status = mask[request_way] ? RSP_EVICTED : RSP_EMPTY;
      end
    endcase
    if (busy) begin
      status = RSP_BUSY;
      select = '0;
    end
    if (!valid) begin
      select = '0;
    end
  end

  always_comb begin
    way = '0;
    for (int index = 0; index < WAYS; index++) begin
      way = way | (2'(index) & {2{select[index]}});
    end
  end

  // entry of the chosen way
  always_comb begin
    base = '0;
    for (int index = 0; index < WAYS; index++) begin
      base = base | (view[index] & {ENTRY_BITS{select[index]}});
    end
  end

endmodule
