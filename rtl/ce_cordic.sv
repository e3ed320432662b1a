// Vectoring CORDIC giving the angle of (in_x, in_y), full circle = 65536.
// The first stage shifts the vector down until both parts fit in 15 bits, then
// iterations 0 to 9 run two to a stage, with the half-plane turn folded into
// iteration 0. Every iteration forms both sums and lets the sign of y pick one,
// so the sign never sits in front of a carry chain. The last stage needs only
// the sign of y before iteration 9, which picks one of four angles formed from
// the stage register, and the angle leaves registered.
module ce_cordic #(
  parameter int WIDTH = 30
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  output logic out_valid,
  output logic [15:0] out_angle
);

  localparam int XW = 18;
  localparam int ITERATIONS = 10;
  localparam int STAGES = ITERATIONS / 2;
  localparam int DEPTH = STAGES + 1;
  localparam int GROUPS = 3;
  localparam int SHIFT_MAX = (WIDTH > 15) ? WIDTH - 15 : 0;
  localparam int SW = $clog2(SHIFT_MAX + 2);

  typedef logic signed [XW-1:0] coord_t;

  function automatic logic [15:0] step_angle(input int i);
    case (i)
      0: step_angle = 16'd8192;
      1: step_angle = 16'd4836;
      2: step_angle = 16'd2555;
      3: step_angle = 16'd1297;
      4: step_angle = 16'd651;
      5: step_angle = 16'd326;
      6: step_angle = 16'd163;
      7: step_angle = 16'd81;
      8: step_angle = 16'd41;
      default: step_angle = 16'd20;
    endcase
  endfunction

  function automatic coord_t pick(input logic up, input coord_t if_up, input coord_t if_down);
    pick = ({XW{up}} & if_up) | ({XW{!up}} & if_down);
  endfunction

  function automatic logic [15:0] pick_angle(input logic up, input logic [15:0] if_up,
                                             input logic [15:0] if_down);
    pick_angle = ({16{up}} & if_up) | ({16{!up}} & if_down);
  endfunction

  // Stage registers. Stage s > 0 holds the vector before iteration 2s, and
  // stage 0 the scaled input. The sign of y is kept in GROUPS copies so each
  // drives only its own slice of the selects.
  logic [STAGES-1:0] zero;
  coord_t [0:STAGES-1] x_stage;
  coord_t [0:STAGES-1] y_stage;
  logic [0:STAGES-1][15:0] a_stage;
  (* keep *) logic [0:STAGES-1][GROUPS-1:0] up_stage;

  function automatic logic group_up(input logic [GROUPS-1:0] copies, input int bit_index);
    group_up = copies[bit_index * GROUPS / XW];
  endfunction

  // Scaling
  logic [WIDTH-1:0] magnitude;
  logic [SW-1:0] shift;

  always_comb begin
    magnitude = (in_x ^ {WIDTH{in_x[WIDTH-1]}}) | (in_y ^ {WIDTH{in_y[WIDTH-1]}});
    shift = '0;
    for (int k = 14; k < WIDTH - 1; k++) begin
      if (magnitude[k]) begin
        shift = SW'(k - 13);
      end
    end
  end

  always_ff @(posedge clk) begin
    x_stage[0] <= XW'(15'(in_x >>> shift));
    y_stage[0] <= XW'(15'(in_y >>> shift));
    zero[0] <= (in_x == '0) && (in_y == '0);
  end

  // Turn and iterations 0 and 1. With n = (x < 0) the turned vector is
  // (-x, -y), so iteration 0 picks among x + y, x - y and their negatives.
  coord_t x1;
  coord_t y1;
  logic [15:0] a1;
  logic up0;
  logic up1;

  always_comb begin
    coord_t x;
    coord_t y;
    coord_t sum;
    coord_t difference;
    coord_t sum_negated;
    coord_t difference_negated;
    logic negative;

    x = x_stage[0];
    y = y_stage[0];
    negative = x[XW-1];
    sum = x + y;
    difference = x - y;
    sum_negated = ~x + ~y + XW'(2);
    difference_negated = y - x;

    up0 = negative ? (y[XW-1] || y == '0) : !y[XW-1];
    x1 = negative ? pick(up0, sum_negated, difference_negated) : pick(up0, sum, difference);
    y1 = negative ? pick(up0, difference, sum_negated) : pick(up0, difference_negated, sum);
    case ({negative, up0})
      2'b00: a1 = 16'd0 - step_angle(0);
      2'b01: a1 = step_angle(0);
      2'b10: a1 = 16'd32768 - step_angle(0);
      default: a1 = 16'd32768 + step_angle(0);
    endcase
  end

  // Stage 0 ends with iteration 1, and stage s > 0 runs iterations 2s and
  // 2s + 1. In the last stage only the sign of y before iteration 9 is needed.
  coord_t x_mid [STAGES];
  coord_t y_mid [STAGES];
  logic [15:0] a_mid [STAGES];
  logic up_mid [STAGES];

  always_comb begin
    x_mid[0] = x1;
    y_mid[0] = y1;
    a_mid[0] = a1;
    up_mid[0] = !y1[XW-1];
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_first
    localparam int I = 2 * s;

    always_comb begin
      coord_t x_plus;
      coord_t x_minus;
      coord_t y_plus;
      coord_t y_minus;
      x_plus = x_stage[s] + (y_stage[s] >>> I);
      x_minus = x_stage[s] - (y_stage[s] >>> I);
      y_plus = y_stage[s] + (x_stage[s] >>> I);
      y_minus = y_stage[s] - (x_stage[s] >>> I);
      for (int b = 0; b < XW; b++) begin
        x_mid[s][b] = group_up(up_stage[s], b) ? x_plus[b] : x_minus[b];
        y_mid[s][b] = group_up(up_stage[s], b) ? y_minus[b] : y_plus[b];
      end
      a_mid[s] = up_stage[s][0] ? a_stage[s] + step_angle(I) : a_stage[s] - step_angle(I);
      up_mid[s] = !y_mid[s][XW-1];
    end
  end

  for (genvar s = 0; s < STAGES - 1; s++) begin : g_second
    localparam int I = 2 * s + 1;

    coord_t x_next;
    coord_t y_next;
    logic [15:0] a_next;

    always_comb begin
      coord_t x_plus;
      coord_t x_minus;
      coord_t y_plus;
      coord_t y_minus;
      x_plus = x_mid[s] + (y_mid[s] >>> I);
      x_minus = x_mid[s] - (y_mid[s] >>> I);
      y_plus = y_mid[s] + (x_mid[s] >>> I);
      y_minus = y_mid[s] - (x_mid[s] >>> I);
      x_next = pick(up_mid[s], x_plus, x_minus);
      y_next = pick(up_mid[s], y_minus, y_plus);
      a_next = pick_angle(up_mid[s], a_mid[s] + step_angle(I), a_mid[s] - step_angle(I));
    end

    always_ff @(posedge clk) begin
      x_stage[s+1] <= x_next;
      y_stage[s+1] <= y_next;
      up_stage[s+1] <= {GROUPS{!y_next[XW-1]}};
      a_stage[s+1] <= a_next;
      zero[s+1] <= zero[s];
    end
  end

  // Last stage. The steps of iterations 8 and 9 fold into four constants, each
  // added on its own so that no sign reaches an adder.
  localparam logic [15:0] STEP8 = step_angle(ITERATIONS - 2);
  localparam logic [15:0] STEP9 = step_angle(ITERATIONS - 1);

  logic [15:0] a_last;
  logic [15:0] up_up;
  logic [15:0] up_down;
  logic [15:0] down_up;
  logic [15:0] down_down;
  logic [15:0] angle_up;
  logic [15:0] angle_down;

  assign a_last = a_stage[STAGES-1];
  assign up_up = a_last + 16'(STEP8 + STEP9);
  assign up_down = a_last + 16'(STEP8 - STEP9);
  assign down_up = a_last - 16'(STEP8 - STEP9);
  assign down_down = a_last - 16'(STEP8 + STEP9);
  assign angle_up = pick_angle(up_stage[STAGES-1][0], up_up, down_up);
  assign angle_down = pick_angle(up_stage[STAGES-1][0], up_down, down_down);

  always_ff @(posedge clk) begin
    out_angle <= zero[STAGES-1] ? 16'd0 : pick_angle(up_mid[STAGES-1], angle_up, angle_down);
  end

  // Valid chain
  logic [DEPTH-1:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], in_valid};
    end
  end

  assign out_valid = valid[DEPTH-1];

endmodule
