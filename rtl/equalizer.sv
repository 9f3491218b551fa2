// One branch of the 8-tap complex LMS equalizer with its bank controller.
module equalizer #(
  parameter int COEF_W = 12
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic [2:0]                slot_cycle,
  input  logic                      slot_copy,
  input  logic                      init_slot,
  input  logic                      init_copy,
  input  logic                      set_valid,
  input  logic [19:0]               set_sample,
  input  logic                      zero_taps,
  input  logic                      init_taps,
  input  logic signed [11:0]        scaled_error_i,
  input  logic signed [11:0]        scaled_error_q,
  input  logic                      scaled_error_valid,
  input  logic                      save,
  input  logic [2:0]                save_profile,
  input  logic                      next_restore,
  input  logic [2:0]                next_restore_profile,
  input  logic signed [3:0]         next_restore_shift,
  input  logic                      next_drop_update,
  output logic                      bank_write,
  output logic [7:0]                bank_write_addr,
  output logic [31:0]               bank_write_data,
  output logic                      bank_read,
  output logic [7:0]                bank_read_addr,
  input  logic [31:0]               bank_read_data,
  output logic signed [COEF_W+13:0] acc_i,
  output logic signed [COEF_W+13:0] acc_q
);

  localparam int PRODUCT_W = COEF_W + 10;
  localparam int TERM_W = COEF_W + 11;
  localparam int ACC_W = COEF_W + 14;
  localparam int RESCALE_W = COEF_W + 8;
  localparam int GRADIENT_W = 23;
  localparam int STEP_W = COEF_W - 1;
  localparam int STEP_LSB = 24 - COEF_W;
  localparam logic signed [GRADIENT_W-1:0] STEP_HALF = GRADIENT_W'(1) <<< (STEP_LSB - 1);  // rounds the step to nearest
  localparam logic signed [COEF_W-1:0] COEF_ONE = COEF_W'(1) <<< (COEF_W - 2);

  // LANE COPIES
  // The slot phase and history, the read source, the write target, the bank
  // port registers and the lane error register hold the same values in all
  // four lanes. Each lane keeps its own beside its bank, so that no shared
  // register drives the four bands, and synthesis keeps them by name. It then
  // infers no clock gate for them, so their groups of four bits or more get
  // theirs here, at most a byte to a gate.

  // SLOT PHASE
  // Each lane keeps its own copy of the slot cycle, loaded with the shared
  // counter's next value, so that counter drives a few flops per lane only.
  // The copy equals the counter from reset on.
  logic [2:0] lane_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_cycle <= 3'd0;
    end else begin
      lane_cycle <= slot_cycle + 3'd1;
    end
  end

  // SLOT HISTORY
  logic valid_previous;                 // set in the previous slot, as the combiner's held_valid
  logic valid_before;                   // set two slots back

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_previous <= 1'b0;
      valid_before <= 1'b0;
    end else if (lane_cycle == 3'd7) begin
      valid_previous <= set_valid;
      valid_before <= valid_previous;
    end
  end

  // DELAY LINE
  logic [19:0] line [0:10];             // {q, i}, entry 0 newest

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry <= 10; entry++) begin
        line[entry] <= 20'd0;
      end
    end else if ((lane_cycle == 3'd0) && set_valid) begin
      line[0] <= set_sample;
      for (int entry = 1; entry <= 10; entry++) begin
        line[entry] <= line[entry-1];
      end
    end
  end

  // READ SOURCE
  // Loaded at slot cycle 6 for the next slot, whose first read address is
  // set up in cycle 7.
  logic              read_enable;
  logic [3:0]        read_base;                // region 0 to 9
  logic signed [3:0] read_shift;
  logic              read_source_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (lane_cycle == 3'd5) begin
      read_enable <= !(init_slot && !init_copy);
    end
  end

  clock_gate u_read_source_gate (
    .clk        (clk),
    .enable     (lane_cycle == 3'd5),
    .test_enable(test_enable),
    .gated_clk  (read_source_clk)
  );

  always_ff @(posedge read_source_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_base <= 4'd0;
      read_shift <= 4'sd0;
    end else begin
      read_base <= next_restore ? (4'd2 + {1'b0, next_restore_profile}) : {3'd0, !slot_copy};
      read_shift <= next_restore_shift;
    end
  end

  // BANK READ
  logic [6:0] read_address;                       // the map ends at 0x4F

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      read_address <= 7'd0;
    end else begin
      bank_read <= read_enable;
      read_address <= {read_base, lane_cycle + 3'd2};
    end
  end

  assign bank_read_addr = {1'b0, read_address};

  // READ DATA REGISTER
  logic                     read_done;
  logic signed [COEF_W-1:0] read_i;
  logic signed [COEF_W-1:0] read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= bank_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_i <= '0;
      read_q <= '0;
    end else if (read_done) begin
      read_i <= bank_read_data[COEF_W-1:0];
      read_q <= bank_read_data[16+COEF_W-1:16];
    end
  end

  // ZERO TAPS
  // A lane that joins the sum reads zero taps in the slot of its join set, so
  // it adapts back from zero instead of summing taps from before it left.
  // The read data stays as read, because its path from the bank is the
  // tightest of the lane. The filter gets a zero regressor in the same
  // cycles instead, which gives the same zero product. The write-back takes
  // the step alone, as a sum with a zero tap would, by a flag that travels
  // with the read data and selects ahead of the sum's path.
  // With init_taps the lane reads the initialization taps in place of zero:
  // the filter takes tap 0 at 1.0 times x(n) as the term of tap 0, and tap 0
  // is written back as 1.0 plus the step.
  logic read_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_zero <= 1'b0;
    end else if (read_done) begin
      read_zero <= zero_taps;
    end
  end

  if (COEF_W < 16) begin : g_narrow
    logic [31-2*COEF_W:0] unused_read_bits;       // sign copies
    assign unused_read_bits = {bank_read_data[31:16+COEF_W], bank_read_data[15:COEF_W]};
  end

  // RESCALE
  // The tap is placed 8 bits up and shifted right by d + 8, so one barrel
  // shifter covers both directions. d + 8 is d with its sign bit inverted.
  // The shift shares its gate with the write base, which loads in the same
  // cycle.
  logic signed [3:0]           rescale_shift;
  logic [3:0]                  rescale_amount;
  logic signed [RESCALE_W-1:0] rescaled_i;
  logic signed [RESCALE_W-1:0] rescaled_q;
  logic signed [COEF_W-1:0]    tap_i;
  logic signed [COEF_W-1:0]    tap_q;
  logic                        slot_start_clk;

  clock_gate u_slot_start_gate (
    .clk        (clk),
    .enable     (lane_cycle == 3'd0),
    .test_enable(test_enable),
    .gated_clk  (slot_start_clk)
  );

  always_ff @(posedge slot_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      rescale_shift <= 4'sd0;
    end else begin
      rescale_shift <= read_shift;
    end
  end

  assign rescale_amount = {!rescale_shift[3], rescale_shift[2:0]};

  assign rescaled_i = signed'({read_i, 8'd0}) >>> rescale_amount;
  assign rescaled_q = signed'({read_q, 8'd0}) >>> rescale_amount;

  assign tap_i = saturate_rescaled(rescaled_i);
  assign tap_q = saturate_rescaled(rescaled_q);

  // FILTER REGRESSOR
  logic signed [9:0] filter_x_i;
  logic signed [9:0] filter_x_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_x_i <= 10'sd0;
      filter_x_q <= 10'sd0;
    end else if (zero_taps) begin
      filter_x_i <= 10'sd0;
      filter_x_q <= 10'sd0;
    end else if (lane_cycle == 3'd0) begin
      filter_x_i <= set_sample[9:0];
      filter_x_q <= set_sample[19:10];
    end else begin
      filter_x_i <= line[{1'b0, lane_cycle}][9:0];
      filter_x_q <= line[{1'b0, lane_cycle}][19:10];
    end
  end

  // FILTER MULTIPLIER
  logic signed [PRODUCT_W-1:0] filter_ii;
  logic signed [PRODUCT_W-1:0] filter_qq;
  logic signed [PRODUCT_W-1:0] filter_iq;
  logic signed [PRODUCT_W-1:0] filter_qi;
  logic signed [TERM_W-1:0]    term_i;
  logic signed [TERM_W-1:0]    term_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_ii <= '0;
      filter_qq <= '0;
      filter_iq <= '0;
      filter_qi <= '0;
    end else begin
      filter_ii <= PRODUCT_W'(tap_i) * PRODUCT_W'(filter_x_i);
      filter_qq <= PRODUCT_W'(tap_q) * PRODUCT_W'(filter_x_q);
      filter_iq <= PRODUCT_W'(tap_i) * PRODUCT_W'(filter_x_q);
      filter_qi <= PRODUCT_W'(tap_q) * PRODUCT_W'(filter_x_i);
    end
  end

  // The initialization start takes the place of tap 0's term, off the
  // accumulator's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
    end else if ((lane_cycle == 3'd2) && zero_taps && init_taps) begin
      term_i <= TERM_W'(signed'(line[0][9:0])) <<< (COEF_W - 2);
      term_q <= TERM_W'(signed'(line[0][19:10])) <<< (COEF_W - 2);
    end else begin
      term_i <= TERM_W'(filter_ii) - TERM_W'(filter_qq);
      term_q <= TERM_W'(filter_iq) + TERM_W'(filter_qi);
    end
  end

  // ACCUMULATOR
  // Tap 0 reaches the adder in slot cycle 3 and starts a new sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else if (lane_cycle == 3'd3) begin
      acc_i <= ACC_W'(term_i);
      acc_q <= ACC_W'(term_q);
    end else begin
      acc_i <= acc_i + ACC_W'(term_i);
      acc_q <= acc_q + ACC_W'(term_q);
    end
  end

  // UPDATE REGRESSOR
  // The regressor of tap k is registered one edge ahead of the multiplier,
  // from the line one cycle earlier. Tap 2 is taken before the shift of
  // the slot, so the slot's own set counts from tap 3 on here.
  logic [3:0]        update_index;
  logic [19:0]       update_sample;
  logic signed [9:0] update_x_i;
  logic signed [9:0] update_x_q;

  always_comb begin
    case (lane_cycle)
      3'd6: update_index = 4'd0 + {3'd0, valid_previous} + {3'd0, set_valid};
      3'd7: update_index = 4'd1 + {3'd0, valid_previous} + {3'd0, set_valid};
      3'd0: update_index = 4'd2 + {3'd0, valid_before} + {3'd0, valid_previous};
      default: update_index = {1'b0, lane_cycle} + 4'd2 + {3'd0, valid_before} + {3'd0, valid_previous} + {3'd0, set_valid};
    endcase
  end

  always_comb begin
    update_sample = line[10];
    for (int entry = 0; entry < 10; entry++) begin
      if (update_index == 4'(entry)) begin
        update_sample = line[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_x_i <= 10'sd0;
      update_x_q <= 10'sd0;
    end else begin
      update_x_i <= update_sample[9:0];
      update_x_q <= update_sample[19:10];
    end
  end

  // LANE REGISTER
  logic signed [11:0] lane_i;
  logic signed [11:0] lane_q;
  logic signed [11:0] lane_next_i;
  logic signed [11:0] lane_next_q;
  logic [2:0]         lane_clk;

  assign lane_next_i = (scaled_error_valid && !next_drop_update) ? scaled_error_i : 12'sd0;
  assign lane_next_q = (scaled_error_valid && !next_drop_update) ? scaled_error_q : 12'sd0;

  for (genvar part = 0; part < 3; part++) begin : g_lane_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_cycle == 3'd6),
      .test_enable(test_enable),
      .gated_clk  (lane_clk[part])
    );
  end

  always_ff @(posedge lane_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      lane_i[7:0] <= '0;
    end else begin
      lane_i[7:0] <= lane_next_i[7:0];
    end
  end

  always_ff @(posedge lane_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      lane_i[11:8] <= '0;
      lane_q[11:8] <= '0;
    end else begin
      lane_i[11:8] <= lane_next_i[11:8];
      lane_q[11:8] <= lane_next_q[11:8];
    end
  end

  always_ff @(posedge lane_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      lane_q[7:0] <= '0;
    end else begin
      lane_q[7:0] <= lane_next_q[7:0];
    end
  end

  // UPDATE MULTIPLIER
  logic signed [21:0]         update_ii;
  logic signed [21:0]         update_qq;
  logic signed [21:0]         update_qi;
  logic signed [21:0]         update_iq;
  logic signed [STEP_W-1:0]   step_i;
  logic signed [STEP_W-1:0]   step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ii <= 22'sd0;
      update_qq <= 22'sd0;
      update_qi <= 22'sd0;
      update_iq <= 22'sd0;
    end else begin
      update_ii <= 22'(lane_i) * 22'(update_x_i);
      update_qq <= 22'(lane_q) * 22'(update_x_q);
      update_qi <= 22'(lane_q) * 22'(update_x_i);
      update_iq <= 22'(lane_i) * 22'(update_x_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_i <= '0;
      step_q <= '0;
    end else begin
      step_i <= STEP_W'((GRADIENT_W'(update_ii) + GRADIENT_W'(update_qq) + STEP_HALF) >>> STEP_LSB);
      step_q <= STEP_W'((GRADIENT_W'(update_qi) - GRADIENT_W'(update_iq) + STEP_HALF) >>> STEP_LSB);
    end
  end

  // WRITE TARGET
  // Loaded at slot cycle 1 and held until tap 7 of the slot has passed the
  // update adder in cycle 0 of the next slot.
  logic       write_enable;
  logic       write_init;
  logic [3:0] write_base;                       // region 0 to 9

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_init <= 1'b0;
    end else if (lane_cycle == 3'd0) begin
      write_enable <= 1'b1;
      write_init <= init_slot;
    end
  end

  always_ff @(posedge slot_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base <= 4'd0;
    end else if (init_slot) begin
      write_base <= {3'd0, init_copy};
    end else if (save) begin
      write_base <= 4'd2 + {1'b0, save_profile};
    end else begin
      write_base <= {3'd0, !slot_copy};
    end
  end

  // UPDATE SUM AND BANK WRITE
  // Bit 0 of the write address equals lane_cycle[0]. It stays a register at
  // the macro's pins with the rest of the address.
  logic [2:0]               write_tap;
  logic [6:0]               write_address;
  logic signed [COEF_W:0]   sum_i;
  logic signed [COEF_W:0]   sum_q;
  logic signed [COEF_W-1:0] write_i;
  logic signed [COEF_W-1:0] write_q;

  assign write_tap = lane_cycle - 3'd1;
  assign sum_i = (COEF_W+1)'(tap_i) + (COEF_W+1)'(step_i);
  assign sum_q = (COEF_W+1)'(tap_q) + (COEF_W+1)'(step_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      write_address <= 7'd0;
      write_i <= '0;
      write_q <= '0;
    end else begin
      bank_write <= write_enable;
      write_address <= {write_base, write_tap};
      if (write_init) begin
        write_i <= (write_tap == 3'd0) ? COEF_ONE : '0;
        write_q <= '0;
      end else if (read_zero) begin
        write_i <= (init_taps && (write_tap == 3'd0)) ? COEF_ONE + COEF_W'(step_i) : COEF_W'(step_i);
        write_q <= COEF_W'(step_q);
      end else begin
        write_i <= saturate_sum(sum_i);
        write_q <= saturate_sum(sum_q);
      end
    end
  end

  assign bank_write_addr = {1'b0, write_address};
  assign bank_write_data = {16'(write_q), 16'(write_i)};

  // SATURATION
  function automatic logic signed [COEF_W-1:0] saturate_rescaled(input logic signed [RESCALE_W-1:0] value);
    logic signed [COEF_W-1:0] limit;
    limit = {value[RESCALE_W-1], {(COEF_W-1){!value[RESCALE_W-1]}}};
    if (value[RESCALE_W-1:COEF_W-1] == {(RESCALE_W-COEF_W+1){value[RESCALE_W-1]}}) begin
      saturate_rescaled = value[COEF_W-1:0];
    end else begin
      saturate_rescaled = limit;
    end
  endfunction

  function automatic logic signed [COEF_W-1:0] saturate_sum(input logic signed [COEF_W:0] value);
    logic signed [COEF_W-1:0] limit;
    limit = {value[COEF_W], {(COEF_W-1){!value[COEF_W]}}};
    if (value[COEF_W] == value[COEF_W-1]) begin
      saturate_sum = value[COEF_W-1:0];
    end else begin
      saturate_sum = limit;
    end
  endfunction

  // BANK HAZARD CHECKS
  read_write_apart: assert property (@(posedge clk)
    (bank_read && bank_write) |-> (bank_read_addr != bank_write_addr));

  write_in_map: assert property (@(posedge clk)
    bank_write |-> (bank_write_addr < 8'h50));

  read_in_map: assert property (@(posedge clk)
    bank_read |-> (bank_read_addr < 8'h50));

  zero_taps_with_set: assert property (@(posedge clk)
    zero_taps |-> set_valid && read_done);

  zero_flag_with_regressor: assert property (@(posedge clk)
    read_zero |-> filter_x_i == 10'sd0 && filter_x_q == 10'sd0);

  // The initialization start replaces products that the zero regressor
  // has already made zero.
  init_replaces_zero_term: assert property (@(posedge clk)
    (lane_cycle == 3'd2) && zero_taps && init_taps |-> filter_ii == '0 && filter_qq == '0 && filter_iq == '0 && filter_qi == '0);

endmodule
