`timescale 1ps/1ps

// Shifts random bits through every scan chain of the singida_dc netlist and compares what leaves each chain.
module scan_flush_tb;

  `include "chains.svh"

  localparam int SCAN_HALF_PS = 20000;
  localparam int MARGIN = 64;

  logic        clk_core = 1'b0;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  // Shift: test_mode selects clk_core at every tree root and scan_en moves
  // every flop. The resets are held high, and every functional input is left
  // unknown, since none of it may reach a chain.
  singida_dc dut (
    .bclk0(1'b0), .rst_b0_n(1'b1), .b0_i('x), .b0_q('x), .b0_tag('x), .b0_sof(1'bx), .b0_valid(1'bx),
    .bclk1(1'b0), .rst_b1_n(1'b1), .b1_i('x), .b1_q('x), .b1_tag('x), .b1_sof(1'bx), .b1_valid(1'bx),
    .bclk2(1'b0), .rst_b2_n(1'b1), .b2_i('x), .b2_q('x), .b2_tag('x), .b2_sof(1'bx), .b2_valid(1'bx),
    .bclk3(1'b0), .rst_b3_n(1'b1), .b3_i('x), .b3_q('x), .b3_tag('x), .b3_sof(1'bx), .b3_valid(1'bx),
    .clk_core(clk_core), .rst_n(1'b1),
    .out_i(), .out_q(), .out_decision(), .out_tag(), .out_sof(), .out_valid(),
    .clk_axi_out(),
    .s_axi_awaddr('x), .s_axi_awvalid(1'bx), .s_axi_awready(),
    .s_axi_wdata('x), .s_axi_wstrb('x), .s_axi_wvalid(1'bx), .s_axi_wready(),
    .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'bx),
    .s_axi_araddr('x), .s_axi_arvalid(1'bx), .s_axi_arready(),
    .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(), .s_axi_rready(1'bx),
    .scan_en(1'b1), .scan_in(scan_in), .test_mode(1'b1), .scan_out(scan_out)
  );

  // PATTERNS
  int longest;
  int cycles;
  bit sent [CHAIN_COUNT][$];

  initial begin
    int seed;
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    // The whole pattern passes every chain: its length plus the margin goes
    // in, and the chain is then clocked empty.
    cycles = 2 * longest + MARGIN;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (sent[chain]) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        sent[chain].push_back(1'($urandom));
      end
    end
  end

  // SHIFT
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknowns [CHAIN_COUNT];
  int first_bad [CHAIN_COUNT];

  initial begin
    int errors;
    foreach (first_bad[chain]) first_bad[chain] = -1;
    #1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = sent[chain][0];

    // After rising edge n the chain of length L shows the bit sent before
    // edge n - L + 1, counted from 1.
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      #(SCAN_HALF_PS) clk_core = 1'b1;
      #(SCAN_HALF_PS) clk_core = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int sent_index;
        logic expected;
        sent_index = edge_index - CHAIN_LENGTH[chain];
        if (sent_index >= 0) begin
          expected = sent[chain][sent_index] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && first_bad[chain] < 0) first_bad[chain] = sent_index;
        end
        if (edge_index < cycles) scan_in[chain] = sent[chain][edge_index];
      end
    end

    errors = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: length %0d with %0d spare flops, %0d bits compared, %0d wrong, %0d unknown%s", chain,
               CHAIN_LENGTH[chain], CHAIN_SPARES[chain], compared[chain], mismatches[chain], unknowns[chain],
               first_bad[chain] < 0 ? "" : $sformatf(", first bad bit %0d", first_bad[chain]));
      if (compared[chain] < CHAIN_LENGTH[chain] + MARGIN) $error("chain %0d: only %0d bits compared", chain, compared[chain]);
      if (mismatches[chain] + unknowns[chain] > 0) begin
        $error("chain %0d: %0d of %0d bits differ from those shifted in", chain, mismatches[chain] + unknowns[chain], compared[chain]);
        errors++;
      end
    end
    if (errors == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
