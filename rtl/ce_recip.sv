// Pipelined reciprocal of a normalized divisor, eight cycles
//
// We compute r = floor((2^31 - 1) / dt) for 2^15 <= dt < 2^16 by restoring
// long division of the all-ones dividend. The top quotient bit is always one,
// so the remainder after it is ~dt. The first stage finds bit 14 with one
// plain step and forms 3dt, and seven radix-4 stages then find two bits each
// by subtracting dt, 2dt and 3dt in parallel, one adder deep.
module ce_recip (
  input  logic        clk,
  input  logic [15:0] dt,
  output logic [15:0] r
);

  localparam int STAGES = 8;

  logic [0:STAGES-2][15:0] rem;
  logic [0:STAGES-2][14:0] divisor;
  logic [0:STAGES-2][17:0] triple;
  logic [0:STAGES-1][15:0] quo;

  // Bit 14 and 3dt
  // Differences are wide enough for their sign. The bits between sign and
  // remainder are unused, as is the last stage's remainder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] first_shifted;
  logic [17:0] first_diff;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first_shifted = {~dt, 1'b1};
  assign first_diff = {1'b0, first_shifted} - {2'b0, dt};

  always_ff @(posedge clk) begin
    rem[0] <= first_diff[17] ? first_shifted[15:0] : first_diff[15:0];
    divisor[0] <= dt[14:0];
    triple[0] <= {2'b0, dt} + {1'b0, dt, 1'b0};
    quo[0] <= {14'b0, 1'b1, ~first_diff[17]};
  end

  // Bits 13 to 0, two a stage
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    logic [15:0] full_divisor;
    logic [17:0] shifted;
    logic [1:0]  digit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [18:0] diff1;
    logic [18:0] diff2;
    logic [18:0] diff3;
    logic [15:0] rem_next;
    /* verilator lint_on UNUSEDSIGNAL */

    assign full_divisor = {1'b1, divisor[s-1]};
    assign shifted = {rem[s-1], 2'b11};
    assign diff1 = {1'b0, shifted} - {3'b0, full_divisor};
    assign diff2 = {1'b0, shifted} - {2'b0, full_divisor, 1'b0};
    assign diff3 = {1'b0, shifted} - {1'b0, triple[s-1]};

    always_comb begin
      if (!diff3[18]) begin
        digit = 2'd3;
        rem_next = diff3[15:0];
      end else if (!diff2[18]) begin
        digit = 2'd2;
        rem_next = diff2[15:0];
      end else if (!diff1[18]) begin
        digit = 2'd1;
        rem_next = diff1[15:0];
      end else begin
        digit = 2'd0;
        rem_next = shifted[15:0];
      end
    end

    always_ff @(posedge clk) begin
      quo[s] <= {quo[s-1][13:0], digit};
    end

    if (s < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        rem[s] <= rem_next;
        divisor[s] <= divisor[s-1];
        triple[s] <= triple[s-1];
      end
    end
  end

  assign r = quo[STAGES-1];

endmodule
