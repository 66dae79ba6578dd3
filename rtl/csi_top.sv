// Four-branch pilot interference estimator and CSI weighting unit.
module csi_top
  import csi_pkg::*;
(
  // branches
  input  logic        br_valid,
  input  logic        br_symbol_start,
  input  logic [12:0] br_index,
  input  logic [1:0]  br_mode,
  input  logic [1:0]  br_kind,
  input  logic [11:0] br0_rx_re,
  input  logic [11:0] br0_rx_im,
  input  logic [11:0] br0_ch_re,
  input  logic [11:0] br0_ch_im,
  input  logic [11:0] br1_rx_re,
  input  logic [11:0] br1_rx_im,
  input  logic [11:0] br1_ch_re,
  input  logic [11:0] br1_ch_im,
  input  logic [11:0] br2_rx_re,
  input  logic [11:0] br2_rx_im,
  input  logic [11:0] br2_ch_re,
  input  logic [11:0] br2_ch_im,
  input  logic [11:0] br3_rx_re,
  input  logic [11:0] br3_rx_im,
  input  logic [11:0] br3_ch_re,
  input  logic [11:0] br3_ch_im,

  // CSI
  output logic       csi_valid,
  output logic       csi_symbol_start,
  output logic [4:0] csi_weight0,
  output logic [4:0] csi_weight1,
  output logic [4:0] csi_weight2,
  output logic [4:0] csi_weight3,
  output logic [5:0] csi_combined,

  // AHB-Lite
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // clock, reset and test
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,      // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,
  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_fail
);

  localparam int H = HALF_TAPS;
  localparam int EDGE_BITS = $clog2(H + 1);
  localparam int STAGE_INTERP = 3 * H + 12;
  localparam int STAGE_NOISE = 3 * H + 14;
  localparam int STAGE_SNR = 3 * H + 17;

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign scan_out = '0;

  // RESET
  csi_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // REGISTER BRIDGE
  logic        bus_req;
  logic [9:0]  bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        irq;

  csi_ahb_slave u_ahb_slave (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .bus_req       (bus_req),
    .bus_addr      (bus_addr),
    .bus_write     (bus_write),
    .bus_wdata     (bus_wdata),
    .bus_ack       (bus_ack),
    .bus_rdata     (bus_rdata),
    .core_down_raw (~rst_n),
    .irq_core      (irq)
  );

  // REGISTER FILE
  settings_t settings;
  settings_t snapshot;
  logic      hold;
  logic      restart;
  logic      symbol_done;
  logic      warm_done;
  logic [NUM_CAUSES-1:0] cause_set;
  logic [7:0] state;
  logic       segcount_we;
  logic [3:0] segcount_index;
  logic [31:0] segcount_value;
  logic       bist_done_pulse;

  csi_regfile u_regfile (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bus_req        (bus_req),
    .bus_addr       (bus_addr),
    .bus_write      (bus_write),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .settings       (settings),
    .hold           (hold),
    .restart        (restart),
    .irq            (irq),
    .status_set     ({bist_done_pulse, warm_done, symbol_done, 1'b0}),
    .cause_set      (cause_set),
    .state          (state),
    .segcount_we    (segcount_we),
    .segcount_index (segcount_index),
    .segcount_value (segcount_value)
  );

  // MARCH ENGINE
  logic       bist_active;
  logic       bist_start_pulse;
  logic       mem_en_next;
  logic       mem_write_next;
  logic [8:0] mem_addr_next;
  logic       mem_data;
  logic       compare_value;
  logic [3:0] hist_differs;
  logic [3:0] pers_differs;
  logic [3:0][63:0] hist_rdata0;
  logic [3:0][63:0] hist_rdata1;
  logic [3:0][63:0] pers_rdata0;
  logic [3:0][63:0] pers_rdata1;

  csi_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bist_start  (bist_start),
    .active      (bist_active),
    .start_pulse (bist_start_pulse),
    .done_pulse  (bist_done_pulse),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .mem_en_next    (mem_en_next),
    .mem_write_next (mem_write_next),
    .mem_addr_next  (mem_addr_next),
    .mem_data    (mem_data),
    .compare_value (compare_value),
    .hist_differs  (hist_differs),
    .pers_differs  (pers_differs)
  );

  // SEQUENCER
  logic [LATENCY-2:1] stage_valid;
  logic [LATENCY-1:2] stage_start;
  logic column_busy;
  logic channel_busy;
  logic neighbour_busy;
  logic erase_busy;
  logic pilot_sign;
  logic hist_slot_5;
  logic [1:0] hist_field_5;
  logic update_6;
  logic warm_6;
  logic column_6;
  logic last_column_6;
  logic hist_slot_6;
  logic [1:0] hist_field_6;
  logic [EDGE_BITS-1:0] edge_low_7;
  logic [EDGE_BITS-1:0] edge_high_7;
  logic column_7;
  logic [1:0] interp_phase;
  logic interp_first;
  logic [16:0] neighbour_mask;
  logic [3:0] segment_13;
  logic segment_first_13;
  logic segment_take_13;
  logic [1:0] mode_13;
  logic live_16;
  logic warm_16;
  logic segment_first_16;
  logic last_carrier_16;
  logic pers_slot_16;
  logic [NUM_BRANCHES-1:0][4:0] pers_field_16;
  logic trusted;
  logic out_valid;
  logic out_symbol_start;
  logic hist_start_next;
  logic pers_start_next;
  logic hist_read_next;
  logic pers_read_next;
  logic [8:0] hist_step_addr;
  logic hist_read_slot;
  logic hist_write_wait;
  logic [8:0] hist_write_addr;
  logic hist_write_slot;
  logic [7:0] pers_step_addr;
  logic pers_read_slot;
  logic pers_write_wait;
  logic [7:0] pers_write_addr;
  logic pers_write_slot;

  csi_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .br_valid         (br_valid),
    .br_symbol_start  (br_symbol_start),
    .br_index         (br_index),
    .br_mode          (br_mode),
    .br_kind          (br_kind),
    .settings         (settings),
    .hold             (hold),
    .restart          (restart),
    .snapshot         (snapshot),
    .symbol_done      (symbol_done),
    .warm_done        (warm_done),
    .cause_set        (cause_set),
    .state            (state),
    .segcount_we      (segcount_we),
    .segcount_index   (segcount_index),
    .bist_active      (bist_active),
    .bist_start_pulse (bist_start_pulse),
    .stage_valid      (stage_valid),
    .stage_start      (stage_start),
    .column_busy      (column_busy),
    .channel_busy     (channel_busy),
    .neighbour_busy   (neighbour_busy),
    .erase_busy       (erase_busy),
    .pilot_sign       (pilot_sign),
    .hist_slot_5      (hist_slot_5),
    .hist_field_5     (hist_field_5),
    .update_6         (update_6),
    .warm_6           (warm_6),
    .column_6         (column_6),
    .last_column_6    (last_column_6),
    .hist_slot_6      (hist_slot_6),
    .hist_field_6     (hist_field_6),
    .edge_low_7       (edge_low_7),
    .edge_high_7      (edge_high_7),
    .column_7         (column_7),
    .interp_phase     (interp_phase),
    .interp_first     (interp_first),
    .neighbour_mask   (neighbour_mask),
    .segment_13       (segment_13),
    .segment_first_13 (segment_first_13),
    .segment_take_13  (segment_take_13),
    .mode_13          (mode_13),
    .live_16          (live_16),
    .warm_16          (warm_16),
    .segment_first_16 (segment_first_16),
    .last_carrier_16  (last_carrier_16),
    .pers_slot_16     (pers_slot_16),
    .pers_field_16    (pers_field_16),
    .trusted          (trusted),
    .out_valid        (out_valid),
    .out_symbol_start (out_symbol_start),
    .hist_start_next  (hist_start_next),
    .pers_start_next  (pers_start_next),
    .hist_read_next   (hist_read_next),
    .pers_read_next   (pers_read_next),
    .hist_step_addr   (hist_step_addr),
    .hist_read_slot   (hist_read_slot),
    .hist_write_wait  (hist_write_wait),
    .hist_write_addr  (hist_write_addr),
    .hist_write_slot  (hist_write_slot),
    .pers_step_addr   (pers_step_addr),
    .pers_read_slot   (pers_read_slot),
    .pers_write_wait  (pers_write_wait),
    .pers_write_addr  (pers_write_addr),
    .pers_write_slot  (pers_write_slot)
  );

  // BRANCHES
  logic [NUM_BRANCHES-1:0][11:0] rx_re;
  logic [NUM_BRANCHES-1:0][11:0] rx_im;
  logic [NUM_BRANCHES-1:0][11:0] ch_re;
  logic [NUM_BRANCHES-1:0][11:0] ch_im;
  logic [NUM_BRANCHES-1:0][9:0] snr;
  logic [NUM_BRANCHES-1:0][4:0] weight;
  logic [NUM_BRANCHES-1:0] erased;

  assign rx_re = {br3_rx_re, br2_rx_re, br1_rx_re, br0_rx_re};
  assign rx_im = {br3_rx_im, br2_rx_im, br1_rx_im, br0_rx_im};
  assign ch_re = {br3_ch_re, br2_ch_re, br1_ch_re, br0_ch_re};
  assign ch_im = {br3_ch_im, br2_ch_im, br1_ch_im, br0_ch_im};

  for (genvar b = 0; b < NUM_BRANCHES; b++) begin : g_branch
    logic [15:0] detector_power;
    logic [15:0] pilot_power;
    logic [8:0]  channel_log;
    logic [15:0] column_value;
    logic [15:0] interference;
    logic [8:0]  channel_log_late;
    logic        erased_late;
    logic [63:0] hist_wdata;
    logic [63:0] pers_wdata;

    csi_pilot_error u_pilot_error (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .rx_re          (rx_re[b]),
      .rx_im          (rx_im[b]),
      .ch_re          (ch_re[b]),
      .ch_im          (ch_im[b]),
      .pilot_sign     (pilot_sign),
      .stage_valid    (stage_valid[4:1]),
      .shift_load     (stage_start[3]),
      .input_shift    (snapshot.input_shift),
      .detector_power (detector_power),
      .pilot_power    (pilot_power),
      .channel_log    (channel_log)
    );

    csi_sram_hist u_hist (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bist_active (bist_active),
      .func_read_next  (hist_read_next),
      .func_start_next (hist_start_next),
      .func_step_addr  (hist_step_addr),
      .func_read_slot  (hist_read_slot),
      .func_write_wait (hist_write_wait),
      .func_write_addr (hist_write_addr),
      .func_wdata  (hist_wdata),
      .mem_en_next     (mem_en_next),
      .mem_write_next  (mem_write_next),
      .mem_addr_next   (mem_addr_next),
      .mem_data    (mem_data),
      .compare_value (compare_value),
      .rdata0      (hist_rdata0[b]),
      .rdata1      (hist_rdata1[b]),
      .differs     (hist_differs[b])
    );

    csi_time_smoother u_time_smoother (
      .clk           (clk),
      .rst_n          (rst_n),
      .scan_en       (scan_en),
      .stage_valid   (stage_valid[6:5]),
      .alpha_load    (stage_start[5]),
      .alpha         (snapshot.alpha),
      .pilot_power   (pilot_power),
      .hist_slot_5   (hist_slot_5),
      .hist_field_5  (hist_field_5),
      .hist_rdata0   (hist_rdata0[b]),
      .hist_rdata1   (hist_rdata1[b]),
      .update_6      (update_6),
      .warm_6        (warm_6),
      .column_6      (column_6),
      .last_column_6 (last_column_6),
      .hist_slot_6   (hist_slot_6),
      .hist_field_6  (hist_field_6),
      .write_slot    (hist_write_slot),
      .hist_wdata    (hist_wdata),
      .column_value  (column_value)
    );

    csi_freq_smoother u_freq_smoother (
      .clk             (clk),
      .rst_n          (rst_n),
      .scan_en         (scan_en),
      .column_value    (column_value),
      .edge_low        (edge_low_7),
      .edge_high       (edge_high_7),
      .column_flag     (column_7),
      .column_start    (stage_start[7]),
      .column_busy     (column_busy),
      .coef            (snapshot.coef),
      .channel_log     (channel_log),
      .channel_busy    (channel_busy),
      .interp_phase    (interp_phase),
      .interp_first    (interp_first),
      .interp_valid    (stage_valid[STAGE_INTERP+1:STAGE_INTERP]),
      .interference    (interference),
      .channel_log_out (channel_log_late)
    );

    csi_sram_pers u_pers (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .bist_active (bist_active),
      .func_read_next  (pers_read_next),
      .func_start_next (pers_start_next),
      .func_step_addr  (pers_step_addr),
      .func_read_slot  (pers_read_slot),
      .func_write_wait (pers_write_wait),
      .func_write_addr (pers_write_addr),
      .func_wdata  (pers_wdata),
      .mem_en_next     (mem_en_next),
      .mem_write_next  (mem_write_next),
      .mem_addr_next   (mem_addr_next),
      .mem_data    (mem_data),
      .compare_value (compare_value),
      .rdata0      (pers_rdata0[b]),
      .rdata1      (pers_rdata1[b]),
      .differs     (pers_differs[b])
    );

    csi_nbi_detector u_nbi_detector (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .detector_power   (detector_power),
      .start_3          (stage_start[3]),
      .stage_valid      (stage_valid[16:12]),
      .neighbour_busy   (neighbour_busy),
      .erase_busy       (erase_busy),
      .neighbour_mask   (neighbour_mask),
      .start_12         (stage_start[12]),
      .segment_13       (segment_13),
      .segment_first_13 (segment_first_13),
      .segment_take_13  (segment_take_13),
      .mode_13          (mode_13),
      .factor_load      (stage_start[13]),
      .enable_load      (stage_start[14]),
      .erase_load       (stage_start[15]),
      .nb_enable        (snapshot.nb_enable),
      .nb_local         (snapshot.nb_local),
      .nb_segment       (snapshot.nb_segment),
      .nb_erase         (snapshot.nb_erase),
      .live_16          (live_16),
      .warm_16          (warm_16),
      .segment_first_16 (segment_first_16),
      .last_carrier_16  (last_carrier_16),
      .pers_slot_16     (pers_slot_16),
      .pers_field_16    (pers_field_16[b]),
      .pers_rdata0      (pers_rdata0[b]),
      .pers_rdata1      (pers_rdata1[b]),
      .write_slot       (pers_write_slot),
      .pers_wdata       (pers_wdata),
      .segment_count    (segcount_value[8*b +: 8]),
      .erased           (erased_late)
    );

    csi_weight u_weight (
      .clk          (clk),
      .rst_n          (rst_n),
      .scan_en      (scan_en),
      .stage_valid  (stage_valid[STAGE_NOISE+2:STAGE_NOISE]),
      .offset_load  (stage_start[STAGE_NOISE+1]),
      .csi_offset   (snapshot.csi_offset),
      .csi_step     (snapshot.csi_step),
      .interference (interference),
      .channel_log  (channel_log_late),
      .erased       (erased_late),
      .snr          (snr[b]),
      .weight       (weight[b]),
      .erased_out   (erased[b])
    );
  end

  // COMBINER
  logic [NUM_BRANCHES-1:0][4:0] csi_weight;

  csi_combiner u_combiner (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stage_valid      (stage_valid[STAGE_SNR+2:STAGE_SNR]),
    .offset_load      (stage_start[STAGE_SNR+1]),
    .comb_offset      (snapshot.comb_offset),
    .comb_step        (snapshot.comb_step),
    .snr              (snr),
    .weight           (weight),
    .erased           (erased),
    .trusted          (trusted),
    .out_valid        (out_valid),
    .out_symbol_start (out_symbol_start),
    .csi_valid        (csi_valid),
    .csi_symbol_start (csi_symbol_start),
    .csi_weight       (csi_weight),
    .csi_combined     (csi_combined)
  );

  assign csi_weight0 = csi_weight[0];
  assign csi_weight1 = csi_weight[1];
  assign csi_weight2 = csi_weight[2];
  assign csi_weight3 = csi_weight[3];

endmodule
