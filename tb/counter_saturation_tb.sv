`timescale 1ps/1ps

// Directed run that loads each event counter just below its top, drives its events through the ports and reads it through AXI.
module counter_saturation_tb;

  localparam int CORE_HALF_PS = 3636;

  // One bclk period for all branches, with phases inside one core cycle, so
  // that buffers filled together overflow at the same edges.
  localparam int BCLK_HALF_PS = 14700;
  localparam int BCLK_PHASE_PS [4] = '{1100, 2900, 4300, 6100};

  localparam int BUFFER_ENTRIES = 256;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MISMATCH = 12'h010;
  localparam logic [11:0] REG_SEQGAP = 12'h014;
  localparam logic [11:0] REG_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_SWITCHES = 12'h01C;
  localparam logic [11:0] REG_OVERFLOW = 12'h020;
  localparam logic [11:0] REG_BRESET = 12'h030;
  localparam logic [11:0] REG_SETS = 12'h040;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic [3:0]  bclk = '0;
  logic [3:0]  rst_b_n = '1;
  logic [9:0]  in_i [4];
  logic [9:0]  in_q [4];
  logic [2:0]  in_tag [4];
  logic [3:0]  in_sof = '0;
  logic [3:0]  in_valid = '0;

  wire  [9:0]  out_i;
  wire  [9:0]  out_q;
  wire  [7:0]  out_decision;
  wire  [2:0]  out_tag;
  wire         out_sof;
  wire         out_valid;
  wire         clk_axi_out;

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  singida_dc dut (
    .bclk0(bclk[0]), .rst_b0_n(rst_b_n[0]), .b0_i(in_i[0]), .b0_q(in_q[0]), .b0_tag(in_tag[0]), .b0_sof(in_sof[0]), .b0_valid(in_valid[0]),
    .bclk1(bclk[1]), .rst_b1_n(rst_b_n[1]), .b1_i(in_i[1]), .b1_q(in_q[1]), .b1_tag(in_tag[1]), .b1_sof(in_sof[1]), .b1_valid(in_valid[1]),
    .bclk2(bclk[2]), .rst_b2_n(rst_b_n[2]), .b2_i(in_i[2]), .b2_q(in_q[2]), .b2_tag(in_tag[2]), .b2_sof(in_sof[2]), .b2_valid(in_valid[2]),
    .bclk3(bclk[3]), .rst_b3_n(rst_b_n[3]), .b3_i(in_i[3]), .b3_q(in_q[3]), .b3_tag(in_tag[3]), .b3_sof(in_sof[3]), .b3_valid(in_valid[3]),
    .clk_core(clk_core), .rst_n(rst_n),
    .out_i(out_i), .out_q(out_q), .out_decision(out_decision), .out_tag(out_tag), .out_sof(out_sof), .out_valid(out_valid),
    .clk_axi_out(clk_axi_out),
    .s_axi_awaddr(s_axi_awaddr), .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb), .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
    .scan_en(scan_en), .scan_in(scan_in), .test_mode(test_mode), .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_PS) clk_core = ~clk_core;

  for (genvar b = 0; b < 4; b++) begin : branch_clock
    initial begin
      #(BCLK_PHASE_PS[b]);
      forever #(BCLK_HALF_PS) bclk[b] = ~bclk[b];
    end
  end

  // ERRORS
  int errors = 0;
  int checks = 0;
  int reads = 0;

  function automatic void fail(string message);
    errors++;
    $error("counter saturation: %s at %0t ps", message, $time);
  endfunction

  // COUNTER DEPOSITS
  // The only references into the design. A counter is forced at a falling
  // clk_core edge and released at the next one, and it keeps the value until
  // its own next count. A force takes its value from a static variable.
  logic [31:0] deposit_value;

  task automatic deposit(input string name, input logic [31:0] value);
    @(negedge clk_core);
    deposit_value = value;
    case (name)
      "MISMATCH": force dut.u_deskew.u_mismatch_counter.count = deposit_value[15:0];
      "SEQGAP":   force dut.u_deskew.u_seqgap_counter.count = deposit_value[15:0];
      "SWITCHES": force dut.u_profile.switch_count = deposit_value[15:0];
      "OVERFLOW": begin
        force dut.u_deskew.g_branch_counters[0].u_overflow_counter.count = deposit_value[15:0];
        force dut.u_deskew.g_branch_counters[1].u_overflow_counter.count = deposit_value[15:0];
        force dut.u_deskew.g_branch_counters[2].u_overflow_counter.count = deposit_value[15:0];
        force dut.u_deskew.g_branch_counters[3].u_overflow_counter.count = deposit_value[15:0];
      end
      "BRESET": begin
        force dut.u_deskew.g_branch_counters[0].u_reset_counter.count = deposit_value[15:0];
        force dut.u_deskew.g_branch_counters[1].u_reset_counter.count = deposit_value[15:0];
        force dut.u_deskew.g_branch_counters[2].u_reset_counter.count = deposit_value[15:0];
        force dut.u_deskew.g_branch_counters[3].u_reset_counter.count = deposit_value[15:0];
      end
      "SETS":     force dut.u_deskew.u_set_counter.count = deposit_value;
      default:    fail($sformatf("no counter %s to deposit into", name));
    endcase
    @(negedge clk_core);
    case (name)
      "MISMATCH": release dut.u_deskew.u_mismatch_counter.count;
      "SEQGAP":   release dut.u_deskew.u_seqgap_counter.count;
      "SWITCHES": release dut.u_profile.switch_count;
      "OVERFLOW": begin
        release dut.u_deskew.g_branch_counters[0].u_overflow_counter.count;
        release dut.u_deskew.g_branch_counters[1].u_overflow_counter.count;
        release dut.u_deskew.g_branch_counters[2].u_overflow_counter.count;
        release dut.u_deskew.g_branch_counters[3].u_overflow_counter.count;
      end
      "BRESET": begin
        release dut.u_deskew.g_branch_counters[0].u_reset_counter.count;
        release dut.u_deskew.g_branch_counters[1].u_reset_counter.count;
        release dut.u_deskew.g_branch_counters[2].u_reset_counter.count;
        release dut.u_deskew.g_branch_counters[3].u_reset_counter.count;
      end
      "SETS":     release dut.u_deskew.u_set_counter.count;
      default:    ;
    endcase
  endtask

  // EXPECTED COUNTS
  int          expected_mismatch = 0;
  int          expected_seqgap = 0;
  int          expected_switches = 0;
  int          expected_overflow [4] = '{0, 0, 0, 0};
  int          expected_breset [4] = '{0, 0, 0, 0};
  logic [31:0] expected_sets = '0;
  int          sets_issued = 0;

  function automatic int next_count(int value);
    return value >= 16'hFFFF ? 16'hFFFF : value + 1;
  endfunction

  function automatic void set_issued();
    sets_issued++;
    expected_sets = expected_sets + 32'd1;
  endfunction

  // Every issued set leaves the block once on out_valid, which the run
  // compares with the sets that its stimulus commits.
  int outputs_seen = 0;

  always @(posedge clk_core) begin
    if (out_valid === 1'b1) outputs_seen++;
  end

  // AXI READS
  // Requests are set up at a falling clk_axi_out edge; rready stays high.
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_axi_out);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge clk_axi_out); while (s_axi_arready !== 1'b1);
    @(negedge clk_axi_out);
    s_axi_arvalid = 1'b0;
    if (s_axi_rvalid !== 1'b1) fail($sformatf("no read data for 0x%03x", address));
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of 0x%03x answered %0d", address, s_axi_rresp));
    data = s_axi_rdata;
    reads++;
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                 output logic [31:0] data);
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s reads 0x%08x, expected 0x%08x", name, data, expected));
  endtask

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  // Every counter and the sets seen at the outputs, with one line of values.
  task automatic check_counters(input string step);
    logic [31:0] value [13];
    expect_register("MISMATCH", REG_MISMATCH, expected_mismatch, value[0]);
    expect_register("SEQGAP", REG_SEQGAP, expected_seqgap, value[1]);
    expect_register("TIMEOUT", REG_TIMEOUT, 0, value[2]);
    expect_register("SWITCHES", REG_SWITCHES, expected_switches, value[3]);
    for (int b = 0; b < 4; b++) begin
      expect_register($sformatf("OVERFLOW%0d", b), REG_OVERFLOW + 12'(4 * b), expected_overflow[b], value[4 + b]);
      expect_register($sformatf("BRESET%0d", b), REG_BRESET + 12'(4 * b), expected_breset[b], value[8 + b]);
    end
    expect_register("SETS", REG_SETS, expected_sets, value[12]);
    if (outputs_seen != sets_issued) fail($sformatf("%0d outputs for %0d committed sets", outputs_seen, sets_issued));
    checks++;
    $display("%s MISMATCH %04h SEQGAP %04h SWITCHES %04h OVERFLOW %04h %04h %04h %04h BRESET %04h %04h %04h %04h SETS %08h",
             padded(step, 22), value[0][15:0], value[1][15:0], value[3][15:0], value[4][15:0], value[5][15:0], value[6][15:0],
             value[7][15:0], value[8][15:0], value[9][15:0], value[10][15:0], value[11][15:0], value[12]);
  endtask

  // STATUS POLLING
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    for (int n = 0; n < 400; n++) begin
      read_register(REG_STATUS, status);
      if ((status & mask) == expected) return;
    end
    fail($sformatf("STATUS 0x%08x never showed %s", status, what));
  endtask

  // BRANCH DRIVERS
  // A symbol is set up at a falling bclk edge and taken at the next rising
  // one. marker is the index of the one symbol with a frame marker, or -1.
  logic [2:0] current_tag = 3'd0;
  int         sent [4] = '{0, 0, 0, 0};

  task automatic burst(input int b, input int count, input int marker);
    for (int n = 0; n < count; n++) begin
      @(negedge bclk[b]);
      in_valid[b] = 1'b1;
      in_sof[b] = n == marker;
      in_tag[b] = current_tag;
      in_i[b] = 10'(37 * sent[b] + 101 * b);
      in_q[b] = 10'(53 * sent[b] - 17 * b);
      sent[b]++;
    end
    @(negedge bclk[b]);
    in_valid[b] = 1'b0;
    in_sof[b] = 1'b0;
  endtask

  task automatic bursts(input logic [3:0] branches, input int count, input int marker);
    fork
      if (branches[0]) burst(0, count, marker);
      if (branches[1]) burst(1, count, marker);
      if (branches[2]) burst(2, count, marker);
      if (branches[3]) burst(3, count, marker);
    join
  endtask

  // one symbol on each branch given, with markers where asked, then time
  // for the set to be committed, issued and to leave the block
  task automatic offer_set(input logic [3:0] branches, input logic [3:0] markers);
    fork
      if (branches[0]) burst(0, 1, markers[0] ? 0 : -1);
      if (branches[1]) burst(1, 1, markers[1] ? 0 : -1);
      if (branches[2]) burst(2, 1, markers[2] ? 0 : -1);
      if (branches[3]) burst(3, 1, markers[3] ? 0 : -1);
    join
    repeat (150) @(posedge clk_core);
  endtask

  // ROUNDS
  // MISMATCH: a marker on branch 0 alone fails the check of the aligned
  // deskew, which keeps that marker and discards the other heads. Markers on
  // branches 1 to 3 then realign the stream on it.
  task automatic mismatch_round(input int round);
    offer_set(4'b1111, 4'b0001);
    expected_mismatch = next_count(expected_mismatch);
    offer_set(4'b1110, 4'b1110);
    set_issued();
    check_counters($sformatf("mismatch %0d", round));
  endtask

  // SEQGAP and OVERFLOW: the silent branch leaves its head empty, so the
  // aligned deskew neither commits nor discards while the other three
  // buffers fill. Each filled branch writes 257 symbols (the head and 256
  // buffered entries, a marker last), and drops the next two. The overflow
  // ends alignment, the filled branches discard down to their markers, and a
  // marker on the silent branch realigns the stream. The next set then skips
  // two sequence numbers on every filled branch.
  task automatic gap_round(input int round, input int silent);
    logic [3:0] filled;
    filled = ~(4'b0001 << silent);
    bursts(filled, BUFFER_ENTRIES + 3, BUFFER_ENTRIES);
    for (int b = 0; b < 4; b++) begin
      if (filled[b]) expected_overflow[b] = next_count(next_count(expected_overflow[b]));
    end
    wait_status(32'h00F0_0001, {8'd0, filled, 20'd0}, "the filled branches holding their markers");
    offer_set(4'b0001 << silent, 4'b0001 << silent);
    set_issued();
    offer_set(4'b1111, 4'b0000);
    expected_seqgap = next_count(expected_seqgap);
    offer_set(4'b1111, 4'b1111);
    set_issued();
    check_counters($sformatf("gap %0d, branch %0d silent", round, silent));
  endtask

  // BRESET: all four branch resets together, held until the core sees them,
  // then a common marker once the writers take symbols again.
  task automatic reset_round(input int round);
    rst_b_n = 4'b0000;
    wait_status(32'h000F_0000, 32'h000F_0000, "every branch in reset");
    repeat (2) @(posedge bclk[3]);
    rst_b_n = 4'b1111;
    wait_status(32'h000F_0000, 32'h0000_0000, "every branch out of reset");
    for (int b = 0; b < 4; b++) expected_breset[b] = next_count(expected_breset[b]);
    repeat (8) @(posedge bclk[3]);
    offer_set(4'b1111, 4'b1111);
    set_issued();
    check_counters($sformatf("branch reset %0d", round));
  endtask

  // SWITCHES: a marker set whose tags all name another profile.
  task automatic switch_round(input int round, input logic [2:0] profile);
    current_tag = profile;
    offer_set(4'b1111, 4'b1111);
    set_issued();
    expected_switches = next_count(expected_switches);
    wait_status(32'h0000_0070, {25'd0, profile, 4'd0}, $sformatf("profile %0d", profile));
    check_counters($sformatf("switch %0d", round));
  endtask

  task automatic set_round(input int round);
    offer_set(4'b1111, 4'b0000);
    set_issued();
    check_counters($sformatf("set %0d", round));
  endtask

  // RUN
  initial begin
    logic [31:0] value;
    for (int b = 0; b < 4; b++) begin
      in_i[b] = '0;
      in_q[b] = '0;
      in_tag[b] = '0;
    end

    // Reset falls with the synchronizers bypassed, so that every domain sees
    // an asserting edge also where registers start at zero.
    #(1ns);
    rst_n = 1'b0;
    #(10ns);
    test_mode = 1'b0;
    #(100ns);
    rst_n = 1'b1;
    repeat (40) @(posedge clk_core);

    expect_register("ID", REG_ID, 32'h5344_4301, value);
    check_counters("after rst_n");
    offer_set(4'b1111, 4'b1111);
    set_issued();
    wait_status(32'h0000_0003, 32'h0000_0003, "aligned with the banks ready");
    check_counters("aligned");

    deposit("MISMATCH", 16'hFFFD);
    expected_mismatch = 16'hFFFD;
    check_counters("MISMATCH deposited");
    for (int round = 1; round <= 4; round++) mismatch_round(round);

    deposit("SEQGAP", 16'hFFFD);
    deposit("OVERFLOW", 16'hFFFC);
    expected_seqgap = 16'hFFFD;
    expected_overflow = '{16'hFFFC, 16'hFFFC, 16'hFFFC, 16'hFFFC};
    check_counters("SEQGAP, OVERFLOW dep.");
    for (int round = 1; round <= 4; round++) gap_round(round, round % 2 == 1 ? 3 : 0);

    deposit("BRESET", 16'hFFFD);
    expected_breset = '{16'hFFFD, 16'hFFFD, 16'hFFFD, 16'hFFFD};
    check_counters("BRESET deposited");
    for (int round = 1; round <= 4; round++) reset_round(round);

    deposit("SWITCHES", 16'hFFFD);
    expected_switches = 16'hFFFD;
    check_counters("SWITCHES deposited");
    for (int round = 1; round <= 4; round++) switch_round(round, 3'(round));

    deposit("SETS", 32'hFFFF_FFFD);
    expected_sets = 32'hFFFF_FFFD;
    check_counters("SETS deposited");
    for (int round = 1; round <= 5; round++) set_round(round);

    $display("counter saturation: %0d checks, %0d register reads, %0d sets, %0d errors at %0t ps",
             checks, reads, sets_issued, errors, $time);
    if (errors == 0) $display("COUNTER SATURATION PASS");
    else $display("COUNTER SATURATION FAIL");
    $finish;
  end

  initial begin
    #(2_000_000_000);
    fail("watchdog: the run did not end");
    $display("COUNTER SATURATION FAIL");
    $finish;
  end

endmodule
