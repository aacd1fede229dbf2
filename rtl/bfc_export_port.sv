// Export port at the east edge. Entries from the hub go into a two-entry
// skid buffer and from there into the output register, so exp_ready only
// drives logic beside the pins and fifo_ready comes from a register. The
// skid buffer covers the cycle in which fifo_ready is still high after the
// output has stalled.
module bfc_export_port (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            fifo_valid,
  output logic            fifo_ready,
  input  bfc_pkg::entry_t fifo_entry,
  output logic            exp_valid,
  input  logic            exp_ready,
  output logic [255:0]    exp_data,
  output logic            transferred
);

  import bfc_pkg::*;

  logic         take;
  logic         load;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;
  entry_t [1:0] skid;
  logic [1:0]   skid_write;
  logic [1:0]   skid_clk;
  logic         output_clk;

  assign take = fifo_valid && fifo_ready;
  assign load = (count != 2'd0) && (!exp_valid || exp_ready);
  assign count_next = count + {1'b0, take} - {1'b0, load};

  // skid buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      fifo_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ take;
      read_pointer <= read_pointer ^ load;
      fifo_ready <= (count_next <= 2'd1);
    end
  end

  for (genvar index = 0; index < 2; index++) begin : gen_skid
    assign skid_write[index] = take && (write_pointer == index[0]);

    bfc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_write[index]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[index])
    );

    entry_t held;

    always_ff @(posedge skid_clk[index]) begin
      held <= fifo_entry;
    end

    assign skid[index] = held;
  end

  // transfers, counted in the hub one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transferred <= 1'b0;
    end else begin
      transferred <= exp_valid && exp_ready;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exp_valid <= 1'b0;
    end else if (load) begin
      exp_valid <= 1'b1;
    end else if (exp_ready) begin
      exp_valid <= 1'b0;
    end
  end

  bfc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    exp_data <= skid[read_pointer];
  end

endmodule
