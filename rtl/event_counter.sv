// Event counter behind clock gates of its own, saturating or wrapping at its top.
module event_counter #(
  parameter int WIDTH = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             event_seen,
  output logic [WIDTH-1:0] count
);

  // A saturating count closes its gates at the top. Synthesis would split
  // such an enable into per-bit terms too small to gate, so the gates stand
  // here, one to a byte.
  localparam int BYTES = (WIDTH + 7) / 8;

  logic             count_enable;
  logic [WIDTH-1:0] count_next;
  logic [BYTES-1:0] count_clk;

  assign count_enable = event_seen && !(SATURATE && (&count));
  assign count_next   = count + WIDTH'(1);

  for (genvar part = 0; part < BYTES; part++) begin : g_byte
    localparam int LOW = 8 * part;
    localparam int BITS = (WIDTH - LOW < 8) ? WIDTH - LOW : 8;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (count_enable),
      .test_enable(test_enable),
      .gated_clk  (count_clk[part])
    );

    always_ff @(posedge count_clk[part] or negedge rst_n) begin
      if (!rst_n) begin
        count[LOW +: BITS] <= '0;
      end else begin
        count[LOW +: BITS] <= count_next[LOW +: BITS];
      end
    end
  end

endmodule
