// Log-domain sum of the branch SNRs, combined weight and CSI output registers.
module csi_combiner
  import csi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [2:0] stage_valid,      // stages 3H+17 to 3H+19
  input  logic       offset_load,      // symbol start at stage 3H+18
  input  logic signed [9:0] comb_offset,
  input  logic [1:0] comb_step,

  // stage 3H+17
  input  logic [NUM_BRANCHES-1:0][9:0] snr,
  input  logic [NUM_BRANCHES-1:0][4:0] weight,
  input  logic [NUM_BRANCHES-1:0]      erased,

  // stage 3H+20
  input  logic trusted,
  input  logic out_valid,
  input  logic out_symbol_start,

  output logic       csi_valid,
  output logic       csi_symbol_start,
  output logic [NUM_BRANCHES-1:0][4:0] csi_weight,
  output logic [5:0] csi_combined
);

  // CORRECTION TABLE
  // round(16 log2(1 + 2^(-i/4)))
  function automatic logic [4:0] correction(input logic [4:0] index);
    case (index)
      5'd0: return 5'd16;
      5'd1: return 5'd14;
      5'd2: return 5'd12;
      5'd3: return 5'd11;
      5'd4: return 5'd9;
      5'd5: return 5'd8;
      5'd6: return 5'd7;
      5'd7: return 5'd6;
      5'd8: return 5'd5;
      5'd9, 5'd10: return 5'd4;
      5'd11, 5'd12: return 5'd3;
      5'd13, 5'd14, 5'd15: return 5'd2;
      5'd16, 5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22: return 5'd1;
      default: return 5'd0;
    endcase
  endfunction

  // An erased operand takes no part
  function automatic logic [10:0] log_sum(input logic signed [9:0] first, input logic first_erased,
                                          input logic signed [9:0] second, input logic second_erased);
    logic signed [10:0] difference;
    logic [9:0] distance;
    logic [4:0] index;
    logic signed [9:0] larger;
    logic signed [9:0] total;
    difference = 11'(first) - 11'(second);
    larger = difference[10] ? second : first;
    distance = difference[10] ? 10'(-difference) : difference[9:0];
    index = (distance[9:2] > 8'd31) ? 5'd31 : distance[6:2];
    total = larger + 10'(correction(index));
    if (first_erased) begin
      return {second_erased, second};
    end else if (second_erased) begin
      return {1'b0, first};
    end
    return {1'b0, total};
  endfunction

  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : g_stage_gate
    csi_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // FIRST LEVEL
  logic [1:0][9:0]   pair_sum;
  logic [1:0]        pair_erased;
  logic [NUM_BRANCHES-1:0][4:0] weight_1;

  always_ff @(posedge stage_clk[0]) begin
    for (int p = 0; p < 2; p++) begin
      logic [10:0] result;
      result = log_sum(snr[2*p], erased[2*p], snr[2*p+1], erased[2*p+1]);
      pair_erased[p] <= result[10];
      pair_sum[p] <= result[9:0];
    end
    weight_1 <= weight;
  end

  // SECOND LEVEL
  logic signed [9:0] total;
  logic              total_erased;
  logic [NUM_BRANCHES-1:0][4:0] weight_2;

  always_ff @(posedge stage_clk[1]) begin
    logic [10:0] result;
    result = log_sum(pair_sum[0], pair_erased[0], pair_sum[1], pair_erased[1]);
    total_erased <= result[10];
    total <= result[9:0];
    weight_2 <= weight_1;
  end

  // COMBINED WEIGHT
  logic offset_clk;
  logic signed [9:0] offset_copy;
  logic [1:0] step_copy;

  csi_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (offset_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_copy <= RESET_WEIGHT[25:16];
      step_copy <= RESET_WEIGHT[29:28];
    end else begin
      offset_copy <= comb_offset;
      step_copy <= comb_step;
    end
  end

  logic [5:0] combined_3;
  logic [NUM_BRANCHES-1:0][4:0] weight_3;

  always_ff @(posedge stage_clk[2]) begin
    logic signed [10:0] above;
    logic signed [10:0] scaled;
    above = 11'(total) - 11'(offset_copy);
    scaled = above >>> step_copy;
    // The combined weight is 0 only when all four branches are erased.
    if (total_erased) begin
      combined_3 <= 6'd0;
    end else if (scaled < 11'sd1) begin
      combined_3 <= 6'd1;
    end else if (scaled > 11'sd63) begin
      combined_3 <= 6'd63;
    end else begin
      combined_3 <= scaled[5:0];
    end
    weight_3 <= weight_2;
  end

  // OUTPUT REGISTERS
  // Words that are not trusted go out with every weight 0; between words
  // the outputs keep their last values. The gate is open during reset.
  logic output_clk;

  csi_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csi_valid <= 1'b0;
    end else begin
      csi_valid <= out_valid;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      csi_symbol_start <= 1'b0;
      csi_weight <= '0;
      csi_combined <= '0;
    end else begin
      csi_symbol_start <= out_symbol_start;
      for (int b = 0; b < NUM_BRANCHES; b++) begin
        csi_weight[b] <= trusted ? weight_3[b] : 5'd0;
      end
      csi_combined <= trusted ? combined_3 : 6'd0;
    end
  end

endmodule
