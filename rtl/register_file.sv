// Control, per-profile and status registers behind the AXI slave.
module register_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             reg_write,
  input  logic [11:2]      reg_write_addr,
  input  logic [13:0]      reg_write_data,
  input  logic [1:0]       reg_write_strobe,
  // Reads have no side effect, so the read strobe is not used, and byte
  // offsets are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             reg_read,
  input  logic [11:0]      reg_read_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      reg_read_data,

  output logic             adapt,
  output logic [3:0]       branch_enable,
  input  logic [3:0]       branch_disable,
  output logic [7:0][11:0] gain,
  output logic [7:0][8:0]  half_spacing,
  output logic [7:0][1:0]  modulation,
  output logic [7:0][7:0]  step_size,
  output logic [7:0][2:0]  tap_shift,

  input  logic             aligned,
  input  logic             banks_ready,
  input  logic [2:0]       current_profile,
  input  logic [7:0]       snapshot_valid,
  input  logic [3:0]       branch_in_reset,
  input  logic [3:0]       holding,
  input  logic [3:0]       in_sum,
  input  logic [15:0]      mismatch_count,
  input  logic [15:0]      seqgap_count,
  input  logic [15:0]      timeout_count,
  input  logic [15:0]      switch_count,
  input  logic [3:0][15:0] overflow_count,
  input  logic [3:0][15:0] reset_count,
  input  logic [31:0]      set_count
);

  // ADDRESS MAP
  localparam logic [9:0] ADDR_ID       = 10'h000;
  localparam logic [9:0] ADDR_CONTROL  = 10'h001;
  localparam logic [9:0] ADDR_STATUS   = 10'h002;
  localparam logic [9:0] ADDR_MISMATCH = 10'h004;
  localparam logic [9:0] ADDR_SEQGAP   = 10'h005;
  localparam logic [9:0] ADDR_TIMEOUT  = 10'h006;
  localparam logic [9:0] ADDR_SWITCHES = 10'h007;
  localparam logic [9:0] ADDR_OVERFLOW = 10'h008;
  localparam logic [9:0] ADDR_BRESET   = 10'h00C;
  localparam logic [9:0] ADDR_SETS     = 10'h010;

  localparam logic [4:0] PROFILE_AREA  = 5'b00010;    // 0x100 to 0x17F

  localparam logic [31:0] ID_VALUE = 32'h5344_4301;

  // Word address, profile registers at 0x100 + 0x10p + 4r
  logic [9:0] write_word;
  logic       write_profile_area;
  logic [2:0] write_profile;
  logic [1:0] write_field;

  assign write_word         = reg_write_addr[11:2];
  assign write_profile_area = (write_word[9:5] == PROFILE_AREA);
  assign write_profile      = write_word[4:2];
  assign write_field        = write_word[1:0];

  // CONTROL
  logic control_write;

  assign control_write = reg_write && (write_word == ADDR_CONTROL) && reg_write_strobe[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b1;
    end else if (control_write) begin
      adapt <= reg_write_data[0];
    end
  end

  // A join time-out clears its enable bit. A CONTROL write at the same edge
  // is taken whole, so software never loses an enable it has just written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_enable <= 4'hF;
    end else if (control_write) begin
      branch_enable <= reg_write_data[7:4];
    end else begin
      branch_enable <= branch_enable & ~branch_disable;
    end
  end

  // PER-PROFILE REGISTERS
  // Each group of a profile sits behind a clock gate of its own, because
  // synthesis infers no gate behind the clk_axi gate. The bits above the low
  // byte of fields 0 and 1 share one gate.
  for (genvar p = 0; p < 8; p++) begin : g_profile
    logic       profile_write;
    logic [4:0] group_write;
    logic [4:0] group_clk;

    assign profile_write  = reg_write && write_profile_area && (write_profile == 3'(p));
    assign group_write[0] = profile_write && (write_field == 2'd0) && reg_write_strobe[0];
    assign group_write[1] = profile_write && (write_field == 2'd1) && reg_write_strobe[0];
    assign group_write[2] = profile_write && (write_field == 2'd2) && reg_write_strobe[0];
    assign group_write[3] = profile_write && !write_field[1] && reg_write_strobe[1];
    assign group_write[4] = profile_write && (write_field == 2'd3) && reg_write_strobe[0];

    for (genvar group = 0; group < 5; group++) begin : g_gate
      clock_gate u_gate (
        .clk        (clk),
        .enable     (group_write[group]),
        .test_enable(test_enable),
        .gated_clk  (group_clk[group])
      );
    end

    logic [7:0] gain_low;
    logic [3:0] gain_high;
    logic [8:0] spacing;
    logic [1:0] modulation_value;
    logic [7:0] step_value;
    logic [2:0] shift_value;

    always_ff @(posedge group_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        gain_low <= 8'h00;
      end else begin
        gain_low <= reg_write_data[7:0];
      end
    end

    always_ff @(posedge group_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        spacing[7:0] <= 8'h20;
      end else begin
        spacing[7:0] <= reg_write_data[7:0];
      end
    end

    always_ff @(posedge group_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        step_value <= 8'h00;
      end else begin
        step_value <= reg_write_data[7:0];
      end
    end

    always_ff @(posedge group_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        gain_high        <= 4'h1;
        spacing[8]       <= 1'b0;
        modulation_value <= 2'd0;
      end else if (write_field[0]) begin
        spacing[8]       <= reg_write_data[8];
        modulation_value <= reg_write_data[13:12];
      end else begin
        gain_high        <= reg_write_data[11:8];
      end
    end

    always_ff @(posedge group_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        shift_value <= 3'd0;
      end else begin
        shift_value <= reg_write_data[2:0];
      end
    end

    assign gain[p]         = {gain_high, gain_low};
    assign half_spacing[p] = spacing;
    assign modulation[p]   = modulation_value;
    assign step_size[p]    = step_value;
    assign tap_shift[p]    = shift_value;
  end

  // READ MUX
  // Status and counters come straight from clk_core registers. The read data
  // register in the slave samples them at the clk_axi edge, so a count at that
  // same edge shows at the next read.
  logic [9:0]  read_word;
  logic [2:0]  read_profile;
  logic [31:0] read_value;

  assign read_word    = reg_read_addr[11:2];
  assign read_profile = read_word[4:2];

  always_comb begin
    read_value = 32'd0;
    if (read_word[9:5] == PROFILE_AREA) begin
      case (read_word[1:0])
        2'd0:    read_value = {20'd0, gain[read_profile]};
        2'd1:    read_value = {18'd0, modulation[read_profile], 3'd0, half_spacing[read_profile]};
        2'd2:    read_value = {24'd0, step_size[read_profile]};
        default:                read_value = {29'd0, tap_shift[read_profile]};
      endcase
    end else begin
      case (read_word)
        ADDR_ID:                read_value = ID_VALUE;
        ADDR_CONTROL:           read_value = {24'd0, branch_enable, 3'd0, adapt};
        ADDR_STATUS:            read_value = {4'd0, in_sum, holding, branch_in_reset, snapshot_valid, 1'b0,
                                              current_profile, 2'd0, banks_ready, aligned};
        ADDR_MISMATCH:          read_value = {16'd0, mismatch_count};
        ADDR_SEQGAP:            read_value = {16'd0, seqgap_count};
        ADDR_TIMEOUT:           read_value = {16'd0, timeout_count};
        ADDR_SWITCHES:          read_value = {16'd0, switch_count};
        ADDR_OVERFLOW + 10'd0:  read_value = {16'd0, overflow_count[0]};
        ADDR_OVERFLOW + 10'd1:  read_value = {16'd0, overflow_count[1]};
        ADDR_OVERFLOW + 10'd2:  read_value = {16'd0, overflow_count[2]};
        ADDR_OVERFLOW + 10'd3:  read_value = {16'd0, overflow_count[3]};
        ADDR_BRESET + 10'd0:    read_value = {16'd0, reset_count[0]};
        ADDR_BRESET + 10'd1:    read_value = {16'd0, reset_count[1]};
        ADDR_BRESET + 10'd2:    read_value = {16'd0, reset_count[2]};
        ADDR_BRESET + 10'd3:    read_value = {16'd0, reset_count[3]};
        ADDR_SETS:              read_value = set_count;
        default:                read_value = 32'd0;
      endcase
    end
  end

  assign reg_read_data = read_value;

  // ASSERTIONS
  enable_write_wins: assert property (
    @(posedge clk) disable iff (!rst_n)
    control_write |=> branch_enable == $past(reg_write_data[7:4])
  );

  enable_cleared: assert property (
    @(posedge clk) disable iff (!rst_n)
    !control_write && (branch_disable != 4'b0000) |=> (branch_enable & $past(branch_disable)) == 4'b0000
  );

endmodule
