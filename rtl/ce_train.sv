// Training estimator, two subcarriers a cycle
//
// Each training beat runs through a 16-stage pipeline: the LS estimate from
// the training signs, the denominator |H|^2 + NV, its normalization, an
// eight-stage reciprocal and the scaled weight conj(H) r. The input stage
// never lets two training blocks share the pipeline, so the noise variance,
// the half and the sign generator are held once for the block, and an abort
// clears every valid bit except that of the beat arriving with it.
/* verilator lint_off UNUSEDPARAM */
module ce_train #(
  parameter int LANES = 4
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        bt_valid,
  input  logic        bt_first,
  input  logic        bt_last,
  input  logic        bt_train,
  input  logic        bt_half,
  input  logic [8:0]  bt_m,
  input  logic [39:0] bt_data,
  input  logic        bt_abort,
  input  logic [15:0] cfg_nv,
  output logic        tw_valid,
  output logic [8:0]  tw_m,
  output logic        tw_half,
  output logic [31:0] tw_w0,
  output logic [31:0] tw_w1,
  output logic        tr_busy
);

  localparam int DEPTH = 16;
  localparam int RECIP_OUT = 13;

  logic gclk;
  logic take;
  logic [DEPTH-1:1] valid;
  logic [DEPTH-1:1] first;

  assign take = bt_valid & bt_train;
  assign tr_busy = (|valid) | tw_valid;

  // Clock gate
  ce_clock_gate u_cg (
    .clk     (clk),
    .en      (rst | take | tr_busy),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Pipeline control
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
      tw_valid <= 1'b0;
    end else begin
      valid <= {valid[DEPTH-2:1] & {(DEPTH-2){~bt_abort}}, take};
      tw_valid <= valid[DEPTH-1] & ~bt_abort;
    end
  end

  always_ff @(posedge gclk) begin
    first <= {first[DEPTH-2:1], bt_first};
  end

  // Noise variance as it stood when the first beat was taken at the port.
  // The beat stream trails the port by two cycles, so the register value
  // is delayed to match, on the free-running clock.
  logic [0:1][15:0] nv_delay;

  always_ff @(posedge clk) begin
    nv_delay[0] <= cfg_nv;
    nv_delay[1] <= nv_delay[0];
  end

  // Block constants and training signs
  logic [15:0] noise_var;
  logic        block_half;
  logic [8:0]  x_window;
  logic [8:0]  x_current;
  logic [3:0]  sign_bits;

  assign x_current = bt_first ? 9'h1ff : x_window;
  assign sign_bits = x_current[3:0];

  always_ff @(posedge gclk) begin
    if (take) begin
      x_window <= {x_current[3:0] ^ x_current[7:4], x_current[8:4]};
      if (bt_first) begin
        noise_var <= nv_delay[1];
        block_half <= bt_half;
      end
    end
  end

  // Output word count
  always_ff @(posedge gclk) begin
    if (valid[DEPTH-1]) begin
      tw_m <= first[DEPTH-1] ? 9'd0 : tw_m + 9'd1;
      tw_half <= block_half;
    end
  end

  // Lead zeros of a nonzero 22-bit value, as a tree of pairs
  function automatic logic [4:0] lead_zeros(input logic [21:0] value);
    logic [31:0] padded;
    logic        zero  [6][32];
    logic [4:0]  count [6][32];
    padded = {value, 10'h3ff};
    for (int g = 0; g < 32; g++) begin
      zero[0][g] = ~padded[g];
      count[0][g] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int g = 0; g < 32; g++) begin
        if (g < (32 >> level)) begin
          zero[level][g] = zero[level-1][2*g+1] & zero[level-1][2*g];
          if (zero[level-1][2*g+1]) begin
            count[level][g] = count[level-1][2*g] | (5'd1 << (level - 1));
          end else begin
            count[level][g] = count[level-1][2*g+1];
          end
        end else begin
          zero[level][g] = 1'b0;
          count[level][g] = 5'd0;
        end
      end
    end
    return count[5][0];
  endfunction

  function automatic logic [15:0] sat16(input logic [31:0] value);
    if (&value[31:15] || ~|value[31:15]) begin
      return value[15:0];
    end else begin
      return value[31] ? 16'h8000 : 16'h7fff;
    end
  endfunction

  // Carry-save adder, {carry, sum}
  function automatic logic [55:0] csa(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return {(a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]), 1'b0, a ^ b ^ c};
  endfunction

  // H^2 as two rows, from 13 partial products of a 12-bit signed H. The
  // sign row is added as its complement plus one.
  function automatic logic [55:0] square_rows(input logic [11:0] h);
    logic [27:0] wide;
    logic [27:0] row  [13];
    logic [27:0] lev1 [9];
    logic [27:0] lev2 [6];
    logic [27:0] lev3 [4];
    logic [27:0] lev4 [3];
    wide = 28'(signed'(h));
    for (int b = 0; b < 11; b++) begin
      row[b] = h[b] ? (wide << b) : '0;
    end
    row[11] = h[11] ? (~wide << 11) : '0;
    row[12] = {16'b0, h[11], 11'b0};
    for (int g = 0; g < 4; g++) begin
      {lev1[2*g+1], lev1[2*g]} = csa(row[3*g], row[3*g+1], row[3*g+2]);
    end
    lev1[8] = row[12];
    for (int g = 0; g < 3; g++) begin
      {lev2[2*g+1], lev2[2*g]} = csa(lev1[3*g], lev1[3*g+1], lev1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {lev3[2*g+1], lev3[2*g]} = csa(lev2[3*g], lev2[3*g+1], lev2[3*g+2]);
    end
    {lev4[1], lev4[0]} = csa(lev3[0], lev3[1], lev3[2]);
    lev4[2] = lev3[3];
    return csa(lev4[0], lev4[1], lev4[2]);
  endfunction

  // h * r as three rows. With u = h + 2^11, which is h with its sign bit
  // flipped, h r = u r - 2^11 r, so the 16 partial products are unsigned
  // and narrow, and the correction adds ~r << 11 and one.
  function automatic logic [83:0] product_rows(input logic [11:0] h, input logic [15:0] r);
    logic [11:0] u;
    logic [27:0] row  [18];
    logic [27:0] lev1 [12];
    logic [27:0] lev2 [8];
    logic [27:0] lev3 [6];
    logic [27:0] lev4 [4];
    logic [27:0] lev5 [3];
    u = {~h[11], h[10:0]};
    for (int b = 0; b < 16; b++) begin
      row[b] = r[b] ? (28'(u) << b) : '0;
    end
    row[16] = {1'b1, ~r, 11'h7ff};
    row[17] = 28'd1;
    for (int g = 0; g < 6; g++) begin
      {lev1[2*g+1], lev1[2*g]} = csa(row[3*g], row[3*g+1], row[3*g+2]);
    end
    for (int g = 0; g < 4; g++) begin
      {lev2[2*g+1], lev2[2*g]} = csa(lev1[3*g], lev1[3*g+1], lev1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {lev3[2*g+1], lev3[2*g]} = csa(lev2[3*g], lev2[3*g+1], lev2[3*g+2]);
    end
    lev3[4] = lev2[6];
    lev3[5] = lev2[7];
    for (int g = 0; g < 2; g++) begin
      {lev4[2*g+1], lev4[2*g]} = csa(lev3[3*g], lev3[3*g+1], lev3[3*g+2]);
    end
    {lev5[1], lev5[0]} = csa(lev4[0], lev4[1], lev4[2]);
    lev5[2] = lev4[3];
    return {lev5[2], lev5[1], lev5[0]};
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_sub
    logic signed [9:0]  sample_i;
    logic signed [9:0]  sample_q;
    logic               sign_i;
    logic               sign_q;

    assign sample_i = bt_data[20*c+9:20*c];
    assign sample_q = bt_data[20*c+19:20*c+10];
    assign sign_i = sign_bits[2*c];
    assign sign_q = sign_bits[2*c+1];

    // LS estimate, with the Q part negated for conj(H). The four signed sums
    // are formed from the samples alone and the training signs pick among
    // them, because the signs come late from the first-beat flag.
    logic signed [11:0] sum;
    logic signed [11:0] difference;
    logic signed [11:0] sum_negated;
    logic signed [11:0] difference_negated;
    logic signed [11:0] est_i_next;
    logic signed [11:0] est_q_next;

    assign sum = 12'(sample_i) + 12'(sample_q);
    assign difference = 12'(sample_i) - 12'(sample_q);
    assign sum_negated = -12'(sample_i) - 12'(sample_q);
    assign difference_negated = 12'(sample_q) - 12'(sample_i);

    // An and-or pick, so synthesis does not fold the adders behind a mux
    assign est_i_next = ({12{!sign_i && !sign_q}} & sum)
                      | ({12{!sign_i && sign_q}} & difference)
                      | ({12{sign_i && !sign_q}} & difference_negated)
                      | ({12{sign_i && sign_q}} & sum_negated);
    assign est_q_next = ({12{!sign_i && !sign_q}} & difference)
                      | ({12{!sign_i && sign_q}} & sum_negated)
                      | ({12{sign_i && !sign_q}} & sum)
                      | ({12{sign_i && sign_q}} & difference_negated);

    typedef logic signed [11:0] est_t;
    est_t [1:RECIP_OUT] est_i;
    est_t [1:RECIP_OUT] est_q;

    always_ff @(posedge gclk) begin
      est_i[1] <= est_i_next;
      est_q[1] <= est_q_next;
      for (int k = 2; k <= RECIP_OUT; k++) begin
        est_i[k] <= est_i[k-1];
        est_q[k] <= est_q[k-1];
      end
    end

    // Squares as carry-save rows, of which the low 23 bits are kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [55:0] square_next_i;
    logic [55:0] square_next_q;
    logic [55:0] sum_rows;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [0:1][22:0] square_i;
    logic [0:1][22:0] square_q;
    logic        est_zero;

    assign square_next_i = square_rows(est_i[1]);
    assign square_next_q = square_rows(est_q[1]);

    always_ff @(posedge gclk) begin
      square_i[0] <= square_next_i[22:0];
      square_i[1] <= square_next_i[50:28];
      square_q[0] <= square_next_q[22:0];
      square_q[1] <= square_next_q[50:28];
      est_zero <= (est_i[1] == '0) & (est_q[1] == '0);
    end

    // Denominator, zero taken as one
    logic [27:0] sum_level1 [4];
    logic [27:0] sum_level2 [3];
    logic [0:1][22:0] denom_rows;
    logic        denom_zero;
    logic [21:0] denom_sum;
    logic [21:0] denom;

    always_comb begin
      {sum_level1[1], sum_level1[0]} = csa(28'(square_i[0]), 28'(square_i[1]), 28'(square_q[0]));
      sum_level1[2] = 28'(square_q[1]);
      sum_level1[3] = 28'(noise_var);
      {sum_level2[1], sum_level2[0]} = csa(sum_level1[0], sum_level1[1], sum_level1[2]);
      sum_level2[2] = sum_level1[3];
      sum_rows = csa(sum_level2[0], sum_level2[1], sum_level2[2]);
    end

    always_ff @(posedge gclk) begin
      denom_rows[0] <= sum_rows[22:0];
      denom_rows[1] <= sum_rows[50:28];
      denom_zero <= est_zero & (noise_var == '0);
    end

    assign denom_sum = 22'(denom_rows[0] + denom_rows[1]);

    always_ff @(posedge gclk) begin
      denom <= denom_sum | {21'b0, denom_zero};
    end

    // Normalization
    logic [4:0]  lead;
    logic [15:0] normalized;
    logic [15:0] divisor;
    logic [5:15][4:0] shift;

    assign lead = lead_zeros(denom);
    assign normalized = 16'((denom << lead) >> 6);

    always_ff @(posedge gclk) begin
      divisor <= normalized;
      shift[5] <= 5'd21 - lead;
      for (int k = 6; k <= 15; k++) begin
        shift[k] <= shift[k-1];
      end
    end

    // Reciprocal, stages 6 to 13
    logic [15:0] recip;

    ce_recip u_recip (
      .clk (gclk),
      .dt  (divisor),
      .r   (recip)
    );

    // Weight products, carry-save then added
    logic [83:0] product_next_i;
    logic [83:0] product_next_q;
    logic [0:2][27:0] rows_i;
    logic [0:2][27:0] rows_q;
    logic [55:0] last_i;
    logic [55:0] last_q;

    assign product_next_i = product_rows(est_i[RECIP_OUT], recip);
    assign product_next_q = product_rows(est_q[RECIP_OUT], recip);

    always_ff @(posedge gclk) begin
      for (int k = 0; k < 3; k++) begin
        rows_i[k] <= product_next_i[28*k+:28];
        rows_q[k] <= product_next_q[28*k+:28];
      end
    end

    assign last_i = csa(rows_i[0], rows_i[1], rows_i[2]);
    assign last_q = csa(rows_q[0], rows_q[1], rows_q[2]);

    logic signed [27:0] prod_i;
    logic signed [27:0] prod_q;

    always_ff @(posedge gclk) begin
      prod_i <= last_i[27:0] + last_i[55:28];
      prod_q <= last_q[27:0] + last_q[55:28];
    end

    // Scale by 2^(n-17) and saturate
    logic        [31:0] weight;
    logic signed [31:0] scaled_i;
    logic signed [31:0] scaled_q;

    assign scaled_i = (32'(prod_i) <<< 4) >>> shift[15];
    assign scaled_q = (32'(prod_q) <<< 4) >>> shift[15];

    always_ff @(posedge gclk) begin
      weight <= {sat16(scaled_q), sat16(scaled_i)};
    end
  end

  assign tw_w0 = g_sub[0].weight;
  assign tw_w1 = g_sub[1].weight;

  // Stream checks
  always_ff @(posedge clk) begin
    if (!rst && take && bt_first) begin
      assert (bt_m == 9'd0) else $error("ce_train: first beat is not beat 0");
      assert (bt_abort || !tr_busy) else $error("ce_train: training block started over a busy pipeline");
    end
    if (!rst && take && bt_last) begin
      assert (bt_m == 9'd479) else $error("ce_train: last beat is not beat 479");
    end
  end

endmodule
