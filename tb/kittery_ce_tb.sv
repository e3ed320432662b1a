`timescale 1ns / 1ps

// Kittery-CE top-level testbench, checked against ce_model_pkg
module kittery_ce_tb;

  import ce_model_pkg::*;

  localparam real DEC_NOMINAL = 1.3333;
  localparam real APB_NOMINAL = 10.0;
  localparam int CORE_RESET_MIN = 8;
  localparam int DEC_RESET_MIN = 8;
  localparam int APB_RESET_MIN = 4;
  localparam int ERROR_LIMIT = 20;
  localparam real TABLE_STEP = 6.283185307179586 / 256.0;

  // Decoder behaviour
  localparam int DEC_PROMPT = 0;
  localparam int DEC_SLOW = 1;
  localparam int DEC_STALL = 2;
  localparam int DEC_RANDOM = 3;
  localparam int DEC_CREDIT_AHEAD = 4;

  // Run settings
  string       test_name;
  string       tests [$];
  int unsigned seed;
  real         core_period = 0.8889;
  real         dec_period = DEC_NOMINAL;
  real         apb_period = APB_NOMINAL;
  real         core_phase = 0.0;
  real         dec_phase = 0.0;
  real         apb_phase = 0.0;
  bit          clocks_on = 1'b0;
  real         time_limit_ns = 100000.0;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_dec = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_dec_n = 1'b1;
  logic        presetn = 1'b1;
  logic        in_valid;
  logic        in_ready;
  logic [39:0] in_data;
  logic        in_first;
  logic        in_train;
  logic        out_valid;
  logic [79:0] out_data;
  logic        out_first;
  logic        out_last;
  logic        out_credit;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

`ifdef CE_LANES
  kittery_ce #(.LANES(LANES)) dut (
