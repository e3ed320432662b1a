// Two-port weight bank on fakeregfile_128x64 macros, two stacked above 128 words
module ce_weight_ram #(
  parameter int DEPTH = 128,
  localparam int ADDR_BITS = (DEPTH > 128) ? 8 : 7
) (
  input  logic                 wclk,
  input  logic                 we,
  input  logic [ADDR_BITS-1:0] waddr,
  input  logic [63:0]          wdata,
  input  logic [63:0]          wmask,
  input  logic                 rclk,
  input  logic                 re,
  input  logic [ADDR_BITS-1:0] raddr,
  output logic [63:0]          rdata
);

  logic        low_we;
  logic        low_re;
  logic [63:0] low_rdata;

  fakeregfile_128x64 u_macro (
    .wclk     (wclk),
    .wen_in   (low_we),
    .waddr_in (waddr[6:0]),
    .wdata_in (wdata),
    .wmask_in (wmask),
    .rclk     (rclk),
    .ren_in   (low_re),
    .raddr_in (raddr[6:0]),
    .rdata_out(low_rdata)
  );

  if (DEPTH > 128) begin : g_stack
    logic        high_we;
    logic        high_re;
    logic [63:0] high_rdata;
    logic        read_high;

    // Bank select
    assign low_we = we && !waddr[7];
    assign high_we = we && waddr[7];
    assign low_re = re && !raddr[7];
    assign high_re = re && raddr[7];

    fakeregfile_128x64 u_macro (
      .wclk     (wclk),
      .wen_in   (high_we),
      .waddr_in (waddr[6:0]),
      .wdata_in (wdata),
      .wmask_in (wmask),
      .rclk     (rclk),
      .ren_in   (high_re),
      .raddr_in (raddr[6:0]),
      .rdata_out(high_rdata)
    );

    // Read data select. Both macros hold their output between reads, so the
    // select only moves with a read.
    always_ff @(posedge rclk) begin
      if (re) begin
        read_high <= raddr[7];
      end
      assert (re !== 1'b1 || int'(raddr) < DEPTH) else $error("weight address beyond depth");
    end

    assign rdata = read_high ? high_rdata : low_rdata;
  end else begin : g_single
    assign low_we = we;
    assign low_re = re;
    assign rdata = low_rdata;
  end

endmodule
