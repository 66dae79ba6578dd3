// Core-side register file and the core half of the AHB bridge.
module csi_regfile
  import csi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic        bus_req,
  input  logic [9:0]  bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  output settings_t   settings,
  output logic        hold,
  output logic        restart,
  output logic        irq,

  input  logic [NUM_STATUS-1:0] status_set,
  input  logic [NUM_CAUSES-1:0] cause_set,
  input  logic [7:0]  state,
  input  logic        segcount_we,
  input  logic [3:0]  segcount_index,
  input  logic [31:0] segcount_value
);

  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(REVISION), 4'(NUM_BRANCHES), 4'(WINDOW_TAPS)};
  localparam int COEF_BITS = 8 * NUM_COEFS;  // C4 is stored but not used below 9 taps

  // BRIDGE HANDSHAKE
  logic request;       // synchronized bus_req
  logic armed;         // request seen low since reset
  logic access;
  logic write_access;
  logic read_access;

  // The synchronizer resets to 1 so that a request still high from before
  // the reset is not mistaken for a new one.
  csi_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_req),
    .q     (request)
  );

  assign access = request & armed & ~bus_ack;
  assign write_access = access & bus_write;
  assign read_access = access & ~bus_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      bus_ack <= 1'b0;
    end else begin
      armed <= armed | ~request;
      bus_ack <= access | (bus_ack & request);
    end
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;
  logic write_cause;
  logic write_pilot;
  logic write_coef0;
  logic write_coef1;
  logic write_nbi;
  logic write_weight;

  assign write_ctrl = write_access & (bus_addr == ADDR_CTRL[11:2]);
  assign write_status = write_access & (bus_addr == ADDR_STATUS[11:2]);
  assign write_irq_enable = write_access & (bus_addr == ADDR_IRQ_ENABLE[11:2]);
  assign write_cause = write_access & (bus_addr == ADDR_ERROR_CAUSE[11:2]);
  assign write_pilot = write_access & (bus_addr == ADDR_PILOT[11:2]);
  assign write_coef0 = write_access & (bus_addr == ADDR_COEF0[11:2]);
  assign write_coef1 = write_access & (bus_addr == ADDR_COEF1[11:2]);
  assign write_nbi = write_access & (bus_addr == ADDR_NBI[11:2]);
  assign write_weight = write_access & (bus_addr == ADDR_WEIGHT[11:2]);

  // CTRL
  logic ctrl_clk;
  logic nb_enable;

  csi_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= RESET_CTRL[0];
      nb_enable <= RESET_CTRL[1];
    end else begin
      hold <= bus_wdata[0];
      nb_enable <= bus_wdata[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= write_ctrl & bus_wdata[8];
    end
  end

  // STATUS AND ERROR CAUSE
  logic [NUM_STATUS-1:0] status;
  logic [NUM_STATUS-1:0] status_events;
  logic [NUM_STATUS-1:0] status_clear;
  logic [NUM_STATUS-1:0] status_next;
  logic [NUM_CAUSES-1:0] error_cause;
  logic [NUM_CAUSES-1:0] cause_clear;

  always_comb begin
    status_events = status_set;
    status_events[STATUS_ERROR] = status_set[STATUS_ERROR] | (|cause_set);
  end

  // A set event wins over a clearing write in the same cycle
  assign status_clear = write_status ? bus_wdata[NUM_STATUS-1:0] : '0;
  assign status_next = (status & ~status_clear) | status_events;
  assign cause_clear = write_cause ? bus_wdata[NUM_CAUSES-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      error_cause <= '0;
    end else begin
      status <= status_next;
      error_cause <= (error_cause & ~cause_clear) | cause_set;
    end
  end

  // IRQ ENABLE AND INTERRUPT
  logic irq_enable_clk;
  logic [NUM_STATUS-1:0] irq_enable;
  logic [NUM_STATUS-1:0] irq_enable_next;

  csi_clock_gate u_irq_enable_gate (
    .clk         (clk),
    .enable      (write_irq_enable),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= bus_wdata[NUM_STATUS-1:0];
    end
  end

  // Formed from the next values so that irq matches STATUS and IRQ_ENABLE in every cycle
  assign irq_enable_next = write_irq_enable ? bus_wdata[NUM_STATUS-1:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_next & irq_enable_next);
    end
  end

  // PILOT
  logic pilot_clk;
  logic [3:0] input_shift;
  logic [2:0] alpha;

  csi_clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (write_pilot),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_shift <= RESET_PILOT[3:0];
      alpha <= RESET_PILOT[10:8];
    end else begin
      input_shift <= bus_wdata[3:0];
      alpha <= bus_wdata[10:8];
    end
  end

  // COEFFICIENTS
  logic coef0_clk;
  logic coef1_clk;
  logic [3:0][7:0] coef_low;   // C0 to C3
  logic [7:0] coef_high;       // C4

  csi_clock_gate u_coef0_gate (
    .clk         (clk),
    .enable      (write_coef0),
    .test_enable (scan_en),
    .gated_clk   (coef0_clk)
  );

  csi_clock_gate u_coef1_gate (
    .clk         (clk),
    .enable      (write_coef1),
    .test_enable (scan_en),
    .gated_clk   (coef1_clk)
  );

  always_ff @(posedge coef0_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_low <= RESET_COEF0;
    end else begin
      coef_low <= bus_wdata;
    end
  end

  always_ff @(posedge coef1_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_high <= RESET_COEF1[7:0];
    end else begin
      coef_high <= bus_wdata[7:0];
    end
  end

  // NARROWBAND DETECTOR
  logic nbi_clk;
  logic [7:0] nb_local;
  logic [7:0] nb_segment;
  logic [1:0] nb_erase;

  csi_clock_gate u_nbi_gate (
    .clk         (clk),
    .enable      (write_nbi),
    .test_enable (scan_en),
    .gated_clk   (nbi_clk)
  );

  always_ff @(posedge nbi_clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_local <= RESET_NBI[7:0];
      nb_segment <= RESET_NBI[15:8];
      nb_erase <= RESET_NBI[17:16];
    end else begin
      nb_local <= bus_wdata[7:0];
      nb_segment <= bus_wdata[15:8];
      nb_erase <= bus_wdata[17:16];
    end
  end

  // WEIGHT
  logic weight_clk;
  logic [9:0] csi_offset;
  logic [1:0] csi_step;
  logic [9:0] comb_offset;
  logic [1:0] comb_step;

  csi_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (write_weight),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      csi_offset <= RESET_WEIGHT[9:0];
      csi_step <= RESET_WEIGHT[13:12];
      comb_offset <= RESET_WEIGHT[25:16];
      comb_step <= RESET_WEIGHT[29:28];
    end else begin
      csi_offset <= bus_wdata[9:0];
      csi_step <= bus_wdata[13:12];
      comb_offset <= bus_wdata[25:16];
      comb_step <= bus_wdata[29:28];
    end
  end

  // SEGMENT COUNTS
  logic [31:0] segcount [NUM_SEGMENTS];

  for (genvar s = 0; s < NUM_SEGMENTS; s++) begin : g_segcount
    logic count_clk;
    logic [31:0] count;

    csi_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (segcount_we & (segcount_index == 4'(s))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= segcount_value;
      end
    end

    assign segcount[s] = count;
  end

  // SETTINGS TO THE DATAPATH
  always_comb begin
    settings.nb_enable = nb_enable;
    settings.input_shift = input_shift;
    settings.alpha = alpha;
    settings.coef = COEF_BITS'({coef_high, coef_low});
    settings.nb_local = nb_local;
    settings.nb_segment = nb_segment;
    settings.nb_erase = nb_erase;
    settings.csi_offset = csi_offset;
    settings.csi_step = csi_step;
    settings.comb_offset = comb_offset;
    settings.comb_step = comb_step;
  end

  // READ DATA
  logic [31:0] read_data;
  logic read_clk;

  always_comb begin
    case (bus_addr)
      ADDR_ID[11:2]: read_data = ID_VALUE;
      ADDR_CONFIG[11:2]: read_data = CONFIG_VALUE;
      ADDR_CTRL[11:2]: read_data = {30'd0, nb_enable, hold};
      ADDR_STATUS[11:2]: read_data = 32'(status);
      ADDR_IRQ_ENABLE[11:2]: read_data = 32'(irq_enable);
      ADDR_STATE[11:2]: read_data = 32'(state);
      ADDR_ERROR_CAUSE[11:2]: read_data = 32'(error_cause);
      ADDR_PILOT[11:2]: read_data = {21'd0, alpha, 4'd0, input_shift};
      ADDR_COEF0[11:2]: read_data = coef_low;
      ADDR_COEF1[11:2]: read_data = {24'd0, coef_high};
      ADDR_NBI[11:2]: read_data = {14'd0, nb_erase, nb_segment, nb_local};
      ADDR_WEIGHT[11:2]: read_data = {2'd0, comb_step, 2'd0, comb_offset, 2'd0, csi_step, 2'd0, csi_offset};
      default: read_data = '0;
    endcase
    for (int s = 0; s < NUM_SEGMENTS; s++) begin
      read_data = read_data | ({32{bus_addr == ADDR_SEGCOUNT0[11:2] + 10'(s)}} & segcount[s]);
    end
  end

  csi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    bus_rdata <= read_data;
  end

endmodule
