// Branch reader that fetches elastic-buffer entries into a head register for the deskew.
module branch_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        branch_rst_n,
  input  logic [8:0]  write_pointer_gray,
  input  logic        overflow_toggle,
  output logic        buffer_read,
  output logic [7:0]  buffer_read_addr,
  input  logic [31:0] buffer_read_data,
  output logic [8:0]  read_pointer_gray,
  output logic        head_valid,
  output logic [27:0] head_entry,
  input  logic        pop,
  output logic [8:0]  occupancy,
  output logic        overflow_event,
  output logic        in_reset
);

  // SYNCHRONIZERS
  logic       branch_active;
  logic [8:0] write_pointer_sync;
  logic       overflow_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_branch_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (branch_rst_n),
    .q     (branch_active)
  );

  sync_2ff #(
    .WIDTH (9)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  assign in_reset = ~branch_active;

  // OVERFLOW EDGE DETECT
  logic overflow_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_last  <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_last  <= overflow_sync;
      overflow_event <= overflow_sync ^ overflow_last;
    end
  end

  // WRITE POINTER IN BINARY
  logic [8:0] write_pointer_binary;
  logic [8:0] write_pointer;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      write_pointer_binary[bit_index] = ^(write_pointer_sync >> bit_index);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_binary;
    end
  end

  // FETCH CONTROL
  logic [8:0] read_pointer;
  logic [8:0] read_pointer_next;
  logic       buffer_empty;
  logic       fetch_read;  // entry at the macro output
  logic       fetch_data;  // entry in the data register

  assign occupancy = write_pointer - read_pointer;
  assign buffer_empty = write_pointer == read_pointer;

  assign buffer_read = ~in_reset & ~fetch_read & ~fetch_data & (~head_valid | pop) & ~buffer_empty;
  assign buffer_read_addr = read_pointer[7:0];

  always_comb begin
    if (in_reset) begin
      read_pointer_next = write_pointer;
    end else if (buffer_read) begin
      read_pointer_next = read_pointer + 9'd1;
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // DATA AND HEAD REGISTERS
  // The macro holds its output between reads, so the data register loads every
  // cycle and has no logic ahead of it.
  logic [27:0] data_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
      fetch_data <= 1'b0;
      data_entry <= '0;
      head_valid <= 1'b0;
      head_entry <= '0;
    end else begin
      data_entry <= buffer_read_data[27:0];
      if (in_reset) begin
        fetch_read <= 1'b0;
        fetch_data <= 1'b0;
        head_valid <= 1'b0;
      end else begin
        fetch_read <= buffer_read;
        fetch_data <= fetch_read;
        if (fetch_data) begin
          head_valid <= 1'b1;
        end else if (pop) begin
          head_valid <= 1'b0;
        end
      end
      if (fetch_data) begin
        head_entry <= data_entry;
      end
    end
  end

  // ASSERTIONS
  read_needs_entry: assert property (
    @(posedge clk)
    buffer_read |-> occupancy != 9'd0
  );

  occupancy_in_range: assert property (
    @(posedge clk)
    occupancy <= 9'd256
  );

  single_fetch: assert property (
    @(posedge clk)
    fetch_data |-> !head_valid && !fetch_read
  );

  entry_spare_bits_zero: assert property (
    @(posedge clk)
    fetch_read |-> buffer_read_data[31:28] == 4'b0000
  );

  gray_single_step: assert property (
    @(posedge clk)
    !$past(in_reset) |-> read_pointer_gray == 9'd0 || $countones(read_pointer_gray ^ $past(read_pointer_gray)) <= 1
  );

endmodule
