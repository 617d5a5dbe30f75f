// Equivalence of fme_decide with its frozen version (module fme_decide_frozen)

`define SAME(name) (frozen.name == current.name)

module fme_decide_equiv #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    step_start,
  input  logic                    round_ctx,
  input  logic [3:0]              round_step,
  input  logic [1:0]              ctx_bank,
  input  logic [1:0][1:0]         ctx_mode,
  input  logic [1:0][15:0]        ctx_mv_x,
  input  logic [1:0][15:0]        ctx_mv_y,
  input  logic [1:0][4:0][15:0]   ctx_pred_x,
  input  logic [1:0][4:0][15:0]   ctx_pred_y,
  input  logic [1:0][3:0][4:0]    ctx_col,
  input  logic [1:0][3:0][4:0]    ctx_row,
  input  logic [1:0][3:0]         ctx_clamp,
  input  logic [15:0]             lambda0,
  input  logic [127:0]            table0,
  input  logic [15:0]             lambda1,
  input  logic [127:0]            table1,
  input  logic [3:0]              rate_step,
  input  logic [LANES-1:0][2:0]   rate_dy,
  input  logic [LANES-1:0][2:0]   rate_dx,
  input  logic [LANES-1:0]        cost_valid,
  input  logic [LANES-1:0][15:0]  cost,
  input  logic                    cost_ctx,
  input  logic [3:0]              cost_step,
  input  logic [LANES-1:0][3:0]   cost_cand,
  input  logic [LANES-1:0][2:0]   cost_dy,
  input  logic [LANES-1:0][2:0]   cost_dx
);

  // Both versions on the same inputs
  logic [LANES-1:0][15:0]  frozen_rate;
  logic [3:0][2:0]         frozen_a_winner_dy;
  logic [3:0][2:0]         frozen_a_winner_dx;
  logic [3:0]              frozen_a_winner_valid;
  logic [2:0]              frozen_b_winner_dy;
  logic [2:0]              frozen_b_winner_dx;
  logic                    frozen_b_winner_valid;
  logic                    frozen_result_valid;
  logic                    frozen_result_dec4mv;
  logic                    frozen_result_clamp;
  logic [15:0]             frozen_result_mv_x;
  logic [15:0]             frozen_result_mv_y;
  logic [15:0]             frozen_result_cost;
  logic [3:0][15:0]        frozen_result_blk_x;
  logic [3:0][15:0]        frozen_result_blk_y;
  logic [3:0][15:0]        frozen_result_blk_cost;

  logic [LANES-1:0][15:0]  current_rate;
  logic [3:0][2:0]         current_a_winner_dy;
  logic [3:0][2:0]         current_a_winner_dx;
  logic [3:0]              current_a_winner_valid;
  logic [2:0]              current_b_winner_dy;
  logic [2:0]              current_b_winner_dx;
  logic                    current_b_winner_valid;
  logic                    current_result_valid;
  logic                    current_result_dec4mv;
  logic                    current_result_clamp;
  logic [15:0]             current_result_mv_x;
  logic [15:0]             current_result_mv_y;
  logic [15:0]             current_result_cost;
  logic [3:0][15:0]        current_result_blk_x;
  logic [3:0][15:0]        current_result_blk_y;
  logic [3:0][15:0]        current_result_blk_cost;

  fme_decide_frozen #(
    .LANES (LANES)
  ) frozen (
    .clk, .rst, .scan_en, .step_start, .round_ctx, .round_step,
    .ctx_bank, .ctx_mode, .ctx_mv_x, .ctx_mv_y, .ctx_pred_x, .ctx_pred_y, .ctx_col, .ctx_row, .ctx_clamp,
    .lambda0, .table0, .lambda1, .table1,
    .rate_step, .rate_dy, .rate_dx, .rate (frozen_rate),
    .cost_valid, .cost, .cost_ctx, .cost_step, .cost_cand, .cost_dy, .cost_dx,
    .a_winner_dy     (frozen_a_winner_dy),
    .a_winner_dx     (frozen_a_winner_dx),
    .a_winner_valid  (frozen_a_winner_valid),
    .b_winner_dy     (frozen_b_winner_dy),
    .b_winner_dx     (frozen_b_winner_dx),
    .b_winner_valid  (frozen_b_winner_valid),
    .result_valid    (frozen_result_valid),
    .result_dec4mv   (frozen_result_dec4mv),
    .result_clamp    (frozen_result_clamp),
    .result_mv_x     (frozen_result_mv_x),
    .result_mv_y     (frozen_result_mv_y),
    .result_cost     (frozen_result_cost),
    .result_blk_x    (frozen_result_blk_x),
    .result_blk_y    (frozen_result_blk_y),
    .result_blk_cost (frozen_result_blk_cost)
  );

  fme_decide #(
    .LANES (LANES)
  ) current (
    .clk, .rst, .scan_en, .step_start, .round_ctx, .round_step,
    .ctx_bank, .ctx_mode, .ctx_mv_x, .ctx_mv_y, .ctx_pred_x, .ctx_pred_y, .ctx_col, .ctx_row, .ctx_clamp,
    .lambda0, .table0, .lambda1, .table1,
    .rate_step, .rate_dy, .rate_dx, .rate (current_rate),
    .cost_valid, .cost, .cost_ctx, .cost_step, .cost_cand, .cost_dy, .cost_dx,
    .a_winner_dy     (current_a_winner_dy),
    .a_winner_dx     (current_a_winner_dx),
    .a_winner_valid  (current_a_winner_valid),
    .b_winner_dy     (current_b_winner_dy),
    .b_winner_dx     (current_b_winner_dx),
    .b_winner_valid  (current_b_winner_valid),
    .result_valid    (current_result_valid),
    .result_dec4mv   (current_result_dec4mv),
    .result_clamp    (current_result_clamp),
    .result_mv_x     (current_result_mv_x),
    .result_mv_y     (current_result_mv_y),
    .result_cost     (current_result_cost),
    .result_blk_x    (current_result_blk_x),
    .result_blk_y    (current_result_blk_y),
    .result_blk_cost (current_result_blk_cost)
  );

  // Registers of both versions
  logic same_job;
  logic same_rate_path;
  logic same_a_step;
  logic same_b_step;
  logic same_result;
  logic same_gates;
  logic same_state;

  assign same_job = `SAME(job_active) & `SAME(job_ctx) & `SAME(job_is_a) & `SAME(job_block) & `SAME(job_index)
                  & `SAME(job_valid_q) & `SAME(job_index_q) & `SAME(job_target_q) & `SAME(job_bank_q);

  assign same_rate_path = `SAME(operand_vector_q) & `SAME(operand_pred_q) & `SAME(difference_q) & `SAME(class_q)
                        & `SAME(entry_q) & `SAME(lambda_q) & `SAME(product_low_q) & `SAME(product_high_q)
                        & `SAME(rate_entry_q) & `SAME(gen_table[0].entries) & `SAME(gen_table[1].entries)
                        & `SAME(gen_table[2].entries) & `SAME(rate_x_q) & `SAME(rate_y_q) & `SAME(rate);

  assign same_a_step = `SAME(a_winner_valid) & `SAME(a_winner_dy) & `SAME(a_winner_dx) & `SAME(a_half_cost)
                     & `SAME(a_quarter_cost) & `SAME(a_quarter_dy) & `SAME(a_quarter_dx) & `SAME(a_best_cost)
                     & `SAME(a_best_dy) & `SAME(a_best_dx);

  assign same_b_step = `SAME(b0_valid) & `SAME(b0_cost) & `SAME(b0_dy) & `SAME(b0_dx) & `SAME(b0_column)
                     & `SAME(b0_line) & `SAME(b0_round) & `SAME(b0_first_block) & `SAME(b0_last_block)
                     & `SAME(b0_quarter) & `SAME(b0_first) & `SAME(b0_last) & `SAME(b0_ctx)
                     & `SAME(b1_valid) & `SAME(b1_sum) & `SAME(b1_rate) & `SAME(b1_round) & `SAME(b1_dy)
                     & `SAME(b1_dx) & `SAME(b1_last_block) & `SAME(b1_quarter) & `SAME(b1_first) & `SAME(b1_last)
                     & `SAME(b1_ctx) & `SAME(acc_half) & `SAME(acc_quarter)
                     & `SAME(b2_valid) & `SAME(b2_lane_valid) & `SAME(b2_cost) & `SAME(b2_dy) & `SAME(b2_dx)
                     & `SAME(b2_quarter) & `SAME(b2_first) & `SAME(b2_last) & `SAME(b2_ctx)
                     & `SAME(b_winner_valid) & `SAME(b_winner_dy) & `SAME(b_winner_dx) & `SAME(b_half_cost)
                     & `SAME(b_quarter_cost) & `SAME(b_quarter_dy) & `SAME(b_quarter_dx) & `SAME(b_best_cost)
                     & `SAME(b_best_dy) & `SAME(b_best_dx);

  // The gather and compose registers of release 1.3 load only under their valid, so they equal the frozen ones
  // while that valid is set.
  assign same_result = `SAME(final_go) & `SAME(final_ctx) & `SAME(gather_valid) & `SAME(compose_valid)
                     & (~current.gather_valid | (`SAME(gather_mode) & `SAME(gather_clamp) & `SAME(gather_mv_x)
                                                 & `SAME(gather_mv_y) & `SAME(gather_move_x) & `SAME(gather_move_y)))
                     & (~current.compose_valid | (`SAME(compose_mixed) & `SAME(compose_clamp) & `SAME(compose_mv_x)
                                                  & `SAME(compose_mv_y) & `SAME(compose_cost) & `SAME(compose_blk_x)
                                                  & `SAME(compose_blk_y) & `SAME(compose_blk_cost)
                                                  & `SAME(compose_pair)));

  assign same_gates = `SAME(gen_table[0].u_table_gate.u_icg.enable_latched)
                    & `SAME(gen_table[1].u_table_gate.u_icg.enable_latched)
                    & `SAME(gen_table[2].u_table_gate.u_icg.enable_latched) & `SAME(u_acc_gate.u_icg.enable_latched);

  assign same_state = same_job & same_rate_path & same_a_step & same_b_step & same_result & same_gates;

  // The new select registers hold the one-hot decode of the job's context, kind and block
  logic [9:0] expected_select;

  assign expected_select = 10'd1 << (5 * current.job_ctx + (current.job_is_a ? current.job_block + 3'd1 : 3'd0));

  // Any common start state
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (same_state);
      assume (current.job_select == expected_select);
    end
  end

  // Outputs, registers and the select invariant in every cycle, the result data while result_valid is set
  always_comb begin
    assert (current.job_select == expected_select);
    assert (same_state);
    assert (frozen_rate == current_rate);
    assert (frozen_a_winner_dy == current_a_winner_dy);
    assert (frozen_a_winner_dx == current_a_winner_dx);
    assert (frozen_a_winner_valid == current_a_winner_valid);
    assert (frozen_b_winner_dy == current_b_winner_dy);
    assert (frozen_b_winner_dx == current_b_winner_dx);
    assert (frozen_b_winner_valid == current_b_winner_valid);
    assert (frozen_result_valid == current_result_valid);
    if (current_result_valid) begin
      assert (frozen_result_dec4mv == current_result_dec4mv);
      assert (frozen_result_clamp == current_result_clamp);
      assert (frozen_result_mv_x == current_result_mv_x);
      assert (frozen_result_mv_y == current_result_mv_y);
      assert (frozen_result_cost == current_result_cost);
      assert (frozen_result_blk_x == current_result_blk_x);
      assert (frozen_result_blk_y == current_result_blk_y);
      assert (frozen_result_blk_cost == current_result_blk_cost);
    end
  end

endmodule
