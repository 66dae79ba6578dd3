// History memory of one branch with its read registers and the March port.
module csi_sram_hist (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_active,
  input  logic        func_en,
  input  logic        func_write,
  input  logic [8:0]  func_addr,
  input  logic [63:0] func_wdata,
  input  logic        func_slot,
  input  logic        mem_en,
  input  logic        mem_write,
  input  logic [8:0]  mem_addr,
  input  logic        mem_data,
  input  logic        compare_value,
  output logic [63:0] rdata0,
  output logic [63:0] rdata1,
  output logic        differs
);

  // PORT SELECT
  logic        access;
  logic        write;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic        slot;
  logic [63:0] dout;

  assign access = bist_active ? mem_en : func_en;
  assign write = bist_active ? mem_write : func_write;
  assign addr = bist_active ? mem_addr : func_addr;
  assign wdata = bist_active ? {64{mem_data}} : func_wdata;
  assign slot = ~bist_active & func_slot;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (access & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ REGISTERS
  // The macro output is valid one cycle after the read; each register
  // takes it through its own gate with no logic in between.
  logic [1:0] load;
  logic [1:0] read_clk;

  always_ff @(posedge clk) begin
    load[0] <= access & ~write & ~slot;
    load[1] <= access & ~write & slot;
  end

  for (genvar r = 0; r < 2; r++) begin : g_read_gate
    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[r]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[r])
    );
  end

  always_ff @(posedge read_clk[0]) begin
    rdata0 <= dout;
  end

  always_ff @(posedge read_clk[1]) begin
    rdata1 <= dout;
  end

  // MARCH COMPARE
  // The March engine reads this only in the cycle after a March read has landed
  // in read register 0.
  assign differs = rdata0 != {64{compare_value}};

endmodule
