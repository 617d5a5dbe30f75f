// VC-1 sub-pixel motion refinement unit.
// Macroblocks stream in on the west ports, their patch and source are written into six SRAM banks, and
// a fixed schedule runs each 8x8 block's window through LANES candidate lanes and SATD units. Every
// macroblock's result frame leaves on the east ports at FRAME_LATENCY cycles after its last sample beat.

module fme #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic         smp_last,
  input  logic [127:0] smp_data,
  input  logic         mv_valid,
  input  logic [63:0]  mv_data,
  output logic         res_valid,
  output logic         res_first,
  output logic [63:0]  res_data,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // Schedule and latency. The first round starts START_DELAY cycles after the smp_last at the port, and
  // the result must be complete FINISH cycles after the interval; FINISH covers every lane and SATD
  // pipeline short enough for the A3h to A3q turn.
  localparam int ROUNDS_HALF = (9 + LANES - 1) / LANES;
  localparam int ROUNDS_QUARTER = (8 + LANES - 1) / LANES;
  localparam int INTERVAL = 64 * (ROUNDS_HALF + ROUNDS_QUARTER);
  localparam int START_DELAY = 13;
  localparam int FINISH = 24;
  localparam int FRAME_LATENCY = START_DELAY + INTERVAL + FINISH;

  // Tags: {row, ctx, step, candidate, dy, dx} through a lane, without the row through a SATD unit
  localparam int SATD_TAG_W = 15;
  localparam int LANE_TAG_W = 18;

  assign scan_out = '0;

  // Resets
  logic rst;
  logic cfg_rst;

  fme_reset_sync u_rst_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (rst)
  );

  fme_reset_sync u_cfg_rst_sync (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst      (cfg_rst)
  );

  // Register port and settings
  logic         mb_last;
  logic         mb_accepted;
  logic         mb_framing;
  logic         mb_overrun;
  logic         mb_lost;
  logic [15:0]  mb_seq;
  logic         mb_bank;
  logic [1:0]   bank_busy;
  logic         frame_clamped;
  logic [1:0]   mode0;
  logic         rnd0;
  logic [15:0]  lambda0;
  logic [127:0] table0;
  logic [1:0]   mode1;
  logic         rnd1;
  logic [15:0]  lambda1;
  logic [127:0] table1;

  fme_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk        (clk),
    .rst        (rst),
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .mb_last    (mb_last),
    .mb_framing (mb_framing),
    .mb_overrun (mb_overrun),
    .mb_lost    (mb_lost),
    .mb_seq     (mb_seq),
    .mb_bank    (mb_bank),
    .bank_busy  (bank_busy),
    .frame_clamped (frame_clamped),
    .mode0      (mode0),
    .rnd0       (rnd0),
    .lambda0    (lambda0),
    .table0     (table0),
    .mode1      (mode1),
    .rnd1       (rnd1),
    .lambda1    (lambda1),
    .table1     (table1)
  );

  // Input and contexts
  logic [3:0]            ref_wen;
  logic [5:0]            ref_waddr;
  logic [1:0]            src_wen;
  logic [5:0]            src_waddr;
  logic [127:0]          sram_wdata;
  logic                  start;
  logic                  start_ctx;
  logic [1:0]            ctx_bank;
  logic [1:0][1:0]       ctx_mode;
  logic [1:0]            ctx_rnd;
  logic [1:0]            ctx_buffer;
  logic [1:0][1:0]       ctx_slot;
  logic [1:0][15:0]      ctx_mv_x;
  logic [1:0][15:0]      ctx_mv_y;
  logic [1:0][4:0][15:0] ctx_pred_x;
  logic [1:0][4:0][15:0] ctx_pred_y;
  logic [1:0][3:0][4:0]  ctx_col;
  logic [1:0][3:0][4:0]  ctx_row;
  logic [1:0][3:0]       ctx_clamp;

  fme_in #(
    .INTERVAL (INTERVAL)
  ) u_in (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_last    (smp_last),
    .smp_data    (smp_data),
    .mv_valid    (mv_valid),
    .mv_data     (mv_data),
    .ref_wen     (ref_wen),
    .ref_waddr   (ref_waddr),
    .src_wen     (src_wen),
    .src_waddr   (src_waddr),
    .sram_wdata  (sram_wdata),
    .mb_last     (mb_last),
    .mb_accepted (mb_accepted),
    .mb_framing  (mb_framing),
    .mb_overrun  (mb_overrun),
    .mb_lost     (mb_lost),
    .mb_bank     (mb_bank),
    .mode0       (mode0),
    .rnd0        (rnd0),
    .mode1       (mode1),
    .rnd1        (rnd1),
    .start       (start),
    .start_ctx   (start_ctx),
    .ctx_bank    (ctx_bank),
    .ctx_mode    (ctx_mode),
    .ctx_rnd     (ctx_rnd),
    .ctx_buffer  (ctx_buffer),
    .ctx_slot    (ctx_slot),
    .ctx_mv_x    (ctx_mv_x),
    .ctx_mv_y    (ctx_mv_y),
    .ctx_pred_x  (ctx_pred_x),
    .ctx_pred_y  (ctx_pred_y),
    .ctx_col     (ctx_col),
    .ctx_row     (ctx_row),
    .ctx_clamp   (ctx_clamp)
  );

  // SRAM banks: reference bank k holds columns 8k..8k+7, source bank k columns 8k..8k+7
  logic              ref_ren;
  logic [5:0]        ref_raddr;
  logic [3:0][63:0]  ref_rdata;
  logic [1:0]        src_ren;
  logic [5:0]        src_raddr;
  logic [1:0][63:0]  src_rdata;

  fme_sram u_ref0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (ref_wen[0]),
    .waddr   (ref_waddr),
    .wdata   (sram_wdata[63:0]),
    .ren     (ref_ren),
    .raddr   (ref_raddr),
    .rdata   (ref_rdata[0])
  );

  fme_sram u_ref1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (ref_wen[1]),
    .waddr   (ref_waddr),
    .wdata   (sram_wdata[127:64]),
    .ren     (ref_ren),
    .raddr   (ref_raddr),
    .rdata   (ref_rdata[1])
  );

  fme_sram u_ref2 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (ref_wen[2]),
    .waddr   (ref_waddr),
    .wdata   (sram_wdata[63:0]),
    .ren     (ref_ren),
    .raddr   (ref_raddr),
    .rdata   (ref_rdata[2])
  );

  fme_sram u_ref3 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (ref_wen[3]),
    .waddr   (ref_waddr),
    .wdata   (sram_wdata[127:64]),
    .ren     (ref_ren),
    .raddr   (ref_raddr),
    .rdata   (ref_rdata[3])
  );

  fme_sram u_src0 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (src_wen[0]),
    .waddr   (src_waddr),
    .wdata   (sram_wdata[63:0]),
    .ren     (src_ren[0]),
    .raddr   (src_raddr),
    .rdata   (src_rdata[0])
  );

  fme_sram u_src1 (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (src_wen[1]),
    .waddr   (src_waddr),
    .wdata   (sram_wdata[127:64]),
    .ren     (src_ren[1]),
    .raddr   (src_raddr),
    .rdata   (src_rdata[1])
  );

  // Schedule
  logic                  load_valid;
  logic [5:0]            load_addr;
  logic [4:0]            load_col;
  logic [3:0]            load_row;
  logic [2:0]            win_raddr;
  logic                  step_start;
  logic                  round_ctx;
  logic [3:0]            round_step;
  logic [2:0]            round_row;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][2:0] lane_dy;
  logic [LANES-1:0][2:0] lane_dx;
  logic [LANES-1:0][3:0] lane_cand;
  logic                  lane_bilinear;
  logic                  lane_rnd;
  logic [3:0][2:0]       a_winner_dy;
  logic [3:0][2:0]       a_winner_dx;
  logic [3:0]            a_winner_valid;
  logic [2:0]            b_winner_dy;
  logic [2:0]            b_winner_dx;
  logic                  b_winner_valid;

  fme_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .start_ctx      (start_ctx),
    .ctx_mode       (ctx_mode),
    .ctx_rnd        (ctx_rnd),
    .ctx_buffer     (ctx_buffer),
    .ctx_col        (ctx_col),
    .ctx_row        (ctx_row),
    .a_winner_dy    (a_winner_dy),
    .a_winner_dx    (a_winner_dx),
    .a_winner_valid (a_winner_valid),
    .b_winner_dy    (b_winner_dy),
    .b_winner_dx    (b_winner_dx),
    .b_winner_valid (b_winner_valid),
    .load_valid     (load_valid),
    .load_addr      (load_addr),
    .load_col       (load_col),
    .load_row       (load_row),
    .win_raddr      (win_raddr),
    .step_start     (step_start),
    .round_ctx      (round_ctx),
    .round_step     (round_step),
    .round_row      (round_row),
    .lane_valid     (lane_valid),
    .lane_dy        (lane_dy),
    .lane_dx        (lane_dx),
    .lane_cand      (lane_cand),
    .lane_bilinear  (lane_bilinear),
    .lane_rnd       (lane_rnd)
  );

  // Window fetch and window file
  logic                  win_we;
  logic [3:0]            win_waddr;
  logic [95:0]           win_wdata;
  logic [479:0]          rd_rows;
  logic [LANE_TAG_W-1:0] lane0_tag;
  logic                  lane0_valid;
  logic [63:0]           src;

  fme_fetch u_fetch (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .load_valid (load_valid),
    .load_addr  (load_addr),
    .load_col   (load_col),
    .load_row   (load_row),
    .ref_ren    (ref_ren),
    .ref_raddr  (ref_raddr),
    .ref_rdata  (ref_rdata),
    .win_we     (win_we),
    .win_waddr  (win_waddr),
    .win_wdata  (win_wdata),
    .src_req    (lane0_valid),
    .src_ctx    (lane0_tag[14]),
    .src_step   (lane0_tag[13:10]),
    .src_row    (lane0_tag[17:15]),
    .ctx_slot   (ctx_slot),
    .src_ren    (src_ren),
    .src_raddr  (src_raddr),
    .src_rdata  (src_rdata),
    .src        (src)
  );

  fme_winfile u_winfile (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .we      (win_we),
    .waddr   (win_waddr),
    .wdata   (win_wdata),
    .raddr   (win_raddr),
    .rd_rows (rd_rows)
  );

  // Lanes and SATD units. The source row comes two cycles after the lane output, so the prediction and
  // its tag wait two cycles; the rate for the SATD unit is looked up over the same two cycles.
  logic [LANES-1:0]                 cost_valid;
  logic [LANES-1:0][15:0]           cost;
  logic [LANES-1:0][SATD_TAG_W-1:0] cost_tag;
  logic [LANES-1:0][2:0]            out_dy;
  logic [LANES-1:0][2:0]            out_dx;
  logic [LANES-1:0][2:0]            cost_dy;
  logic [LANES-1:0][2:0]            cost_dx;
  logic [LANES-1:0][3:0]            cost_cand;
  logic [LANES-1:0][15:0]           rate;
  logic [3:0]                       out_step;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic                  out_valid;
    logic [63:0]           out_pred;
    logic [LANE_TAG_W-1:0] out_tag;
    logic                  delay_clk;
    logic [1:0]            delay_valid;
    logic [1:0][63:0]      delay_pred;
    logic [1:0][LANE_TAG_W-1:0] delay_tag;

    fme_lane #(
      .TAG_W (LANE_TAG_W)
    ) u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .rd_valid  (lane_valid[lane]),
      .rd_rows   (rd_rows),
      .cand_dy   (lane_dy[lane]),
      .cand_dx   (lane_dx[lane]),
      .bilinear  (lane_bilinear),
      .rnd       (lane_rnd),
      .in_tag    ({round_row, round_ctx, round_step, lane_cand[lane], lane_dy[lane], lane_dx[lane]}),
      .out_valid (out_valid),
      .out_pred  (out_pred),
      .out_tag   (out_tag)
    );

    assign out_dy[lane] = out_tag[5:3];
    assign out_dx[lane] = out_tag[2:0];

    fme_clock_gate u_delay_gate (
      .clk     (clk),
      .enable  (out_valid | (|delay_valid) | rst),
      .scan_en (scan_en),
      .gclk    (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (rst) begin
        delay_valid <= '0;
      end else begin
        delay_valid <= {delay_valid[0], out_valid};
      end
    end

    always_ff @(posedge delay_clk) begin
      delay_pred <= {delay_pred[0], out_pred};
      delay_tag <= {delay_tag[0], out_tag};
    end

    fme_satd #(
      .TAG_W (SATD_TAG_W)
    ) u_satd (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (delay_valid[1]),
      .in_first  (delay_tag[1][17:15] == 3'd0),
      .in_last   (delay_tag[1][17:15] == 3'd7),
      .pred      (delay_pred[1]),
      .src       (src),
      .rate      (rate[lane]),
      .in_tag    (delay_tag[1][SATD_TAG_W-1:0]),
      .out_valid (cost_valid[lane]),
      .out_cost  (cost[lane]),
      .out_tag   (cost_tag[lane])
    );

    assign cost_cand[lane] = cost_tag[lane][9:6];
    assign cost_dy[lane] = cost_tag[lane][5:3];
    assign cost_dx[lane] = cost_tag[lane][2:0];

    if (lane == 0) begin : gen_source
      assign lane0_valid = out_valid;
      assign lane0_tag = out_tag;
      assign out_step = out_tag[13:10];
    end
  end

  // Decisions
  logic                   result_valid;
  logic                   result_dec4mv;
  logic                   result_clamp;
  logic [15:0]            result_mv_x;
  logic [15:0]            result_mv_y;
  logic [15:0]            result_cost;
  logic [3:0][15:0]       result_blk_x;
  logic [3:0][15:0]       result_blk_y;
  logic [3:0][15:0]       result_blk_cost;

  fme_decide #(
    .LANES (LANES)
  ) u_decide (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .step_start      (step_start),
    .round_ctx       (round_ctx),
    .round_step      (round_step),
    .ctx_bank        (ctx_bank),
    .ctx_mode        (ctx_mode),
    .ctx_mv_x        (ctx_mv_x),
    .ctx_mv_y        (ctx_mv_y),
    .ctx_pred_x      (ctx_pred_x),
    .ctx_pred_y      (ctx_pred_y),
    .ctx_col         (ctx_col),
    .ctx_row         (ctx_row),
    .ctx_clamp       (ctx_clamp),
    .lambda0         (lambda0),
    .table0          (table0),
    .lambda1         (lambda1),
    .table1          (table1),
    .rate_step       (out_step),
    .rate_dy         (out_dy),
    .rate_dx         (out_dx),
    .rate            (rate),
    .cost_valid      (cost_valid),
    .cost            (cost),
    .cost_ctx        (cost_tag[0][14]),
    .cost_step       (cost_tag[0][13:10]),
    .cost_cand       (cost_cand),
    .cost_dy         (cost_dy),
    .cost_dx         (cost_dx),
    .a_winner_dy     (a_winner_dy),
    .a_winner_dx     (a_winner_dx),
    .a_winner_valid  (a_winner_valid),
    .b_winner_dy     (b_winner_dy),
    .b_winner_dx     (b_winner_dx),
    .b_winner_valid  (b_winner_valid),
    .result_valid    (result_valid),
    .result_dec4mv   (result_dec4mv),
    .result_clamp    (result_clamp),
    .result_mv_x     (result_mv_x),
    .result_mv_y     (result_mv_y),
    .result_cost     (result_cost),
    .result_blk_x    (result_blk_x),
    .result_blk_y    (result_blk_y),
    .result_blk_cost (result_blk_cost)
  );

  // Result frames
  fme_out #(
    .LATENCY (FRAME_LATENCY)
  ) u_out (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .mb_last         (mb_last),
    .mb_accepted     (mb_accepted),
    .mb_framing      (mb_framing),
    .mb_overrun      (mb_overrun),
    .mb_lost         (mb_lost),
    .mb_seq          (mb_seq),
    .mb_bank         (mb_bank),
    .result_valid    (result_valid),
    .result_dec4mv   (result_dec4mv),
    .result_clamp    (result_clamp),
    .result_mv_x     (result_mv_x),
    .result_mv_y     (result_mv_y),
    .result_cost     (result_cost),
    .result_blk_x    (result_blk_x),
    .result_blk_y    (result_blk_y),
    .result_blk_cost (result_blk_cost),
    .res_valid       (res_valid),
    .res_first       (res_first),
    .res_data        (res_data),
    .bank_busy       (bank_busy)
  );

  // Beat 0 of a frame with CLAMP set
  assign frame_clamped = res_first & res_data[51];

endmodule
