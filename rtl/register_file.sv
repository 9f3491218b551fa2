// Control, per-profile and status registers behind the AXI slave.
module register_file (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             reg_write,
  // Reads have no side effect, so the read strobe is not used. Byte offsets,
  // unused data bits and the upper strobes are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      reg_write_addr,
  input  logic [31:0]      reg_write_data,
  input  logic [3:0]       reg_write_strobe,
  input  logic             reg_read,
  input  logic [11:0]      reg_read_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      reg_read_data,

  output logic             adapt,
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b1;
    end else if (reg_write && (write_word == ADDR_CONTROL) && reg_write_strobe[0]) begin
      adapt <= reg_write_data[0];
    end
  end

  // PER-PROFILE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        gain[p]         <= 12'h100;
        half_spacing[p] <= 9'h020;
        modulation[p]   <= 2'd0;
        step_size[p]    <= 8'h00;
        tap_shift[p]    <= 3'd0;
      end
    end else if (reg_write && write_profile_area) begin
      case (write_field)
        2'd0: begin
          if (reg_write_strobe[0]) begin
            gain[write_profile][7:0] <= reg_write_data[7:0];
          end
          if (reg_write_strobe[1]) begin
            gain[write_profile][11:8] <= reg_write_data[11:8];
          end
        end
        2'd1: begin
          if (reg_write_strobe[0]) begin
            half_spacing[write_profile][7:0] <= reg_write_data[7:0];
          end
          if (reg_write_strobe[1]) begin
            half_spacing[write_profile][8] <= reg_write_data[8];
            modulation[write_profile]      <= reg_write_data[13:12];
          end
        end
        2'd2: begin
          if (reg_write_strobe[0]) begin
            step_size[write_profile] <= reg_write_data[7:0];
          end
        end
        default: begin
          if (reg_write_strobe[0]) begin
            tap_shift[write_profile] <= reg_write_data[2:0];
          end
        end
      endcase
    end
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
        ADDR_CONTROL:           read_value = {31'd0, adapt};
        ADDR_STATUS:            read_value = {8'd0, holding, branch_in_reset, snapshot_valid, 1'b0,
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

endmodule
