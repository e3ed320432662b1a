// East port: credit count and registered beat outputs on clk_dec
module ce_east (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_valid,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [79:0] rd_data,
  output logic        rd_ready,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [79:0] out_data,
  input  logic        out_credit
);

  localparam logic [4:0] CREDITS = 5'd16;

  logic [4:0] credits;
  logic [4:0] port_count;
  logic       beat_valid;
  logic       credit_add;
  logic       send;

  assign rd_ready = !rst && credits != 5'd0;
  assign send = rd_valid && rd_ready;
  // The port counts a beat in the cycle it is on out_valid, one cycle after
  // credits has taken it off, so a credit is judged against the count before it.
  assign port_count = credits + {4'd0, beat_valid};
  assign credit_add = out_credit && port_count != CREDITS;

  // Credit count
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + {4'd0, credit_add} - {4'd0, send};
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= send;
    end
    out_first <= send && rd_first;
    out_last <= send && rd_last;
    if (send) begin
      out_data <= rd_data;
    end
  end

  // The reset synchronizer asserts between edges, so the valid is masked at
  // once to keep the decoder from taking a beat while the port is in reset.
  assign out_valid = beat_valid & ~rst;

endmodule
