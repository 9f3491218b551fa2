// Decision, error and step-scaled error for QPSK to 256-QAM.
module slicer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [9:0]  v_i,
  input  logic signed [9:0]  v_q,
  input  logic               v_valid,
  input  logic [2:0]         v_tag,
  input  logic               v_sof,
  input  logic [7:0][8:0]    half_spacing,
  input  logic [7:0][1:0]    modulation,
  input  logic [7:0][7:0]    step_size,
  input  logic               adapt,
  output logic [9:0]         out_i,
  output logic [9:0]         out_q,
  output logic [7:0]         out_decision,
  output logic [2:0]         out_tag,
  output logic               out_sof,
  output logic               out_valid,
  output logic signed [11:0] scaled_error_i,
  output logic signed [11:0] scaled_error_q,
  output logic               scaled_error_valid
);

  // HELPERS
  // Every threshold is an even multiple of h, so the magnitude is compared
  // halved and its low bit is dropped. |v| is at most 512.
  function automatic logic [8:0] half_magnitude(input logic signed [9:0] value);
    return value[9] ? 9'(10'(-value) >> 1) : {1'b0, value[8:1]};
  endfunction

  function automatic logic signed [11:0] saturate_12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end else if (value < -15'sd2048) begin
      return -12'sd2048;
    end else begin
      return value[11:0];
    end
  endfunction

  // Levels 2, 4, 8, 16 need 0, 1, 3 and 7 thresholds on each axis.
  function automatic logic [6:0] threshold_mask(input logic [1:0] mode);
    case (mode)
      2'd0:    return 7'b0000000;
      2'd1:    return 7'b0000001;
      2'd2:    return 7'b0000111;
      default: return 7'b1111111;
    endcase
  endfunction

  function automatic logic [2:0] count_ones(input logic [6:0] bits);
    logic [2:0] total;
    total = 3'd0;
    for (int i = 0; i < 7; i++) begin
      total = total + {2'd0, bits[i]};
    end
    return total;
  endfunction

  function automatic logic [3:0] axis_index(input logic [1:0] mode, input logic negative,
                                            input logic [2:0] count);
    logic [3:0] half_levels;
    half_levels = 4'd1 << mode;
    return negative ? (half_levels - 4'd1 - {1'b0, count}) : (half_levels + {1'b0, count});
  endfunction

  // PAD STAGE 1, CYCLE 16
  // Half spacing and modulation are taken by the tag here and nowhere later.
  logic               pad1_valid;
  logic signed [9:0]  pad1_v_i;
  logic signed [9:0]  pad1_v_q;
  logic [8:0]         pad1_abs_i;              // |v| / 2
  logic [8:0]         pad1_abs_q;
  logic [2:0]         pad1_tag;
  logic               pad1_sof;
  logic [8:0]         pad1_h;
  logic [1:0]         pad1_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad1_valid <= 1'b0;
    end else begin
      pad1_valid <= v_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad1_v_i   <= '0;
      pad1_v_q   <= '0;
      pad1_abs_i <= '0;
      pad1_abs_q <= '0;
      pad1_tag   <= 3'd0;
      pad1_sof   <= 1'b0;
      pad1_h     <= '0;
      pad1_mode  <= 2'd0;
    end else if (v_valid) begin
      pad1_v_i   <= v_i;
      pad1_v_q   <= v_q;
      pad1_abs_i <= half_magnitude(v_i);
      pad1_abs_q <= half_magnitude(v_q);
      pad1_tag   <= v_tag;
      pad1_sof   <= v_sof;
      pad1_h     <= half_spacing[v_tag];
      pad1_mode  <= modulation[v_tag];
    end
  end

  // PAD STAGE 2, CYCLE 17
  // Odd multiples of h agree with h in their low bits: (mh) mod 8 is
  // (m * h[2:0]) mod 8. Each multiple is therefore kept from bit 3 up and
  // completed from h where it is read, so that no bit is stored twice.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] h_wide;
  logic [12:0] h3_next;
  logic [12:0] h5_next;
  logic [12:0] h7_next;
  logic [12:0] h9_next;
  logic [12:0] h15_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pad2_valid;
  logic signed [9:0] pad2_v_i;
  logic signed [9:0] pad2_v_q;
  logic [8:0]  pad2_abs_i;
  logic [8:0]  pad2_abs_q;
  logic [2:0]  pad2_tag;
  logic        pad2_sof;
  logic [1:0]  pad2_mode;
  logic [8:0]  pad2_h;
  logic [7:0]  pad2_h3;                       // 3h, bits 10:3
  logic [8:0]  pad2_h5;                       // 5h, bits 11:3
  logic [8:0]  pad2_h7;                       // 7h, bits 11:3
  logic [9:0]  pad2_h9;                       // 9h, bits 12:3
  logic [9:0]  pad2_h15;                      // 15h, bits 12:3

  assign h_wide   = {4'd0, pad1_h};
  assign h3_next  = (h_wide << 1) + h_wide;
  assign h5_next  = (h_wide << 2) + h_wide;
  assign h7_next  = (h_wide << 3) - h_wide;
  assign h9_next  = (h_wide << 3) + h_wide;
  assign h15_next = (h_wide << 4) - h_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad2_valid <= 1'b0;
    end else begin
      pad2_valid <= pad1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad2_v_i   <= '0;
      pad2_v_q   <= '0;
      pad2_abs_i <= '0;
      pad2_abs_q <= '0;
      pad2_tag   <= 3'd0;
      pad2_sof   <= 1'b0;
      pad2_mode  <= 2'd0;
      pad2_h     <= '0;
      pad2_h3    <= '0;
      pad2_h5    <= '0;
      pad2_h7    <= '0;
      pad2_h9    <= '0;
      pad2_h15   <= '0;
    end else if (pad1_valid) begin
      pad2_v_i   <= pad1_v_i;
      pad2_v_q   <= pad1_v_q;
      pad2_abs_i <= pad1_abs_i;
      pad2_abs_q <= pad1_abs_q;
      pad2_tag   <= pad1_tag;
      pad2_sof   <= pad1_sof;
      pad2_mode  <= pad1_mode;
      pad2_h     <= pad1_h;
      pad2_h3    <= h3_next[10:3];
      pad2_h5    <= h5_next[11:3];
      pad2_h7    <= h7_next[11:3];
      pad2_h9    <= h9_next[12:3];
      pad2_h15   <= h15_next[12:3];
    end
  end

  // PAD STAGE 3, CYCLE 18
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] h9_whole;
  logic [12:0] h11_next;
  logic [12:0] h13_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pad3_valid;
  logic signed [9:0] pad3_v_i;
  logic signed [9:0] pad3_v_q;
  logic [8:0]  pad3_abs_i;
  logic [8:0]  pad3_abs_q;
  logic [2:0]  pad3_tag;
  logic        pad3_sof;
  logic [1:0]  pad3_mode;
  logic [8:0]  pad3_h;
  logic [7:0]  pad3_h3;                       // odd multiples from bit 3 up, as in stage 2
  logic [8:0]  pad3_h5;
  logic [8:0]  pad3_h7;
  logic [9:0]  pad3_h9;
  logic [9:0]  pad3_h11;
  logic [9:0]  pad3_h13;
  logic [9:0]  pad3_h15;

  assign h9_whole = {pad2_h9, pad2_h[2:0]};
  assign h11_next = h9_whole + {3'd0, pad2_h, 1'b0};
  assign h13_next = h9_whole + {2'd0, pad2_h, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad3_valid <= 1'b0;
    end else begin
      pad3_valid <= pad2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad3_v_i   <= '0;
      pad3_v_q   <= '0;
      pad3_abs_i <= '0;
      pad3_abs_q <= '0;
      pad3_tag   <= 3'd0;
      pad3_sof   <= 1'b0;
      pad3_mode  <= 2'd0;
      pad3_h     <= '0;
      pad3_h3    <= '0;
      pad3_h5    <= '0;
      pad3_h7    <= '0;
      pad3_h9    <= '0;
      pad3_h11   <= '0;
      pad3_h13   <= '0;
      pad3_h15   <= '0;
    end else if (pad2_valid) begin
      pad3_v_i   <= pad2_v_i;
      pad3_v_q   <= pad2_v_q;
      pad3_abs_i <= pad2_abs_i;
      pad3_abs_q <= pad2_abs_q;
      pad3_tag   <= pad2_tag;
      pad3_sof   <= pad2_sof;
      pad3_mode  <= pad2_mode;
      pad3_h     <= pad2_h;
      pad3_h3    <= pad2_h3;
      pad3_h5    <= pad2_h5;
      pad3_h7    <= pad2_h7;
      pad3_h9    <= pad2_h9;
      pad3_h11   <= h11_next[12:3];
      pad3_h13   <= h13_next[12:3];
      pad3_h15   <= pad2_h15;
    end
  end

  // POINTS AND THRESHOLDS
  // Threshold i is 2ih, compared with |v| / 2 as ih and made from the odd
  // multiples by shifts.
  logic [12:0] point [8];                      // (2j+1)h for j = 0..7
  logic [12:0] threshold [7];

  assign point[0] = {4'd0, pad3_h};
  assign point[1] = {2'd0, pad3_h3, 3'(3'd3 * pad3_h[2:0])};
  assign point[2] = {1'd0, pad3_h5, 3'(3'd5 * pad3_h[2:0])};
  assign point[3] = {1'd0, pad3_h7, 3'(3'd7 * pad3_h[2:0])};
  assign point[4] = {pad3_h9, pad3_h[2:0]};
  assign point[5] = {pad3_h11, 3'(3'd3 * pad3_h[2:0])};
  assign point[6] = {pad3_h13, 3'(3'd5 * pad3_h[2:0])};
  assign point[7] = {pad3_h15, 3'(3'd7 * pad3_h[2:0])};

  assign threshold[0] = point[0];
  assign threshold[1] = point[0] << 1;
  assign threshold[2] = point[1];
  assign threshold[3] = point[0] << 2;
  assign threshold[4] = point[2];
  assign threshold[5] = point[1] << 1;
  assign threshold[6] = point[3];

  // SLICER STAGE 1, CYCLE 19
  // Bit 0 of every point is h[0], so both axes share one register for it.
  logic [6:0]  mask;
  logic [6:0]  above_i;
  logic [6:0]  above_q;
  logic [2:0]  count_i;
  logic [2:0]  count_q;
  logic        slice_valid;
  logic signed [9:0] slice_v_i;
  logic signed [9:0] slice_v_q;
  logic [2:0]  slice_count_i;
  logic [2:0]  slice_count_q;
  logic [11:0] slice_point_i;                 // bits 12:1 of the point
  logic [11:0] slice_point_q;
  logic        slice_point_low;
  logic [2:0]  slice_tag;
  logic        slice_sof;
  logic [1:0]  slice_mode;

  assign mask = threshold_mask(pad3_mode);

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      above_i[i] = mask[i] && ({4'd0, pad3_abs_i} >= threshold[i]);
      above_q[i] = mask[i] && ({4'd0, pad3_abs_q} >= threshold[i]);
    end
  end

  assign count_i = count_ones(above_i);
  assign count_q = count_ones(above_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= pad3_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_v_i       <= '0;
      slice_v_q       <= '0;
      slice_count_i   <= 3'd0;
      slice_count_q   <= 3'd0;
      slice_point_i   <= '0;
      slice_point_q   <= '0;
      slice_point_low <= 1'b0;
      slice_tag       <= 3'd0;
      slice_sof       <= 1'b0;
      slice_mode      <= 2'd0;
    end else if (pad3_valid) begin
      slice_v_i       <= pad3_v_i;
      slice_v_q       <= pad3_v_q;
      slice_count_i   <= count_i;
      slice_count_q   <= count_q;
      slice_point_i   <= point[count_i][12:1];
      slice_point_q   <= point[count_q][12:1];
      slice_point_low <= pad3_h[0];
      slice_tag       <= pad3_tag;
      slice_sof       <= pad3_sof;
      slice_mode      <= pad3_mode;
    end
  end

  // DECISION AND ERROR, CYCLE 20
  logic signed [14:0] point_i;
  logic signed [14:0] point_q;
  logic signed [14:0] difference_i;
  logic signed [14:0] difference_q;
  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic [7:0]         error_profile;           // one-hot copy of out_tag

  assign point_i = slice_v_i[9] ? -$signed({2'b00, slice_point_i, slice_point_low}) : $signed({2'b00, slice_point_i, slice_point_low});
  assign point_q = slice_v_q[9] ? -$signed({2'b00, slice_point_q, slice_point_low}) : $signed({2'b00, slice_point_q, slice_point_low});

  assign difference_i = point_i - {{5{slice_v_i[9]}}, slice_v_i};
  assign difference_q = point_q - {{5{slice_v_q[9]}}, slice_v_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slice_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i         <= '0;
      out_q         <= '0;
      out_decision  <= '0;
      out_tag       <= 3'd0;
      out_sof       <= 1'b0;
      error_i       <= '0;
      error_q       <= '0;
      error_profile <= '0;
    end else if (slice_valid) begin
      out_i         <= slice_v_i;
      out_q         <= slice_v_q;
      out_decision  <= {axis_index(slice_mode, slice_v_q[9], slice_count_q),
                        axis_index(slice_mode, slice_v_i[9], slice_count_i)};
      out_tag       <= slice_tag;
      out_sof       <= slice_sof;
      error_i       <= saturate_12(difference_i);
      error_q       <= saturate_12(difference_q);
      error_profile <= 8'd1 << slice_tag;
    end
  end

  // SCALED ERROR, CYCLE 21
  // The step size is selected by a one-hot copy of the tag, and ADAPT clears
  // it, which keeps the selection short ahead of the multiplier.
  logic [7:0]         step_selected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [11:0] step_error_i;
  logic signed [11:0] step_error_q;
  logic               step_error_valid;

  always_comb begin
    step_selected = 8'd0;
    for (int p = 0; p < 8; p++) begin
      step_selected = step_selected | (step_size[p] & {8{error_profile[p] & adapt}});
    end
  end

  assign product_i = {{8{error_i[11]}}, error_i} * {12'd0, step_selected};
  assign product_q = {{8{error_q[11]}}, error_q} * {12'd0, step_selected};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_error_valid <= 1'b0;
    end else begin
      step_error_valid <= out_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_error_i <= '0;
      step_error_q <= '0;
    end else if (out_valid) begin
      step_error_i <= product_i[19:8];
      step_error_q <= product_q[19:8];
    end
  end

  // EAST BROADCAST REGISTER, CYCLE 22
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_error_valid <= 1'b0;
    end else begin
      scaled_error_valid <= step_error_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_error_i <= '0;
      scaled_error_q <= '0;
    end else if (step_error_valid) begin
      scaled_error_i <= step_error_i;
      scaled_error_q <= step_error_q;
    end
  end

endmodule
