`timescale 1ps/1ps

// Four-state run of singida_dc in which every control output must stay known from the time reset has acted.
module four_state_tb;

  localparam int CORE_HALF_PS = 3636;
  localparam int FRAME = 400;
  localparam int SYMBOLS = 1200;

  // Branch clocks differ in period and phase so that every crossing moves.
  localparam int BCLK_HALF_PS [4] = '{14700, 14696, 14705, 14702};
  localparam int BCLK_PHASE_PS [4] = '{1100, 5300, 9700, 12900};

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_n;
  logic [3:0]  bclk = '0;
  logic [3:0]  rst_b_n;
  logic [9:0]  in_i [4];
  logic [9:0]  in_q [4];
  logic [2:0]  in_tag [4];
  logic [3:0]  in_sof;
  logic [3:0]  in_valid = '0;

  wire  [9:0]  out_i;
  wire  [9:0]  out_q;
  wire  [7:0]  out_decision;
  wire  [2:0]  out_tag;
  wire         out_sof;
  wire         out_valid;
  wire         clk_axi_out;

  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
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
      forever #(BCLK_HALF_PS[b]) bclk[b] = ~bclk[b];
    end
  end

  // CONTROL OUTPUTS
  // Every output but s_axi_rdata and scan_out. The read data is defined only
  // while s_axi_rvalid is high and is checked then, and the chain outputs
  // carry data only in shift.
  bit checking = 1'b0;
  int checks = 0;
  int unknowns = 0;
  int valid_outputs = 0;
  int read_responses = 0;

  function automatic void expect_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    string bits;
    mask = 32'hFFFF_FFFF >> (32 - width);
    bits = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      bits = {bits, $sformatf("%b", value[bit_index])};
    end
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= 20) $error("%s is unknown (%s) at %0t ps", name, bits, $time);
    end
  endfunction

  task automatic check_outputs();
    expect_known("out_valid", out_valid, 1);
    expect_known("out_sof", out_sof, 1);
    expect_known("out_tag", out_tag, 3);
    expect_known("out_decision", out_decision, 8);
    expect_known("out_i", out_i, 10);
    expect_known("out_q", out_q, 10);
    expect_known("clk_axi_out", clk_axi_out, 1);
    expect_known("s_axi_awready", s_axi_awready, 1);
    expect_known("s_axi_wready", s_axi_wready, 1);
    expect_known("s_axi_bvalid", s_axi_bvalid, 1);
    expect_known("s_axi_bresp", s_axi_bresp, 2);
    expect_known("s_axi_arready", s_axi_arready, 1);
    expect_known("s_axi_rvalid", s_axi_rvalid, 1);
    expect_known("s_axi_rresp", s_axi_rresp, 2);
    if (s_axi_rvalid === 1'b1) begin
      expect_known("s_axi_rdata", s_axi_rdata, 32);
    end
    checks++;
  endtask

  // Sampled at both clk_core edges, so that clk_axi_out is seen high and low.
  always @(clk_core) begin
    #1;
    if (checking) begin
      check_outputs();
    end
  end

  always @(posedge clk_core) begin
    if (checking && out_valid === 1'b1) begin
      valid_outputs++;
    end
  end

  // BRANCH TRAFFIC
  // A symbol every other bclk cycle, with a frame marker on symbol 0 of each
  // frame on all branches. Data inputs are unknown whenever valid is low.
  bit traffic = 1'b0;

  for (genvar b = 0; b < 4; b++) begin : branch_source
    initial begin
      int symbol;
      in_i[b] = 'x;
      in_q[b] = 'x;
      in_tag[b] = 'x;
      in_sof[b] = 1'bx;
      wait (traffic);
      symbol = 0;
      while (symbol < SYMBOLS) begin
        @(negedge bclk[b]);
        in_valid[b] = 1'b1;
        in_i[b] = 10'(symbol * 37 + b * 101);
        in_q[b] = 10'(symbol * 53 - b * 17);
        in_tag[b] = 3'd0;
        in_sof[b] = (symbol % FRAME) == 0;
        symbol++;
        @(negedge bclk[b]);
        in_valid[b] = 1'b0;
        in_i[b] = 'x;
        in_q[b] = 'x;
        in_tag[b] = 'x;
        in_sof[b] = 1'bx;
      end
    end
  end

  // AXI ACCESSES
  // Address and data are unknown whenever their valid is low.
  task automatic idle_axi();
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_axi_out);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do @(posedge clk_axi_out); while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge clk_axi_out);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    idle_axi();
    do @(posedge clk_axi_out); while (s_axi_bvalid !== 1'b1);
    @(negedge clk_axi_out);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk_axi_out);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do @(posedge clk_axi_out); while (s_axi_arready !== 1'b1);
    @(negedge clk_axi_out);
    s_axi_arvalid = 1'b0;
    idle_axi();
    while (s_axi_rvalid !== 1'b1) @(posedge clk_axi_out);
    data = s_axi_rdata;
    read_responses++;
    @(negedge clk_axi_out);
    s_axi_rready = 1'b0;
  endtask

  // RUN
  initial begin
    logic [31:0] value;
    idle_axi();

    // The resets fall from unknown at time 0, which the registers see as an
    // asserting edge.
    rst_n = 1'b0;
    rst_b_n = '0;

    // Reset acts from the first clk_core edge on, and outputs are judged once
    // it has held for four cycles.
    repeat (4) @(posedge clk_core);
    checking = 1'b1;
    repeat (8) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_b_n = 4'b1111;
    repeat (20) @(posedge clk_core);
    traffic = 1'b1;

    axi_read(12'h000, value);
    if (value !== 32'h5344_4301) $error("ID reads %h", value);
    axi_write(12'h104, 32'h0000_1040);
    axi_read(12'h104, value);
    if (value !== 32'h0000_1040) $error("SLICE0 reads %h after a write of 00001040", value);
    axi_read(12'h008, value);

    // Branch 2 alone is reset in mid-traffic and released again.
    repeat (600) @(posedge clk_core);
    @(negedge bclk[2]);
    rst_b_n[2] = 1'b0;
    repeat (2) @(negedge bclk[2]);
    rst_b_n[2] = 1'b1;

    repeat (3000) @(posedge clk_core);
    axi_read(12'h040, value);
    axi_read(12'h030 + 12'd8, value);
    if (value !== 32'd1) $error("BRESET2 reads %0d after one branch reset", value);

    checking = 1'b0;
    $display("four-state run: %0d samples of 14 control outputs, %0d unknown, %0d outputs with out_valid, %0d AXI reads",
             checks, unknowns, valid_outputs, read_responses);
    if (valid_outputs == 0) $error("no symbol reached the decision outputs, so the data path went unchecked");
    if (checks < 1000) $error("only %0d samples were taken", checks);
    if (unknowns == 0 && valid_outputs > 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    #(200_000_000);
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
