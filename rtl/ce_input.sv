// West input stage
//
// Beats are registered at the port and decoded one cycle later, where the
// framing rules decide whether a beat is kept, dropped or cuts the block in
// progress. Kept beats leave as the beat stream, data beats are also written
// straight into the spectrum banks, and training beats come back from the
// estimator as weights and are written from there. The halves are filled
// 0, 1, 0, 1 and each moves from free to filling to full and back on release.
module ce_input #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  released,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [39:0]           in_data,
  input  logic                  in_first,
  input  logic                  in_train,
  input  logic                  cfg_valid,
  input  logic [1:0]            half_release,
  output logic [1:0]            half_full,
  output logic [1:0]            half_train,
  output logic                  bt_valid,
  output logic                  bt_first,
  output logic                  bt_last,
  output logic                  bt_train,
  output logic                  bt_half,
  output logic [8:0]            bt_m,
  output logic [39:0]           bt_data,
  output logic                  bt_abort,
  input  logic                  tw_valid,
  input  logic [8:0]            tw_m,
  input  logic                  tw_half,
  input  logic [31:0]           tw_w0,
  input  logic [31:0]           tw_w1,
  input  logic                  tr_busy,
  output logic [LANES-1:0]      sw_valid,
  output logic [LANES-1:0]      sw_half,
  output logic [LANES*9-1:0]    sw_addr,
  output logic [LANES*32-1:0]   sw_data,
  output logic                  ev_err_short,
  output logic                  ev_err_long,
  output logic                  ev_err_notrain
);

  localparam logic [8:0] LAST_BEAT = 9'd479;

  // Lane and index of subcarrier k, k div LANES by a scaled reciprocal
  localparam int RECIP_SCALE = (65536 + LANES - 1) / LANES;

  function automatic logic [8:0] index_of(input logic [9:0] k);
    return 9'((26'(k) * 26'(RECIP_SCALE)) >> 16);
  endfunction

  function automatic logic [2:0] lane_of(input logic [9:0] k);
    logic [9:0] base;
    base = 10'(index_of(k) * 10'(LANES));
    return 3'(k - base);
  endfunction

  // Port registers
  logic        ready_q;
  logic        port_valid;
  logic        port_ready;
  logic        port_first;
  logic        port_train;
  logic [39:0] port_data;
  logic        accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_q;
    end
    port_valid <= in_valid;
    port_first <= in_first;
    port_train <= in_train;
    port_data <= in_data;
  end

  assign accept = port_valid & port_ready;

  // Framing state
  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_FILL,
    MODE_DROP
  } mode_t;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILLING,
    HALF_FULL
  } half_state_t;

  mode_t       mode;
  logic [8:0]  beat;
  logic        block_half;
  logic        block_train;
  logic        next_half;
  logic        need_train;
  logic        train_wait;
  half_state_t [0:1] half_state;
  logic        done;
  logic        done_half;

  mode_t       mode_next;
  logic [8:0]  beat_next;
  logic        block_half_next;
  logic        block_train_next;
  logic        next_half_next;
  logic        need_train_next;
  logic        train_wait_next;
  half_state_t [0:1] half_state_next;

  logic        keep;
  logic        keep_last;
  logic [8:0]  keep_m;
  logic        cut;
  logic        err_long;
  logic        err_notrain;
  logic        take_weights;
  logic        done_set;
  logic        done_set_half;

  assign take_weights = tw_valid & ~bt_abort;

  always_comb begin
    mode_next = mode;
    beat_next = beat;
    block_half_next = block_half;
    block_train_next = block_train;
    next_half_next = next_half;
    need_train_next = need_train;
    train_wait_next = train_wait;
    half_state_next[0] = half_state[0];
    half_state_next[1] = half_state[1];
    keep = 1'b0;
    keep_last = 1'b0;
    keep_m = beat;
    cut = 1'b0;
    err_long = 1'b0;
    err_notrain = 1'b0;

    // Release and full marking
    for (int h = 0; h < 2; h++) begin
      if (half_release[h]) begin
        half_state_next[h] = HALF_FREE;
      end
    end
    if (done) begin
      half_state_next[done_half] = HALF_FULL;
      train_wait_next = 1'b0;
    end

    if (accept && port_first) begin
      // A cut block gives its half to the new one
      cut = (mode == MODE_FILL);
      if (!cut) begin
        block_half_next = next_half;
      end
      if (cut && block_train) begin
        need_train_next = 1'b1;
      end

      if (port_train) begin
        mode_next = MODE_FILL;
        block_train_next = 1'b1;
        half_state_next[block_half_next] = HALF_FILLING;
        keep = 1'b1;
        keep_m = 9'd0;
        beat_next = 9'd1;
      end else if (need_train_next) begin
        mode_next = MODE_DROP;
        err_notrain = 1'b1;
        if (cut) begin
          half_state_next[block_half] = HALF_FREE;
        end
      end else begin
        mode_next = MODE_FILL;
        block_train_next = 1'b0;
        half_state_next[block_half_next] = HALF_FILLING;
        keep = 1'b1;
        keep_m = 9'd0;
        beat_next = 9'd1;
      end
    end else if (accept) begin
      case (mode)
        MODE_FILL: begin
          keep = 1'b1;
          keep_m = beat;
          beat_next = beat + 9'd1;
          if (beat == LAST_BEAT) begin
            keep_last = 1'b1;
            mode_next = MODE_IDLE;
            next_half_next = ~next_half;
            if (block_train) begin
              need_train_next = 1'b0;
              train_wait_next = 1'b1;
            end
          end
        end
        MODE_IDLE: begin
          mode_next = MODE_DROP;
          err_long = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // A half is full one cycle after its last bank write leaves
  assign done_set = (keep_last & ~block_train_next) | (take_weights & (tw_m == LAST_BEAT));
  assign done_set_half = take_weights ? tw_half : block_half_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= MODE_IDLE;
      next_half <= 1'b0;
      need_train <= 1'b1;
      train_wait <= 1'b0;
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      done <= 1'b0;
    end else begin
      mode <= mode_next;
      next_half <= next_half_next;
      need_train <= need_train_next;
      train_wait <= train_wait_next;
      half_state[0] <= half_state_next[0];
      half_state[1] <= half_state_next[1];
      done <= done_set;
    end
    beat <= beat_next;
    block_half <= block_half_next;
    block_train <= block_train_next;
    done_half <= done_set_half;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic train_flag;

    always_ff @(posedge clk) begin
      if (rst) begin
        train_flag <= 1'b0;
      end else if (keep && accept && port_first && block_half_next == 1'(h)) begin
        train_flag <= port_train;
      end
    end

    assign half_full[h] = (half_state[h] == HALF_FULL);
    assign half_train[h] = train_flag;
  end

  // Ready for the cycle after next. One beat may be in flight in the port
  // register, so the block is taken as complete one beat early.
  logic ready_next;
  logic other_free;
  logic turn_free;

  assign other_free = (half_state_next[~block_half_next] == HALF_FREE);
  assign turn_free = (half_state_next[next_half_next] == HALF_FREE);

  always_comb begin
    if (mode_next == MODE_FILL) begin
      if (beat_next == LAST_BEAT && ready_q) begin
        ready_next = ~block_train_next & other_free & ~tr_busy;
      end else begin
        ready_next = 1'b1;
      end
    end else begin
      ready_next = turn_free & ~train_wait_next & ~tr_busy;
    end
  end

  // The released term keeps the port closed from the moment the reset arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_valid & ready_next;
    end
  end

  assign in_ready = ready_q & released;

  // Beat stream
  always_ff @(posedge clk) begin
    if (rst) begin
      bt_valid <= 1'b0;
      bt_abort <= 1'b0;
      ev_err_short <= 1'b0;
      ev_err_long <= 1'b0;
      ev_err_notrain <= 1'b0;
    end else begin
      bt_valid <= keep;
      bt_abort <= cut;
      ev_err_short <= cut;
      ev_err_long <= err_long;
      ev_err_notrain <= err_notrain;
    end
    bt_first <= accept & port_first;
    bt_last <= keep_last;
    bt_train <= block_train_next;
    bt_half <= block_half_next;
    bt_m <= keep_m;
    bt_data <= port_data;
  end

  // Bank write steering, one data beat or one weight pair a cycle
  logic        write_data;
  logic        write_any;
  logic [8:0]  write_m;
  logic        write_half;
  logic [31:0] write_word0;
  logic [31:0] write_word1;
  logic [9:0]  sub0;
  logic [2:0]  lane0;
  logic [2:0]  lane1;
  logic [8:0]  index0;
  logic [8:0]  index1;
  logic        wrap;

  // A data beat and a weight pair never share a cycle, and an idle cycle
  // writes nothing, so the registered weight flag steers instead of the
  // framing decision.
  assign write_data = keep & ~block_train_next;
  assign write_any = write_data | take_weights;
  assign write_m = take_weights ? tw_m : keep_m;
  assign write_half = take_weights ? tw_half : block_half_next;
  assign write_word0 = take_weights ? tw_w0 : {12'b0, port_data[19:0]};
  assign write_word1 = take_weights ? tw_w1 : {12'b0, port_data[39:20]};

  assign sub0 = {write_m, 1'b0};
  assign lane0 = lane_of(sub0);
  assign index0 = index_of(sub0);
  assign wrap = (lane0 == 3'(LANES - 1));
  assign lane1 = wrap ? 3'd0 : lane0 + 3'd1;
  assign index1 = wrap ? index0 + 9'd1 : index0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic hit0;
    logic hit1;

    assign hit0 = (lane0 == 3'(l));
    assign hit1 = (lane1 == 3'(l));

    always_ff @(posedge clk) begin
      if (rst) begin
        sw_valid[l] <= 1'b0;
      end else begin
        sw_valid[l] <= write_any & (hit0 | hit1);
      end
      sw_half[l] <= write_half;
      sw_addr[9*l+:9] <= hit1 ? index1 : index0;
      sw_data[32*l+:32] <= hit1 ? write_word1 : write_word0;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_data && take_weights)) else $error("ce_input: data beat and training weights in one cycle");
      if (accept && port_first && mode != MODE_FILL && (port_train || !need_train)) begin
        assert (half_state[next_half] == HALF_FREE) else $error("ce_input: new block into a busy half");
      end
      for (int h = 0; h < 2; h++) begin
        if (half_release[h]) begin
          assert (half_state[h] == HALF_FULL) else $error("ce_input: release of a half that is not full");
        end
      end
      if (take_weights) begin
        assert (half_state[tw_half] == HALF_FILLING) else $error("ce_input: training weights into a half not filling");
      end
    end
  end

endmodule
