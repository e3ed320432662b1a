// Kittery-CE estimator slice
//
// Spectra enter on the west into the input stage, training blocks pass the
// estimator on their way into the spectrum banks, and the scheduler runs each
// complete block through the lanes in slots while the phase tracker supplies
// the rotations. Soft symbols cross to clk_dec through the output FIFO and
// leave on the east port, and the register file sits on pclk.
module kittery_ce #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_dec,
  input  logic        rst_dec_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [39:0] in_data,
  input  logic        in_first,
  input  logic        in_train,
  output logic        out_valid,
  output logic [79:0] out_data,
  output logic        out_first,
  output logic        out_last,
  input  logic        out_credit,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // Resets
  logic rst_core;
  logic core_released;
  logic rst_dec;
  logic rst_p;

  ce_reset_sync u_rst_core (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst         (rst_core),
    .released    (core_released)
  );

  ce_reset_sync u_rst_dec (
    .clk         (clk_dec),
    .rst_n_async (rst_dec_n),
    .rst         (rst_dec),
    .released    ()
  );

  ce_reset_sync u_rst_p (
    .clk         (pclk),
    .rst_n_async (presetn),
    .rst         (rst_p),
    .released    ()
  );

  // Configuration and status
  logic        cfg_valid;
  logic [15:0] cfg_nv;
  logic [4:0]  cfg_step;
  logic [4:0]  cfg_leak;
  logic        cfg_lms_en;
  logic        cfg_refine_en;
  logic        ev_block_done;
  logic        ev_train_done;
  logic        ev_err_short;
  logic        ev_err_long;
  logic        ev_err_notrain;
  logic [15:0] phase;

  ce_regs #(
    .LANES (LANES)
  ) u_regs (
    .pclk           (pclk),
    .prst           (rst_p),
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .cfg_valid      (cfg_valid),
    .cfg_nv         (cfg_nv),
    .cfg_step       (cfg_step),
    .cfg_leak       (cfg_leak),
    .cfg_lms_en     (cfg_lms_en),
    .cfg_refine_en  (cfg_refine_en),
    .ev_block_done  (ev_block_done),
    .ev_train_done  (ev_train_done),
    .ev_err_short   (ev_err_short),
    .ev_err_long    (ev_err_long),
    .ev_err_notrain (ev_err_notrain),
    .phase          (phase)
  );

  // Input stage
  logic [1:0]          half_release;
  logic [1:0]          half_full;
  logic [1:0]          half_train;
  logic                bt_valid;
  logic                bt_first;
  logic                bt_last;
  logic                bt_train;
  logic                bt_half;
  logic [8:0]          bt_m;
  logic [39:0]         bt_data;
  logic                bt_abort;
  logic                tw_valid;
  logic [8:0]          tw_m;
  logic                tw_half;
  logic [31:0]         tw_w0;
  logic [31:0]         tw_w1;
  logic                tr_busy;
  logic [LANES-1:0]    sw_valid;
  logic [LANES-1:0]    sw_half;
  logic [LANES*9-1:0]  sw_addr;
  logic [LANES*32-1:0] sw_data;

  ce_input #(
    .LANES (LANES)
  ) u_input (
    .clk            (clk_core),
    .rst            (rst_core),
    .released       (core_released),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_first       (in_first),
    .in_train       (in_train),
    .cfg_valid      (cfg_valid),
    .half_release   (half_release),
    .half_full      (half_full),
    .half_train     (half_train),
    .bt_valid       (bt_valid),
    .bt_first       (bt_first),
    .bt_last        (bt_last),
    .bt_train       (bt_train),
    .bt_half        (bt_half),
    .bt_m           (bt_m),
    .bt_data        (bt_data),
    .bt_abort       (bt_abort),
    .tw_valid       (tw_valid),
    .tw_m           (tw_m),
    .tw_half        (tw_half),
    .tw_w0          (tw_w0),
    .tw_w1          (tw_w1),
    .tr_busy        (tr_busy),
    .sw_valid       (sw_valid),
    .sw_half        (sw_half),
    .sw_addr        (sw_addr),
    .sw_data        (sw_data),
    .ev_err_short   (ev_err_short),
    .ev_err_long    (ev_err_long),
    .ev_err_notrain (ev_err_notrain)
  );

  // Training estimator
  ce_train #(
    .LANES (LANES)
  ) u_train (
    .clk      (clk_core),
    .rst      (rst_core),
    .scan_en  (scan_en),
    .bt_valid (bt_valid),
    .bt_first (bt_first),
    .bt_last  (bt_last),
    .bt_train (bt_train),
    .bt_half  (bt_half),
    .bt_m     (bt_m),
    .bt_data  (bt_data),
    .bt_abort (bt_abort),
    .cfg_nv   (cfg_nv),
    .tw_valid (tw_valid),
    .tw_m     (tw_m),
    .tw_half  (tw_half),
    .tw_w0    (tw_w0),
    .tw_w1    (tw_w1),
    .tr_busy  (tr_busy)
  );

  // Phase tracker
  logic [LANES-1:0]    prod_valid;
  logic [LANES-1:0]    prod_last;
  logic [LANES*19-1:0] prod_i;
  logic [LANES*19-1:0] prod_q;
  logic                pass1_start;
  logic                pass2_start;
  logic                train_start;
  logic                slot_lms_en;
  logic                slot_refine_en;
  logic [4:0]          slot_step;
  logic [4:0]          slot_leak;
  logic                rot_load;
  logic                rot_sel;
  logic [15:0]         rot_c;
  logic [15:0]         rot_s;
  logic                rot1_ready;
  logic                rot2_ready;
  logic                pilot_done;

  ce_phase #(
    .LANES (LANES)
  ) u_phase (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .bt_valid    (bt_valid),
    .bt_first    (bt_first),
    .bt_last     (bt_last),
    .bt_train    (bt_train),
    .bt_half     (bt_half),
    .bt_m        (bt_m),
    .in_first    (in_first),
    .in_data     (in_data[19:0]),
    .bt_abort    (bt_abort),
    .tw_valid    (tw_valid),
    .tw_m        (tw_m),
    .tw_w0       (tw_w0),
    .prod_valid  (prod_valid),
    .prod_last   (prod_last),
    .prod_i      (prod_i),
    .prod_q      (prod_q),
    .pass1_start (pass1_start),
    .pass2_start (pass2_start),
    .train_start (train_start),
    .refine_en   (slot_refine_en),
    .rot_load    (rot_load),
    .rot_sel     (rot_sel),
    .rot_c       (rot_c),
    .rot_s       (rot_s),
    .rot1_ready  (rot1_ready),
    .rot2_ready  (rot2_ready),
    .phase       (phase),
    .pilot_done  (pilot_done)
  );

  // Scheduler
  logic [7:0]       fifo_free;
  logic             iss_valid;
  logic [1:0]       iss_kind;
  logic             iss_half;
  logic [8:0]       iss_j;
  logic             iss_count;
  logic             iss_count_last;
  logic             iss_first;
  logic             iss_last;
  logic [LANES-1:0] sym_valid;
  logic [LANES-1:0] sym_first;
  logic [LANES-1:0] sym_last;
  logic [LANES*20-1:0] sym_data;

  ce_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk            (clk_core),
    .rst            (rst_core),
    .half_full      (half_full),
    .half_train     (half_train),
    .half_release   (half_release),
    .rot1_ready     (rot1_ready),
    .rot2_ready     (rot2_ready),
    .pass1_start    (pass1_start),
    .pass2_start    (pass2_start),
    .train_start    (train_start),
    .fifo_free      (fifo_free),
    .sym_valid      (sym_valid[0]),
    .cfg_lms_en     (cfg_lms_en),
    .cfg_refine_en  (cfg_refine_en),
    .cfg_step       (cfg_step),
    .cfg_leak       (cfg_leak),
    .slot_lms_en    (slot_lms_en),
    .slot_refine_en (slot_refine_en),
    .slot_step      (slot_step),
    .slot_leak      (slot_leak),
    .iss_valid      (iss_valid),
    .iss_kind       (iss_kind),
    .iss_half       (iss_half),
    .iss_j          (iss_j),
    .iss_count      (iss_count),
    .iss_count_last (iss_count_last),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .ev_block_done  (ev_block_done),
    .ev_train_done  (ev_train_done)
  );

  // Equalizer lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ce_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk            (clk_core),
      .rst            (rst_core),
      .scan_en        (scan_en),
      .iss_valid      (iss_valid),
      .iss_kind       (iss_kind),
      .iss_half       (iss_half),
      .iss_j          (iss_j),
      .iss_count      (iss_count),
      .iss_count_last (iss_count_last),
      .iss_first      (iss_first),
      .iss_last       (iss_last),
      .slot_lms_en    (slot_lms_en),
      .slot_step      (slot_step),
      .slot_leak      (slot_leak),
      .rot_load       (rot_load),
      .rot_sel        (rot_sel),
      .rot_c          (rot_c),
      .rot_s          (rot_s),
      .sw_valid       (sw_valid[l]),
      .sw_half        (sw_half[l]),
      .sw_addr        (sw_addr[9*l+:9]),
      .sw_data        (sw_data[32*l+:32]),
      .prod_valid     (prod_valid[l]),
      .prod_last      (prod_last[l]),
      .prod_i         (prod_i[19*l+:19]),
      .prod_q         (prod_q[19*l+:19]),
      .sym_valid      (sym_valid[l]),
      .sym_first      (sym_first[l]),
      .sym_last       (sym_last[l]),
      .sym_data       (sym_data[20*l+:20])
    );
  end

  // Output FIFO and east port
  logic        rd_valid;
  logic        rd_first;
  logic        rd_last;
  logic [79:0] rd_data;
  logic        rd_ready;

  ce_outfifo #(
    .LANES (LANES)
  ) u_outfifo (
    .wclk     (clk_core),
    .wrst     (rst_core),
    .rclk     (clk_dec),
    .rrst     (rst_dec),
    .scan_en  (scan_en),
    .wr_valid (sym_valid[0]),
    .wr_first (sym_first[0]),
    .wr_last  (sym_last[0]),
    .wr_data  (sym_data),
    .wr_free  (fifo_free),
    .rd_valid (rd_valid),
    .rd_first (rd_first),
    .rd_last  (rd_last),
    .rd_data  (rd_data),
    .rd_ready (rd_ready)
  );

  ce_east u_east (
    .clk        (clk_dec),
    .rst        (rst_dec),
    .rd_valid   (rd_valid),
    .rd_first   (rd_first),
    .rd_last    (rd_last),
    .rd_data    (rd_data),
    .rd_ready   (rd_ready),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_credit (out_credit)
  );

  // R1 delivery check
  //
  // From the later of a data block's last pilot beat at the port and the
  // pass-2 start that frees rotation register 0, R1 must be in every lane
  // within 16 core cycles. The lanes hold a broadcast rotation from the cycle after
  // rot_load, and the beat stream trails the port by BEAT_LATENCY cycles.
  //
  // Like the tracker, the check keeps for the pending R1 and for the one in
  // register 0 whether its block is still open. A cut (bt_abort) withdraws
  // only an R1 of the block that it cuts, also one loaded in the same cycle,
  // and a cut in the cycle of pilot_done drops that pilot event.
  localparam int BEAT_LATENCY = 2;
  localparam int R1_LIMIT = 16;

  logic       r1_due;
  logic       due_open;
  logic       r1_held;
  logic       r1_open;
  logic       pilot_seen;
  logic [4:0] block_age;
  logic [4:0] free_age;
  logic [4:0] r1_age;
  logic       r1_load;
  logic       pilot_event;
  logic       due_cut;
  logic       held_cut;
  logic       block_done;

  assign r1_load = rot_load & ~rot_sel;
  assign block_done = bt_valid & bt_last & ~bt_train;
  assign pilot_event = pilot_done & ~bt_abort;
  assign due_cut = bt_abort & due_open;
  assign held_cut = bt_abort & (r1_load ? due_open : r1_open);
  assign r1_age = (block_age < free_age) ? block_age : free_age;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      r1_due <= 1'b0;
      due_open <= 1'b0;
      r1_held <= 1'b0;
      r1_open <= 1'b0;
      pilot_seen <= 1'b0;
      block_age <= '1;
      free_age <= '1;
    end else begin
      // Pending R1
      if (pilot_event) begin
        r1_due <= 1'b1;
        due_open <= 1'b1;
        block_age <= 5'(BEAT_LATENCY + 2);
      end else begin
        if (r1_load || due_cut) begin
          r1_due <= 1'b0;
        end
        if (block_done || bt_abort) begin
          due_open <= 1'b0;
        end
        if (block_age != '1) begin
          block_age <= block_age + 5'd1;
        end
      end

      // Register 0
      if (r1_load && !held_cut) begin
        r1_held <= 1'b1;
        r1_open <= due_open & ~block_done;
      end else begin
        if (pass2_start || held_cut) begin
          r1_held <= 1'b0;
        end
        if (block_done || bt_abort) begin
          r1_open <= 1'b0;
        end
      end
      if (pass2_start || held_cut) begin
        free_age <= 5'd1;
      end else if (free_age != '1) begin
        free_age <= free_age + 5'd1;
      end

      if (pilot_event) begin
        pilot_seen <= 1'b1;
      end else if (r1_load) begin
        pilot_seen <= 1'b0;
      end

      if (r1_load) begin
        assert (r1_due) else $error("kittery_ce: R1 loaded with no data block pending");
        assert (!r1_held) else $error("kittery_ce: R1 loaded before pass 2 freed register 0");
        assert (pilot_seen) else $error("kittery_ce: R1 loaded before the last pilot was taken");
        assert (r1_age < 5'(R1_LIMIT)) else $error("kittery_ce: R1 reached the lanes %0d cycles after its block", r1_age + 5'd1);
      end else if (r1_due && !due_cut && !r1_held) begin
        assert (r1_age < 5'(R1_LIMIT - 1)) else $error("kittery_ce: R1 not in the lanes within %0d cycles", R1_LIMIT);
      end

      assert (sym_valid == {LANES{sym_valid[0]}}) else $error("kittery_ce: lanes out of step");
      assert (sym_first == {LANES{sym_first[0]}} && sym_last == {LANES{sym_last[0]}}) else $error("kittery_ce: lane symbol flags differ");
    end
  end

endmodule
