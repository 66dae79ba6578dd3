// Log2 of the interference, branch SNR code and 5-bit weight of one branch.
module csi_weight
  import csi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [2:0] stage_valid,      // stages 3H+14 to 3H+16
  input  logic       offset_load,      // symbol start at stage 3H+15
  input  logic signed [9:0] csi_offset,
  input  logic [1:0] csi_step,

  input  logic [15:0] interference,    // stage 3H+14
  input  logic [8:0]  channel_log,     // stage 3H+14
  input  logic        erased,          // stage 3H+16

  output logic signed [9:0] snr,       // stage 3H+17
  output logic [4:0]  weight,          // stage 3H+17
  output logic        erased_out       // stage 3H+17
);

  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // LEADING ONE
  logic [3:0]  exponent_next;
  logic [3:0]  exponent;
  logic [15:0] noise;
  logic [8:0]  channel_held;

  always_comb begin
    exponent_next = '0;
    for (int i = 1; i < 16; i++) begin
      if (interference[i]) begin
        exponent_next = 4'(i);
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    exponent <= exponent_next;
    noise <= interference;
    channel_held <= channel_log;
  end

  // SNR CODE
  logic signed [9:0] snr_next;
  logic signed [9:0] snr_held;

  always_comb begin
    logic [15:0] normalized;
    logic [7:0] noise_log;
    normalized = noise << (4'd15 - exponent);
    noise_log = (noise == '0) ? 8'd0 : {exponent, normalized[14:11]};
    snr_next = signed'({1'b0, channel_held}) - signed'({2'b00, noise_log});
  end

  always_ff @(posedge stage_clk[1]) begin
    snr_held <= snr_next;
  end

  // OFFSET COPY
  logic offset_clk;
  (* keep *) logic signed [9:0] offset_copy;  // one copy per branch
  (* keep *) logic [1:0] step_copy;

  csi_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_copy <= RESET_WEIGHT[9:0];
      step_copy <= RESET_WEIGHT[13:12];
    end else begin
      offset_copy <= csi_offset;
      step_copy <= csi_step;
    end
  end

  // WEIGHT
  logic [4:0] weight_next;

  always_comb begin
    logic signed [10:0] above;
    logic signed [10:0] scaled;
    above = 11'(snr_held) - 11'(offset_copy);
    scaled = above >>> step_copy;
    // A branch that is not erased gets at least 1: weight 0 marks an erasure.
    if (scaled < 11'sd1) begin
      weight_next = 5'd1;
    end else if (scaled > 11'sd31) begin
      weight_next = 5'd31;
    end else begin
      weight_next = scaled[4:0];
    end
    if (erased) begin
      weight_next = 5'd0;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    snr <= snr_held;
    weight <= weight_next;
    erased_out <= erased;
  end

endmodule
