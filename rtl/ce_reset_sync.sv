// Reset synchronizer: asserts at once, releases after two edges
module ce_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst,
  output logic released
);

  logic stage1;

  // These are the only flops of the design with an asynchronous reset.
  // The released flop is the complement of rst for a single port gate, so that
  // gate is not left at the far end of the reset tree. It follows rst, not
  // stage1, so a metastable first stage feeds one flop only.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1 <= 1'b1;
      rst <= 1'b1;
      released <= 1'b0;
    end else begin
      stage1 <= 1'b0;
      rst <= stage1;
      released <= !rst;
    end
  end

endmodule
