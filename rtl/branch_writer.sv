// Branch writer that registers the symbols of one branch port and writes them into its elastic buffer.
module branch_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        pointer_rst_n,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [2:0]  in_tag,
  input  logic        in_sof,
  input  logic        in_valid,
  input  logic [8:0]  read_pointer_gray,
  output logic        buffer_write,
  output logic [7:0]  buffer_write_addr,
  output logic [31:0] buffer_write_data,
  output logic [8:0]  write_pointer_gray,
  output logic        overflow_toggle
);

  // INPUT REGISTERS AND SEQUENCE
  // Synthesis infers no gate on the branch clocks, so the symbol and sequence
  // registers get theirs here, one gate to a byte of the symbol.
  logic        symbol_valid;
  logic [23:0] symbol;                         // {sof, tag, q, i}
  logic [3:0]  sequence_count;
  logic [3:0]  symbol_clk;
  logic [23:0] in_symbol;

  for (genvar part = 0; part < 4; part++) begin : g_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     ((part == 3) ? symbol_valid : in_valid),
      .test_enable(test_enable),
      .gated_clk  (symbol_clk[part])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= in_valid;
    end
  end

  assign in_symbol = {in_sof, in_tag, in_q, in_i};

  for (genvar byte_index = 0; byte_index < 3; byte_index++) begin : g_symbol_byte
    always_ff @(posedge symbol_clk[byte_index] or negedge rst_n) begin
      if (!rst_n) begin
        symbol[8*byte_index +: 8] <= '0;
      end else begin
        symbol[8*byte_index +: 8] <= in_symbol[8*byte_index +: 8];
      end
    end
  end

  always_ff @(posedge symbol_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= '0;
    end else begin
      sequence_count <= sequence_count + 4'd1;
    end
  end

  assign buffer_write_data = {4'b0000, sequence_count, symbol};

  // READ POINTER SYNCHRONIZER
  logic [8:0] read_pointer_sync;

  sync_2ff #(
    .WIDTH (9)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (pointer_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_sync)
  );

  // FULL CHECK
  // Full means a difference of 256, which in Gray code is the two top bits inverted.
  logic buffer_full;

  assign buffer_full = write_pointer_gray == {~read_pointer_sync[8:7], read_pointer_sync[6:0]};
  assign buffer_write = symbol_valid & ~buffer_full;

  // WRITE POINTER
  // The pointer is held in Gray code alone. A branch reset clears symbol_valid
  // at any time, also next to a clock edge, and with a single bit changing per
  // write the pointer can then only keep its old value or take the new one.
  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      write_pointer[bit_index] = ^(write_pointer_gray >> bit_index);
    end
  end

  assign write_pointer_next = write_pointer + 9'd1;
  assign buffer_write_addr = write_pointer[7:0];

  always_ff @(posedge clk or negedge pointer_rst_n) begin
    if (!pointer_rst_n) begin
      write_pointer_gray <= '0;
      overflow_toggle    <= 1'b0;
    end else begin
      if (buffer_write) begin
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (symbol_valid && buffer_full) begin
        overflow_toggle <= ~overflow_toggle;
      end
    end
  end

  // ASSERTIONS
  // A reset may clear the pointer, any other change is a single bit.
  gray_single_step: assert property (
    @(posedge clk)
    write_pointer_gray == 9'd0 || $countones(write_pointer_gray ^ $past(write_pointer_gray)) <= 1
  );

endmodule
