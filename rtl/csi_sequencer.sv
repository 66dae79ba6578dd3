// Shared sequencer: sideband checks, symbol state, memory schedule and the control pipeline of every branch.
module csi_sequencer
  import csi_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // branch sideband
  input  logic        br_valid,
  input  logic        br_symbol_start,
  input  logic [12:0] br_index,
  input  logic [1:0]  br_mode,
  input  logic [1:0]  br_kind,

  // register file
  input  settings_t settings,
  input  logic      hold,
  input  logic      restart,
  output settings_t snapshot,
  output logic      symbol_done,
  output logic      warm_done,
  output logic [NUM_CAUSES-1:0] cause_set,
  output logic [7:0] state,
  output logic       segcount_we,
  output logic [3:0] segcount_index,

  // March engine
  input  logic bist_active,
  input  logic bist_start_pulse,

  // pipeline occupancy
  output logic [LATENCY-2:1] stage_valid,
  output logic [LATENCY-1:2] stage_start,
  output logic column_busy,
  output logic channel_busy,
  output logic neighbour_busy,
  output logic erase_busy,

  // pilot error, stage 1
  output logic pilot_sign,

  // time smoother, stages 5 and 6
  output logic       hist_slot_5,
  output logic [1:0] hist_field_5,
  output logic       update_6,
  output logic       warm_6,
  output logic       column_6,
  output logic       last_column_6,
  output logic       hist_slot_6,
  output logic [1:0] hist_field_6,

  // frequency smoother
  output logic [$clog2(HALF_TAPS+1)-1:0] edge_low_7,
  output logic [$clog2(HALF_TAPS+1)-1:0] edge_high_7,
  output logic       column_7,
  output logic [1:0] interp_phase,
  output logic       interp_first,

  // narrowband detector
  output logic [16:0] neighbour_mask,
  output logic [3:0]  segment_13,
  output logic        segment_first_13,
  output logic        segment_take_13,
  output logic [1:0]  mode_13,
  output logic        live_16,
  output logic        warm_16,
  output logic        segment_first_16,
  output logic        last_carrier_16,
  output logic        pers_slot_16,
  output logic [NUM_BRANCHES-1:0][4:0] pers_field_16,  // one copy per branch

  // combiner
  output logic trusted,
  output logic out_valid,
  output logic out_symbol_start,

  // memory reads of the next cycle: a word's first carrier decided from the branch
  // inputs, or word 0 a fixed number of cycles after an accepted start
  output logic       hist_start_next,   // the history read is of word 0
  output logic       pers_start_next,   // the persistence read is of word 0
  output logic       hist_read_next,
  output logic       pers_read_next,

  // history memories (candidates of the next cycle, slot of the current write)
  output logic [8:0] hist_step_addr,
  output logic       hist_read_slot,
  output logic       hist_write_wait,
  output logic [8:0] hist_write_addr,
  output logic       hist_write_slot,

  // persistence memories (candidates of the next cycle, slot of the current write)
  output logic [7:0] pers_step_addr,
  output logic       pers_read_slot,
  output logic       pers_write_wait,
  output logic [7:0] pers_write_addr,
  output logic       pers_write_slot
);

  localparam int H = HALF_TAPS;
  localparam int EDGE_BITS = $clog2(H + 1);
  localparam int STAGE_LAST = LATENCY - 1;
  localparam int STAGE_INTERP = 3 * H + 12;
  localparam int CLEARED_LAST = CLEAR_DEPTH + 1;   // last stage that a clearing event reaches
  localparam logic [8*NUM_COEFS-1:0] RESET_COEFS = (8*NUM_COEFS)'({RESET_COEF1[7:0], RESET_COEF0});

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_RUN,
    SEQ_END,
    SEQ_ABORT
  } sequence_t;

  // MODE CONSTANTS
  function automatic logic [12:0] last_carrier(input logic [1:0] mode);
    case (mode)
      2'd1: return 13'd1404;
      2'd2: return 13'd2808;
      default: return 13'd5616;
    endcase
  endfunction

  function automatic logic [8:0] segment_end(input logic [1:0] mode);
    case (mode)
      2'd1: return 9'd107;
      2'd2: return 9'd215;
      default: return 9'd431;
    endcase
  endfunction

  function automatic logic [1:0] add_modulo3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // Base-4 digits are congruent to their value modulo 3. Their residues are added
  // in a tree, because a chain of adders is too slow from the branch inputs.
  function automatic logic [1:0] modulo3(input logic [12:0] value);
    logic [1:0] digit [7];
    for (int j = 0; j < 6; j++) begin
      digit[j] = (value[2*j +: 2] == 2'd3) ? 2'd0 : value[2*j +: 2];
    end
    digit[6] = {1'b0, value[12]};
    return add_modulo3(add_modulo3(add_modulo3(digit[0], digit[1]), add_modulo3(digit[2], digit[3])),
                       add_modulo3(add_modulo3(digit[4], digit[5]), digit[6]));
  endfunction

  function automatic logic [11:1] prbs_step(input logic [11:1] value);
    return {value[10:1], value[9] ^ value[11]};
  endfunction

  // INPUT REGISTERS
  // The index that a continuing carrier must bring next is decoded as the index is
  // taken, so that the look-ahead of a live carrier needs only one compare on the
  // branch inputs.
  logic        in_valid;
  logic        in_start;
  logic [12:0] in_index;
  logic [1:0]  in_mode;
  logic [1:0]  in_kind;
  logic [1:0]  in_mod3;          // in_index modulo 3
  logic [12:0] expect_index;     // in_index + 1
  logic [1:0]  expect_mod3;
  logic [3:1]  expect_last;      // expect_index == last_carrier(m)
  logic        expect_nine;
  logic        expect_hist;      // expect_index starts a history word
  logic        expect_pers;      // expect_index starts a persistence word
  logic [1:0]  mod3_next;
  logic [12:0] index_after;
  logic [1:0]  mod3_after;

  // The decodes of index_after are taken from br_index, so that the incrementer
  // is not in their paths from the ports. Index 8191 is decoded as if it did not
  // wrap to 0, which is harmless because no carrier follows it in run.
  assign mod3_next = modulo3(br_index);
  assign index_after = br_index + 13'd1;
  assign mod3_after = (mod3_next == 2'd2) ? 2'd0 : mod3_next + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_index <= '0;
      in_mode <= '0;
      in_kind <= '0;
      in_mod3 <= '0;
      expect_index <= 13'd1;
      expect_mod3 <= 2'd1;
      expect_last <= '0;
      expect_nine <= 1'b0;
      expect_hist <= 1'b0;
      expect_pers <= 1'b0;
    end else begin
      in_valid <= br_valid;
      in_start <= br_symbol_start;
      in_index <= br_index;
      in_mode <= br_mode;
      in_kind <= br_kind;
      in_mod3 <= mod3_next;
      expect_index <= index_after;
      expect_mod3 <= mod3_after;
      for (int m = 1; m <= 3; m++) begin
        expect_last[m] <= br_index == last_carrier(2'(m)) - 13'd1;
      end
      expect_nine <= br_index == 13'd8;
      expect_hist <= (mod3_after == 2'd0) & (br_index[1:0] == 2'd3);
      expect_pers <= br_index[4:0] == 5'd31;
    end
  end

  // EXTERNAL EVENTS
  // Restart and March start are registered so that they meet the carrier
  // presented in their own cycle, which is then in the input registers.
  logic restart_event;
  logic march_event;
  logic march_hold;
  logic hold_delayed;
  settings_t settings_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_event <= 1'b0;
      march_event <= 1'b0;
      march_hold <= 1'b0;
      hold_delayed <= RESET_CTRL[0];
    end else begin
      restart_event <= restart;
      march_event <= bist_start_pulse;
      march_hold <= bist_active;
      hold_delayed <= hold;
    end
  end

  // Settings as they were in the cycle the carrier was presented
  always_ff @(posedge clk) begin
    settings_delayed <= settings;
  end

  // SYMBOL STATE
  // The state keeps its binary encoding through synthesis. Recoded to one-hot, it left
  // an unnamed binary copy for the readers outside the state machine, and the sign-off
  // comparison of the final netlist with this RTL could not pair either with seq_state.
  (* fsm_encoding = "none" *) sequence_t seq_state;
  logic [1:0]  symbol_mode;
  logic        symbol_warm;
  logic [2:0]  warm_count;
  logic [1:0]  warm_phase;
  logic        first_pilot_seen;
  logic [1:0]  first_pilot_phase;
  logic [11:1] prbs;
  logic [3:0]  segment;
  logic [8:0]  segment_position;
  logic        armed;
  logic        symbol_pending;
  logic        write_block;

  // CARRIER CHECKS
  // The checks of a carrier are made as it is taken into the input registers
  // (LOOK-AHEAD below), so that these results are registers.
  sequence_t  state_now;
  logic       in_run;
  logic       in_end;
  logic [1:0] index_mod3;
  logic       is_pilot;
  logic       at_last;
  logic       accepted;
  logic       follows;           // in_index was the expected index
  logic       error;
  logic       live;

  always_comb begin
    state_now = seq_state;
    if (restart_event | march_hold) begin
      state_now = SEQ_IDLE;
    end
  end
  assign in_run = state_now == SEQ_RUN;
  assign in_end = state_now == SEQ_END;
  assign index_mod3 = in_mod3;
  assign is_pilot = in_kind == KIND_PILOT;

  // ERROR CAUSES
  // The causes go only to the status, a cycle after error, so they are decoded here
  // from the registers that hold what the look-ahead saw (state_now was
  // state_now_next, symbol_mode and first_pilot_* were their _next values).
  logic [NUM_CAUSES-1:0] cause;

  always_comb begin
    logic continuing;
    logic start_seen;
    logic pilot_broken;
    continuing = in_run & in_valid & ~in_start;
    start_seen = in_valid & in_start;
    if (is_pilot) begin
      pilot_broken = (index_mod3 != 2'd0)
                   | (first_pilot_seen & (in_index[1:0] != first_pilot_phase) & ~at_last);
    end else if (first_pilot_seen) begin
      pilot_broken = (index_mod3 == 2'd0) & (in_index[1:0] == first_pilot_phase) & ~at_last;
    end else begin
      pilot_broken = in_index == 13'd9;
    end
    cause = '0;
    cause[CAUSE_GAP] = in_run & ~in_valid;
    cause[CAUSE_JUMP] = continuing & ~follows;
    cause[CAUSE_PAST_LAST] = in_end & in_valid & ~in_start;
    cause[CAUSE_START_INDEX] = ~march_hold & start_seen & (in_index != '0);
    cause[CAUSE_EARLY_START] = in_run & accepted;
    cause[CAUSE_MODE_CHANGE] = continuing & (in_mode != symbol_mode);
    cause[CAUSE_PILOT] = continuing & pilot_broken;
    cause[CAUSE_EDGE] = continuing & at_last & ~is_pilot;
    cause[CAUSE_MODE_ILLEGAL] = ~march_hold & start_seen & (in_mode == 2'd0);
  end

  // WARM-UP
  logic       warm_reset;
  logic [2:0] count_base;
  logic       warm_new;
  logic       carrier_warm;
  logic       first_pilot_now;
  logic       phase_fail;
  logic [2:0] count_checked;
  logic       completes;
  logic       clearing;
  logic       flush;

  assign warm_reset = restart_event | march_hold | error | (accepted & (in_mode != symbol_mode));
  assign count_base = warm_reset ? 3'd0 : warm_count;
  assign warm_new = count_base != 3'd4;
  assign carrier_warm = accepted ? warm_new : symbol_warm;
  assign first_pilot_now = live & is_pilot & (accepted | ~first_pilot_seen);
  assign phase_fail = first_pilot_now & carrier_warm & (count_base != 3'd0)
                    & (in_index[1:0] != warm_phase + 2'd3);
  assign count_checked = phase_fail ? 3'd0 : count_base;
  assign completes = live & at_last;

  // Only events in run clear carriers; a completed symbol reads nothing past its last carrier
  assign clearing = (error & in_run) | ((restart_event | march_event) & (seq_state == SEQ_RUN));
  assign flush = error | restart_event | march_event;

  // SEGMENTS
  logic [3:0] segment_now;
  logic [8:0] position_now;
  logic [1:0] mode_now;
  logic       segment_wrap;
  logic       segment_first;
  logic       segment_take;

  assign segment_now = accepted ? 4'd0 : segment;
  assign position_now = accepted ? 9'd0 : segment_position;
  assign mode_now = accepted ? in_mode : symbol_mode;
  assign segment_wrap = (position_now == segment_end(mode_now)) & (segment_now != 4'(NUM_SEGMENTS - 1));
  assign segment_first = position_now == 9'd0;
  assign segment_take = live & (segment_wrap | at_last);

  // LOOK-AHEAD
  // The carrier at the branch inputs is checked against the state that it will
  // meet in the input registers. restart and bist_active are restart_event and
  // march_hold of that cycle. A carrier can continue a live symbol only with the
  // index expect_index, so its checks are made on the expect_* decodes, which
  // depend on registers alone. What is left for the branch inputs is one compare
  // of the index, the mode and the kind, so that error, live and the memory reads
  // of the next cycle are decided late.
  // Synthesis takes the branch inputs to be as early as any register and would
  // chain this logic to save area, so the compares and the carrier's own checks
  // are kept as separate wires, each a shallow tree.
  sequence_t  seq_state_next;
  logic [1:0] symbol_mode_next;
  logic       first_pilot_seen_next;
  logic [1:0] first_pilot_phase_next;
  sequence_t  state_now_next;
  logic       in_run_next;
  logic       in_end_next;
  logic       start_seen_next;
  (* keep *) logic [3:0] index_zero_part;
  (* keep *) logic [3:0] index_match_part;
  logic       index_zero_next;
  logic       mode_legal_next;
  logic       is_pilot_next;
  logic [3:1] last_hit_next;
  logic       at_last_next;
  logic       at_last_expected;
  logic       pilot_fits;        // in run, a pilot at expect_index passes the pilot and edge checks
  logic       data_fits;         // in run, any other kind at expect_index passes them
  logic       follows_next;
  (* keep *) logic accepted_next;
  logic       continuing_next;   // a carrier without a start in run
  (* keep *) logic carrier_fits_next;  // all checks of a continuing carrier but the index
  (* keep *) logic continues_next;     // a live carrier of the open symbol
  logic       stray_next;        // a cause other than those of a continuing carrier
  logic       error_next;
  logic       live_next;

  always_comb begin
    if (accepted) begin
      seq_state_next = SEQ_RUN;
    end else if (error) begin
      seq_state_next = SEQ_ABORT;
    end else if (completes) begin
      seq_state_next = SEQ_END;
    end else begin
      seq_state_next = state_now;
    end
  end

  assign symbol_mode_next = accepted ? in_mode : symbol_mode;
  assign first_pilot_seen_next = (accepted | first_pilot_now) ? first_pilot_now : first_pilot_seen;
  assign first_pilot_phase_next = (accepted | first_pilot_now) ? in_index[1:0] : first_pilot_phase;

  always_comb begin
    state_now_next = seq_state_next;
    if (restart | bist_active) begin
      state_now_next = SEQ_IDLE;
    end
  end
  assign in_run_next = state_now_next == SEQ_RUN;
  assign in_end_next = state_now_next == SEQ_END;
  assign start_seen_next = br_valid & br_symbol_start;
  assign index_zero_part = {br_index[12:10] == '0, br_index[9:7] == '0, br_index[6:4] == '0, br_index[3:0] == '0};
  assign index_zero_next = &index_zero_part;
  assign mode_legal_next = br_mode != 2'd0;
  assign is_pilot_next = br_kind == KIND_PILOT;
  for (genvar m = 1; m <= 3; m++) begin : g_last
    assign last_hit_next[m] = br_index == last_carrier(2'(m));
  end
  assign at_last_next = last_hit_next[symbol_mode_next == 2'd0 ? 2'd3 : symbol_mode_next];
  assign at_last_expected = expect_last[symbol_mode_next == 2'd0 ? 2'd3 : symbol_mode_next];
  assign index_match_part = {br_index[12:10] == expect_index[12:10], br_index[9:7] == expect_index[9:7],
                             br_index[6:4] == expect_index[6:4], br_index[3:0] == expect_index[3:0]};
  assign follows_next = &index_match_part;
  assign accepted_next = start_seen_next & index_zero_next & mode_legal_next & ~bist_active;

  // Checks of JUMP, MODE_CHANGE, PILOT and EDGE at the expected index
  always_comb begin
    logic pilot_broken;
    logic data_broken;
    pilot_broken = (expect_mod3 != 2'd0)
                 | (first_pilot_seen_next & (expect_index[1:0] != first_pilot_phase_next) & ~at_last_expected);
    if (first_pilot_seen_next) begin
      data_broken = (expect_mod3 == 2'd0) & (expect_index[1:0] == first_pilot_phase_next) & ~at_last_expected;
    end else begin
      data_broken = expect_nine;
    end
    pilot_fits = in_run_next & ~pilot_broken;
    data_fits = in_run_next & ~data_broken & ~at_last_expected;
  end

  assign continuing_next = in_run_next & br_valid & ~br_symbol_start;
  assign carrier_fits_next = br_valid & ~br_symbol_start & (br_mode == symbol_mode_next)
                           & (is_pilot_next ? pilot_fits : data_fits);
  assign continues_next = follows_next & carrier_fits_next;

  // A continuing carrier that fails the checks at its own index also fails them at
  // the expected one, because it must then differ from it (JUMP). So error takes
  // the causes of a continuing carrier from the checks at the expected index, and
  // equals the OR of the causes decoded a cycle later.
  assign stray_next = (in_run_next & ~br_valid)
                    | (in_end_next & br_valid & ~br_symbol_start)
                    | (~bist_active & start_seen_next & ~(index_zero_next & mode_legal_next))
                    | (in_run_next & accepted_next);
  assign error_next = stray_next | (continuing_next & ~continues_next);
  assign live_next = accepted_next | continues_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_last <= 1'b0;
      accepted <= 1'b0;
      follows <= 1'b0;
      error <= 1'b0;
      live <= 1'b0;
    end else begin
      at_last <= at_last_next;
      accepted <= accepted_next;
      follows <= follows_next;
      error <= error_next;
      live <= live_next;
    end
  end

  // MEMORY READS
  // Each word takes a read register when the carrier of its first column (history)
  // or its first carrier (persistence) is in the input registers (hist_take,
  // pers_take), and every carrier carries the number of its register. A word that
  // continues a symbol is read in that cycle. Word 0 of an accepted start is read
  // one cycle later for the history and four cycles later for the persistence,
  // when no trusted carrier of the symbol before can still use the register that it
  // loads: a clearing start leaves trusted only the carriers presented ten or more
  // cycles before it, whose last history column is used at stage 5 two cycles after
  // the start and whose persistence word at stage 16 five cycles after it. The
  // delayed reads still land ahead of the start's own column at stage 5 and its own
  // carrier at stage 16. Reads and write-backs are decided a cycle ahead for the
  // control registers in the memory wrappers, and bist_active stops every read
  // decision. An access can still be made in the cycle of a March start, and the
  // March run overwrites every word.
  logic       hist_take;
  logic       hist_take_next;
  logic       hist_port;         // the history macro reads in this cycle
  logic [8:0] hist_word;
  logic [8:0] hist_word_next;
  logic [8:0] hist_read_addr;
  logic       hist_slot;
  logic       hist_slot_now;
  logic       pers_take;
  logic       pers_take_next;
  logic       pers_port;         // the persistence macro reads in this cycle
  logic       pers_slot;
  logic       pers_slot_now;

  (* keep *) logic hist_fits_next;
  (* keep *) logic pers_fits_next;

  assign hist_fits_next = carrier_fits_next & expect_hist;
  assign pers_fits_next = carrier_fits_next & expect_pers;
  assign hist_take_next = accepted_next | (follows_next & hist_fits_next);
  assign pers_take_next = accepted_next | (follows_next & pers_fits_next);
  assign hist_read_addr = accepted ? 9'd0 : hist_word;
  assign hist_word_next = hist_take ? hist_read_addr + 9'd1 : hist_word;
  assign hist_slot_now = hist_slot ^ hist_take;
  assign pers_slot_now = pers_slot ^ pers_take;

  // OUTPUT WORDS
  logic armed_now;
  logic word_valid;
  logic word_symbol_start;

  assign armed_now = armed | accepted;
  assign word_valid = in_valid & (in_kind == KIND_DATA) & armed_now;
  assign word_symbol_start = word_valid & (symbol_pending | accepted);

  // STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      symbol_mode <= 2'd0;
      symbol_warm <= 1'b0;
      warm_count <= '0;
      warm_phase <= '0;
      first_pilot_seen <= 1'b0;
      first_pilot_phase <= '0;
      prbs <= '1;
      segment <= '0;
      segment_position <= '0;
      armed <= 1'b0;
      symbol_pending <= 1'b0;
      hist_take <= 1'b0;
      hist_port <= 1'b0;
      hist_word <= '0;
      hist_slot <= 1'b0;
      pers_take <= 1'b0;
      pers_port <= 1'b0;
      pers_slot <= 1'b0;
    end else begin
      seq_state <= seq_state_next;
      symbol_mode <= symbol_mode_next;
      if (accepted) begin
        symbol_warm <= warm_new;
      end

      warm_count <= count_checked + 3'(completes & carrier_warm);
      if (completes & carrier_warm) begin
        warm_phase <= first_pilot_now ? in_index[1:0] : first_pilot_phase;
      end

      first_pilot_seen <= first_pilot_seen_next;
      first_pilot_phase <= first_pilot_phase_next;

      if (in_valid) begin
        prbs <= prbs_step(in_start ? '1 : prbs);
      end

      if (live) begin
        segment <= segment_wrap ? segment_now + 4'd1 : segment_now;
        segment_position <= segment_wrap ? 9'd0 : position_now + 9'd1;
      end

      armed <= armed_now;
      symbol_pending <= (symbol_pending | accepted) & ~word_valid;

      hist_take <= hist_take_next;
      hist_port <= hist_read_next;
      hist_word <= hist_word_next;
      hist_slot <= hist_slot_now;
      pers_take <= pers_take_next;
      pers_port <= pers_read_next;
      pers_slot <= pers_slot_now;
    end
  end

  // SETTINGS SNAPSHOT
  logic snapshot_clk;

  csi_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      ((accepted & ~hold_delayed) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot.nb_enable <= RESET_CTRL[1];
      snapshot.input_shift <= RESET_PILOT[3:0];
      snapshot.alpha <= RESET_PILOT[10:8];
      snapshot.coef <= RESET_COEFS;
      snapshot.nb_local <= RESET_NBI[7:0];
      snapshot.nb_segment <= RESET_NBI[15:8];
      snapshot.nb_erase <= RESET_NBI[17:16];
      snapshot.csi_offset <= RESET_WEIGHT[9:0];
      snapshot.csi_step <= RESET_WEIGHT[13:12];
      snapshot.comb_offset <= RESET_WEIGHT[25:16];
      snapshot.comb_step <= RESET_WEIGHT[29:28];
    end else begin
      snapshot <= settings_delayed;
    end
  end

  // STATUS AND STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cause_set <= '0;
      symbol_done <= 1'b0;
      warm_done <= 1'b0;
    end else begin
      cause_set <= cause;
      symbol_done <= completes;
      warm_done <= completes & carrier_warm & (count_checked == 3'd3);
    end
  end

  assign state = {seq_state == SEQ_RUN, bist_active, warm_count, warm_count != 3'd4, symbol_mode};

  // STAGE VALID BITS
  logic [STAGE_LAST:2] valid_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[STAGE_LAST-1:2], in_valid};
    end
  end

  assign stage_valid = {valid_line[LATENCY-2:2], in_valid};
  assign column_busy = |stage_valid[6*H+6:7];
  assign channel_busy = |stage_valid[3*H+13:5];
  assign neighbour_busy = |stage_valid[20:3];
  assign erase_busy = |stage_valid[3*H+15:17];

  // CONTROL PIPELINE
  // One gate for every control line; a drained pipeline holds zeros. The
  // gate is open during reset so that the lines take their reset values.
  logic pipe_busy;
  logic pipe_clk;

  assign pipe_busy = in_valid | (|valid_line);

  csi_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  logic [STAGE_LAST:2] start_line;
  logic [STAGE_LAST:2] trust_line;
  logic [STAGE_LAST:2] word_line;
  logic [STAGE_LAST:2] word_start_line;
  logic [16:2] live_line;
  logic [16:2] warm_line;
  logic [16:2] last_line;
  logic [16:2] first_line;
  logic [16:2] take_line;
  logic [16:2] pers_slot_line;
  logic [19:2] link_line;
  logic [6:2]  update_line;
  logic [7:2]  column_line;
  logic [6:2]  hist_slot_line;
  logic [1:0]  hist_field_line [2:6];
  logic [EDGE_BITS-1:0] low_line [2:7];
  logic [EDGE_BITS-1:0] high_line [2:7];
  logic [3:0]  segment_line [2:16];
  logic [1:0]  mode_line [2:13];

  logic [EDGE_BITS-1:0] edge_low;
  logic [EDGE_BITS-1:0] edge_high;

  // Distances of the column to the band edges, saturated at H
  always_comb begin
    edge_low = EDGE_BITS'(H);
    edge_high = EDGE_BITS'(H);
    for (int j = H - 1; j >= 0; j--) begin
      if (in_index < 13'(3 * (j + 1))) begin
        edge_low = EDGE_BITS'(j);
      end
      if (in_index >= last_carrier(symbol_mode) - 13'(3 * j)) begin
        edge_high = EDGE_BITS'(j);
      end
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line <= '0;
      trust_line <= '0;
      word_line <= '0;
      word_start_line <= '0;
      live_line <= '0;
      warm_line <= '0;
      last_line <= '0;
      first_line <= '0;
      take_line <= '0;
      pers_slot_line <= '0;
      link_line <= '0;
      update_line <= '0;
      column_line <= '0;
      hist_slot_line <= '0;
      for (int j = 2; j <= 6; j++) begin
        hist_field_line[j] <= '0;
      end
      for (int j = 2; j <= 7; j++) begin
        low_line[j] <= '0;
        high_line[j] <= '0;
      end
      for (int j = 2; j <= 16; j++) begin
        segment_line[j] <= '0;
      end
      for (int j = 2; j <= 13; j++) begin
        mode_line[j] <= '0;
      end
    end else begin
      start_line <= {start_line[STAGE_LAST-1:2], accepted};
      word_line <= {word_line[STAGE_LAST-1:2], word_valid};
      word_start_line <= {word_start_line[STAGE_LAST-1:2], word_symbol_start};
      live_line <= {live_line[15:2], live};
      warm_line <= {warm_line[15:2], carrier_warm};
      last_line <= {last_line[15:2], at_last};
      first_line <= {first_line[15:2], segment_first};
      take_line <= {take_line[15:2], segment_take};
      pers_slot_line <= {pers_slot_line[15:2], pers_slot_now};
      link_line <= {link_line[18:2], live & ~accepted};
      update_line <= {update_line[5:2], live & is_pilot};
      // Only live carriers are columns of the window schedule, so that a carrier that
      // no symbol takes never displaces a phase of a column that a trusted carrier uses.
      column_line <= {column_line[6:2], live & (index_mod3 == 2'd0)};
      hist_slot_line <= {hist_slot_line[5:2], hist_slot_now};

      // Trust is cleared for every carrier that a clearing event can reach
      trust_line[2] <= live & ~carrier_warm & ~clearing;
      for (int j = 3; j <= STAGE_LAST; j++) begin
        trust_line[j] <= trust_line[j-1] & ~(clearing & (j - 1 <= CLEARED_LAST));
      end

      hist_field_line[2] <= 2'd0 - in_index[1:0];
      low_line[2] <= edge_low;
      high_line[2] <= edge_high;
      segment_line[2] <= segment_now;
      mode_line[2] <= mode_now;
      for (int j = 3; j <= 6; j++) begin
        hist_field_line[j] <= hist_field_line[j-1];
      end
      for (int j = 3; j <= 7; j++) begin
        low_line[j] <= low_line[j-1];
        high_line[j] <= high_line[j-1];
      end
      for (int j = 3; j <= 16; j++) begin
        segment_line[j] <= segment_line[j-1];
      end
      for (int j = 3; j <= 13; j++) begin
        mode_line[j] <= mode_line[j-1];
      end
    end
  end

  // CARRIER POSITION COUNTERS
  // Live carriers follow their symbol start without gaps, so the phase of
  // the interpolation and the persistence field are counted from the start.
  logic [1:0] phase_count;
  logic [1:0] phase_now;
  logic [4:0] field_count;
  logic [4:0] field_now;

  assign phase_now = start_line[STAGE_INTERP] ? 2'd0 : phase_count;
  assign field_now = start_line[16] ? 5'd0 : field_count;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_count <= '0;
      field_count <= '0;
    end else begin
      if (valid_line[STAGE_INTERP]) begin
        phase_count <= (phase_now == 2'd2) ? 2'd0 : phase_now + 2'd1;
      end
      if (valid_line[16]) begin
        field_count <= field_now + 5'd1;
      end
    end
  end

  // PERSISTENCE FIELD COPIES
  // Each detector selects its persistence field with its own register, loaded a cycle
  // ahead, because start_line[16] and one shared field would cross all four branches.
  logic [4:0] field_next;

  logic [NUM_BRANCHES-1:0][4:0] field_copy;

  assign field_next = start_line[15] ? 5'd0 : valid_line[16] ? field_now + 5'd1 : field_count;

  (* keep *)
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_copy <= '0;
    end else begin
      field_copy <= {NUM_BRANCHES{field_next}};
    end
  end

  assign stage_start = start_line;
  assign trusted = trust_line[STAGE_LAST];
  assign out_valid = word_line[STAGE_LAST];
  assign out_symbol_start = word_start_line[STAGE_LAST];

  // Stage 1 controls come straight from the input registers
  assign pilot_sign = in_start | prbs[11];

  assign hist_slot_5 = hist_slot_line[5];
  assign hist_field_5 = hist_field_line[5];
  assign update_6 = update_line[6];
  assign warm_6 = warm_line[6];
  assign column_6 = column_line[6];
  assign last_column_6 = last_line[6];
  assign hist_slot_6 = hist_slot_line[6];
  assign hist_field_6 = hist_field_line[6];

  assign edge_low_7 = low_line[7];
  assign edge_high_7 = high_line[7];
  assign column_7 = column_line[7];
  assign interp_phase = phase_now;
  assign interp_first = |start_line[STAGE_INTERP+2:STAGE_INTERP];

  assign segment_13 = segment_line[13];
  assign segment_first_13 = first_line[13];
  assign segment_take_13 = take_line[13];
  assign mode_13 = mode_line[13];
  assign live_16 = live_line[16];
  assign warm_16 = warm_line[16];
  assign segment_first_16 = first_line[16];
  assign last_carrier_16 = last_line[16];
  assign pers_slot_16 = pers_slot_line[16];
  assign pers_field_16 = field_copy;

  // NEIGHBOUR MASK
  // The centre carrier is at stage 11 here; a neighbour counts while every
  // carrier between it and the centre continues the same live symbol. Bit
  // 16 says that the carrier ninth ahead of the centre is in its symbol too.
  logic [16:0] mask_next;

  always_comb begin
    logic run_after;
    logic run_before;
    run_after = 1'b1;
    run_before = link_line[11];
    for (int j = 1; j <= 8; j++) begin
      run_after = run_after & link_line[11 - j];
      mask_next[j - 1] = run_after;
      mask_next[7 + j] = run_before;
      run_before = run_before & link_line[11 + j];
    end
    mask_next[16] = run_before;
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_mask <= '0;
    end else begin
      neighbour_mask <= mask_next;
    end
  end

  // SEGMENT COUNT UPDATE
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      segcount_we <= 1'b0;
      segcount_index <= '0;
    end else begin
      segcount_we <= take_line[16];
      segcount_index <= segment_line[16];
    end
  end

  // WRITE-BACK SCHEDULE
  // Writes wait for a cycle without a read. From a protocol error, a restart
  // or a March start to the next accepted symbol start no word is written.
  // A word's address is counted where it completes, because the read
  // register that held it may already be loaded with the next symbol's word.
  logic [1:0] hist_pending;
  logic [1:0] hist_pending_next;
  logic [1:0][8:0] hist_pending_addr;
  logic [1:0][8:0] hist_pending_addr_next;
  logic [8:0] hist_done;
  logic [8:0] hist_done_now;
  logic [1:0] pers_pending;
  logic [1:0] pers_pending_next;
  logic [1:0][7:0] pers_pending_addr;
  logic [1:0][7:0] pers_pending_addr_next;
  logic [7:0] pers_done;
  logic [7:0] pers_done_now;
  logic       hist_complete;
  logic       pers_complete;
  logic       hist_write_now;
  logic       pers_write_now;

  assign hist_complete = live_line[6] & column_line[6] & ((hist_field_line[6] == 2'd3) | last_line[6]);
  assign pers_complete = live_line[16] & ((field_now == 5'd31) | last_line[16]);
  assign hist_done_now = start_line[6] ? 9'd0 : hist_done;
  assign pers_done_now = start_line[16] ? 8'd0 : pers_done;

  assign hist_write_now = ~hist_port & ~march_hold & (|hist_pending);
  assign pers_write_now = ~pers_port & ~march_hold & (|pers_pending);
  assign hist_write_slot = ~hist_pending[0];
  assign pers_write_slot = ~pers_pending[0];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hist_pending_next[s] = ~flush
                           & ((hist_pending[s] & ~(hist_write_now & (hist_write_slot == 1'(s))))
                              | (hist_complete & ~write_block & (hist_slot_line[6] == 1'(s))));
      pers_pending_next[s] = ~flush
                           & ((pers_pending[s] & ~(pers_write_now & (pers_write_slot == 1'(s))))
                              | (pers_complete & ~write_block & (pers_slot_line[16] == 1'(s))));
    end
    hist_pending_addr_next = hist_pending_addr;
    if (hist_complete) begin
      hist_pending_addr_next[hist_slot_line[6]] = hist_done_now;
    end
    pers_pending_addr_next = pers_pending_addr;
    if (pers_complete) begin
      pers_pending_addr_next[pers_slot_line[16]] = pers_done_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_block <= 1'b0;
      hist_pending <= '0;
      pers_pending <= '0;
      hist_done <= '0;
      pers_done <= '0;
    end else begin
      write_block <= ~accepted & (write_block | flush);
      hist_done <= hist_done_now + 9'(hist_complete);
      pers_done <= pers_done_now + 8'(pers_complete);
      hist_pending <= hist_pending_next;
      pers_pending <= pers_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    hist_pending_addr <= hist_pending_addr_next;
    pers_pending_addr <= pers_pending_addr_next;
  end

  // ACCESS OF THE NEXT CYCLE
  // The memory wrappers select the access, with the late read decisions choosing
  // last between the candidates below, which are ready early. A read never meets
  // bist_active, which stops every read decision. The read of word 0 is made for
  // the start in the input registers (history) or at stage 4 (persistence), into
  // the register that the start took; the read of a continuing word for the carrier
  // at the branch inputs, into the register after the current one. The two never
  // fall in one cycle, because a continuing word starts at index 12 or 32 at the
  // earliest.
  assign hist_start_next = accepted & ~bist_active;
  assign pers_start_next = start_line[4] & ~bist_active;
  assign hist_read_next = hist_start_next | (follows_next & hist_fits_next);
  assign pers_read_next = pers_start_next | (follows_next & pers_fits_next);
  assign hist_step_addr = hist_word_next;
  assign hist_read_slot = hist_start_next ? hist_slot_now : ~hist_slot_now;
  assign hist_write_wait = |hist_pending_next;
  assign hist_write_addr = hist_pending_addr_next[~hist_pending_next[0]];
  assign pers_step_addr = expect_index[12:5];
  assign pers_read_slot = pers_start_next ? pers_slot_line[4] : ~pers_slot_now;
  assign pers_write_wait = |pers_pending_next;
  assign pers_write_addr = pers_pending_addr_next[~pers_pending_next[0]];

endmodule
