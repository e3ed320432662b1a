// One equalizer lane with its two spectrum banks and two weight banks.
// Each issue reads its spectrum word and weight, rotates it by R1 (pass 1) or
// R2 (pass 2), applies the weight and slices the result to 64-QAM. Pass 1 sends
// the product z conj(d) to the tracker, pass 2 sends z as the soft symbol and
// writes the LMS-refined weight back. A copy pass writes the training weight into
// both halves of the weight word.
module ce_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic iss_valid,
  input  logic [1:0] iss_kind,
  input  logic iss_half,
  input  logic [8:0] iss_j,
  input  logic iss_count,
  input  logic iss_count_last,
  input  logic iss_first,
  input  logic iss_last,
  input  logic slot_lms_en,
  input  logic [4:0] slot_step,
  input  logic [4:0] slot_leak,
  input  logic rot_load,
  input  logic rot_sel,
  input  logic [15:0] rot_c,
  input  logic [15:0] rot_s,
  input  logic sw_valid,
  input  logic sw_half,
  input  logic [8:0] sw_addr,
  input  logic [31:0] sw_data,
  output logic prod_valid,
  output logic prod_last,
  output logic [18:0] prod_i,
  output logic [18:0] prod_q,
  output logic sym_valid,
  output logic sym_first,
  output logic sym_last,
  output logic [19:0] sym_data
);

  localparam int J = 960 / LANES;
  localparam int WEIGHT_WORDS = (J + 1) / 2;
  localparam int WEIGHT_BITS = (WEIGHT_WORDS > 128) ? 8 : 7;
  localparam int DEPTH = 12;
  localparam logic [1:0] PASS1 = 2'd0;
  localparam logic [1:0] PASS2 = 2'd1;
  localparam logic [1:0] COPY = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic half;
    logic [8:0] j;
    logic count;
    logic count_last;
    logic first;
    logic last;
  } issue_t;

  logic gclk;
  logic [DEPTH:1] valid;
  issue_t [DEPTH:1] issue;

  // Clock gate
  logic busy;
  logic sw_held;

  assign busy = (|valid) | sw_held | prod_valid | sym_valid;

  ce_clock_gate u_cg (
    .clk(clk),
    .en(rst | iss_valid | sw_valid | rot_load | busy),
    .test_en(scan_en),
    .gclk(gclk)
  );

  // Issue pipeline
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-1:1], iss_valid};
    end
  end

  always_ff @(posedge gclk) begin
    issue[1].kind <= iss_kind;
    issue[1].half <= iss_half;
    issue[1].j <= iss_j;
    issue[1].count <= iss_count;
    issue[1].count_last <= iss_count_last;
    issue[1].first <= iss_first;
    issue[1].last <= iss_last;
    for (int n = 2; n <= DEPTH; n++) begin
      issue[n] <= issue[n-1];
    end
  end

  // Slot configuration of the pass that writes the weights. It is taken with
  // every pass-2 issue, so the writes still in flight when the next slot starts
  // keep their own step and leakage.
  logic lms_enable;
  logic [4:0] step;
  logic [4:0] leak;

  always_ff @(posedge gclk) begin
    if (iss_valid && iss_kind == PASS2) begin
      lms_enable <= slot_lms_en;
      step <= slot_step;
      leak <= slot_leak;
    end
  end

  // Rotation registers, 0 for pass 1 and 1 for pass 2
  logic signed [15:0] rot0_c;
  logic signed [15:0] rot0_s;
  logic signed [15:0] rot1_c;
  logic signed [15:0] rot1_s;

  always_ff @(posedge gclk) begin
    if (rot_load && !rot_sel) begin
      rot0_c <= rot_c;
      rot0_s <= rot_s;
    end
    if (rot_load && rot_sel) begin
      rot1_c <= rot_c;
      rot1_s <= rot_s;
    end
  end

  // Spectrum write bus
  logic sw_half_held;
  logic [8:0] sw_addr_held;
  logic [31:0] sw_data_held;

  always_ff @(posedge gclk) begin
    if (rst) begin
      sw_held <= 1'b0;
    end else begin
      sw_held <= sw_valid;
    end
  end

  always_ff @(posedge gclk) begin
    sw_half_held <= sw_half;
    sw_addr_held <= sw_addr;
    sw_data_held <= sw_data;
  end

  // Spectrum banks
  logic [1:0] spec_write;
  logic [1:0] spec_read;
  logic [31:0] spec_rdata [2];

  for (genvar h = 0; h < 2; h++) begin : g_spec
    assign spec_write[h] = sw_held && sw_half_held == 1'(h);
    assign spec_read[h] = valid[1] && issue[1].half == 1'(h);
  end

  ce_spectrum_ram #(.DEPTH(J)) u_spec0 (
    .clk(clk),
    .ce(spec_write[0] | spec_read[0]),
    .we(spec_write[0]),
    .addr(spec_write[0] ? sw_addr_held : issue[1].j),
    .wdata(sw_data_held),
    .rdata(spec_rdata[0])
  );

  ce_spectrum_ram #(.DEPTH(J)) u_spec1 (
    .clk(clk),
    .ce(spec_write[1] | spec_read[1]),
    .we(spec_write[1]),
    .addr(spec_write[1] ? sw_addr_held : issue[1].j),
    .wdata(sw_data_held),
    .rdata(spec_rdata[1])
  );

  // Half select
  logic [31:0] word;

  always_ff @(posedge gclk) begin
    word <= spec_rdata[issue[2].half];
  end

  // Weight bank read, timed so the word arrives with u
  logic [1:0] wgt_read;
  logic [WEIGHT_BITS-1:0] wgt_raddr;
  logic [63:0] wgt_rdata [2];
  typedef logic signed [15:0] w_t;
  w_t [5:7] w_re;
  w_t [5:7] w_im;
  logic signed [15:0] wt_re;
  logic signed [15:0] wt_im;

  assign wgt_raddr = issue[3].j[WEIGHT_BITS:1];

  for (genvar p = 0; p < 2; p++) begin : g_wgt_read
    assign wgt_read[p] = valid[3] && issue[3].kind != COPY && issue[3].j[0] == 1'(p);
  end

  always_ff @(posedge gclk) begin
    {wt_im, wt_re, w_im[5], w_re[5]} <= wgt_rdata[issue[4].j[0]];
  end

  // u = R Y with R = (C, -S), that is Y conj(C, S). The rotation of the pass is
  // picked a stage early to keep the select off the multiplier stage.
  logic signed [15:0] rot_use_c;
  logic signed [15:0] rot_use_s;
  logic signed [12:0] rotated_re;
  logic signed [12:0] rotated_im;
  typedef logic signed [12:0] u_t;
  u_t [6:8] u_re;
  u_t [6:8] u_im;

  always_ff @(posedge gclk) begin
    rot_use_c <= (issue[2].kind == PASS2) ? rot1_c : rot0_c;
    rot_use_s <= (issue[2].kind == PASS2) ? rot1_s : rot0_s;
  end

  ce_cmul #(
    .A_WIDTH(10), .B_WIDTH(16), .SHIFT(12), .OUT_WIDTH(13), .CONJ(1'b1), .SATURATE(1'b0)
  ) u_rotate (
    .clk(gclk),
    .a_re(word[9:0]),
    .a_im(word[19:10]),
    .b_re(rot_use_c),
    .b_im(rot_use_s),
    .out_re(rotated_re),
    .out_im(rotated_im)
  );

  always_ff @(posedge gclk) begin
    u_re[6] <= rotated_re;
    u_im[6] <= rotated_im;
    for (int n = 7; n <= 8; n++) begin
      u_re[n] <= u_re[n-1];
      u_im[n] <= u_im[n-1];
    end
  end

  // z = W u, saturated to 10 bits
  logic signed [9:0] z_re;
  logic signed [9:0] z_im;

  ce_cmul #(
    .A_WIDTH(16), .B_WIDTH(13), .SHIFT(14), .OUT_WIDTH(10), .CONJ(1'b0), .SATURATE(1'b1)
  ) u_weight (
    .clk(gclk),
    .a_re(w_re[5]),
    .a_im(w_im[5]),
    .b_re(rotated_re),
    .b_im(rotated_im),
    .out_re(z_re),
    .out_im(z_im)
  );

  // Leakage, V = W - L, ready before the gradient
  logic signed [16:0] drift_re;
  logic signed [16:0] drift_im;
  logic signed [16:0] leak_re;
  logic signed [16:0] leak_im;
  typedef logic signed [16:0] v_t;
  v_t [8:11] v_re;
  v_t [8:11] v_im;

  function automatic logic signed [16:0] pull(input logic signed [16:0] drift, input logic [4:0] shift);
    pull = (shift == 5'd0) ? 17'sd0 : (drift >>> shift);
  endfunction

  always_ff @(posedge gclk) begin
    drift_re <= 17'(w_re[5]) - 17'(wt_re);
    drift_im <= 17'(w_im[5]) - 17'(wt_im);
    w_re[6] <= w_re[5];
    w_im[6] <= w_im[5];
    leak_re <= pull(drift_re, leak);
    leak_im <= pull(drift_im, leak);
    w_re[7] <= w_re[6];
    w_im[7] <= w_im[6];
    v_re[8] <= 17'(w_re[7]) - leak_re;
    v_im[8] <= 17'(w_im[7]) - leak_im;
    for (int n = 9; n <= 11; n++) begin
      v_re[n] <= v_re[n-1];
      v_im[n] <= v_im[n-1];
    end
  end

  // Slicer and error. d = 32 m with m odd in -7..7.
  logic signed [3:0] m_re;
  logic signed [3:0] m_im;
  logic signed [10:0] e_re;
  logic signed [10:0] e_im;

  function automatic logic signed [3:0] level(input logic signed [3:0] upper);
    logic signed [3:0] coarse;
    coarse = upper;
    if (coarse > 4'sd3) begin
      coarse = 4'sd3;
    end else if (coarse < -4'sd4) begin
      coarse = -4'sd4;
    end
    level = {coarse[2:0], 1'b1};
  endfunction

  assign m_re = level(z_re[9:6]);
  assign m_im = level(z_im[9:6]);

  always_ff @(posedge gclk) begin
    e_re <= (11'(m_re) <<< 5) - 11'(z_re);
    e_im <= (11'(m_im) <<< 5) - 11'(z_im);
  end

  // Soft symbol
  always_ff @(posedge gclk) begin
    if (rst) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= valid[7] && issue[7].kind == PASS2;
    end
  end

  always_ff @(posedge gclk) begin
    sym_first <= issue[7].first;
    sym_last <= issue[7].last;
    sym_data <= {z_im, z_re};
  end

  // p = z conj(d) = 32 z conj(m)
  logic signed [13:0] p_re;
  logic signed [13:0] p_im;

  ce_cmul #(
    .A_WIDTH(10), .B_WIDTH(4), .SHIFT(0), .OUT_WIDTH(14), .CONJ(1'b1), .SATURATE(1'b0)
  ) u_product (
    .clk(gclk),
    .a_re(z_re),
    .a_im(z_im),
    .b_re(m_re),
    .b_im(m_im),
    .out_re(p_re),
    .out_im(p_im)
  );

  assign prod_i = {p_re, 5'b0};
  assign prod_q = {p_im, 5'b0};

  always_ff @(posedge gclk) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= valid[8] && issue[8].kind == PASS1 && issue[8].count;
    end
  end

  always_ff @(posedge gclk) begin
    prod_last <= issue[8].count_last;
  end

  // G = e conj(u)
  logic signed [24:0] g_re;
  logic signed [24:0] g_im;

  ce_cmul #(
    .A_WIDTH(11), .B_WIDTH(13), .SHIFT(0), .OUT_WIDTH(25), .CONJ(1'b1), .SATURATE(1'b0)
  ) u_gradient (
    .clk(gclk),
    .a_re(e_re),
    .a_im(e_im),
    .b_re(u_re[8]),
    .b_im(u_im[8]),
    .out_re(g_re),
    .out_im(g_im)
  );

  // W' = sat16(V + (G >>> STEP)), shift and add in separate stages. A step
  // outside 18 bits saturates whatever V is, so the shift stage flags it and
  // the add is only 19 bits wide.
  logic signed [24:0] shifted_re;
  logic signed [24:0] shifted_im;
  logic signed [17:0] step_re;
  logic signed [17:0] step_im;
  logic step_big_re;
  logic step_big_im;
  logic step_negative_re;
  logic step_negative_im;
  logic signed [15:0] w_next_re;
  logic signed [15:0] w_next_im;

  function automatic logic beyond_18(input logic signed [24:0] value);
    return !(&value[24:17] || !(|value[24:17]));
  endfunction

  assign shifted_re = g_re >>> step;
  assign shifted_im = g_im >>> step;

  always_ff @(posedge gclk) begin
    step_re <= shifted_re[17:0];
    step_im <= shifted_im[17:0];
    step_big_re <= beyond_18(shifted_re);
    step_big_im <= beyond_18(shifted_im);
    step_negative_re <= shifted_re[24];
    step_negative_im <= shifted_im[24];
  end

  function automatic logic signed [15:0] refine(input logic signed [16:0] v, input logic signed [17:0] g,
                                                input logic big, input logic negative);
    logic signed [18:0] total;
    total = 19'(v) + 19'(g);
    if (big) begin
      refine = negative ? -16'sd32768 : 16'sd32767;
    end else if (total > 19'sd32767) begin
      refine = 16'sd32767;
    end else if (total < -19'sd32768) begin
      refine = -16'sd32768;
    end else begin
      refine = total[15:0];
    end
  endfunction

  always_ff @(posedge gclk) begin
    w_next_re <= refine(v_re[11], step_re, step_big_re, step_negative_re);
    w_next_im <= refine(v_im[11], step_im, step_big_im, step_negative_im);
  end

  // Weight banks. The copy pass writes at stage 3 and pass 2 at stage 12, and
  // the scheduler's drain time between such passes keeps them apart.
  logic copy_write;
  logic refine_write;
  logic [1:0] copy_hit;
  logic [1:0] refine_hit;
  logic [1:0] wgt_write;
  logic [WEIGHT_BITS-1:0] wgt_waddr [2];
  logic [63:0] wgt_wdata [2];
  logic [63:0] wgt_wmask [2];

  assign copy_write = valid[3] && issue[3].kind == COPY;
  assign refine_write = valid[DEPTH] && issue[DEPTH].kind == PASS2 && lms_enable;

  for (genvar p = 0; p < 2; p++) begin : g_wgt_write
    assign copy_hit[p] = copy_write && issue[3].j[0] == 1'(p);
    assign refine_hit[p] = refine_write && issue[DEPTH].j[0] == 1'(p);
    assign wgt_write[p] = copy_hit[p] | refine_hit[p];
    assign wgt_waddr[p] = copy_hit[p] ? issue[3].j[WEIGHT_BITS:1] : issue[DEPTH].j[WEIGHT_BITS:1];
    assign wgt_wdata[p] = {word, copy_hit[p] ? word : {w_next_im, w_next_re}};
    assign wgt_wmask[p] = copy_hit[p] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_FFFF_FFFF;
  end

  ce_weight_ram #(.DEPTH(WEIGHT_WORDS)) u_wgt0 (
    .wclk(clk),
    .we(wgt_write[0]),
    .waddr(wgt_waddr[0]),
    .wdata(wgt_wdata[0]),
    .wmask(wgt_wmask[0]),
    .rclk(clk),
    .re(wgt_read[0]),
    .raddr(wgt_raddr),
    .rdata(wgt_rdata[0])
  );

  ce_weight_ram #(.DEPTH(WEIGHT_WORDS)) u_wgt1 (
    .wclk(clk),
    .we(wgt_write[1]),
    .waddr(wgt_waddr[1]),
    .wdata(wgt_wdata[1]),
    .wmask(wgt_wmask[1]),
    .rclk(clk),
    .re(wgt_read[1]),
    .raddr(wgt_raddr),
    .rdata(wgt_rdata[1])
  );

  // Checks. The half in process is held from the first issue of a slot to the
  // last issue of its pass 2 or copy pass.
  logic reading;
  logic reading_half;

  always_ff @(posedge gclk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (valid[1]) begin
      reading <= !(issue[1].last && issue[1].kind != PASS1);
    end
  end

  always_ff @(posedge gclk) begin
    if (valid[1]) begin
      reading_half <= issue[1].half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sw_held && valid[1] && sw_half_held == issue[1].half))
        else $error("lane %0d: spectrum write to the half being read", LANE);
      assert (!(sw_held && !valid[1] && reading && sw_half_held == reading_half))
        else $error("lane %0d: spectrum write to the half in process", LANE);
      for (int p = 0; p < 2; p++) begin
        assert (!(copy_hit[p] && refine_hit[p]))
          else $error("lane %0d: two writers of weight bank %0d", LANE, p);
        assert (!(wgt_write[p] && wgt_read[p] && wgt_waddr[p] == wgt_raddr))
          else $error("lane %0d: read and write of one address in weight bank %0d", LANE, p);
      end
      assert (!(rot_load && !rot_sel && ((iss_valid && iss_kind == PASS1) ||
                (valid[1] && issue[1].kind == PASS1) || (valid[2] && issue[2].kind == PASS1))))
        else $error("lane %0d: rotation register 0 loaded under pass 1", LANE);
      assert (!(rot_load && rot_sel && ((iss_valid && iss_kind == PASS2) ||
                (valid[1] && issue[1].kind == PASS2) || (valid[2] && issue[2].kind == PASS2))))
        else $error("lane %0d: rotation register 1 loaded under pass 2", LANE);
    end
  end

endmodule
