`timescale 1ps/1ps

// Two-port 256x32 macro, as the kit's behavioural model, with every access recorded for the bench
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] a_read;
  reg [31:0] b_read;
  int        id;

  // BIST MUXES
  wire        a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  initial id = bench_probe_pkg::register_memory($sformatf("%m"));

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // PORT A
  always @(posedge a_clk) begin
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren == 1'b1) a_read <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      bench_probe_pkg::record(id, 1'b0, 1'b1, a_addr, (memory[a_addr] & ~a_bm) | (a_din & a_bm), now_ps());
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      a_read <= memory[a_addr];
      bench_probe_pkg::record(id, 1'b0, 1'b0, a_addr, memory[a_addr], now_ps());
    end
  end

  // PORT B
  always @(posedge b_clk) begin
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren == 1'b1) b_read <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      bench_probe_pkg::record(id, 1'b1, 1'b1, b_addr, (memory[b_addr] & ~b_bm) | (b_din & b_bm), now_ps());
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      b_read <= memory[b_addr];
      bench_probe_pkg::record(id, 1'b1, 1'b0, b_addr, memory[b_addr], now_ps());
    end
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
