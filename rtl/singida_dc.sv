// Singida-DC diversity combiner, one flat level.
module singida_dc #(
  parameter int COEF_W = 12
) (
  input  logic        bclk0,
  input  logic        rst_b0_n,
  input  logic [9:0]  b0_i,
  input  logic [9:0]  b0_q,
  input  logic [2:0]  b0_tag,
  input  logic        b0_sof,
  input  logic        b0_valid,
  input  logic        bclk1,
  input  logic        rst_b1_n,
  input  logic [9:0]  b1_i,
  input  logic [9:0]  b1_q,
  input  logic [2:0]  b1_tag,
  input  logic        b1_sof,
  input  logic        b1_valid,
  input  logic        bclk2,
  input  logic        rst_b2_n,
  input  logic [9:0]  b2_i,
  input  logic [9:0]  b2_q,
  input  logic [2:0]  b2_tag,
  input  logic        b2_sof,
  input  logic        b2_valid,
  input  logic        bclk3,
  input  logic        rst_b3_n,
  input  logic [9:0]  b3_i,
  input  logic [9:0]  b3_q,
  input  logic [2:0]  b3_tag,
  input  logic        b3_sof,
  input  logic        b3_valid,
  input  logic        clk_core,
  input  logic        rst_n,
  output logic [9:0]  out_i,
  output logic [9:0]  out_q,
  output logic [7:0]  out_decision,
  output logic [2:0]  out_tag,
  output logic        out_sof,
  output logic        out_valid,
  output logic        clk_axi_out,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  // Scan enable opens the clock gates of the RTL; the chain inputs are
  // stitched after placement.
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  // BRANCH CLOCKS AND RESETS
  logic [3:0] branch_clk;
  logic [3:0] branch_rst_n;
  logic [3:0] writer_reset_in_n;
  logic [3:0] writer_rst_n;
  // The writers' assertions are disabled by this reset, which lint reads as a
  // synchronous use of an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */
  logic [3:0] pointer_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  assign branch_rst_n      = {rst_b3_n, rst_b2_n, rst_b1_n, rst_b0_n};
  assign writer_reset_in_n = branch_rst_n & {4{rst_n}};

  clock_mux u_bclk_mux0 (
    .clk0   (bclk0),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(branch_clk[0])
  );

  clock_mux u_bclk_mux1 (
    .clk0   (bclk1),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(branch_clk[1])
  );

  clock_mux u_bclk_mux2 (
    .clk0   (bclk2),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(branch_clk[2])
  );

  clock_mux u_bclk_mux3 (
    .clk0   (bclk3),
    .clk1   (clk_core),
    .select (test_mode),
    .clk_out(branch_clk[3])
  );

  reset_sync u_writer_reset0 (
    .clk      (branch_clk[0]),
    .rst_in_n (writer_reset_in_n[0]),
    .test_mode(test_mode),
    .rst_out_n(writer_rst_n[0])
  );

  reset_sync u_pointer_reset0 (
    .clk      (branch_clk[0]),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(pointer_rst_n[0])
  );

  reset_sync u_writer_reset1 (
    .clk      (branch_clk[1]),
    .rst_in_n (writer_reset_in_n[1]),
    .test_mode(test_mode),
    .rst_out_n(writer_rst_n[1])
  );

  reset_sync u_pointer_reset1 (
    .clk      (branch_clk[1]),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(pointer_rst_n[1])
  );

  reset_sync u_writer_reset2 (
    .clk      (branch_clk[2]),
    .rst_in_n (writer_reset_in_n[2]),
    .test_mode(test_mode),
    .rst_out_n(writer_rst_n[2])
  );

  reset_sync u_pointer_reset2 (
    .clk      (branch_clk[2]),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(pointer_rst_n[2])
  );

  reset_sync u_writer_reset3 (
    .clk      (branch_clk[3]),
    .rst_in_n (writer_reset_in_n[3]),
    .test_mode(test_mode),
    .rst_out_n(writer_rst_n[3])
  );

  reset_sync u_pointer_reset3 (
    .clk      (branch_clk[3]),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(pointer_rst_n[3])
  );

  // CORE RESET AND AXI CLOCK
  // The readers' assertions are disabled by this reset, as above.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic axi_enable;
  logic clk_axi;

  reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // The gate opens on every other clk_core cycle, so clk_axi stays a leaf of
  // the clk_core tree. The toggle is held at zero in reset to keep clk_axi low.
  // It equals bit 0 of the deskew's slot counter from reset on, and stays a
  // register of its own beside the gate that it drives.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_enable <= 1'b0;
    end else begin
      axi_enable <= !axi_enable;
    end
  end

  clock_gate u_axi_gate (
    .clk        (clk_core),
    .enable     (axi_enable),
    .test_enable(test_mode),
    .gated_clk  (clk_axi)
  );

  assign clk_axi_out = clk_axi;

  // BRANCH WRITERS AND ELASTIC BUFFERS
  logic [3:0]       buffer_write;
  logic [3:0][7:0]  buffer_write_addr;
  logic [3:0][31:0] buffer_write_data;
  logic [3:0]       buffer_read;
  logic [3:0][7:0]  buffer_read_addr;
  logic [3:0][31:0] buffer_read_data;
  logic [3:0][8:0]  write_pointer_gray;
  logic [3:0][8:0]  read_pointer_gray;
  logic [3:0]       overflow_toggle;

  branch_writer u_writer0 (
    .clk               (branch_clk[0]),
    .rst_n             (writer_rst_n[0]),
    .test_enable       (scan_en),
    .pointer_rst_n     (pointer_rst_n[0]),
    .in_i              (b0_i),
    .in_q              (b0_q),
    .in_tag            (b0_tag),
    .in_sof            (b0_sof),
    .in_valid          (b0_valid),
    .read_pointer_gray (read_pointer_gray[0]),
    .buffer_write      (buffer_write[0]),
    .buffer_write_addr (buffer_write_addr[0]),
    .buffer_write_data (buffer_write_data[0]),
    .write_pointer_gray(write_pointer_gray[0]),
    .overflow_toggle   (overflow_toggle[0])
  );

  sram_2p_256x32 u_buffer0 (
    .write_clk   (branch_clk[0]),
    .write_enable(buffer_write[0]),
    .write_addr  (buffer_write_addr[0]),
    .write_data  (buffer_write_data[0]),
    .read_clk    (clk_core),
    .read_enable (buffer_read[0]),
    .read_addr   (buffer_read_addr[0]),
    .read_data   (buffer_read_data[0])
  );

  branch_writer u_writer1 (
    .clk               (branch_clk[1]),
    .rst_n             (writer_rst_n[1]),
    .test_enable       (scan_en),
    .pointer_rst_n     (pointer_rst_n[1]),
    .in_i              (b1_i),
    .in_q              (b1_q),
    .in_tag            (b1_tag),
    .in_sof            (b1_sof),
    .in_valid          (b1_valid),
    .read_pointer_gray (read_pointer_gray[1]),
    .buffer_write      (buffer_write[1]),
    .buffer_write_addr (buffer_write_addr[1]),
    .buffer_write_data (buffer_write_data[1]),
    .write_pointer_gray(write_pointer_gray[1]),
    .overflow_toggle   (overflow_toggle[1])
  );

  sram_2p_256x32 u_buffer1 (
    .write_clk   (branch_clk[1]),
    .write_enable(buffer_write[1]),
    .write_addr  (buffer_write_addr[1]),
    .write_data  (buffer_write_data[1]),
    .read_clk    (clk_core),
    .read_enable (buffer_read[1]),
    .read_addr   (buffer_read_addr[1]),
    .read_data   (buffer_read_data[1])
  );

  branch_writer u_writer2 (
    .clk               (branch_clk[2]),
    .rst_n             (writer_rst_n[2]),
    .test_enable       (scan_en),
    .pointer_rst_n     (pointer_rst_n[2]),
    .in_i              (b2_i),
    .in_q              (b2_q),
    .in_tag            (b2_tag),
    .in_sof            (b2_sof),
    .in_valid          (b2_valid),
    .read_pointer_gray (read_pointer_gray[2]),
    .buffer_write      (buffer_write[2]),
    .buffer_write_addr (buffer_write_addr[2]),
    .buffer_write_data (buffer_write_data[2]),
    .write_pointer_gray(write_pointer_gray[2]),
    .overflow_toggle   (overflow_toggle[2])
  );

  sram_2p_256x32 u_buffer2 (
    .write_clk   (branch_clk[2]),
    .write_enable(buffer_write[2]),
    .write_addr  (buffer_write_addr[2]),
    .write_data  (buffer_write_data[2]),
    .read_clk    (clk_core),
    .read_enable (buffer_read[2]),
    .read_addr   (buffer_read_addr[2]),
    .read_data   (buffer_read_data[2])
  );

  branch_writer u_writer3 (
    .clk               (branch_clk[3]),
    .rst_n             (writer_rst_n[3]),
    .test_enable       (scan_en),
    .pointer_rst_n     (pointer_rst_n[3]),
    .in_i              (b3_i),
    .in_q              (b3_q),
    .in_tag            (b3_tag),
    .in_sof            (b3_sof),
    .in_valid          (b3_valid),
    .read_pointer_gray (read_pointer_gray[3]),
    .buffer_write      (buffer_write[3]),
    .buffer_write_addr (buffer_write_addr[3]),
    .buffer_write_data (buffer_write_data[3]),
    .write_pointer_gray(write_pointer_gray[3]),
    .overflow_toggle   (overflow_toggle[3])
  );

  sram_2p_256x32 u_buffer3 (
    .write_clk   (branch_clk[3]),
    .write_enable(buffer_write[3]),
    .write_addr  (buffer_write_addr[3]),
    .write_data  (buffer_write_data[3]),
    .read_clk    (clk_core),
    .read_enable (buffer_read[3]),
    .read_addr   (buffer_read_addr[3]),
    .read_data   (buffer_read_data[3])
  );

  // BRANCH READERS
  logic [3:0]       head_valid;
  logic [3:0][27:0] head_entry;
  logic [3:0]       pop;
  logic [3:0][8:0]  occupancy;
  logic [3:0]       overflow_event;
  logic [3:0]       in_reset;

  branch_reader u_reader0 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .branch_rst_n      (rst_b0_n),
    .write_pointer_gray(write_pointer_gray[0]),
    .overflow_toggle   (overflow_toggle[0]),
    .buffer_read       (buffer_read[0]),
    .buffer_read_addr  (buffer_read_addr[0]),
    .buffer_read_data  (buffer_read_data[0]),
    .read_pointer_gray (read_pointer_gray[0]),
    .head_valid        (head_valid[0]),
    .head_entry        (head_entry[0]),
    .pop               (pop[0]),
    .occupancy         (occupancy[0]),
    .overflow_event    (overflow_event[0]),
    .in_reset          (in_reset[0])
  );

  branch_reader u_reader1 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .branch_rst_n      (rst_b1_n),
    .write_pointer_gray(write_pointer_gray[1]),
    .overflow_toggle   (overflow_toggle[1]),
    .buffer_read       (buffer_read[1]),
    .buffer_read_addr  (buffer_read_addr[1]),
    .buffer_read_data  (buffer_read_data[1]),
    .read_pointer_gray (read_pointer_gray[1]),
    .head_valid        (head_valid[1]),
    .head_entry        (head_entry[1]),
    .pop               (pop[1]),
    .occupancy         (occupancy[1]),
    .overflow_event    (overflow_event[1]),
    .in_reset          (in_reset[1])
  );

  branch_reader u_reader2 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .branch_rst_n      (rst_b2_n),
    .write_pointer_gray(write_pointer_gray[2]),
    .overflow_toggle   (overflow_toggle[2]),
    .buffer_read       (buffer_read[2]),
    .buffer_read_addr  (buffer_read_addr[2]),
    .buffer_read_data  (buffer_read_data[2]),
    .read_pointer_gray (read_pointer_gray[2]),
    .head_valid        (head_valid[2]),
    .head_entry        (head_entry[2]),
    .pop               (pop[2]),
    .occupancy         (occupancy[2]),
    .overflow_event    (overflow_event[2]),
    .in_reset          (in_reset[2])
  );

  branch_reader u_reader3 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .branch_rst_n      (rst_b3_n),
    .write_pointer_gray(write_pointer_gray[3]),
    .overflow_toggle   (overflow_toggle[3]),
    .buffer_read       (buffer_read[3]),
    .buffer_read_addr  (buffer_read_addr[3]),
    .buffer_read_data  (buffer_read_data[3]),
    .read_pointer_gray (read_pointer_gray[3]),
    .head_valid        (head_valid[3]),
    .head_entry        (head_entry[3]),
    .pop               (pop[3]),
    .occupancy         (occupancy[3]),
    .overflow_event    (overflow_event[3]),
    .in_reset          (in_reset[3])
  );

  // DESKEW
  logic             marker_committed;
  logic [2:0]       committed_vote;
  logic [2:0]       slot_cycle;
  logic             slot_copy;
  logic             banks_ready;
  logic             init_slot;
  logic             init_copy;
  logic             set_valid;
  logic [3:0][19:0] set_sample;
  logic [2:0]       set_tag;
  logic             set_sof;
  logic [3:0]       set_join;
  logic             set_init_taps;
  logic [3:0]       stale;
  logic [3:0]       branch_enable;
  logic [3:0]       branch_disable;
  logic [3:0]       in_sum;
  logic             aligned;
  logic [3:0]       holding;
  logic [15:0]      mismatch_count;
  logic [15:0]      seqgap_count;
  logic [15:0]      timeout_count;
  logic [3:0][15:0] overflow_count;
  logic [3:0][15:0] reset_count;
  logic [31:0]      set_count;
  logic [2:0]       current_profile;

  deskew u_deskew (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .occupancy      (occupancy),
    .in_reset       (in_reset),
    .overflow_event (overflow_event),
    .pop            (pop),
    .current_profile(current_profile),
    .branch_enable  (branch_enable),
    .branch_disable (branch_disable),
    .in_sum         (in_sum),
    .marker_committed(marker_committed),
    .committed_vote (committed_vote),
    .slot_cycle     (slot_cycle),
    .slot_copy      (slot_copy),
    .banks_ready    (banks_ready),
    .init_slot      (init_slot),
    .init_copy      (init_copy),
    .set_valid      (set_valid),
    .set_sample     (set_sample),
    .set_tag        (set_tag),
    .set_sof        (set_sof),
    .set_join       (set_join),
    .set_init_taps  (set_init_taps),
    .stale          (stale),
    .aligned        (aligned),
    .holding        (holding),
    .mismatch_count (mismatch_count),
    .seqgap_count   (seqgap_count),
    .timeout_count  (timeout_count),
    .overflow_count (overflow_count),
    .reset_count    (reset_count),
    .set_count      (set_count)
  );

  // PROFILE CONTROL
  logic            save;
  logic [2:0]      save_profile;
  logic            next_restore;
  logic [2:0]      next_restore_profile;
  logic [3:0]      next_restore_shift;
  logic            next_drop_update;
  logic [7:0]      snapshot_valid;
  logic [15:0]     switch_count;
  logic [7:0][2:0] tap_shift;

  profile_ctrl u_profile (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .marker_committed    (marker_committed),
    .committed_vote      (committed_vote),
    .slot_cycle          (slot_cycle),
    .set_valid           (set_valid),
    .set_tag             (set_tag),
    .tap_shift           (tap_shift),
    .stale               (stale),
    .current_profile     (current_profile),
    .write_save          (save),
    .write_save_profile  (save_profile),
    .next_restore        (next_restore),
    .next_restore_profile(next_restore_profile),
    .next_restore_shift  (next_restore_shift),
    .next_drop_update    (next_drop_update),
    .snapshot_valid      (snapshot_valid),
    .switch_count        (switch_count)
  );

  // EQUALIZERS AND COEFFICIENT BANKS
  logic signed [11:0]         scaled_error_i;
  logic signed [11:0]         scaled_error_q;
  logic                       scaled_error_valid;
  logic [3:0]                 bank_write;
  logic [3:0][7:0]            bank_write_addr;
  logic [3:0][31:0]           bank_write_data;
  logic [3:0]                 bank_read;
  logic [3:0][7:0]            bank_read_addr;
  logic [3:0][31:0]           bank_read_data;
  logic [3:0][COEF_W+13:0]    acc_i;
  logic [3:0][COEF_W+13:0]    acc_q;

  equalizer #(
    .COEF_W(COEF_W)
  ) u_equalizer0 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .slot_cycle          (slot_cycle),
    .slot_copy           (slot_copy),
    .init_slot           (init_slot),
    .init_copy           (init_copy),
    .set_valid           (set_valid),
    .set_sample          (set_sample[0]),
    .zero_taps           (set_join[0]),
    .init_taps           (set_init_taps),
    .scaled_error_i      (scaled_error_i),
    .scaled_error_q      (scaled_error_q),
    .scaled_error_valid  (scaled_error_valid),
    .save                (save),
    .save_profile        (save_profile),
    .next_restore        (next_restore),
    .next_restore_profile(next_restore_profile),
    .next_restore_shift  (next_restore_shift),
    .next_drop_update    (next_drop_update),
    .bank_write          (bank_write[0]),
    .bank_write_addr     (bank_write_addr[0]),
    .bank_write_data     (bank_write_data[0]),
    .bank_read           (bank_read[0]),
    .bank_read_addr      (bank_read_addr[0]),
    .bank_read_data      (bank_read_data[0]),
    .acc_i               (acc_i[0]),
    .acc_q               (acc_q[0])
  );

  sram_2p_256x32 u_bank0 (
    .write_clk   (clk_core),
    .write_enable(bank_write[0]),
    .write_addr  (bank_write_addr[0]),
    .write_data  (bank_write_data[0]),
    .read_clk    (clk_core),
    .read_enable (bank_read[0]),
    .read_addr   (bank_read_addr[0]),
    .read_data   (bank_read_data[0])
  );

  equalizer #(
    .COEF_W(COEF_W)
  ) u_equalizer1 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .slot_cycle          (slot_cycle),
    .slot_copy           (slot_copy),
    .init_slot           (init_slot),
    .init_copy           (init_copy),
    .set_valid           (set_valid),
    .set_sample          (set_sample[1]),
    .zero_taps           (set_join[1]),
    .init_taps           (set_init_taps),
    .scaled_error_i      (scaled_error_i),
    .scaled_error_q      (scaled_error_q),
    .scaled_error_valid  (scaled_error_valid),
    .save                (save),
    .save_profile        (save_profile),
    .next_restore        (next_restore),
    .next_restore_profile(next_restore_profile),
    .next_restore_shift  (next_restore_shift),
    .next_drop_update    (next_drop_update),
    .bank_write          (bank_write[1]),
    .bank_write_addr     (bank_write_addr[1]),
    .bank_write_data     (bank_write_data[1]),
    .bank_read           (bank_read[1]),
    .bank_read_addr      (bank_read_addr[1]),
    .bank_read_data      (bank_read_data[1]),
    .acc_i               (acc_i[1]),
    .acc_q               (acc_q[1])
  );

  sram_2p_256x32 u_bank1 (
    .write_clk   (clk_core),
    .write_enable(bank_write[1]),
    .write_addr  (bank_write_addr[1]),
    .write_data  (bank_write_data[1]),
    .read_clk    (clk_core),
    .read_enable (bank_read[1]),
    .read_addr   (bank_read_addr[1]),
    .read_data   (bank_read_data[1])
  );

  equalizer #(
    .COEF_W(COEF_W)
  ) u_equalizer2 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .slot_cycle          (slot_cycle),
    .slot_copy           (slot_copy),
    .init_slot           (init_slot),
    .init_copy           (init_copy),
    .set_valid           (set_valid),
    .set_sample          (set_sample[2]),
    .zero_taps           (set_join[2]),
    .init_taps           (set_init_taps),
    .scaled_error_i      (scaled_error_i),
    .scaled_error_q      (scaled_error_q),
    .scaled_error_valid  (scaled_error_valid),
    .save                (save),
    .save_profile        (save_profile),
    .next_restore        (next_restore),
    .next_restore_profile(next_restore_profile),
    .next_restore_shift  (next_restore_shift),
    .next_drop_update    (next_drop_update),
    .bank_write          (bank_write[2]),
    .bank_write_addr     (bank_write_addr[2]),
    .bank_write_data     (bank_write_data[2]),
    .bank_read           (bank_read[2]),
    .bank_read_addr      (bank_read_addr[2]),
    .bank_read_data      (bank_read_data[2]),
    .acc_i               (acc_i[2]),
    .acc_q               (acc_q[2])
  );

  sram_2p_256x32 u_bank2 (
    .write_clk   (clk_core),
    .write_enable(bank_write[2]),
    .write_addr  (bank_write_addr[2]),
    .write_data  (bank_write_data[2]),
    .read_clk    (clk_core),
    .read_enable (bank_read[2]),
    .read_addr   (bank_read_addr[2]),
    .read_data   (bank_read_data[2])
  );

  equalizer #(
    .COEF_W(COEF_W)
  ) u_equalizer3 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .slot_cycle          (slot_cycle),
    .slot_copy           (slot_copy),
    .init_slot           (init_slot),
    .init_copy           (init_copy),
    .set_valid           (set_valid),
    .set_sample          (set_sample[3]),
    .zero_taps           (set_join[3]),
    .init_taps           (set_init_taps),
    .scaled_error_i      (scaled_error_i),
    .scaled_error_q      (scaled_error_q),
    .scaled_error_valid  (scaled_error_valid),
    .save                (save),
    .save_profile        (save_profile),
    .next_restore        (next_restore),
    .next_restore_profile(next_restore_profile),
    .next_restore_shift  (next_restore_shift),
    .next_drop_update    (next_drop_update),
    .bank_write          (bank_write[3]),
    .bank_write_addr     (bank_write_addr[3]),
    .bank_write_data     (bank_write_data[3]),
    .bank_read           (bank_read[3]),
    .bank_read_addr      (bank_read_addr[3]),
    .bank_read_data      (bank_read_data[3]),
    .acc_i               (acc_i[3]),
    .acc_q               (acc_q[3])
  );

  sram_2p_256x32 u_bank3 (
    .write_clk   (clk_core),
    .write_enable(bank_write[3]),
    .write_addr  (bank_write_addr[3]),
    .write_data  (bank_write_data[3]),
    .read_clk    (clk_core),
    .read_enable (bank_read[3]),
    .read_addr   (bank_read_addr[3]),
    .read_data   (bank_read_data[3])
  );

  // COMBINER AND SLICER
  logic [7:0][11:0] gain;
  logic [7:0][8:0]  half_spacing;
  logic [7:0][1:0]  modulation;
  logic [7:0][7:0]  step_size;
  logic             adapt;
  logic [9:0]       v_i;
  logic [9:0]       v_q;
  logic             v_valid;
  logic [2:0]       v_tag;
  logic             v_sof;

  combiner #(
    .COEF_W(COEF_W)
  ) u_combiner (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .slot_cycle(slot_cycle),
    .acc_i     (acc_i),
    .acc_q     (acc_q),
    .set_valid (set_valid),
    .set_tag   (set_tag),
    .set_sof   (set_sof),
    .gain      (gain),
    .v_i       (v_i),
    .v_q       (v_q),
    .v_valid   (v_valid),
    .v_tag     (v_tag),
    .v_sof     (v_sof)
  );

  slicer u_slicer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .v_i               (v_i),
    .v_q               (v_q),
    .v_valid           (v_valid),
    .v_tag             (v_tag),
    .v_sof             (v_sof),
    .half_spacing      (half_spacing),
    .modulation        (modulation),
    .step_size         (step_size),
    .adapt             (adapt),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_decision      (out_decision),
    .out_tag           (out_tag),
    .out_sof           (out_sof),
    .out_valid         (out_valid),
    .scaled_error_i    (scaled_error_i),
    .scaled_error_q    (scaled_error_q),
    .scaled_error_valid(scaled_error_valid)
  );

  // AXI SLAVE AND REGISTERS
  logic        reg_write;
  logic [11:2] reg_write_addr;
  logic [13:0] reg_write_data;
  logic [1:0]  reg_write_strobe;
  logic        reg_read;
  logic [11:0] reg_read_addr;
  logic [31:0] reg_read_data;

  axi_slave u_axi (
    .clk             (clk_axi),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .reg_write       (reg_write),
    .reg_write_addr  (reg_write_addr),
    .reg_write_data  (reg_write_data),
    .reg_write_strobe(reg_write_strobe),
    .reg_read        (reg_read),
    .reg_read_addr   (reg_read_addr),
    .reg_read_data   (reg_read_data)
  );

  register_file u_registers (
    .clk             (clk_axi),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .reg_write       (reg_write),
    .reg_write_addr  (reg_write_addr),
    .reg_write_data  (reg_write_data),
    .reg_write_strobe(reg_write_strobe),
    .reg_read        (reg_read),
    .reg_read_addr   (reg_read_addr),
    .reg_read_data   (reg_read_data),
    .adapt           (adapt),
    .branch_enable   (branch_enable),
    .branch_disable  (branch_disable),
    .gain            (gain),
    .half_spacing    (half_spacing),
    .modulation      (modulation),
    .step_size       (step_size),
    .tap_shift       (tap_shift),
    .aligned         (aligned),
    .banks_ready     (banks_ready),
    .current_profile (current_profile),
    .snapshot_valid  (snapshot_valid),
    .branch_in_reset (in_reset),
    .holding         (holding),
    .in_sum          (in_sum),
    .mismatch_count  (mismatch_count),
    .seqgap_count    (seqgap_count),
    .timeout_count   (timeout_count),
    .switch_count    (switch_count),
    .overflow_count  (overflow_count),
    .reset_count     (reset_count),
    .set_count       (set_count)
  );

  // The enable clear from the deskew lasts one clk_core cycle, and the gate is
  // open in that cycle because slots are 8 cycles long and start with the toggle.
  clear_on_axi_edge: assert property (
    @(posedge clk_core)
    branch_disable != 4'b0000 |-> axi_enable
  );

  // SCAN
  assign scan_out = 8'd0;

endmodule
