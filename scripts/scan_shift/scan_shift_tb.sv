`timescale 1ns / 1ps

// Scan shift of the gate netlist, one clock at a time
module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int DEPTH = 8192;
  localparam int CORE = 0;
  localparam int DEC = 1;
  localparam int APB = 2;

  reg          clk_core;
  reg          clk_dec;
  reg          pclk;
  reg          rst_core_n;
  reg          rst_dec_n;
  reg          presetn;
  reg          in_valid;
  wire         in_ready;
  reg  [39:0]  in_data;
  reg          in_first;
  reg          in_train;
  wire         out_valid;
  wire [79:0]  out_data;
  wire         out_first;
  wire         out_last;
  reg          out_credit;
  reg          psel;
  reg          penable;
  reg          pwrite;
  reg  [11:0]  paddr;
  reg  [31:0]  pwdata;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  reg          scan_en;
  reg  [9:0]   scan_in;
  wire [9:0]   scan_out;

  kittery_ce dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_dec    (clk_dec),
    .rst_dec_n  (rst_dec_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_train   (in_train),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_credit (out_credit),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Chain lengths from the chain table
  `include "chain_lengths.svh"

  function automatic int chain_clock(input int chain);
    if (chain < 8)
      return CORE;
    if (chain == 8)
      return DEC;
    return APB;
  endfunction

  function automatic [8*8-1:0] clock_name(input int clock);
    case (clock)
      CORE: return "clk_core";
      DEC: return "clk_dec";
      default: return "pclk";
    endcase
  endfunction

  // Streams, indexed by chain * DEPTH + edge
  reg     pattern [0:CHAINS*DEPTH-1];
  reg     observed [0:CHAINS*DEPTH-1];
  integer shifted [0:CHAINS-1];
  integer seed = 7;
  integer failures = 0;

  // One edge of one clock: scan_in is set while the clocks are low, scan_out is read after the edge.
  task automatic shift(input int clock);
    integer longest;
    integer edge_count;
    integer step;
    integer chain;
    begin
      longest = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (chain_clock(chain) == clock && table_length(chain) > longest)
          longest = table_length(chain);
      edge_count = 2 * longest + 64;
      if (edge_count >= DEPTH) begin
        $display("FAIL  %0s chains are too long for the testbench (%0d flops)", clock_name(clock), longest);
        $finish;
      end
      for (step = 1; step <= edge_count; step = step + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (chain_clock(chain) == clock)
            scan_in[chain] = pattern[chain * DEPTH + step - 1];
        #5;
        case (clock)
          CORE: clk_core = 1'b1;
          DEC: clk_dec = 1'b1;
          default: pclk = 1'b1;
        endcase
        #3;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (chain_clock(chain) == clock)
            observed[chain * DEPTH + step] = scan_out[chain];
        #2;
        clk_core = 1'b0;
        clk_dec = 1'b0;
        pclk = 1'b0;
      end
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (chain_clock(chain) == clock)
          shifted[chain] = edge_count;
    end
  endtask

  // Judging a chain
  // Every SDFH stage inverts, so after edge e a chain of n flops shows the bit presented
  // before edge e - n + 1, inverted when n is odd. Its flops start unknown and nothing but
  // scan_in reaches them in shift, so scan_out stays X until edge n.
  function automatic bit stream_lags(input int chain, input int lag, input int edges);
    integer step;
    begin
      for (step = lag; step <= edges; step = step + 1)
        if (observed[chain * DEPTH + step] !== (pattern[chain * DEPTH + step - lag] ^ lag[0]))
          return 0;
      return 1;
    end
  endfunction

  task automatic judge(input int chain);
    integer length;
    integer edges;
    integer first_known;
    integer wrong;
    integer lag;
    integer measured;
    integer step;
    begin
      length = table_length(chain);
      edges = shifted[chain];
      first_known = 0;
      for (step = edges; step >= 1; step = step - 1)
        if (observed[chain * DEPTH + step] !== 1'bx && observed[chain * DEPTH + step] !== 1'bz)
          first_known = step;
      wrong = 0;
      for (step = length; step <= edges; step = step + 1)
        if (observed[chain * DEPTH + step] !== (pattern[chain * DEPTH + step - length] ^ length[0]))
          wrong = wrong + 1;
      if (length > 0 && wrong == 0 && first_known == length && edges - length + 1 > length) begin
        $display("PASS  chain %0d  %0s  %0d flops, %0d bits compared after %0d edges",
                 chain, clock_name(chain_clock(chain)), length, edges - length + 1, edges);
      end else begin
        failures = failures + 1;
        measured = 0;
        for (lag = 1; lag <= edges && measured == 0; lag = lag + 1)
          if (stream_lags(chain, lag, edges))
            measured = lag;
        if (measured > 0)
          $display("FAIL  chain %0d  %0s  table %0d flops, stream shows %0d, known from edge %0d, %0d of %0d bits wrong",
                   chain, clock_name(chain_clock(chain)), length, measured, first_known, wrong, edges - length + 1);
        else
          $display("FAIL  chain %0d  %0s  table %0d flops, stream matches no chain length, known from edge %0d, %0d of %0d bits wrong",
                   chain, clock_name(chain_clock(chain)), length, first_known, wrong, edges - length + 1);
      end
    end
  endtask

  // Shift with the resets released and scan_en high. Each clock runs alone, so a flop of
  // another clock in a chain stops it. The pattern is random with about one bit in 16 set,
  // because a dense one toggles half the functional logic on every edge and shifts many
  // times slower, while its lag is as unambiguous.
  integer index;
  integer chain;
  initial begin
    clk_core = 1'b0;
    clk_dec = 1'b0;
    pclk = 1'b0;
    rst_core_n = 1'b1;
    rst_dec_n = 1'b1;
    presetn = 1'b1;
    in_valid = 1'b0;
    in_data = 40'd0;
    in_first = 1'b0;
    in_train = 1'b0;
    out_credit = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    scan_en = 1'b1;
    scan_in = 10'd0;
    for (index = 0; index < CHAINS * DEPTH; index = index + 1) begin
      pattern[index] = ($random(seed) & 15) == 0;
      observed[index] = 1'bx;
    end
    #10;

    shift(APB);
    shift(DEC);
    shift(CORE);

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      judge(chain);
    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL  %0d chains", failures);
    $finish;
  end

endmodule
