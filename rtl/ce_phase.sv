// Phase tracker. The pilot correlator weighs each pilot of a data block as it
// arrives, taking the sample from its own copy of the input port register a
// cycle ahead of the beat stream. The carried phase advances by the change of
// the pilot angle as soon as that angle is ready, even before the block's last
// beat. The values it replaced are kept until the block is complete, so a
// block cut after its last pilot puts them back and its R1 is dropped. Pass-1
// products from all lanes are summed into the refinement angle, and both
// updates end in a rotation broadcast to one of the two lane registers once it
// may change.
module ce_phase #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic bt_valid,
  input  logic bt_first,
  input  logic bt_last,
  input  logic bt_train,
  input  logic bt_half,
  input  logic [8:0] bt_m,
  input  logic in_first,
  input  logic [19:0] in_data,
  input  logic bt_abort,
  input  logic tw_valid,
  input  logic [8:0] tw_m,
  input  logic [31:0] tw_w0,
  input  logic [LANES-1:0] prod_valid,
  input  logic [LANES-1:0] prod_last,
  input  logic [LANES*19-1:0] prod_i,
  input  logic [LANES*19-1:0] prod_q,
  input  logic pass1_start,
  input  logic pass2_start,
  input  logic train_start,
  input  logic refine_en,
  output logic rot_load,
  output logic rot_sel,
  output logic [15:0] rot_c,
  output logic [15:0] rot_s,
  output logic rot1_ready,
  output logic rot2_ready,
  output logic [15:0] phase,
  output logic pilot_done
);

  localparam int PILOTS = 60;
  localparam int PAIRS = (LANES + 1) / 2;
  localparam int CW = 24;
  localparam int AW = 30;

  // c_i = -1 where the bit is set
  localparam logic [PILOTS-1:0] PILOT_NEGATIVE = 60'hBC9_7381_DD3D_4A05;

  // Pilot weights arrive in pilot order and shift in behind their own clock
  // gate, so no write decode is needed. The input stage takes no data block
  // until the last weight of its training block is written, so pilot i always
  // finds its weight in pilot_word[i].
  logic pilot_clk;
  logic capture;
  // Unpacked, unlike the other register arrays: the four-state Icarus run cannot take the reset
  // clear's bit select under a variable index of a packed array.
  logic [32:0] pilot_word [PILOTS];
  logic [5:0] captured;
  logic [5:0] pending;

  assign capture = tw_valid && tw_m[2:0] == 3'd0;

  ce_clock_gate u_cg (
    .clk(clk),
    .en(rst | capture),
    .test_en(scan_en),
    .gclk(pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    if (rst) begin
      captured <= 6'(PILOTS - 1);
    end else begin
      captured <= tw_m[8:3];
    end
  end

  assign pending = 6'(PILOTS - 1) - captured;

  // Pending count of the cycle before, when the multiplier read the weight
  logic settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b1;
    end else begin
      settled <= (pending == 6'd0);
    end
  end

  // The top bit marks a loaded weight, so a reset needs to clear only that bit.
  always_ff @(posedge pilot_clk) begin
    for (int i = 0; i < PILOTS - 1; i++) begin
      pilot_word[i] <= pilot_word[i+1];
    end
    pilot_word[PILOTS-1] <= {!rst, tw_w0};
    if (rst) begin
      for (int i = 0; i < PILOTS - 1; i++) begin
        pilot_word[i][32] <= 1'b0;
      end
    end
  end

  // Pilot beats of data blocks
  logic data_block;
  logic data_beat;
  logic pilot_beat;
  logic [5:0] pilot_index;

  assign data_beat = bt_valid && (bt_first ? !bt_train : data_block);
  assign pilot_index = bt_m[8:3];
  assign pilot_beat = data_beat && bt_m[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_block <= 1'b0;
    end else if (bt_valid && bt_first) begin
      data_block <= !bt_train;
    end
  end

  // Next pilot weight. Pilot 0 comes with the block's first beat and is read
  // from the head of the store. Any later pilot is at least eight beats after
  // the one before, so its weight is fetched in two registered levels as soon
  // as that one has passed. The fetch index is kept one-hot, a flop per pilot,
  // so every select drives only its own word.
  localparam int GROUPS = (PILOTS + 7) / 8;

  logic [PILOTS-1:0] fetch_select;
  logic [32:0] group_pick [GROUPS];
  logic [0:GROUPS-1][32:0] group_word;
  logic [32:0] next_pick;
  logic [31:0] head_weight;
  logic [31:0] next_weight;
  logic [31:0] pilot_weight;

  always_ff @(posedge clk) begin
    if (pilot_beat) begin
      for (int i = 0; i < PILOTS; i++) begin
        fetch_select[i] <= pilot_index == 6'(i - 1);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = '0;
      for (int j = 0; j < 8 && 8 * g + j < PILOTS; j++) begin
        group_pick[g] = group_pick[g] | ({33{fetch_select[8 * g + j]}} & pilot_word[8 * g + j]);
      end
    end
    next_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_pick = next_pick | group_word[g];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] <= group_pick[g];
    end
    next_weight <= next_pick[32] ? next_pick[31:0] : 32'd0;
  end

  // Multiplier operands, registered beside it from the ports. The input stage
  // holds the same port register, but its copy drives the framing logic.
  logic sample_first;
  logic [19:0] sample;

  always_ff @(posedge clk) begin
    sample_first <= in_first;
    sample <= in_data;
  end

  assign head_weight = pilot_word[0][32] ? pilot_word[0][31:0] : 32'd0;
  assign pilot_weight = sample_first ? head_weight : next_weight;

  // Pilot flags beside the multiplier
  logic pilot_valid;
  logic pilot_negative;
  logic pilot_first;
  logic pilot_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_valid <= 1'b0;
      pilot_done <= 1'b0;
    end else begin
      pilot_valid <= pilot_beat;
      pilot_done <= pilot_beat && pilot_index == 6'(PILOTS - 1);
    end
  end

  always_ff @(posedge clk) begin
    pilot_negative <= PILOT_NEGATIVE[pilot_index];
    pilot_first <= pilot_index == 6'd0;
    pilot_last <= pilot_index == 6'(PILOTS - 1);
  end

  // v = (W Y) >>> 12
  logic signed [14:0] v_re;
  logic signed [14:0] v_im;

  ce_cmul #(
    .A_WIDTH(16), .B_WIDTH(10), .SHIFT(12), .OUT_WIDTH(15), .CONJ(1'b0), .SATURATE(1'b0)
  ) u_pilot_mul (
    .clk(clk),
    .a_re(pilot_weight[15:0]),
    .a_im(pilot_weight[31:16]),
    .b_re(sample[9:0]),
    .b_im(sample[19:10]),
    .out_re(v_re),
    .out_im(v_im)
  );

  // Pilot sign and accumulate. With c = -1 the terms are formed as
  // ~a + ~b + 2 and a + ~b + 1, so each sum stays a single three-input add.
  logic signed [CW-1:0] corr_re;
  logic signed [CW-1:0] corr_im;
  logic signed [CW-1:0] base_re;
  logic signed [CW-1:0] base_im;
  logic signed [CW-1:0] ext_re;
  logic signed [CW-1:0] ext_im;
  logic negative;
  logic corr_done;

  assign negative = pilot_negative;
  assign base_re = pilot_first ? '0 : corr_re;
  assign base_im = pilot_first ? '0 : corr_im;
  assign ext_re = CW'(v_re);
  assign ext_im = CW'(v_im);

  always_ff @(posedge clk) begin
    if (pilot_valid) begin
      corr_re <= base_re + (negative ? ~ext_re : ext_re) + (negative ? ~ext_im : ext_im)
                 + CW'({negative, 1'b0});
      corr_im <= base_im + (negative ? ext_re : ext_im) + ~(negative ? ext_im : ext_re) + CW'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_done <= 1'b0;
    end else begin
      corr_done <= pilot_valid && pilot_last;
    end
  end

  // Lane products, registered on entry
  logic entry_valid;
  logic entry_last;
  typedef logic signed [18:0] entry_t;
  entry_t [0:LANES-1] entry_re;
  entry_t [0:LANES-1] entry_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= prod_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    entry_last <= prod_last[0];
    for (int l = 0; l < LANES; l++) begin
      entry_re[l] <= prod_i[19*l +: 19];
      entry_im[l] <= prod_q[19*l +: 19];
    end
  end

  // Adder tree
  logic pair_valid;
  logic pair_last;
  typedef logic signed [19:0] pair_t;
  pair_t [0:PAIRS-1] pair_re;
  pair_t [0:PAIRS-1] pair_im;
  logic total_valid;
  logic total_last;
  logic signed [21:0] total_re;
  logic signed [21:0] total_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      pair_valid <= entry_valid;
      total_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_last <= entry_last;
    for (int k = 0; k < PAIRS; k++) begin
      if (2 * k + 1 < LANES) begin
        pair_re[k] <= 20'(entry_re[2*k]) + 20'(entry_re[2*k+1]);
        pair_im[k] <= 20'(entry_im[2*k]) + 20'(entry_im[2*k+1]);
      end else begin
        pair_re[k] <= 20'(entry_re[2*k]);
        pair_im[k] <= 20'(entry_im[2*k]);
      end
    end
  end

  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int k = 0; k < PAIRS; k++) begin
      sum_re = sum_re + 22'(pair_re[k]);
      sum_im = sum_im + 22'(pair_im[k]);
    end
  end

  always_ff @(posedge clk) begin
    total_last <= pair_last;
    total_re <= sum_re;
    total_im <= sum_im;
  end

  // Accumulator
  logic signed [AW-1:0] acc_re;
  logic signed [AW-1:0] acc_im;
  logic acc_fresh;
  logic acc_done;

  always_ff @(posedge clk) begin
    if (total_valid) begin
      acc_re <= (acc_fresh ? AW'(0) : acc_re) + AW'(total_re);
      acc_im <= (acc_fresh ? AW'(0) : acc_im) + AW'(total_im);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_fresh <= 1'b1;
      acc_done <= 1'b0;
    end else begin
      acc_done <= total_valid && total_last;
      if (total_valid) begin
        acc_fresh <= total_last;
      end
    end
  end

  // Angles. A pilot angle starts at the block's last pilot and a refinement
  // angle at the end of pass 1. The input runs at most one block ahead of the
  // slots, so the two are always a few hundred cycles apart and share one CORDIC.
  logic angle_valid;
  logic [15:0] angle;
  logic angle_refine;
  logic theta_valid;
  logic delta_valid;

  // The operand select is a flop of its own, set with acc_done and cleared
  // with corr_done. It is right whenever the CORDIC takes an input and has no
  // other load.
  logic from_acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      from_acc <= 1'b0;
    end else if (total_valid && total_last) begin
      from_acc <= 1'b1;
    end else if (pilot_valid && pilot_last) begin
      from_acc <= 1'b0;
    end
  end

  ce_cordic #(.WIDTH(AW)) u_cordic (
    .clk(clk),
    .rst(rst),
    .in_valid(corr_done | acc_done),
    .in_x(from_acc ? acc_re : AW'(corr_re)),
    .in_y(from_acc ? acc_im : AW'(corr_im)),
    .out_valid(angle_valid),
    .out_angle(angle)
  );

  always_ff @(posedge clk) begin
    if (corr_done || acc_done) begin
      angle_refine <= acc_done;
    end
  end

  assign theta_valid = angle_valid && !angle_refine;
  assign delta_valid = angle_valid && angle_refine;

  // Carried phase. A pilot update made before the block's last beat stays
  // open, with the replaced phi and theta_last kept, until that beat arrives.
  // A cut (bt_abort) while it is open puts them back. A cut in the cycle of
  // the last pilot's pilot_done drops that event, so no update is made.
  logic angle_wanted;
  logic pilot_event;
  logic last_seen;
  logic update_open;
  logic block_end;
  logic cancel;
  logic refine_slot;
  logic refine_owed;
  logic fire_pilot;
  logic fire_refine;
  logic [15:0] phi;
  logic [15:0] theta_last;
  logic [15:0] phi_kept;
  logic [15:0] theta_kept;
  logic [2:0][15:0] sum_terms;
  logic [1:0][15:0] sum_rows;
  logic [15:0] pilot_sum;
  logic [15:0] refine_sum;
  logic [15:0] phi_sum;
  logic [15:0] rot_phase;
  logic rot_phase_valid;
  logic rot_phase_r2;

  assign block_end = data_beat && bt_last;
  assign pilot_event = pilot_done && !bt_abort;
  assign cancel = bt_abort && update_open;
  assign fire_refine = delta_valid;
  assign fire_pilot = theta_valid && angle_wanted && !bt_abort;

  always_ff @(posedge clk) begin
    if (rst) begin
      angle_wanted <= 1'b0;
      last_seen <= 1'b0;
      update_open <= 1'b0;
    end else begin
      if (pilot_event) begin
        angle_wanted <= 1'b1;
      end else if (bt_abort || fire_pilot) begin
        angle_wanted <= 1'b0;
      end
      if (pilot_event) begin
        last_seen <= 1'b0;
      end else if (block_end) begin
        last_seen <= 1'b1;
      end
      if (fire_pilot) begin
        update_open <= !(last_seen || block_end);
      end else if (block_end || bt_abort) begin
        update_open <= 1'b0;
      end
    end
  end

  // New phase. The pilot update phi + theta - theta_last is taken as
  // phi + theta + ~theta_last + 1, reduced to two rows, and the carry in goes
  // into the free low bit of the carry row. The refinement sum is formed beside
  // it, so the kind of angle only picks between finished sums.
  assign sum_terms = {~theta_last, angle, phi};

  ce_csa #(.IN_ROWS(3), .OUT_ROWS(2), .WIDTH(16)) u_phase_sum (
    .in_rows(sum_terms),
    .out_rows(sum_rows)
  );

  assign pilot_sum = sum_rows[0] + (sum_rows[1] | 16'd1);
  assign refine_sum = phi + angle;

  // An and-or pick, so synthesis does not fold the two adders back into one
  // behind a mux
  assign phi_sum = ({16{!angle_refine}} & pilot_sum)
                 | ({16{angle_refine && refine_slot}} & refine_sum)
                 | ({16{angle_refine && !refine_slot}} & phi);

  always_ff @(posedge clk) begin
    if (rst) begin
      phi <= 16'd0;
      theta_last <= 16'd0;
      refine_owed <= 1'b0;
      rot_phase_valid <= 1'b0;
    end else begin
      if (train_start) begin
        phi <= 16'd0;
        theta_last <= 16'd0;
      end else if (cancel) begin
        phi <= phi_kept;
        theta_last <= theta_kept;
      end else if (fire_refine || fire_pilot) begin
        phi <= phi_sum;
        if (fire_pilot) begin
          theta_last <= angle;
        end
      end
      if (fire_pilot) begin
        refine_owed <= 1'b1;
      end else if (fire_refine || cancel) begin
        refine_owed <= 1'b0;
      end
      rot_phase_valid <= fire_refine || fire_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (pass1_start) begin
      refine_slot <= refine_en;
    end
    if (fire_pilot) begin
      phi_kept <= phi;
      theta_kept <= theta_last;
    end
    if (fire_refine || fire_pilot) begin
      rot_phase <= phi_sum;
      rot_phase_r2 <= fire_refine;
    end
  end

  assign phase = phi;

  // Rotation

  logic rot_valid;
  logic signed [15:0] rot_new_c;
  logic signed [15:0] rot_new_s;
  logic [2:0] rot_r2;
  logic [2:0] rot_r1;

  ce_sincos u_sincos (
    .clk(clk),
    .rst(rst),
    .in_valid(rot_phase_valid),
    .in_phase(rot_phase),
    .out_valid(rot_valid),
    .out_c(rot_new_c),
    .out_s(rot_new_s)
  );

  // A cut drops any R1 still on its way
  always_ff @(posedge clk) begin
    if (rst) begin
      rot_r1 <= '0;
    end else begin
      rot_r1 <= {rot_r1[1:0], rot_phase_valid && !rot_phase_r2} & ~{3{cancel}};
    end
    rot_r2 <= {rot_r2[1:0], rot_phase_r2};
  end

  // Register 0 may take R1 once the pass 1 using it is over, that is from the
  // start of pass 2 or when idle. Register 1 takes R2 of the block in pass 1.
  // An R1 loaded while its update is open frees register 0 again on a cut.
  logic r1_held;
  logic signed [15:0] r1_c;
  logic signed [15:0] r1_s;
  logic reg0_free;
  logic reg0_open;
  logic reg1_open;
  logic load_r1;
  logic load_r2;
  logic new_r1;

  assign load_r2 = rot_valid && rot_r2[2];
  assign new_r1 = rot_valid && rot_r1[2];
  assign load_r1 = (r1_held || new_r1) && (reg0_free || pass2_start) && !load_r2 && !cancel;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_held <= 1'b0;
      reg0_free <= 1'b1;
      reg0_open <= 1'b0;
      reg1_open <= 1'b0;
      rot_load <= 1'b0;
      rot_sel <= 1'b0;
      rot1_ready <= 1'b0;
      rot2_ready <= 1'b0;
    end else begin
      if (cancel) begin
        r1_held <= 1'b0;
      end else if (load_r1) begin
        r1_held <= new_r1 && r1_held;
      end else if (new_r1) begin
        r1_held <= 1'b1;
      end
      if (load_r1) begin
        reg0_free <= 1'b0;
      end else if (pass2_start || (cancel && reg0_open)) begin
        reg0_free <= 1'b1;
      end
      if (load_r1) begin
        reg0_open <= update_open;
      end else if (block_end || bt_abort) begin
        reg0_open <= 1'b0;
      end
      if (load_r2) begin
        reg1_open <= 1'b0;
      end else if (pass1_start) begin
        reg1_open <= 1'b1;
      end
      rot_load <= load_r1 || load_r2;
      rot_sel <= load_r2;
      if (pass1_start || (cancel && reg0_open)) begin
        rot1_ready <= 1'b0;
      end else if (rot_load && !rot_sel) begin
        rot1_ready <= 1'b1;
      end
      if (pass2_start) begin
        rot2_ready <= 1'b0;
      end
      if (rot_load && rot_sel) begin
        rot2_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (new_r1 && !(load_r1 && !r1_held)) begin
      r1_c <= rot_new_c;
      r1_s <= rot_new_s;
    end
    if (load_r2) begin
      rot_c <= rot_new_c;
      rot_s <= rot_new_s;
    end else if (load_r1) begin
      rot_c <= r1_held ? r1_c : rot_new_c;
      rot_s <= r1_held ? r1_s : rot_new_s;
    end
  end

  // Checks

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int l = 1; l < LANES; l++) begin
        assert (prod_valid[l] == prod_valid[0] && (!prod_valid[0] || prod_last[l] == prod_last[0]))
          else $error("lane products out of step");
      end
      assert (!(fire_pilot && refine_owed))
        else $error("pilot update before the refinement of the previous block");
      assert (!(fire_refine && !refine_owed))
        else $error("refinement without a pilot update");
      assert (!(train_start && refine_owed))
        else $error("training block before the refinement of the previous block");
      assert (!(train_start && (fire_refine || fire_pilot || cancel)))
        else $error("training start on a phase update");
      assert (!(cancel && fire_refine))
        else $error("refinement while a pilot update is open");
      assert (!(pilot_done && (angle_wanted || update_open)))
        else $error("last pilot before the previous pilot update was settled");
      assert (!(capture && tw_m[8:3] != 6'd0 && tw_m[8:3] != captured + 6'd1))
        else $error("pilot weights out of order");
      assert (!(pilot_beat && (pending != 6'd0 || !settled)))
        else $error("pilot while its training weights are still arriving");
      assert (!(corr_done && acc_done))
        else $error("pilot and refinement angles started together");
      assert (!(new_r1 && r1_held))
        else $error("R1 overwritten before it was loaded");
      assert (!(load_r2 && !reg1_open))
        else $error("R2 ready before pass 1 of its block started");
      assert (!(pass1_start && !rot1_ready))
        else $error("pass 1 started without R1");
      assert (!(pass2_start && !rot2_ready))
        else $error("pass 2 started without R2");
    end
  end

endmodule
