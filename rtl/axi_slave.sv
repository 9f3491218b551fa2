// AXI4-Lite slave with registered readies.
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Byte offsets, data bits above the register fields and the upper strobes
  // are not held, since no register reads them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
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

  output logic        reg_write,
  output logic [11:2] reg_write_addr,
  output logic [13:0] reg_write_data,
  output logic [1:0]  reg_write_strobe,
  output logic        reg_read,
  output logic [11:0] reg_read_addr,
  input  logic [31:0] reg_read_data
);

  // The readies come from registers only. The port budgets leave no time for
  // a path from a valid input to a ready output.

  // OUT OF RESET
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // WRITE CHANNELS
  logic        address_held;
  logic [11:2] address_hold;
  logic        data_held;
  logic [13:0] data_hold;
  logic [1:0]  strobe_hold;
  logic        response_due;                   // write done, bvalid rises at the next edge
  logic        address_taken;
  logic        data_taken;
  logic        write_busy;

  assign write_busy    = response_due || s_axi_bvalid;
  assign s_axi_awready = active && !address_held && !write_busy;
  assign s_axi_wready  = active && !data_held && !write_busy;
  assign address_taken = s_axi_awvalid && s_axi_awready;
  assign data_taken    = s_axi_wvalid && s_axi_wready;

  assign reg_write        = (address_held || address_taken) && (data_held || data_taken);
  assign reg_write_addr   = address_held ? address_hold : s_axi_awaddr[11:2];
  assign reg_write_data   = data_held ? data_hold : s_axi_wdata[13:0];
  assign reg_write_strobe = data_held ? strobe_hold : s_axi_wstrb[1:0];

  // An address or data beat that arrives alone is held until its partner comes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else if (reg_write) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= address_held || address_taken;
      data_held    <= data_held || data_taken;
    end
  end

  // HOLD REGISTERS
  // Synthesis infers no gate behind the clk_axi gate, so the hold and read data
  // registers get theirs here, at most a byte to a gate.
  logic [1:0] address_clk;
  logic [1:0] data_clk;

  for (genvar part = 0; part < 2; part++) begin : g_address_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (address_taken),
      .test_enable(test_enable),
      .gated_clk  (address_clk[part])
    );
  end

  always_ff @(posedge address_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      address_hold[7:2] <= '0;
    end else begin
      address_hold[7:2] <= s_axi_awaddr[7:2];
    end
  end

  always_ff @(posedge address_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      address_hold[11:8] <= '0;
    end else begin
      address_hold[11:8] <= s_axi_awaddr[11:8];
    end
  end

  for (genvar part = 0; part < 2; part++) begin : g_data_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (data_taken),
      .test_enable(test_enable),
      .gated_clk  (data_clk[part])
    );
  end

  always_ff @(posedge data_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      data_hold[7:0] <= '0;
    end else begin
      data_hold[7:0] <= s_axi_wdata[7:0];
    end
  end

  always_ff @(posedge data_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      data_hold[13:8] <= '0;
      strobe_hold     <= '0;
    end else begin
      data_hold[13:8] <= s_axi_wdata[13:8];
      strobe_hold     <= s_axi_wstrb[1:0];
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_due <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      response_due <= reg_write;
      if (response_due) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = 2'b00;

  // READ CHANNEL
  assign s_axi_arready = active && !s_axi_rvalid;
  assign reg_read      = s_axi_arvalid && s_axi_arready;
  assign reg_read_addr = s_axi_araddr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (reg_read) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  logic [3:0] read_clk;

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_read_byte
    clock_gate u_gate (
      .clk        (clk),
      .enable     (reg_read),
      .test_enable(test_enable),
      .gated_clk  (read_clk[byte_index])
    );

    always_ff @(posedge read_clk[byte_index] or negedge rst_n) begin
      if (!rst_n) begin
        s_axi_rdata[8*byte_index +: 8] <= '0;
      end else begin
        s_axi_rdata[8*byte_index +: 8] <= reg_read_data[8*byte_index +: 8];
      end
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