`else
  kittery_ce dut (
`endif
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_dec    (clk_dec),
    .rst_dec_n  (rst_dec_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_train   (in_train),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_credit (out_credit),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks

  // Last edge of each clock, so that a reset never changes on an edge. The generators record
  // it themselves, because Verilator reads $realtime as zero in an always block on a level.
  realtime core_edge_time = 0.0;
  realtime dec_edge_time = 0.0;
  realtime apb_edge_time = 0.0;

  initial begin : core_clock
    wait (clocks_on);
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      core_edge_time = $realtime;
      #(core_period / 2.0);
      clk_core = 1'b0;
      core_edge_time = $realtime;
      #(core_period / 2.0);
    end
  end

  initial begin : dec_clock
    wait (clocks_on);
    #(dec_phase);
    forever begin
      clk_dec = 1'b1;
      dec_edge_time = $realtime;
      #(dec_period / 2.0);
      clk_dec = 1'b0;
      dec_edge_time = $realtime;
      #(dec_period / 2.0);
    end
  end

  initial begin : apb_clock
    wait (clocks_on);
    #(apb_phase);
    forever begin
      pclk = 1'b1;
      apb_edge_time = $realtime;
      #(apb_period / 2.0);
      pclk = 1'b0;
      apb_edge_time = $realtime;
      #(apb_period / 2.0);
    end
  end

  longint core_cycle = 0;
  longint dec_cycle = 0;
  longint progress_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_dec) dec_cycle <= dec_cycle + 1;

  // Errors and verdict

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("phase steps %0d to %0d", sweep_from, sweep_from + sweep_count - 1);
    $display("west beats %0d, data blocks %0d, training blocks %0d, refused %0d", west_accepted,
             data_blocks_kept, train_blocks_kept, blocks_refused);
    $display("east beats %0d, blocks checked %0d, cut %0d, dropped %0d", east_beats, blocks_checked,
             blocks_cut, blocks_dropped);
    if (symbols_checked > 0) begin
      $display("symbol errors %0d of %0d", symbol_errors, symbols_checked);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    wait (clocks_on);
    forever begin
      #(2000.0);
      if (errors >= ERROR_LIMIT) begin
        $display("error limit reached");
        finish_run();
      end
      if (core_cycle - progress_cycle > 30000) begin
        fail($sformatf("watchdog: no transfer on any port for %0d core cycles", core_cycle - progress_cycle));
        finish_run();
      end
      if ($realtime > time_limit_ns) begin
        fail($sformatf("watchdog: run longer than %0.0f ns", time_limit_ns));
        finish_run();
      end
    end
  end

  // Reset state seen at the ports

  int  core_reset_edges = 0;
  int  dec_reset_edges = 0;
  int  apb_reset_edges = 0;
  int  apb_edges_up = 0;
  int  apb_edges_at_core_reset = 0;
  bit  powered_up = 1'b0;

  int  apb_release_edges = 0;

  always @(posedge clk_core) core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
  always @(posedge pclk) apb_release_edges <= !presetn ? 0 : (apb_release_edges < 8 ? apb_release_edges + 1 : 8);
  always @(posedge clk_dec) dec_reset_edges <= rst_dec_n ? 0 : dec_reset_edges + 1;
  always @(posedge pclk) apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;

  // A reload needs the APB side out of reset for two pclk edges after the core reset starts
  always @(posedge pclk) if (presetn) apb_edges_up <= apb_edges_up + 1;
  always @(negedge rst_core_n) apb_edges_at_core_reset = apb_edges_up;

  // Configuration as the bench knows it

  ce_config_t held_cfg;
  ce_config_t core_cfg;
  bit         cfg_in_flight = 1'b0;
  bit         core_cfg_unknown = 1'b0;
  bit         core_reload_pending = 1'b1;
  bit         exchange_open_at_reset = 1'b0;

  // Port rules, reported once for each reset
  bit in_ready_reported = 1'b0;
  bit out_valid_reported = 1'b0;
  bit pready_reported = 1'b0;
  bit flags_reported = 1'b0;

  always @(negedge clk_core) begin
    if (rst_core_n) begin
      in_ready_reported = 1'b0;
    end else if (in_ready && (powered_up || core_reset_edges >= 4) && !in_ready_reported) begin
      fail("in_ready high while rst_core_n is low");
      in_ready_reported = 1'b1;
    end
    if (rst_core_n && in_ready && core_reload_pending) begin
      if (apb_edges_up - apb_edges_at_core_reset < 2 && !exchange_open_at_reset) begin
        fail($sformatf("in_ready rose after rst_core_n with the APB side out of reset for %0d pclk edges, so no reload was possible",
                       apb_edges_up - apb_edges_at_core_reset));
      end
      core_reload_pending = 1'b0;
      core_cfg = held_cfg;
      cfg_in_flight = 1'b0;
      core_cfg_unknown = 1'b0;
    end
  end

  always @(negedge clk_dec) begin
    if (rst_dec_n) begin
      out_valid_reported = 1'b0;
    end else if (dec_reset_edges >= 1 && out_valid && (powered_up || dec_reset_edges >= 4) && !out_valid_reported) begin
      fail($sformatf("out_valid high %0d clk_dec edges into rst_dec_n", dec_reset_edges));
      out_valid_reported = 1'b1;
    end
  end

  // out_first and out_last mark a sent beat, so they stay low in every cycle without
  // out_valid, apart from the cycle in which rst_dec_n falls and masks the beat
  always @(negedge clk_dec) begin
    if ((out_first || out_last) && !out_valid && (rst_dec_n || dec_reset_edges > 0) && !flags_reported) begin
      fail($sformatf("out_first %0b out_last %0b without out_valid (rst_dec_n %0b)", out_first, out_last, rst_dec_n));
      flags_reported = 1'b1;
    end
  end

  // The register file stays in reset until the second pclk edge after presetn rises
  always @(negedge pclk) begin
    if (presetn && apb_release_edges < 2 && psel && penable && pready) begin
      fail($sformatf("APB transfer ended at pclk edge %0d after presetn rose", apb_release_edges + 1));
    end
  end

  always @(negedge pclk) begin
    if (presetn) begin
      pready_reported = 1'b0;
    end else if (psel && penable && pready && (powered_up || apb_reset_edges >= 4) && !pready_reported) begin
      fail($sformatf("APB transfer ended while presetn is low (pwrite %0b, paddr 0x%03h, %0d pclk edges into the reset)",
                     pwrite, paddr, apb_reset_edges));
      pready_reported = 1'b1;
    end
  end

  // Model and scoreboard

  ce_model     model;
  ce_block_out expected [$];
  ce_block_out east_block;
  int          east_position = 0;
  longint      dec_drop_until = -1;
  longint      east_beats = 0;
  int          east_starts = 0;
  int          blocks_checked = 0;
  int          blocks_cut = 0;
  int          blocks_dropped = 0;
  int          data_blocks_kept = 0;
  int          train_blocks_kept = 0;
  int          blocks_refused = 0;

  function automatic void mark_all_droppable();
    foreach (expected[i]) expected[i].droppable = 1'b1;
    if (east_block != null) east_block.droppable = 1'b1;
  endfunction

  function automatic string lane_text(logic [79:0] beat);
    string text;
    text = "";
    for (int l = 0; l < BEAT_SYMBOLS; l++) begin
      text = {text, $sformatf(" (%0d,%0d)", field10(beat[20 * l +: 10]), field10(beat[20 * l + 10 +: 10]))};
    end
    return text;
  endfunction

  function automatic void east_receive(logic [79:0] data, logic first, logic last);
    east_beats++;
    progress_cycle = core_cycle;
    if (first) begin
      if (east_block != null) begin
        if (!east_block.droppable) begin
          fail($sformatf("block %0d cut after %0d beats without a reset", east_block.seq, east_position + 1));
        end
        blocks_cut++;
        east_block = null;
      end
      while (expected.size() > 0) begin
        if (!expected[0].droppable || expected[0].beats[0] === data) break;
        void'(expected.pop_front());
        blocks_dropped++;
      end
      if (expected.size() == 0) begin
        fail("out_first with no block expected");
        return;
      end
      east_block = expected.pop_front();
      east_position = 0;
      east_starts++;
    end else begin
      if (east_block == null) begin
        fail("east beat without out_first outside a block");
        return;
      end
      east_position++;
    end

    if (data !== east_block.beats[east_position]) begin
      fail($sformatf("block %0d beat %0d: got%s, expected%s", east_block.seq, east_position,
                     lane_text(data), lane_text(east_block.beats[east_position])));
    end
    if (last !== (east_position == EAST_BEATS - 1)) begin
      fail($sformatf("block %0d beat %0d: out_last %0b", east_block.seq, east_position, last));
    end
    if (east_position == EAST_BEATS - 1) begin
      blocks_checked++;
      east_block = null;
    end
  endfunction

  // Decoder on the east port

  int          dec_mode = DEC_PROMPT;
  int          dec_slow_period = 2;
  int          dec_random_percent = 50;
  int          dec_buffer = 0;
  int          dec_outstanding = 0;
  bit          dec_extra_credit = 1'b0;
  bit          dec_random_in_reset = 1'b1;
  bit          dec_beat_seen = 1'b0;
  bit          dec_take = 1'b0;
  logic [79:0] dec_data = '0;
  logic        dec_first = 1'b0;
  logic        dec_last = 1'b0;

  initial begin : decoder
    bit consume;
    wait (clocks_on);
    forever begin
      @(posedge clk_dec);
      if (!rst_dec_n) begin
        dec_buffer = 0;
        dec_outstanding = 0;
      end else begin
        // Outstanding counts beats held and credits not yet seen by the port, so the
        // port's own count is CREDITS minus it before this edge.
        if (dec_take) begin
          if (dec_outstanding >= CREDITS) fail("out_valid with no credit left");
          east_receive(dec_data, dec_first, dec_last);
          dec_buffer++;
          dec_beat_seen = 1'b1;
        end
        if (out_credit && dec_outstanding > 0) dec_outstanding--;
        if (dec_take) dec_outstanding++;
      end

      #(dec_period * 0.2);
      consume = 1'b0;
      if (rst_dec_n && dec_buffer > 0) begin
        case (dec_mode)
          DEC_PROMPT: consume = 1'b1;
          DEC_SLOW: consume = (dec_cycle % dec_slow_period) == 0;
          DEC_RANDOM: consume = $urandom_range(99, 0) < dec_random_percent;
          default: consume = 1'b0;
        endcase
      end
      if (consume) dec_buffer--;
      if (!rst_dec_n) begin
        out_credit = dec_random_in_reset ? 1'($urandom) : 1'b0;
      end else begin
        out_credit = consume || dec_extra_credit || (dec_mode == DEC_CREDIT_AHEAD && !dec_beat_seen);
        dec_extra_credit = 1'b0;
      end

      @(negedge clk_dec);
      dec_take = out_valid && rst_dec_n;
      dec_data = out_data;
      dec_first = out_first;
      dec_last = out_last;
    end
  end

  // West source

  typedef struct {
    logic [39:0] data;
    bit          first;
    bit          train;
    bit          wait_config;
    int          gap;
    int          tag;
  } west_beat_t;

  class source_block;
    longint symbol_i [SUBCARRIERS];
    longint symbol_q [SUBCARRIERS];
  endclass

  west_beat_t  west_queue [$];
  west_beat_t  west_beat;
  bit          west_offered = 1'b0;
  bit          west_take = 1'b0;
  int          west_gap = 0;
  bit          west_junk_in_reset = 1'b1;
  bit          west_train_noise = 1'b1;
  longint      west_accepted = 0;
  longint      west_stall_cycles = 0;
  longint      first_cycles [$];
  bit          first_train [$];
  int          block_beats_taken = 0;
  longint      last_accept_cycle = 0;
  longint      start_spacing [int];
  int          beats_before [int];

  real         channel_i [SUBCARRIERS];
  real         channel_q [SUBCARRIERS];
  real         common_phase = 0.0;
  real         frame_phase = 0.0;
  real         pilot_lag = 0.0;
  int          sweep_from = 0;
  int          sweep_count = 0;
  real         noise_sigma = 2.0;
  int          corner_samples = 0;
  int          source_tag = 0;
  logic [39:0] block_data [BLOCK_BEATS];
  source_block sources [int];
  longint      symbols_checked = 0;
  longint      symbol_errors = 0;

  function automatic void count_symbol_errors(ce_block_out block, int tag);
    source_block source;
    longint z_i;
    longint z_q;
    int k;
    if (!sources.exists(tag)) return;
    source = sources[tag];
    for (int j = 0; j < J; j++) begin
      for (int l = 0; l < LANES; l++) begin
        k = LANES * j + l;
        if (k % PILOT_SPACING != 0) begin
          z_i = field10(block.beats[k / BEAT_SYMBOLS][20 * (k % BEAT_SYMBOLS) +: 10]);
          z_q = field10(block.beats[k / BEAT_SYMBOLS][20 * (k % BEAT_SYMBOLS) + 10 +: 10]);
          symbols_checked++;
          if (slice(z_i) != source.symbol_i[k] || slice(z_q) != source.symbol_q[k]) symbol_errors++;
        end
      end
    end
    sources.delete(tag);
  endfunction

  function automatic void west_accept(west_beat_t beat);
    beat_result_t result;
    ce_block_out block;
    west_accepted++;
    progress_cycle = core_cycle;
    if (beat.first) begin
      first_cycles.push_back(core_cycle);
      first_train.push_back(beat.train);
      start_spacing[beat.tag] = core_cycle - last_accept_cycle;
      beats_before[beat.tag] = block_beats_taken;
      block_beats_taken = 0;
    end
    block_beats_taken++;
    last_accept_cycle = core_cycle;
    if (core_cfg_unknown && (beat.first && beat.train || block_beats_taken == BLOCK_BEATS)) begin
      fail("bench: block boundary while the core configuration is unknown");
    end
    result = model.accept_beat(beat.first, beat.train, beat.data, core_cfg, core_cycle);
    case (result)
      BLOCK_DATA: begin
        block = model.last_block;
        if (dec_drop_until < 0 || core_cycle <= dec_drop_until) block.droppable = 1'b1;
        expected.push_back(block);
        data_blocks_kept++;
        count_symbol_errors(block, beat.tag);
      end
      BLOCK_TRAIN: train_blocks_kept++;
      BLOCK_DROPPED: blocks_refused++;
      default: ;
    endcase
  endfunction

  initial begin : west_driver
    wait (clocks_on);
    forever begin
      @(posedge clk_core);
      if (west_take && rst_core_n) begin
        west_accept(west_beat);
        west_offered = 1'b0;
      end
      west_take = 1'b0;

      #(core_period * 0.2);
      if (!rst_core_n) begin
        west_queue.delete();
        west_offered = 1'b0;
        west_gap = 0;
        in_valid = west_junk_in_reset ? 1'($urandom) : 1'b0;
        in_data = {8'($urandom), 32'($urandom)};
        in_first = 1'($urandom);
        in_train = 1'($urandom);
      end else begin
        if (!west_offered && west_queue.size() > 0) begin
          west_beat = west_queue.pop_front();
          west_offered = 1'b1;
          west_gap = west_beat.gap;
        end
        if (west_offered && west_gap == 0 && !(west_beat.wait_config && (cfg_in_flight || core_cfg_unknown))) begin
          in_valid = 1'b1;
          in_data = west_beat.data;
          in_first = west_beat.first;
          in_train = west_beat.train;
        end else begin
          if (west_gap > 0) west_gap--;
          in_valid = 1'b0;
          in_data = {8'($urandom), 32'($urandom)};
          in_first = west_train_noise ? 1'($urandom) : 1'b0;
          in_train = west_train_noise ? 1'($urandom) : 1'b0;
        end
      end

      @(negedge clk_core);
      west_take = in_valid && in_ready;
      if (in_valid && !in_ready) west_stall_cycles++;
    end
  end

  // Stimulus: a channel per subcarrier, a walking common phase, noise, 64-QAM

  function automatic real uniform();
    return real'($urandom) / 4294967296.0;
  endfunction

  // Period offset of 0.05% to 0.2%, either way
  function automatic real drift();
    real size;
    size = 0.0005 + 0.0015 * uniform();
    return $urandom_range(1, 0) ? size : -size;
  endfunction

  function automatic real gaussian();
    return (uniform() + uniform() + uniform() + uniform() - 2.0) * 1.732;
  endfunction

  function automatic logic [9:0] to_sample(real value);
    return 10'(clamp(round_away(value), -512, 511));
  endfunction

  function automatic void new_channel();
    real amplitude;
    real angle;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      amplitude = 0.6 + 0.8 * uniform();
      angle = 6.283185307179586 * uniform();
      channel_i[k] = amplitude * $cos(angle);
      channel_q[k] = amplitude * $sin(angle);
    end
  endfunction

  function automatic void build_block(bit train, int tag);
    source_block source;
    real target;
    real rotation_c;
    real rotation_s;
    real pilot_rotation_c;
    real pilot_rotation_s;
    real x_i;
    real x_q;
    real h_x_i;
    real h_x_q;
    logic [9:0] sample_i;
    logic [9:0] sample_q;
    int corner;

    source = new();
    common_phase = common_phase + (uniform() - 0.5) * 0.2;

    // Each data block takes its own even step of the rotation table relative to its
    // frame's training block for R1, 0.75 of the way into the step so that the fine
    // correction is large. Its data sit one step further on than R1, so the
    // refinement moves R2 into the odd step after it, and the pilots lag the data by
    // the refinements carried so far. An odd stride visits all 128 pairs of steps
    // once, so runs with disjoint +sweep ranges cover the circle together.
    if (train) begin
      frame_phase = common_phase;
      pilot_lag = 0.0;
      pilot_rotation_c = $cos(common_phase);
      pilot_rotation_s = $sin(common_phase);
    end else begin
      target = frame_phase + TABLE_STEP * (real'(2 * (((sweep_from + sweep_count) * 53) % 128)) + 0.75);
      pilot_rotation_c = $cos(target - pilot_lag);
      pilot_rotation_s = $sin(target - pilot_lag);
      pilot_lag = pilot_lag + TABLE_STEP;
      common_phase = target + TABLE_STEP;
      sweep_count++;
    end
    rotation_c = $cos(common_phase);
    rotation_s = $sin(common_phase);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      if (train) begin
        x_i = 128.0 * model.word.train_sign_i(k);
        x_q = 128.0 * model.word.train_sign_q(k);
      end else if (k % PILOT_SPACING == 0) begin
        x_i = 160.0 * model.word.pilot_sign(k / PILOT_SPACING);
        x_q = x_i;
      end else begin
        source.symbol_i[k] = 32 * (2 * longint'($urandom_range(7, 0)) - 7);
        source.symbol_q[k] = 32 * (2 * longint'($urandom_range(7, 0)) - 7);
        x_i = source.symbol_i[k];
        x_q = source.symbol_q[k];
      end
      h_x_i = channel_i[k] * x_i - channel_q[k] * x_q;
      h_x_q = channel_i[k] * x_q + channel_q[k] * x_i;
      if (k % PILOT_SPACING == 0) begin
        sample_i = to_sample(h_x_i * pilot_rotation_c - h_x_q * pilot_rotation_s + noise_sigma * gaussian());
        sample_q = to_sample(h_x_i * pilot_rotation_s + h_x_q * pilot_rotation_c + noise_sigma * gaussian());
      end else begin
        sample_i = to_sample(h_x_i * rotation_c - h_x_q * rotation_s + noise_sigma * gaussian());
        sample_q = to_sample(h_x_i * rotation_s + h_x_q * rotation_c + noise_sigma * gaussian());
      end
      block_data[k / 2][20 * (k % 2) +: 20] = {sample_q, sample_i};
    end

    // Tiny and zero training samples reach the reciprocal's edge cases
    if (train) begin
      for (int n = 0; n < corner_samples; n++) begin
        corner = $urandom_range(SUBCARRIERS - 1, 0);
        case (n % 4)
          0: block_data[corner / 2][20 * (corner % 2) +: 20] = 20'h0;
          1: block_data[corner / 2][20 * (corner % 2) +: 20] = {10'd0, 10'd1};
          2: block_data[corner / 2][20 * (corner % 2) +: 20] = {10'h3FF, 10'd2};
          default: block_data[corner / 2][20 * (corner % 2) +: 20] = {10'h200, 10'h200};
        endcase
      end
    end else begin
      sources[tag] = source;
    end
  endfunction

  // Queues one block; beats beyond 480 carry noise, a missing marker drops in_first,
  // and beat pause_beat waits pause cycles
  function automatic void push_block(bit train, int beats = BLOCK_BEATS, bit marker = 1'b1,
                                     int gap_percent = 0, int pause_beat = -1, int pause = 0);
    west_beat_t entry;
    int tag;
    tag = source_tag++;
    build_block(train, tag);
    for (int m = 0; m < beats; m++) begin
      entry.data = (m < BLOCK_BEATS) ? block_data[m] : {8'($urandom), 32'($urandom)};
      entry.first = (m == 0) && marker;
      entry.train = (m == 0) ? train : (west_train_noise ? 1'($urandom) : 1'b0);
      entry.wait_config = (m == 0 && train) || (m == BLOCK_BEATS - 1);
      entry.gap = ($urandom_range(99, 0) < gap_percent) ? $urandom_range(4, 1) : 0;
      if (m == pause_beat) entry.gap = pause;
      entry.tag = tag;
      west_queue.push_back(entry);
    end
  endfunction

  function automatic void push_frame(int data_blocks, int gap_percent = 0);
    new_channel();
    push_block(1'b1, BLOCK_BEATS, 1'b1, gap_percent);
    for (int b = 0; b < data_blocks; b++) push_block(1'b0, BLOCK_BEATS, 1'b1, gap_percent);
  endfunction

  // APB master

  bit apb_busy = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits);
    if (apb_busy) fail("bench: overlapping APB transfers");
    apb_busy = 1'b1;
    @(posedge pclk);
    #(1.0);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = wdata;
    @(posedge pclk);
    #(1.0);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) break;
      waits++;
      if (waits > 3000) begin
        fail($sformatf("APB access to 0x%03h: pready stuck low", address));
        break;
      end
      @(posedge pclk);
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom);
    paddr = 12'($urandom);
    pwdata = $urandom;
    apb_busy = 1'b0;
    progress_cycle = core_cycle;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, $urandom, data, error, waits);
    if (error) fail($sformatf("read of 0x%03h ended with pslverr", address));
    if (waits != 0) fail($sformatf("read of 0x%03h waited %0d cycles", address, waits));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  function automatic void held_update(logic [11:0] address, logic [31:0] data);
    case (address & 12'hFFC)
      REG_CTRL: begin
        held_cfg.lms_en = data[0];
        held_cfg.refine_en = data[1];
      end
      REG_NOISE_VAR: held_cfg.noise_var = int'(data[15:0]);
      REG_STEP: held_cfg.step = int'(data[4:0]);
      REG_LEAK: held_cfg.leak = int'(data[4:0]);
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] held_value(logic [11:0] address);
    case (address & 12'hFFC)
      REG_CTRL: return {30'd0, held_cfg.refine_en, held_cfg.lms_en};
      REG_NOISE_VAR: return 32'(held_cfg.noise_var);
      REG_STEP: return 32'(held_cfg.step);
      REG_LEAK: return 32'(held_cfg.leak);
      default: return 32'd0;
    endcase
  endfunction

  task automatic write_config(input logic [11:0] address, input logic [31:0] data, output int waits);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b1, address, data, rdata, error, waits);
    if (error) fail($sformatf("write of 0x%03h ended with pslverr", address));
    held_update(address, data);
    cfg_in_flight = 1'b1;
  endtask

  task automatic write_config_quiet(input logic [11:0] address, input logic [31:0] data);
    int waits;
    write_config(address, data, waits);
  endtask

  // Waits for LOAD_BUSY low, after which the core holds the pclk copy
  task automatic confirm_config();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_CFG_STATUS, status);
      polls++;
    end while (status[0] && polls < 300);
    if (status[0]) fail("LOAD_BUSY stays high");
    core_cfg = held_cfg;
    cfg_in_flight = 1'b0;
    core_cfg_unknown = 1'b0;
  endtask

  // LOAD_BUSY low, with no claim on what the core holds
  task automatic wait_load_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_CFG_STATUS, status);
      polls++;
    end while (status[0] && polls < 300);
    if (status[0]) fail("LOAD_BUSY stays high");
  endtask

  task automatic check_config_reads();
    check_read(REG_CTRL, held_value(REG_CTRL), "CTRL");
    check_read(REG_NOISE_VAR, held_value(REG_NOISE_VAR), "NOISE_VAR");
    check_read(REG_STEP, held_value(REG_STEP), "STEP");
    check_read(REG_LEAK, held_value(REG_LEAK), "LEAK");
  endtask

  // Status after two fresh snapshots, against the model's counters
  task automatic check_status(input string where);
    logic [31:0] start;
    logic [31:0] value;
    int polls;
    apb_read(REG_STAT_SNAPSHOT, start);
    polls = 0;
    do begin
      apb_read(REG_STAT_SNAPSHOT, value);
      polls++;
    end while (16'(value[15:0] - start[15:0]) < 2 && polls < 400);
    if (16'(value[15:0] - start[15:0]) < 2) fail($sformatf("%s: STAT_SNAPSHOT does not advance", where));
    if (value[31:16] !== 16'd0) fail($sformatf("%s: STAT_SNAPSHOT upper bits 0x%04h", where, value[31:16]));

    apb_read(REG_STAT_BLOCKS, value);
    if (value !== model.stat_blocks) begin
      fail($sformatf("%s: STAT_BLOCKS %0d, expected %0d", where, value, model.stat_blocks));
    end
    apb_read(REG_STAT_TRAIN, value);
    if (value !== model.stat_train) begin
      fail($sformatf("%s: STAT_TRAIN %0d, expected %0d", where, value, model.stat_train));
    end
    apb_read(REG_STAT_ERRORS, value);
    if (value !== model.stat_errors()) begin
      fail($sformatf("%s: STAT_ERRORS 0x%08h, expected 0x%08h", where, value, model.stat_errors()));
    end
    apb_read(REG_STAT_PHASE, value);
    if (value !== {16'd0, 16'(model.phase)}) begin
      fail($sformatf("%s: STAT_PHASE 0x%08h, expected 0x%04h", where, value, model.phase));
    end
  endtask

  // Resets

  function automatic bit near_edge(realtime last, real half_period);
    realtime since;
    since = $realtime - last;
    return since < 0.03 || since > half_period - 0.03;
  endfunction

  task automatic clear_of_edges();
    for (int n = 0; n < 20; n++) begin
      if (!near_edge(core_edge_time, core_period / 2.0) && !near_edge(dec_edge_time, dec_period / 2.0)
          && !near_edge(apb_edge_time, apb_period / 2.0)) break;
      #(0.037);
    end
  endtask

  // A reset synchronizer whose first stage resolves late at the release holds its domain
  // one more cycle, which is the same at every flop as the pin rising a cycle later. The
  // reset runs pick this for each pulse from the seed.
  bit late_release = 1'b0;

  function automatic int late_cycles();
    return late_release ? int'($urandom_range(1, 0)) : 0;
  endfunction

  task automatic core_reset_pulse(input int cycles);
    clear_of_edges();
    rst_core_n = 1'b0;
    exchange_open_at_reset = cfg_in_flight;
    model.core_reset();
    mark_all_droppable();
    core_reload_pending = 1'b1;
    repeat (cycles + late_cycles()) @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
  endtask

  task automatic dec_reset_pulse(input int cycles);
    clear_of_edges();
    rst_dec_n = 1'b0;
    dec_drop_until = -1;
    mark_all_droppable();
    if (east_block != null) begin
      blocks_cut++;
      east_block = null;
    end
    repeat (cycles + late_cycles()) @(posedge clk_dec);
    #(dec_period * 0.3);
    rst_dec_n = 1'b1;
    // A block taken at the west port up to here can reach pass 2 before the FIFO
    // write port reopens, so it may be dropped; later ones must arrive whole.
    dec_drop_until = core_cycle + 20;
  endtask

  task automatic apb_reset_pulse(input int cycles);
    clear_of_edges();
    presetn = 1'b0;
    if (cfg_in_flight) core_cfg_unknown = 1'b1;
    held_cfg = default_config();
    repeat (cycles + late_cycles()) @(posedge pclk);
    #(3.0);
    presetn = 1'b1;
  endtask

  // Places the caller at a random point of a clk_core cycle
  task automatic core_random_point();
    @(posedge clk_core);
    #(core_period * (0.05 + 0.9 * uniform()));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_dec(input int cycles);
    repeat (cycles) @(posedge clk_dec);
  endtask

  task automatic wait_in_ready(input int limit);
    int count;
    count = 0;
    while (!(rst_core_n && in_ready) && count < limit) begin
      @(negedge clk_core);
      count++;
    end
    if (count >= limit) fail("in_ready does not rise after reset");
  endtask

  task automatic wait_west_idle();
    while (west_queue.size() > 0 || west_offered) @(posedge clk_core);
  endtask

  function automatic bit east_pending();
    if (east_block != null) begin
      if (!east_block.droppable) return 1'b1;
    end
    foreach (expected[i]) if (!expected[i].droppable) return 1'b1;
    return 1'b0;
  endfunction

  // West empty, every block that must arrive has arrived, slots finished
  task automatic drain(input int limit = 40000, input int tail = 700);
    int count;
    wait_west_idle();
    count = 0;
    while (east_pending() && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    if (east_pending()) fail($sformatf("%0d blocks still expected at the east port", expected.size()));
    wait_core(tail);
  endtask

  // Until count block starts have been taken since power-up
  task automatic wait_first_beats(input int count);
    while (first_cycles.size() < count) @(posedge clk_core);
  endtask

  task automatic wait_dec_buffer_full(input int limit, input string where);
    int count;
    count = 0;
    while (dec_buffer < CREDITS && count < limit) begin
      @(posedge clk_dec);
      count++;
    end
    if (dec_buffer != CREDITS) begin
      fail($sformatf("%s: decoder holds %0d beats with %0d credits out, so credits were lost",
                     where, dec_buffer, dec_outstanding));
    end
  endtask

  // Start state: resets high, every other input random. Each reset falls before the clocks
  // start, so the synchronizers take the asynchronous assertion from their power-up state.
  task automatic power_up(input int core_length, input int dec_length, input int apb_length);
    real core_fall;
    real dec_fall;
    real apb_fall;
    in_valid = 1'($urandom);
    in_data = {8'($urandom), 32'($urandom)};
    in_first = 1'($urandom);
    in_train = 1'($urandom);
    out_credit = 1'($urandom);
    psel = 1'($urandom);
    penable = 1'($urandom);
    pwrite = 1'($urandom);
    paddr = 12'($urandom);
    pwdata = $urandom;
    scan_en = 1'b0;
    scan_in = 10'($urandom);
    core_fall = 0.1 + 0.4 * uniform();
    dec_fall = 0.1 + 0.4 * uniform();
    apb_fall = 0.1 + 0.4 * uniform();
    fork
      #(core_fall) rst_core_n = 1'b0;
      #(dec_fall) rst_dec_n = 1'b0;
      #(apb_fall) presetn = 1'b0;
    join
    #(0.1);
    clocks_on = 1'b1;
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n = 1'b1;
      end
      begin
        repeat (dec_length) @(posedge clk_dec);
        #(dec_period * 0.3);
        dec_random_in_reset = 1'b0;
        rst_dec_n = 1'b1;
      end
      begin
        repeat (apb_length - 1) @(posedge pclk);
        #(1.0);
        psel = 1'b0;
        penable = 1'b0;
        @(posedge pclk);
        #(3.0);
        presetn = 1'b1;
      end
    join
    powered_up = 1'b1;
    dec_drop_until = 0;
    wait_in_ready(2000);
    confirm_config();
  endtask

  // Runs

  task automatic run_workload();
    real mean;
    longint spacing;
    longint spacing_min;
    longint spacing_max;
    int frames [$];
    dec_mode = DEC_PROMPT;
    west_train_noise = 1'b0;
    for (int f = 0; f < 4; f++) push_frame(15);
    drain();

    foreach (first_train[i]) if (first_train[i]) frames.push_back(i);
    if (frames.size() < 4) begin
      fail("workload: fewer than four frames started");
    end else begin
      mean = real'(first_cycles[frames[3]] - first_cycles[frames[1]]) / real'(frames[3] - frames[1]);
      $display("frames 2 and 3: %0d blocks in %0d core cycles", frames[3] - frames[1],
               first_cycles[frames[3]] - first_cycles[frames[1]]);
      $display("FIGURE block_cycles %0.2f", mean);

      // From the fourth data block of a frame on, each block waits for a whole slot
      spacing_min = 1000000;
      spacing_max = 0;
      for (int f = 0; f < 3; f++) begin
        for (int i = frames[f] + 4; i < frames[f + 1]; i++) begin
          spacing = first_cycles[i] - first_cycles[i - 1];
          if (spacing < spacing_min) spacing_min = spacing;
          if (spacing > spacing_max) spacing_max = spacing;
          if (spacing < BLOCK_CYCLES) fail($sformatf("workload: block %0d taken %0d cycles after the one before", i, spacing));
        end
      end
      $display("data block spacing in frames 1 to 3: %0d to %0d cycles", spacing_min, spacing_max);
    end
    check_status("workload");
  endtask

  task automatic run_framing();
    dec_mode = DEC_PROMPT;
    corner_samples = 0;

    // Data before any training block
    push_block(1'b0);
    push_block(1'b0, BLOCK_BEATS, 1'b1, 5);
    new_channel();
    push_block(1'b1);
    push_block(1'b0);
    push_block(1'b0, BLOCK_BEATS, 1'b1, 5);

    // Short, long, missing marker
    push_block(1'b0, 200);
    push_block(1'b0);
    push_block(1'b0, BLOCK_BEATS + 10);
    push_block(1'b0);
    push_block(1'b0, BLOCK_BEATS, 1'b0);
    push_block(1'b0);

    // Cut training block, then data dropped until a complete one
    push_block(1'b1, 300);
    push_block(1'b0);
    push_block(1'b0);
    new_channel();
    push_block(1'b1, BLOCK_BEATS, 1'b1, 5);
    push_block(1'b0);

    // Cut after the last pilot, once the pilot update has been made; the tracker
    // puts its phase back and the next blocks see no trace of the cut one
    push_block(1'b0);
    push_block(1'b0, BLOCK_BEATS - 4, 1'b1, 0, BLOCK_BEATS - 6, 60);
    push_block(1'b0);
    push_block(1'b0, BLOCK_BEATS - 2, 1'b1, 0, BLOCK_BEATS - 3, 40);
    push_block(1'b0);

    // Edges: 479 beats, 481 beats, training cut by training
    push_block(1'b0, BLOCK_BEATS - 1);
    push_block(1'b0, BLOCK_BEATS + 1);
    push_block(1'b1, 100);
    new_channel();
    push_block(1'b1);
    push_block(1'b0);
    push_block(1'b0, BLOCK_BEATS, 1'b1, 10);
    drain();

    if (model.err_short != 6 || model.err_long != 3 || model.err_notrain != 4) begin
      fail($sformatf("bench: framing model counts %0d %0d %0d", model.err_short, model.err_long, model.err_notrain));
    end
    if (model.stat_blocks != 13 || model.stat_train != 3) fail("bench: framing model block counts");
    check_status("framing");
  endtask

  task automatic run_backpressure();
    longint stalls;
    int count;
    write_config_quiet(REG_STEP, 32'd11);
    confirm_config();

    // Slow decoder: pass 2 waits for FIFO room
    dec_mode = DEC_SLOW;
    dec_slow_period = 2;
    push_frame(5, 3);
    wait_west_idle();

    // A slot whose pass 2 waits for room past the arrival of the next block's R1,
    // which is held until pass 2 starts. While pass 2 is paced by a full FIFO the
    // decoder stops taking beats near the end of a block, one beat later in each
    // block, so that one stop falls just after the slot's last issue.
    drain();
    push_frame(10);
    push_frame(10);
    for (int stop = 100; stop < 118; stop++) begin
      count = east_starts;
      while (east_starts == count) @(posedge clk_dec);
      while (east_block != null && east_position < stop) @(posedge clk_dec);
      dec_mode = DEC_STALL;
      wait_dec(900);
      dec_mode = DEC_SLOW;
    end
    wait_west_idle();

    // Credit starvation: FIFO full, pass 2 and the west port stop
    dec_mode = DEC_STALL;
    stalls = west_stall_cycles;
    push_frame(4);
    wait_dec(4000);
    wait_dec_buffer_full(10, "starvation");
    if (west_stall_cycles - stalls < 500) fail("starvation: the west port never waited");
    if (west_queue.size() == 0) fail("starvation: the west port took every block");

    // Random and slow draining
    dec_mode = DEC_RANDOM;
    dec_random_percent = 40;
    wait_dec(3000);
    dec_mode = DEC_SLOW;
    dec_slow_period = 3;
    wait_west_idle();
    push_block(1'b0, BLOCK_BEATS, 1'b1, 20);
    push_block(1'b0);
    wait_dec(2000);
    dec_mode = DEC_PROMPT;
    drain();
    check_status("backpressure");
  endtask

  // Writes land while a block is filling and its predecessor's slot has started, so they
  // reach the slot of the filling block. Its last beat waits for the load.
  task automatic config_at_block(input int block, input logic [11:0] first_address, input logic [31:0] first_data,
                                 input logic [11:0] second_address, input logic [31:0] second_data);
    int waits;
    wait_first_beats(block + 1);
    while (block_beats_taken >= BLOCK_BEATS || core_cycle - first_cycles[$] < 60) @(posedge clk_core);
    write_config(first_address, first_data, waits);
    if (second_address != first_address) begin
      write_config(second_address, second_data, waits);
      if (waits == 0) fail("second configuration write did not wait for the exchange");
    end
    confirm_config();
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    int waits;
    logic [11:0] address;
    logic [11:0] unmapped [$];

    // Reset values
    check_read(REG_ID, ID_VALUE, "ID");
    check_read(REG_CTRL, 32'h3, "CTRL");
    check_read(REG_NOISE_VAR, 32'h100, "NOISE_VAR");
    check_read(REG_STEP, 32'hC, "STEP");
    check_read(REG_LEAK, 32'h0, "LEAK");
    check_read(REG_CFG_STATUS, 32'h0, "CFG_STATUS");
    check_read(REG_STAT_BLOCKS, 32'h0, "STAT_BLOCKS");
    check_read(REG_STAT_TRAIN, 32'h0, "STAT_TRAIN");
    check_read(REG_STAT_ERRORS, 32'h0, "STAT_ERRORS");
    check_read(REG_STAT_PHASE, 32'h0, "STAT_PHASE");

    // Byte offsets within a word
    check_read(12'h001, ID_VALUE, "ID at 0x001");
    check_read(REG_CTRL | 12'h2, 32'h3, "CTRL at 0x006");
    check_read(REG_STEP | 12'h3, 32'hC, "STEP at 0x00F");

    // Every configuration register, with bits outside its field
    for (int n = 0; n < 3; n++) begin
      write_config(REG_CTRL | 12'(n), $urandom, waits);
      confirm_config();
      write_config(REG_NOISE_VAR, $urandom, waits);
      confirm_config();
      write_config(REG_STEP, $urandom, waits);
      confirm_config();
      write_config(REG_LEAK | 12'(3 - n), $urandom, waits);
      confirm_config();
      check_config_reads();
    end

    // A write while an exchange is outstanding waits, LOAD_BUSY shows it
    write_config(REG_STEP, 32'd13, waits);
    apb_read(REG_CFG_STATUS, data);
    if (!data[0]) fail("LOAD_BUSY low right after a configuration write");
    write_config(REG_LEAK, 32'd2, waits);
    write_config(REG_CTRL, 32'd3, waits);
    if (waits == 0) fail("back-to-back configuration write did not wait");
    confirm_config();
    check_config_reads();

    // Read-only and unmapped addresses
    apb_transfer(1'b1, REG_ID, $urandom, data, error, waits);
    if (!error) fail("write to ID without pslverr");
    apb_transfer(1'b1, REG_STAT_BLOCKS, $urandom, data, error, waits);
    if (!error) fail("write to STAT_BLOCKS without pslverr");
    apb_transfer(1'b1, REG_CFG_STATUS, 32'hFFFF_FFFF, data, error, waits);
    if (!error) fail("write to CFG_STATUS without pslverr");
    apb_transfer(1'b1, REG_STAT_SNAPSHOT, $urandom, data, error, waits);
    if (!error) fail("write to STAT_SNAPSHOT without pslverr");
    check_read(REG_ID, ID_VALUE, "ID after a write");
    check_read(REG_STAT_BLOCKS, 32'h0, "STAT_BLOCKS after a write");

    unmapped.push_back(12'h018);
    unmapped.push_back(12'h01C);
    unmapped.push_back(12'h034);
    unmapped.push_back(12'h03A);
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h800);
    unmapped.push_back(12'hFFC);
    for (int n = 0; n < 4; n++) begin
      address = 12'($urandom_range(4095, 13 * 4));
      unmapped.push_back(address);
    end
    foreach (unmapped[i]) begin
      apb_transfer(1'b0, unmapped[i], $urandom, data, error, waits);
      if (!error || data !== 32'h0) fail($sformatf("read of unmapped 0x%03h: 0x%08h pslverr %0b", unmapped[i], data, error));
      if (waits != 0) fail("unmapped read waited");
      apb_transfer(1'b1, unmapped[i], $urandom, data, error, waits);
      if (!error) fail($sformatf("write to unmapped 0x%03h without pslverr", unmapped[i]));
    end
    check_config_reads();
    check_read(REG_CFG_STATUS, 32'h0, "CFG_STATUS after unmapped writes");

    // Noise variance just before the first training block
    write_config_quiet(REG_STEP, 32'd12);
    write_config_quiet(REG_LEAK, 32'd0);
    write_config_quiet(REG_CTRL, 32'd3);
    write_config_quiet(REG_NOISE_VAR, 32'h0040);
    confirm_config();
    dec_mode = DEC_PROMPT;
    push_frame(8);
    new_channel();
    corner_samples = 12;
    push_block(1'b1);
    for (int b = 0; b < 3; b++) push_block(1'b0);
    corner_samples = 0;
    new_channel();
    push_block(1'b1);
    for (int b = 0; b < 2; b++) push_block(1'b0);

    // Updates in mid-traffic, at block starts counted from power-up
    config_at_block(2, REG_STEP, 32'd10, REG_LEAK, 32'd3);
    config_at_block(3, REG_CTRL, 32'd2, REG_CTRL, 32'd2);
    check_read(REG_CTRL, 32'd2, "CTRL in traffic");
    config_at_block(4, REG_CTRL, 32'd1, REG_CTRL, 32'd1);
    config_at_block(5, REG_CTRL, 32'd0, REG_STEP, 32'd9);
    config_at_block(6, REG_CTRL, 32'd3, REG_LEAK, 32'd1);
    config_at_block(7, REG_NOISE_VAR, 32'd0, REG_STEP, 32'd14);
    config_at_block(8, REG_LEAK, 32'd0, REG_LEAK, 32'd0);

    // NOISE_VAR loaded while training block 9 arrives. The block keeps the value of its first
    // beat, so a load that reached the later beats would change every weight after it.
    config_at_block(9, REG_NOISE_VAR, 32'h3000, REG_NOISE_VAR, 32'h3000);

    // Status snapshots while blocks flow
    for (int n = 0; n < 6; n++) begin
      apb_read(REG_STAT_BLOCKS, value);
      if (value > model.stat_blocks) fail($sformatf("STAT_BLOCKS %0d ahead of the blocks sent", value));
      apb_read(REG_STAT_SNAPSHOT, data);
      wait_core(200);
    end

    config_at_block(11, REG_NOISE_VAR, 32'hFFFF, REG_STEP, 32'd11);
    config_at_block(14, REG_CTRL, 32'd3, REG_LEAK, 32'd5);
    drain();
    check_status("apb");

    // Tiny training samples with no noise variance give weights at full scale,
    // and a step shift of 1 drives their updates into saturation both ways
    write_config_quiet(REG_NOISE_VAR, 32'd0);
    write_config_quiet(REG_STEP, 32'd1);
    write_config_quiet(REG_LEAK, 32'd0);
    write_config_quiet(REG_CTRL, 32'd3);
    confirm_config();
    new_channel();
    corner_samples = 40;
    push_block(1'b1);
    corner_samples = 0;
    for (int b = 0; b < 3; b++) push_block(1'b0);
    drain();
    check_status("apb saturation");

    // Back to the defaults, a fresh training block recovers
    write_config_quiet(REG_NOISE_VAR, 32'h100);
    write_config_quiet(REG_STEP, 32'd12);
    confirm_config();
    push_frame(15);
    push_frame(15);
    drain();
    check_status("apb recovery");
  endtask

  // rst_core_n alone, in traffic and idle, with credits returned during it
  task automatic run_reset_core();
    int waits;
    int count;
    dec_mode = DEC_SLOW;
    dec_slow_period = 3;

    // One write, then a reset with the FIFO partly full; the decoder returns credits during it
    write_config(REG_NOISE_VAR, 32'h0200, waits);
    confirm_config();
    push_frame(5);
    while (blocks_checked < 1 || east_block == null) @(posedge clk_dec);
    wait_dec(60);
    core_random_point();
    core_reset_pulse(60);
    new_channel();
    push_block(1'b1);
    push_block(1'b0);
    push_block(1'b0);
    wait_west_idle();

    // Probe the credit count: the decoder must fill up
    dec_mode = DEC_STALL;
    wait_dec(2500);
    wait_dec_buffer_full(10, "after rst_core_n");
    dec_mode = DEC_PROMPT;
    drain();
    check_status("rst_core_n in traffic");

    // Two writes, then a reset with the FIFO empty; training sent at once
    write_config(REG_NOISE_VAR, 32'h0031, waits);
    write_config(REG_STEP, 32'd9, waits);
    confirm_config();
    core_random_point();
    core_reset_pulse(CORE_RESET_MIN);
    push_frame(2);
    drain();
    check_status("rst_core_n idle");

    // presetn held across the core reset: in_ready waits for it, defaults load
    clear_of_edges();
    presetn = 1'b0;
    held_cfg = default_config();
    wait_core(5);
    core_reset_pulse(CORE_RESET_MIN);
    wait_core(300);
    if (in_ready) fail("in_ready high with the APB side in reset");
    #(3.3);
    presetn = 1'b1;
    push_frame(2);
    drain();
    check_status("rst_core_n with presetn");

    // Reset while a training block arrives, an APB write in the first cycle after
    write_config(REG_LEAK, 32'd4, waits);
    confirm_config();
    count = first_cycles.size();
    push_frame(1);
    wait_first_beats(count + 1);
    while (block_beats_taken < 250) @(posedge clk_core);
    core_random_point();
    core_reset_pulse(20);
    write_config(REG_NOISE_VAR, 32'h0123, waits);
    confirm_config();

    // Data blocks after a core reset are dropped until training
    count = first_cycles.size();
    push_block(1'b0);
    push_frame(3);
    wait_first_beats(count + 4);
    wait_core(100);
    core_random_point();
    core_reset_pulse(CORE_RESET_MIN);
    push_frame(2);
    drain();
    check_status("rst_core_n in pass 1");
  endtask

  // rst_dec_n alone
  task automatic run_reset_dec();
    int count;
    write_config_quiet(REG_NOISE_VAR, 32'h0180);
    confirm_config();
    dec_mode = DEC_SLOW;
    dec_slow_period = 2;
    push_frame(8);

    // FIFO partly full, extra credit in the first cycle after
    while (blocks_checked < 1 || east_block == null || east_position < 60) @(posedge clk_dec);
    @(posedge clk_dec);
    #(dec_period * uniform());
    dec_reset_pulse(DEC_RESET_MIN);
    dec_extra_credit = 1'b1;
    dec_mode = DEC_STALL;
    wait_dec(1500);
    wait_dec_buffer_full(10, "after rst_dec_n");
    dec_mode = DEC_PROMPT;

    // A long one: blocks in pass 2 are dropped and the weights still move
    count = blocks_checked;
    while (blocks_checked < count + 2) @(posedge clk_dec);
    wait_dec(100);
    #(dec_period * (0.1 + 0.8 * uniform()));
    dec_reset_pulse(900);
    dec_mode = DEC_RANDOM;
    dec_random_percent = 80;
    drain();

    // FIFO empty
    dec_mode = DEC_PROMPT;
    @(posedge clk_dec);
    #(dec_period * uniform());
    dec_reset_pulse(DEC_RESET_MIN);
    dec_extra_credit = 1'b1;
    push_frame(2);
    drain();
    check_status("rst_dec_n");
  endtask

  // presetn alone: the core keeps its configuration
  task automatic run_reset_apb();
    logic [31:0] data;
    bit error;
    int waits;
    write_config_quiet(REG_NOISE_VAR, 32'h0077);
    write_config_quiet(REG_STEP, 32'd11);
    write_config_quiet(REG_LEAK, 32'd2);
    write_config_quiet(REG_CTRL, 32'd1);
    confirm_config();
    dec_mode = DEC_PROMPT;
    push_frame(5);
    wait_first_beats(3);
    wait_core(100);
    apb_reset_pulse(APB_RESET_MIN);

    // A read in the first cycle after, then the defaults
    check_read(REG_ID, ID_VALUE, "ID right after presetn");
    check_config_reads();
    check_read(REG_CFG_STATUS, 32'h0, "CFG_STATUS after presetn");

    // Training after presetn uses the core's own NOISE_VAR
    push_frame(2);
    drain();
    check_status("presetn in traffic");

    // A write in the first cycle after, and a read that starts inside the reset
    apb_reset_pulse(APB_RESET_MIN);
    write_config(REG_STEP, 32'd10, waits);
    confirm_config();
    fork
      begin
        clear_of_edges();
        presetn = 1'b0;
        held_cfg = default_config();
        wait_dec(3);
        repeat (APB_RESET_MIN + 3) @(posedge pclk);
        #(3.0);
        presetn = 1'b1;
      end
      begin
        wait_dec(1);
        apb_transfer(1'b0, REG_ID, 32'h0, data, error, waits);
        if (data !== ID_VALUE || error) fail("read across presetn");
      end
    join
    check_config_reads();

    // A read set up in the last cycle of presetn meets the release in its access phase
    clear_of_edges();
    fork
      begin
        presetn = 1'b0;
        held_cfg = default_config();
        repeat (APB_RESET_MIN) @(posedge pclk);
        #(3.0);
        presetn = 1'b1;
      end
      begin
        repeat (APB_RESET_MIN - 1) @(posedge pclk);
        #(0.5);
        apb_transfer(1'b0, REG_CTRL, 32'h0, data, error, waits);
        if (data !== 32'h3 || error) fail($sformatf("read set up in the last cycle of presetn: 0x%08h pslverr %0b", data, error));
      end
    join

    write_config(REG_LEAK, 32'd3, waits);
    confirm_config();
    push_frame(2);
    drain();
    check_status("presetn idle");
  endtask

  // Minimum lengths, all three together in traffic
  task automatic run_reset_min();
    dec_mode = DEC_SLOW;
    dec_slow_period = 2;
    write_config_quiet(REG_NOISE_VAR, 32'h0090);
    confirm_config();
    push_frame(4);
    while (blocks_checked < 1 || east_block == null || east_position < 30) @(posedge clk_dec);
    #(apb_period * uniform());
    fork
      core_reset_pulse(CORE_RESET_MIN);
      dec_reset_pulse(DEC_RESET_MIN);
      apb_reset_pulse(APB_RESET_MIN);
    join
    dec_extra_credit = 1'b1;
    push_frame(3);
    dec_mode = DEC_STALL;
    wait_dec(2500);
    wait_dec_buffer_full(10, "after all resets");
    dec_mode = DEC_PROMPT;
    drain();
    check_config_reads();
    check_status("all resets");

    // Each alone at its minimum length, idle
    core_random_point();
    core_reset_pulse(CORE_RESET_MIN);
    #(dec_period * 3.3 * uniform());
    dec_reset_pulse(DEC_RESET_MIN);
    #(apb_period * 1.7 * uniform());
    apb_reset_pulse(APB_RESET_MIN);
    wait_in_ready(3000);
    push_frame(2);
    drain();
    check_status("minimum resets");
  endtask

  // Reset assertion swept across a configuration exchange and across FIFO pointer traffic
  task automatic run_reset_sweep();
    int waits;
    int offset;
    int count;
    logic [31:0] value;

    // rst_core_n, a core cycle further into the exchange each time
    for (offset = seed % 2; offset < 60; offset += 2) begin
      write_config(REG_STEP, 32'(8 + offset % 7), waits);
      wait_core(offset);
      #(core_period * uniform());
      core_reset_pulse(CORE_RESET_MIN);
      wait_in_ready(3000);
      if (offset % 20 < 2) begin
        push_frame(1);
        drain();
      end
    end
    confirm_config();
    check_config_reads();

    // presetn, a pclk cycle further each time; the exchange may or may not land
    for (offset = 0; offset < 8; offset++) begin
      write_config(REG_LEAK, 32'(1 + offset % 3), waits);
      repeat (offset) @(posedge pclk);
      #(apb_period * uniform());
      apb_reset_pulse(APB_RESET_MIN);
      wait_load_idle();
      check_config_reads();
      write_config(REG_NOISE_VAR, 32'(64 + offset), waits);
      confirm_config();
      if (offset % 4 == 3) begin
        push_frame(1);
        drain();
      end
    end

    // rst_dec_n at a dec cycle further into a block's output each time
    dec_mode = DEC_PROMPT;
    push_frame(12);
    for (int n = 0; n < 10; n++) begin
      count = east_starts;
      while (east_starts == count) @(posedge clk_dec);
      wait_dec((seed * 7 + n * 5) % 24);
      #(dec_period * uniform());
      dec_reset_pulse(DEC_RESET_MIN);
    end
    drain();

    // rst_core_n at a core cycle further into a block's output each time
    for (int n = 0; n < 5; n++) begin
      count = east_starts;
      push_frame(2);
      while (east_starts == count) @(posedge clk_dec);
      wait_core((seed * 11 + n * 13) % 48);
      #(core_period * uniform());
      core_reset_pulse(CORE_RESET_MIN);
    end
    push_frame(2);
    drain();
    check_status("sweep");
  endtask

  // Cuts at the port

  // The block with this tag must have started right after a block of the given length, with
  // the given number of idle cycles between the two
  function automatic void check_cut(input int tag, input int beats, input int gap, input string where);
    if (!start_spacing.exists(tag)) begin
      fail($sformatf("bench: %s: block %0d never started", where, tag));
    end else if (beats_before[tag] != beats || start_spacing[tag] != gap + 1) begin
      fail($sformatf("bench: %s: block %0d started %0d cycles after a block of %0d beats, not %0d after %0d",
                     where, tag, start_spacing[tag], beats_before[tag], gap + 1, beats));
    end
  endfunction

  // Training block, complete data block, then a data block cut after the given number of
  // beats by a data or a training block, with gap idle cycles before the cutting beat, and
  // two complete data blocks. Each case starts from a core reset, so a fault in one case
  // leaves the others to be judged on their own.
  task automatic run_cut_pilot();
    int beats [4] = '{BLOCK_BEATS - 8, BLOCK_BEATS - 7, BLOCK_BEATS - 6, BLOCK_BEATS - 7};
    int gaps [4] = '{0, 0, 0, 1};
    bit train;
    int tag;
    dec_mode = DEC_PROMPT;
    corner_samples = 0;
    for (int n = 0; n < 8; n++) begin
      train = n >= 4;
      drain(40000, 20);
      core_reset_pulse(CORE_RESET_MIN);
      new_channel();
      push_block(1'b1);
      push_block(1'b0);
      push_block(1'b0, beats[n % 4]);
      tag = source_tag;
      if (train) new_channel();
      push_block(train, BLOCK_BEATS, 1'b1, 0, 0, gaps[n % 4]);
      for (int b = 0; b < 2; b++) push_block(1'b0);
      wait_west_idle();
      check_cut(tag, beats[n % 4], gaps[n % 4], train ? "training block cutting a data block" : "data block cutting a data block");
    end
    drain();
    check_status("cut_pilot");
  endtask

  // Cuts that meet an R1 on its way to rotation register 0. Each case starts with the slots
  // idle, so that a complete block's R1 follows its last pilot without waiting. First a
  // complete block, at once a block cut after 1 to 40 beats, then a complete one. Then a
  // complete block, one cut after 474 to 477 beats whose cutting first beat comes 8 to 18
  // cycles after its last pilot, so that the cut meets the R1 load in every cycle around it,
  // and the complete cutting block.
  task automatic run_cut_r1();
    int cut_beats [$];
    int cut_gaps [$];
    int tag_cut;
    int tag_next;
    dec_mode = DEC_PROMPT;
    corner_samples = 0;
    for (int beats = 1; beats <= 40; beats++) begin
      cut_beats.push_back(beats);
      cut_gaps.push_back(0);
    end
    for (int beats = BLOCK_BEATS - 6; beats <= BLOCK_BEATS - 3; beats++) begin
      for (int offset = 8; offset <= 18; offset++) begin
        cut_beats.push_back(beats);
        cut_gaps.push_back(offset - (beats - (BLOCK_BEATS - 8)));
      end
    end

    foreach (cut_beats[n]) begin
      if (n % 40 == 0) begin
        new_channel();
        push_block(1'b1);
      end
      drain(40000, 20);
      push_block(1'b0);
      tag_cut = source_tag;
      push_block(1'b0, cut_beats[n]);
      tag_next = source_tag;
      push_block(1'b0, BLOCK_BEATS, 1'b1, 0, 0, cut_gaps[n]);
      wait_west_idle();
      check_cut(tag_cut, BLOCK_BEATS, 0, "complete block before a cut one");
      check_cut(tag_next, cut_beats[n], cut_gaps[n], "block cutting another");
    end
    drain();
    check_status("cut_r1");
  endtask

  // East credits

  // From a count of 16, after rst_dec_n and then after the decoder has given every credit
  // back, the decoder returns a credit in every cycle until the first beat is on out_valid,
  // that cycle included, and none after. Each of those credits is ignored, so exactly 16
  // beats go out.
  task automatic run_credit_full();
    longint start;
    string where;
    dec_mode = DEC_PROMPT;
    drain();
    for (int round = 0; round < 2; round++) begin
      where = round == 0 ? "credits after rst_dec_n" : "credits after the count refilled";
      if (round == 0) begin
        @(posedge clk_dec);
        #(dec_period * uniform());
        dec_reset_pulse(DEC_RESET_MIN);
      end
      wait_dec(20);
      if (dec_buffer != 0 || dec_outstanding != 0) fail($sformatf("bench: %s: decoder not idle", where));
      start = east_beats;
      dec_beat_seen = 1'b0;
      dec_mode = DEC_CREDIT_AHEAD;
      push_frame(1);
      while (east_beats == start) @(posedge clk_dec);
      wait_dec(1000);
      if (east_beats - start != CREDITS) begin
        fail($sformatf("%s: %0d beats sent on the %0d credits of a full count", where, east_beats - start, CREDITS));
      end
      dec_mode = DEC_PROMPT;
      drain();
    end
    check_status("credit_full");
  endtask

  // Main sequence

  // +test takes one name or several joined by commas, run in turn after one power-up
  function automatic void split_tests(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    split_tests(test_name);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    if (!$value$plusargs("sweep=%d", sweep_from)) sweep_from = 0;
    void'($urandom(seed));

    // In the reset runs clk_dec and pclk run slightly off their nominal periods, so their phase
    // against clk_core drifts through a whole cycle every one or two microseconds. At the nominal
    // periods, near 3:2 and 45:4 of clk_core, the phase hardly moves in a run, and a crossing
    // that one receiving edge just misses would be missed the same way every time.
    if (test_name.substr(0, 4) == "reset") begin
      late_release = 1'b1;
      dec_period = DEC_NOMINAL * (1.0 + drift());
      apb_period = APB_NOMINAL * (1.0 + drift());
    end
    core_phase = core_period * uniform();
    dec_phase = dec_period * uniform();
    apb_phase = apb_period * uniform();
    model = new();
    held_cfg = default_config();
    core_cfg = default_config();
    $display("test %s seed %0d clk_core %0.4f ns clk_dec %0.5f ns pclk %0.4f ns", test_name, seed, core_period,
             dec_period, apb_period);

    foreach (tests[n]) begin
      case (tests[n])
        "workload": begin
          time_limit_ns = $realtime + 60000.0;
          if (!powered_up) power_up(40, 30, 6);
          run_workload();
        end
        "framing": begin
          time_limit_ns = $realtime + 40000.0;
          if (!powered_up) power_up(20, 20, 5);
          run_framing();
        end
        "backpressure": begin
          time_limit_ns = $realtime + 60000.0;
          if (!powered_up) power_up(12, 12, 4);
          run_backpressure();
        end
        "apb": begin
          time_limit_ns = $realtime + 60000.0;
          if (!powered_up) power_up(30, 10, 8);
          run_apb();
        end
        "reset_core": begin
          time_limit_ns = $realtime + 60000.0;
          if (!powered_up) power_up(16, 16, 4);
          run_reset_core();
        end
        "reset_dec": begin
          time_limit_ns = $realtime + 60000.0;
          if (!powered_up) power_up(10, 40, 5);
          run_reset_dec();
        end
        "reset_apb": begin
          time_limit_ns = $realtime + 60000.0;
          if (!powered_up) power_up(9, 9, 12);
          run_reset_apb();
        end
        "reset_min": begin
          time_limit_ns = $realtime + 60000.0;
          if (!powered_up) power_up(CORE_RESET_MIN, DEC_RESET_MIN, APB_RESET_MIN);
          run_reset_min();
        end
        "reset_sweep": begin
          time_limit_ns = $realtime + 100000.0;
          if (!powered_up) power_up(CORE_RESET_MIN, DEC_RESET_MIN, APB_RESET_MIN);
          run_reset_sweep();
        end
        "cut_pilot": begin
          time_limit_ns = $realtime + 60000.0;
          if (!powered_up) power_up(20, 20, 5);
          run_cut_pilot();
        end
        "cut_r1": begin
          time_limit_ns = $realtime + 300000.0;
          if (!powered_up) power_up(20, 20, 5);
          run_cut_r1();
        end
        "credit_full": begin
          time_limit_ns = $realtime + 40000.0;
          if (!powered_up) power_up(12, 12, 4);
          run_credit_full();
        end
        default: fail($sformatf("unknown test %s", tests[n]));
      endcase
    end

    finish_run();
  end

endmodule
