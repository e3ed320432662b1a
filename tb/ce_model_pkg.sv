// Bit-true transaction model of the Kittery-CE slice
package ce_model_pkg;

`ifdef CE_LANES
  localparam int LANES = `CE_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int SUBCARRIERS = 960;
  localparam int J = SUBCARRIERS / LANES;
  localparam int JLAST = J - 9;
  localparam int BLOCK_BEATS = SUBCARRIERS / 2;
  localparam int BEAT_SYMBOLS = 4;
  localparam int EAST_BEATS = SUBCARRIERS / BEAT_SYMBOLS;
  localparam int BLOCK_CYCLES = (2 * J + 20 > BLOCK_BEATS) ? 2 * J + 20 : BLOCK_BEATS;
  localparam int PILOTS = 60;
  localparam int PILOT_SPACING = 16;
  localparam int CREDITS = 16;
  localparam int SEQUENCE_BITS = 2048;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_NOISE_VAR = 12'h008;
  localparam logic [11:0] REG_STEP = 12'h00C;
  localparam logic [11:0] REG_LEAK = 12'h010;
  localparam logic [11:0] REG_CFG_STATUS = 12'h014;
  localparam logic [11:0] REG_STAT_BLOCKS = 12'h020;
  localparam logic [11:0] REG_STAT_TRAIN = 12'h024;
  localparam logic [11:0] REG_STAT_ERRORS = 12'h028;
  localparam logic [11:0] REG_STAT_PHASE = 12'h02C;
  localparam logic [11:0] REG_STAT_SNAPSHOT = 12'h030;

  localparam logic [31:0] ID_VALUE = {16'h4B43, 16'(LANES)};

  typedef struct {
    int  noise_var;
    int  step;
    int  leak;
    bit  lms_en;
    bit  refine_en;
  } ce_config_t;

  // Input stage states
  localparam int IDLE = 0;
  localparam int FILLING = 1;
  localparam int LONG = 2;

  typedef enum int {
    BEAT_TAKEN,
    BLOCK_DATA,
    BLOCK_TRAIN,
    BLOCK_DROPPED
  } beat_result_t;

  function automatic ce_config_t default_config();
    ce_config_t cfg;
    cfg.noise_var = 'h100;
    cfg.step = 12;
    cfg.leak = 0;
    cfg.lms_en = 1'b1;
    cfg.refine_en = 1'b1;
    return cfg;
  endfunction

  // Arithmetic helpers

  function automatic longint sat(longint x, int bits);
    longint hi;
    hi = (longint'(1) <<< (bits - 1)) - 1;
    if (x > hi) return hi;
    if (x < -hi - 1) return -hi - 1;
    return x;
  endfunction

  function automatic longint clamp(longint x, longint lo, longint hi);
    if (x > hi) return hi;
    if (x < lo) return lo;
    return x;
  endfunction

  // Reads the low bits of x as a signed number
  function automatic longint wrap(longint x, int bits);
    longint modulus;
    longint low;
    modulus = longint'(1) <<< bits;
    low = x & (modulus - 1);
    if (low >= (modulus >>> 1)) low = low - modulus;
    return low;
  endfunction

  function automatic longint round_away(real r);
    if (r >= 0.0) return longint'($floor(r + 0.5));
    return -longint'($floor(-r + 0.5));
  endfunction

  function automatic longint atan_step(int i);
    case (i)
      0: return 8192;
      1: return 4836;
      2: return 2555;
      3: return 1297;
      4: return 651;
      5: return 326;
      6: return 163;
      7: return 81;
      8: return 41;
      9: return 20;
      10: return 10;
      default: return 5;
    endcase
  endfunction

  function automatic bit in_cordic_range(longint v);
    return v >= -16384 && v <= 16383;
  endfunction

  // Vectoring CORDIC, full circle = 65536
  function automatic int vector_angle(longint x_in, longint y_in);
    longint x;
    longint y;
    longint next_x;
    longint next_y;
    longint angle;
    int shift;
    if (x_in == 0 && y_in == 0) return 0;

    shift = 0;
    while (!in_cordic_range(x_in >>> shift) || !in_cordic_range(y_in >>> shift)) shift++;
    x = x_in >>> shift;
    y = y_in >>> shift;

    angle = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      angle = 32768;
    end

    for (int i = 0; i < 10; i++) begin
      if (y >= 0) begin
        next_x = x + (y >>> i);
        next_y = y - (x >>> i);
        angle = angle + atan_step(i);
      end else begin
        next_x = x - (y >>> i);
        next_y = y + (x >>> i);
        angle = angle - atan_step(i);
      end
      x = wrap(next_x, 18);
      y = wrap(next_y, 18);
    end
    return int'(angle & 65535);
  endfunction

  // Training word and pilots

  class ce_sequence;
    bit bits [SEQUENCE_BITS];

    function new();
      for (int n = 0; n < SEQUENCE_BITS; n++) begin
        bits[n] = (n < 9) ? 1'b1 : (bits[n - 9] ^ bits[n - 5]);
      end
    endfunction

    function longint train_sign_i(int k);
      return bits[2 * k] ? -1 : 1;
    endfunction

    function longint train_sign_q(int k);
      return bits[2 * k + 1] ? -1 : 1;
    endfunction

    function longint pilot_sign(int i);
      return bits[1920 + i] ? -1 : 1;
    endfunction
  endclass

  // Rotation from a phase

  class ce_sincos;
    longint cos_table [256];
    longint sin_table [256];

    function new();
      real angle;
      for (int a = 0; a < 256; a++) begin
        angle = 2.0 * 3.14159265358979323846 * a / 256.0;
        cos_table[a] = round_away(16384.0 * $cos(angle));
        sin_table[a] = round_away(16384.0 * $sin(angle));
      end
    endfunction

    function void rotation(int phase, output longint c, output longint s);
      longint coarse;
      longint fine;
      longint ct;
      longint st;
      coarse = (phase >> 8) & 255;
      fine = phase & 255;
      ct = cos_table[coarse];
      st = sin_table[coarse];
      c = clamp(ct - ((fine * 1608 * st) >>> 24), -16384, 16384);
      s = clamp(st + ((fine * 1608 * ct) >>> 24), -16384, 16384);
    endfunction
  endclass

  // MMSE training weight of one subcarrier
  function automatic void training_weight(longint y_i, longint y_q, longint s_i, longint s_q,
                                          longint noise_var, output longint w_i, output longint w_q);
    longint h_i;
    longint h_q;
    longint denominator;
    longint normalized;
    longint reciprocal;
    int zeros;
    h_i = y_i * s_i + y_q * s_q;
    h_q = y_q * s_i - y_i * s_q;
    denominator = h_i * h_i + h_q * h_q + noise_var;
    if (denominator == 0) denominator = 1;

    zeros = 0;
    while (((denominator >> (21 - zeros)) & 1) == 0) zeros++;
    normalized = ((denominator << zeros) & 64'h3F_FFFF) >> 6;
    reciprocal = 64'h7FFF_FFFF / normalized;

    if (zeros <= 17) begin
      w_i = sat((h_i * reciprocal) >>> (17 - zeros), 16);
      w_q = sat((-h_q * reciprocal) >>> (17 - zeros), 16);
    end else begin
      w_i = sat((h_i * reciprocal) <<< (zeros - 17), 16);
      w_q = sat((-h_q * reciprocal) <<< (zeros - 17), 16);
    end
  endfunction

  function automatic longint slice(longint z);
    return clamp(64 * (z >>> 6) + 32, -224, 224);
  endfunction

  // One equalizer issue: rotate, weight, slice
  function automatic void equalize(longint y_i, longint y_q, longint c, longint s,
                                   longint w_i, longint w_q,
                                   output longint u_i, output longint u_q,
                                   output longint z_i, output longint z_q,
                                   output longint d_i, output longint d_q);
    u_i = (c * y_i + s * y_q) >>> 12;
    u_q = (c * y_q - s * y_i) >>> 12;
    z_i = sat((w_i * u_i - w_q * u_q) >>> 14, 10);
    z_q = sat((w_i * u_q + w_q * u_i) >>> 14, 10);
    d_i = slice(z_i);
    d_q = slice(z_q);
  endfunction

  function automatic logic [19:0] pack_symbol(longint re, longint im);
    logic [9:0] field_i;
    logic [9:0] field_q;
    field_i = 10'(re);
    field_q = 10'(im);
    return {field_q, field_i};
  endfunction

  function automatic longint field10(logic [9:0] v);
    return longint'($signed(v));
  endfunction

  // Output of one data block: 240 east beats
  class ce_block_out;
    int          seq;
    int          epoch;
    logic [79:0] beats [EAST_BEATS];
    bit          droppable;
    longint      done_cycle;
    int          theta;
    int          delta;
    int          phase_pass1;
    int          phase_pass2;
    ce_config_t  cfg;
  endclass

  // The slice: input framing, training estimator, tracker, lanes
  class ce_model;
    ce_sequence word;
    ce_sincos   sincos;

    // Weight banks by subcarrier: refined W and training Wt
    longint weight_i [SUBCARRIERS];
    longint weight_q [SUBCARRIERS];
    longint train_i [SUBCARRIERS];
    longint train_q [SUBCARRIERS];

    // Tracker
    longint pilot_i [PILOTS];
    longint pilot_q [PILOTS];
    int     phase;
    int     theta_last;

    // Input stage
    bit     trained;
    int     state;
    int     beat_count;
    bit     block_train;
    bit     block_dropped;
    int     block_noise_var;
    longint sample_i [SUBCARRIERS];
    longint sample_q [SUBCARRIERS];

    // Status counters
    int unsigned stat_blocks;
    int unsigned stat_train;
    int unsigned err_short;
    int unsigned err_long;
    int unsigned err_notrain;

    int          block_seq;
    int          epoch;
    ce_block_out last_block;

    function new();
      word = new();
      sincos = new();
      for (int k = 0; k < SUBCARRIERS; k++) begin
        weight_i[k] = 0;
        weight_q[k] = 0;
        train_i[k] = 0;
        train_q[k] = 0;
        sample_i[k] = 0;
        sample_q[k] = 0;
      end
      block_seq = 0;
      epoch = 0;
      core_reset();
    endfunction

    // Core reset: the weight banks keep their contents
    function void core_reset();
      for (int i = 0; i < PILOTS; i++) begin
        pilot_i[i] = 0;
        pilot_q[i] = 0;
      end
      phase = 0;
      theta_last = 0;
      trained = 1'b0;
      state = IDLE;
      beat_count = 0;
      block_train = 1'b0;
      block_dropped = 1'b0;
      block_noise_var = 0;
      stat_blocks = 0;
      stat_train = 0;
      err_short = 0;
      err_long = 0;
      err_notrain = 0;
      last_block = null;
      epoch++;
    endfunction

    function logic [31:0] stat_errors();
      logic [7:0] short_field;
      logic [7:0] long_field;
      logic [7:0] notrain_field;
      short_field = (err_short > 255) ? 8'hFF : 8'(err_short);
      long_field = (err_long > 255) ? 8'hFF : 8'(err_long);
      notrain_field = (err_notrain > 255) ? 8'hFF : 8'(err_notrain);
      return {8'h00, notrain_field, long_field, short_field};
    endfunction

    // One accepted west beat; cfg is the core's configuration at this beat
    function beat_result_t accept_beat(bit first, bit train, logic [39:0] data,
                                       ce_config_t cfg, longint cycle);
      if (first) begin
        if (state == FILLING) begin
          err_short++;
          if (block_train) trained = 1'b0;
        end
        state = FILLING;
        beat_count = 0;
        block_train = train;
        block_dropped = !train && !trained;
        if (block_dropped) err_notrain++;
        if (train) block_noise_var = cfg.noise_var;
      end else if (state != FILLING) begin
        if (state == IDLE) err_long++;
        state = LONG;
        return BEAT_TAKEN;
      end

      sample_i[2 * beat_count] = field10(data[9:0]);
      sample_q[2 * beat_count] = field10(data[19:10]);
      sample_i[2 * beat_count + 1] = field10(data[29:20]);
      sample_q[2 * beat_count + 1] = field10(data[39:30]);
      beat_count++;
      if (beat_count < BLOCK_BEATS) return BEAT_TAKEN;

      state = IDLE;
      if (block_dropped) return BLOCK_DROPPED;
      if (block_train) begin
        process_training();
        return BLOCK_TRAIN;
      end
      process_data(cfg, cycle);
      return BLOCK_DATA;
    endfunction

    // Training estimator, pilot weight capture and copy pass
    function void process_training();
      longint w_i;
      longint w_q;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        training_weight(sample_i[k], sample_q[k], word.train_sign_i(k),
                        word.train_sign_q(k), longint'(block_noise_var), w_i, w_q);
        train_i[k] = w_i;
        train_q[k] = w_q;
        weight_i[k] = w_i;
        weight_q[k] = w_q;
      end
      for (int i = 0; i < PILOTS; i++) begin
        pilot_i[i] = train_i[PILOT_SPACING * i];
        pilot_q[i] = train_q[PILOT_SPACING * i];
      end
      trained = 1'b1;
      phase = 0;
      theta_last = 0;
      stat_train++;
    endfunction

    // Pilot angle, both passes and the weight updates of one data block
    function void process_data(ce_config_t cfg, longint cycle);
      ce_block_out out;
      longint corr_i;
      longint corr_q;
      longint v_i;
      longint v_q;
      longint sign;
      longint sum_i;
      longint sum_q;
      longint c;
      longint s;
      longint u_i;
      longint u_q;
      longint z_i;
      longint z_q;
      longint d_i;
      longint d_q;
      longint e_i;
      longint e_q;
      longint g_i;
      longint g_q;
      longint leak_i;
      longint leak_q;
      int k;
      int theta;
      int delta;

      out = new();
      out.seq = block_seq++;
      out.epoch = epoch;
      out.droppable = 1'b0;
      out.done_cycle = cycle;
      out.cfg = cfg;

      // Pilot correlation and carried phase
      corr_i = 0;
      corr_q = 0;
      for (int i = 0; i < PILOTS; i++) begin
        k = PILOT_SPACING * i;
        v_i = (pilot_i[i] * sample_i[k] - pilot_q[i] * sample_q[k]) >>> 12;
        v_q = (pilot_i[i] * sample_q[k] + pilot_q[i] * sample_i[k]) >>> 12;
        sign = word.pilot_sign(i);
        corr_i += sign * (v_i + v_q);
        corr_q += sign * (v_q - v_i);
      end
      theta = vector_angle(corr_i, corr_q);
      phase = (phase + theta - theta_last) & 65535;
      theta_last = theta;
      out.theta = theta;
      out.phase_pass1 = phase;

      // Pass 1 and refinement
      sincos.rotation(phase, c, s);
      sum_i = 0;
      sum_q = 0;
      for (int j = 0; j <= JLAST; j++) begin
        for (int l = 0; l < LANES; l++) begin
          k = LANES * j + l;
          equalize(sample_i[k], sample_q[k], c, s, weight_i[k], weight_q[k],
                   u_i, u_q, z_i, z_q, d_i, d_q);
          sum_i += z_i * d_i + z_q * d_q;
          sum_q += z_q * d_i - z_i * d_q;
        end
      end
      delta = cfg.refine_en ? vector_angle(sum_i, sum_q) : 0;
      phase = (phase + delta) & 65535;
      out.delta = delta;
      out.phase_pass2 = phase;

      // Pass 2: soft symbols and LMS
      sincos.rotation(phase, c, s);
      for (int j = 0; j < J; j++) begin
        for (int l = 0; l < LANES; l++) begin
          k = LANES * j + l;
          equalize(sample_i[k], sample_q[k], c, s, weight_i[k], weight_q[k],
                   u_i, u_q, z_i, z_q, d_i, d_q);
          out.beats[k / BEAT_SYMBOLS][20 * (k % BEAT_SYMBOLS) +: 20] = pack_symbol(z_i, z_q);
          if (cfg.lms_en) begin
            e_i = d_i - z_i;
            e_q = d_q - z_q;
            g_i = e_i * u_i + e_q * u_q;
            g_q = e_q * u_i - e_i * u_q;
            leak_i = (cfg.leak != 0) ? ((weight_i[k] - train_i[k]) >>> cfg.leak) : 0;
            leak_q = (cfg.leak != 0) ? ((weight_q[k] - train_q[k]) >>> cfg.leak) : 0;
            weight_i[k] = sat(weight_i[k] + (g_i >>> cfg.step) - leak_i, 16);
            weight_q[k] = sat(weight_q[k] + (g_q >>> cfg.step) - leak_q, 16);
          end
        end
      end

      stat_blocks++;
      last_block = out;
    endfunction
  endclass

endpackage
