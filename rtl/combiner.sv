// Sum of the four branch outputs, profile gain and rounding to 10 bits.
module combiner #(
  parameter int COEF_W = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             slot_cycle,
  input  logic [3:0][COEF_W+13:0] acc_i,
  input  logic [3:0][COEF_W+13:0] acc_q,
  input  logic                   set_valid,
  input  logic [2:0]             set_tag,
  input  logic                   set_sof,
  input  logic [7:0][11:0]       gain,
  output logic signed [9:0]      v_i,
  output logic signed [9:0]      v_q,
  output logic                   v_valid,
  output logic [2:0]             v_tag,
  output logic                   v_sof
);

  // SATURATION
  function automatic logic signed [13:0] saturate_14(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'sd8191;
    end else if (value < -16'sd8192) begin
      return -14'sd8192;
    end else begin
      return value[13:0];
    end
  endfunction

  function automatic logic signed [9:0] saturate_10(input logic signed [17:0] value);
    if (value > 18'sd511) begin
      return 10'sd511;
    end else if (value < -18'sd512) begin
      return -10'sd512;
    end else begin
      return value[9:0];
    end
  endfunction

  // SET CAPTURE
  // The issue register moves on to the next set at the end of slot cycle 7,
  // while this set's sum is formed four cycles later, so its flags are kept here.
  logic       held_valid;
  logic [2:0] held_tag;
  logic       held_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_tag   <= 3'd0;
      held_sof   <= 1'b0;
    end else if (slot_cycle == 3'd7) begin
      held_valid <= set_valid;
      held_tag   <= set_tag;
      held_sof   <= set_sof;
    end
  end

  // BRANCH OUTPUTS
  logic signed [13:0] branch_i [4];
  logic signed [13:0] branch_q [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      branch_i[b] = saturate_14($signed(acc_i[b][COEF_W+13:COEF_W-2]));
      branch_q[b] = saturate_14($signed(acc_q[b][COEF_W+13:COEF_W-2]));
    end
  end

  // BRANCH SUM, CYCLE 12
  logic               sum_load;
  logic signed [15:0] sum_next_i;
  logic signed [15:0] sum_next_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic               sum_valid;
  logic [2:0]         sum_tag;
  logic               sum_sof;

  assign sum_load = held_valid && (slot_cycle == 3'd3);

  assign sum_next_i = ({{2{branch_i[0][13]}}, branch_i[0]} + {{2{branch_i[1][13]}}, branch_i[1]})
                    + ({{2{branch_i[2][13]}}, branch_i[2]} + {{2{branch_i[3][13]}}, branch_i[3]});
  assign sum_next_q = ({{2{branch_q[0][13]}}, branch_q[0]} + {{2{branch_q[1][13]}}, branch_q[1]})
                    + ({{2{branch_q[2][13]}}, branch_q[2]} + {{2{branch_q[3][13]}}, branch_q[3]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i   <= '0;
      sum_q   <= '0;
      sum_tag <= 3'd0;
      sum_sof <= 1'b0;
    end else if (sum_load) begin
      sum_i   <= sum_next_i;
      sum_q   <= sum_next_q;
      sum_tag <= held_tag;
      sum_sof <= held_sof;
    end
  end

  // GAIN MULTIPLIER STAGE 1, CYCLE 13
  // The gain is split into two 6-bit halves so each stage holds one short product.
  logic [11:0]        gain_selected;
  logic signed [6:0]  gain_low;
  logic signed [6:0]  gain_high;
  logic signed [21:0] low_next_i;
  logic signed [21:0] low_next_q;
  logic signed [21:0] high_next_i;
  logic signed [21:0] high_next_q;
  logic signed [15:0] low_i;              // bits 21:6, the rest end below the rounding point
  logic signed [15:0] low_q;
  logic signed [21:0] high_i;
  logic signed [21:0] high_q;
  logic               product_valid;
  logic [2:0]         product_tag;
  logic               product_sof;

  assign gain_selected = gain[sum_tag];
  assign gain_low      = {1'b0, gain_selected[5:0]};
  assign gain_high     = {1'b0, gain_selected[11:6]};

  assign low_next_i  = {{6{sum_i[15]}}, sum_i} * {{15{1'b0}}, gain_low};
  assign low_next_q  = {{6{sum_q[15]}}, sum_q} * {{15{1'b0}}, gain_low};
  assign high_next_i = {{6{sum_i[15]}}, sum_i} * {{15{1'b0}}, gain_high};
  assign high_next_q = {{6{sum_q[15]}}, sum_q} * {{15{1'b0}}, gain_high};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_i       <= '0;
      low_q       <= '0;
      high_i      <= '0;
      high_q      <= '0;
      product_tag <= 3'd0;
      product_sof <= 1'b0;
    end else if (sum_valid) begin
      low_i       <= low_next_i[21:6];
      low_q       <= low_next_q[21:6];
      high_i      <= high_next_i;
      high_q      <= high_next_q;
      product_tag <= sum_tag;
      product_sof <= sum_sof;
    end
  end

  // GAIN MULTIPLIER STAGE 2, CYCLE 14
  // The sum counts in units of 64, so the rounding constant is 8 and the four
  // bits below the rounding point are dropped by the shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] scaled_next_i;
  logic signed [21:0] scaled_next_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic               scaled_valid;
  logic [2:0]         scaled_tag;
  logic               scaled_sof;

  assign scaled_next_i = {{6{low_i[15]}}, low_i} + high_i + 22'sd8;
  assign scaled_next_q = {{6{low_q[15]}}, low_q} + high_q + 22'sd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i   <= '0;
      scaled_q   <= '0;
      scaled_tag <= 3'd0;
      scaled_sof <= 1'b0;
    end else if (product_valid) begin
      scaled_i   <= scaled_next_i[21:4];
      scaled_q   <= scaled_next_q[21:4];
      scaled_tag <= product_tag;
      scaled_sof <= product_sof;
    end
  end

  // ROUNDED OUTPUT, CYCLE 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_i   <= '0;
      v_q   <= '0;
      v_tag <= 3'd0;
      v_sof <= 1'b0;
    end else if (scaled_valid) begin
      v_i   <= saturate_10(scaled_i);
      v_q   <= saturate_10(scaled_q);
      v_tag <= scaled_tag;
      v_sof <= scaled_sof;
    end
  end

endmodule
