// Register ring node.
// Every byte passes an input and an output register, so it leaves two ring_clk cycles after it
// arrives. The input stage counts the byte's place in its frame, and a frame whose hop count
// is 0 is served on its way through: a read loads the register value into a shift register
// when the address passes, and a write collects the data and commits when byte 6 passes.
// The unknown-address flag goes out with byte 1 while byte 2 is still at the input pins, so
// that flag is decoded straight from ring_in_data.
module bfc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [7:0]  probe_address,
  input  logic        probe_known,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [2:0] BYTE_HOPS = 3'd0;
  localparam logic [2:0] BYTE_COMMAND = 3'd1;
  localparam logic [2:0] BYTE_ADDRESS = 3'd2;
  localparam logic [2:0] BYTE_DATA = 3'd3;
  localparam logic [2:0] BYTE_LAST = 3'd6;

  logic        in_valid;
  logic [7:0]  in_data;
  logic [2:0]  in_index;
  logic        frame_continues;
  logic        serve;
  logic        write_frame;
  logic [7:0]  address;
  logic        served_byte;
  logic        word_enable;
  logic        word_clk;
  logic [31:0] word_next;
  logic [31:0] frame_word;
  logic [7:0]  out_byte;

  // input register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // byte position in the frame
  assign frame_continues = in_valid & (in_index != BYTE_LAST);

  always_ff @(posedge ring_clk) begin
    if (frame_continues) begin
      in_index <= in_index + 3'd1;
    end else begin
      in_index <= BYTE_HOPS;
    end
  end

  // frame header
  assign served_byte = in_valid & serve & (in_index != BYTE_HOPS);

  always_ff @(posedge ring_clk) begin
    if (in_valid && in_index == BYTE_HOPS) begin
      serve <= in_data == 8'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_index == BYTE_COMMAND) begin
      write_frame <= in_data[0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_index == BYTE_ADDRESS) begin
      address <= in_data;
    end
  end

  // read value and write data shift register
  assign read_address = in_data;
  assign word_enable = served_byte & (in_index != BYTE_LAST);
  assign word_next = (in_index == BYTE_ADDRESS) ? read_data : {in_data, frame_word[31:8]};

  bfc_clock_gate u_word_gate (
    .clk         (ring_clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    frame_word <= word_next;
  end

  // write commit
  assign write_enable = served_byte & write_frame & (in_index == BYTE_LAST);
  assign write_address = address;
  assign write_data = {in_data, frame_word[31:8]};

  // outgoing byte
  assign probe_address = ring_in_data;

  always_comb begin
    out_byte = in_data;
    if (in_index == BYTE_HOPS) begin
      out_byte = in_data - 8'd1;
    end else if (serve && in_index == BYTE_COMMAND) begin
      out_byte[7] = 1'b1;
      out_byte[6] = in_data[6] | (ring_in_valid & ~probe_known);
    end else if (serve && !write_frame && in_index >= BYTE_DATA) begin
      out_byte = frame_word[7:0];
    end
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_byte;
  end

endmodule
