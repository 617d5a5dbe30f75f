// Sample and vector input of the engine.
// Port beats are registered, counted and written into the SRAM banks: source rows to the slot and patch
// rows to the patch buffer that the engine is not reading. Vector beats fill a staging register, which
// also works out each block's clamped window origin. At every smp_last the framing, interval and
// spacing checks are made, and an accepted macroblock copies the staging register into one of two
// contexts and starts the schedule; buffer, slot and context pointers move only then.

module fme_in #(
  parameter int INTERVAL = 320
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  smp_valid,
  input  logic                  smp_last,
  input  logic [127:0]          smp_data,
  input  logic                  mv_valid,
  input  logic [63:0]           mv_data,

  output logic [3:0]            ref_wen,
  output logic [5:0]            ref_waddr,
  output logic [1:0]            src_wen,
  output logic [5:0]            src_waddr,
  output logic [127:0]          sram_wdata,

  output logic                  mb_last,
  output logic                  mb_accepted,
  output logic                  mb_framing,
  output logic                  mb_overrun,
  output logic                  mb_lost,
  input  logic                  mb_bank,
  input  logic [1:0]            mode0,
  input  logic                  rnd0,
  input  logic [1:0]            mode1,
  input  logic                  rnd1,

  output logic                  start,
  output logic                  start_ctx,

  output logic [1:0]            ctx_bank,
  output logic [1:0][1:0]       ctx_mode,
  output logic [1:0]            ctx_rnd,
  output logic [1:0]            ctx_buffer,
  output logic [1:0][1:0]       ctx_slot,
  output logic [1:0][15:0]      ctx_mv_x,
  output logic [1:0][15:0]      ctx_mv_y,
  output logic [1:0][4:0][15:0] ctx_pred_x,
  output logic [1:0][4:0][15:0] ctx_pred_y,
  output logic [1:0][3:0][4:0]  ctx_col,
  output logic [1:0][3:0][4:0]  ctx_row,
  output logic [1:0][3:0]       ctx_clamp
);

  localparam int COUNT_W = $clog2(INTERVAL + 1);

  // Port registers
  logic         smp_valid_q;
  logic         smp_last_q;
  logic [127:0] smp_data_q;
  logic         mv_valid_q;
  logic [63:0]  mv_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_valid_q <= 1'b0;
      smp_last_q <= 1'b0;
      mv_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      smp_last_q <= smp_valid & smp_last;
      mv_valid_q <= mv_valid;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    mv_data_q <= mv_data;
  end

  // Beat counts since the previous smp_last. The sample count stops at 80 and the vector count at 6,
  // so a long macroblock still fails the framing check.
  logic [6:0] smp_count;
  logic [2:0] mv_count;
  logic [2:0] mv_total;

  assign mv_total = mv_count + {2'b00, mv_valid_q & (mv_count != 3'd6)};

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_count <= '0;
      mv_count <= '0;
    end else begin
      if (smp_last_q) begin
        smp_count <= '0;
      end else if (smp_valid_q && smp_count != 7'd80) begin
        smp_count <= smp_count + 7'd1;
      end
      if (smp_last_q) begin
        mv_count <= '0;
      end else begin
        mv_count <= mv_total;
      end
    end
  end

  // Macroblock checks
  logic               have_accepted;
  logic               have_previous;
  logic [COUNT_W-1:0] since_accepted;
  logic [6:0]         since_previous;
  logic               framing_now;
  logic               overrun_now;
  logic               lost_now;
  logic               accept_now;

  assign framing_now = (smp_count != 7'd79) | (mv_total != 3'd5);
  assign overrun_now = have_accepted & (since_accepted < COUNT_W'(INTERVAL));
  assign lost_now = have_previous & (since_previous < 7'd80);
  assign accept_now = smp_last_q & ~framing_now & ~overrun_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      have_accepted <= 1'b0;
      have_previous <= 1'b0;
      since_accepted <= '0;
      since_previous <= '0;
    end else begin
      if (accept_now) begin
        have_accepted <= 1'b1;
        since_accepted <= COUNT_W'(1);
      end else if (since_accepted != COUNT_W'(INTERVAL)) begin
        since_accepted <= since_accepted + COUNT_W'(1);
      end
      if (smp_last_q) begin
        have_previous <= 1'b1;
        since_previous <= 7'd1;
      end else if (since_previous != 7'd80) begin
        since_previous <= since_previous + 7'd1;
      end
    end
  end

  // Buffer, slot and context pointers
  logic       write_buffer;
  logic [1:0] write_slot;
  logic       write_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_buffer <= 1'b0;
      write_slot <= '0;
      write_ctx <= 1'b0;
    end else if (accept_now) begin
      write_buffer <= ~write_buffer;
      write_slot <= write_slot + 2'd1;
      write_ctx <= ~write_ctx;
    end
  end

  // SRAM writes: beats 0..15 are source rows, then two beats per patch row
  logic [6:0] patch_beat;

  assign patch_beat = smp_count - 7'd16;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_wen <= '0;
      src_wen <= '0;
    end else begin
      ref_wen <= '0;
      src_wen <= '0;
      if (smp_valid_q && smp_count < 7'd16) begin
        src_wen <= 2'b11;
      end
      if (smp_valid_q && smp_count >= 7'd16 && smp_count < 7'd80) begin
        ref_wen <= patch_beat[0] ? 4'b1100 : 4'b0011;
      end
    end
  end

  always_ff @(posedge clk) begin
    src_waddr <= {write_slot, smp_count[3:0]};
    ref_waddr <= {write_buffer, patch_beat[5:1]};
    sram_wdata <= smp_data_q;
  end

  // Vector staging
  logic signed [13:0] beat_mv_x;
  logic signed [13:0] beat_mv_y;
  logic signed [13:0] staged_mv_x;
  logic signed [13:0] staged_mv_y;
  logic [1:0]         beat_block;
  logic signed [16:0] origin_x;
  logic signed [16:0] origin_y;
  logic [4:0]         clamped_x;
  logic [4:0]         clamped_y;
  logic               clamp_now;

  logic [15:0]      stage_mv_x;
  logic [15:0]      stage_mv_y;
  logic [4:0][15:0] stage_pred_x;
  logic [4:0][15:0] stage_pred_y;
  logic [3:0][4:0]  stage_col;
  logic [3:0][4:0]  stage_row;
  logic [3:0]       stage_clamp;

  assign beat_mv_x = mv_data_q[15:2];
  assign beat_mv_y = mv_data_q[31:18];
  assign staged_mv_x = stage_mv_x[15:2];
  assign staged_mv_y = stage_mv_y[15:2];
  assign beat_block = 2'(mv_count - 3'd1);

  // Window origin 8 + 8 bx + (v - v_mb) / 4 - 2, clamped to 0..20
  assign origin_x = 17'(beat_mv_x) - 17'(staged_mv_x) + 17'(6 + 8 * beat_block[0]);
  assign origin_y = 17'(beat_mv_y) - 17'(staged_mv_y) + 17'(6 + 8 * beat_block[1]);

  always_comb begin
    clamped_x = origin_x[4:0];
    clamped_y = origin_y[4:0];
    if (origin_x < 0) begin
      clamped_x = 5'd0;
    end else if (origin_x > 20) begin
      clamped_x = 5'd20;
    end
    if (origin_y < 0) begin
      clamped_y = 5'd0;
    end else if (origin_y > 20) begin
      clamped_y = 5'd20;
    end
  end

  assign clamp_now = (origin_x < 0) | (origin_x > 20) | (origin_y < 0) | (origin_y > 20);

  logic stage_clk;
  logic stage_write;

  assign stage_write = mv_valid_q & (mv_count < 3'd5);

  fme_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_write | rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (stage_write) begin
      if (mv_count == 3'd0) begin
        stage_mv_x <= {mv_data_q[15:2], 2'b00};
        stage_mv_y <= {mv_data_q[31:18], 2'b00};
      end else begin
        stage_col[beat_block] <= clamped_x;
        stage_row[beat_block] <= clamped_y;
        stage_clamp[beat_block] <= clamp_now;
      end
      stage_pred_x[mv_count] <= mv_data_q[47:32];
      stage_pred_y[mv_count] <= mv_data_q[63:48];
    end
  end

  // Event stage
  logic       event_buffer;
  logic [1:0] event_slot;
  logic       event_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_last <= 1'b0;
      mb_accepted <= 1'b0;
    end else begin
      mb_last <= smp_last_q;
      mb_accepted <= accept_now;
    end
  end

  always_ff @(posedge clk) begin
    mb_framing <= framing_now;
    mb_overrun <= overrun_now;
    mb_lost <= lost_now;
    event_buffer <= write_buffer;
    event_slot <= write_slot;
    event_ctx <= write_ctx;
  end

  assign start = mb_accepted;
  assign start_ctx = event_ctx;

  // Contexts, copied from the staging register one cycle after the smp_last so that a vector beat in the
  // same cycle as the smp_last is included
  for (genvar index = 0; index < 2; index++) begin : gen_ctx
    logic             ctx_clk;
    logic             capture;
    logic             bank;
    logic [1:0]       mode;
    logic             rnd;
    logic             buffer;
    logic [1:0]       slot;
    logic [15:0]      mv_x;
    logic [15:0]      mv_y;
    logic [4:0][15:0] pred_x;
    logic [4:0][15:0] pred_y;
    logic [3:0][4:0]  col;
    logic [3:0][4:0]  row;
    logic [3:0]       clamp;

    assign capture = mb_accepted & (event_ctx == 1'(index));

    fme_clock_gate u_ctx_gate (
      .clk     (clk),
      .enable  (capture | rst),
      .scan_en (scan_en),
      .gclk    (ctx_clk)
    );

    // The gate alone holds the context. An enable term on each of its 480 flops made one net of the capture
    // decode, which missed setup at SS. A load during reset is harmless, because no context is read before
    // the first capture after it.
    always_ff @(posedge ctx_clk) begin
      bank <= mb_bank;
      mode <= mb_bank ? mode1 : mode0;
      rnd <= mb_bank ? rnd1 : rnd0;
      buffer <= event_buffer;
      slot <= event_slot;
      mv_x <= stage_mv_x;
      mv_y <= stage_mv_y;
      pred_x <= stage_pred_x;
      pred_y <= stage_pred_y;
      col <= stage_col;
      row <= stage_row;
      clamp <= stage_clamp;
    end

    assign ctx_bank[index] = bank;
    assign ctx_mode[index] = mode;
    assign ctx_rnd[index] = rnd;
    assign ctx_buffer[index] = buffer;
    assign ctx_slot[index] = slot;
    assign ctx_mv_x[index] = mv_x;
    assign ctx_mv_y[index] = mv_y;
    assign ctx_pred_x[index] = pred_x;
    assign ctx_pred_y[index] = pred_y;
    assign ctx_col[index] = col;
    assign ctx_row[index] = row;
    assign ctx_clamp[index] = clamp;
  end

endmodule
