// Candidate decisions and rates of a macroblock.
// The rate is separable in x and y, so for each block (and once for the macroblock vector) we compute
// lambda * T[c(|v + o - p|)] for the seven offsets o = -3..3 of each axis with one multiplier, and a
// candidate's rate is the saturated sum of one x and one y entry. A-step costs (SATD plus rate) are
// compared as they leave the SATD units, while B-step SATDs are summed per candidate over the four blocks
// and get the 1MV rate with block 3. The macroblock result is formed after the last evaluated round.

module fme_decide #(
  parameter int LANES = 4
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
  output logic [LANES-1:0][15:0]  rate,

  input  logic [LANES-1:0]        cost_valid,
  input  logic [LANES-1:0][15:0]  cost,
  input  logic                    cost_ctx,
  input  logic [3:0]              cost_step,
  input  logic [LANES-1:0][3:0]   cost_cand,
  input  logic [LANES-1:0][2:0]   cost_dy,
  input  logic [LANES-1:0][2:0]   cost_dx,

  output logic [3:0][2:0]         a_winner_dy,
  output logic [3:0][2:0]         a_winner_dx,
  output logic [3:0]              a_winner_valid,
  output logic [2:0]              b_winner_dy,
  output logic [2:0]              b_winner_dx,
  output logic                    b_winner_valid,

  output logic                    result_valid,
  output logic                    result_dec4mv,
  output logic                    result_clamp,
  output logic [15:0]             result_mv_x,
  output logic [15:0]             result_mv_y,
  output logic [15:0]             result_cost,
  output logic [3:0][15:0]        result_blk_x,
  output logic [3:0][15:0]        result_blk_y,
  output logic [3:0][15:0]        result_blk_cost
);

  // Step order B0h A0h B1h A0q A1h B2h A1q A2h B3h A2q A3h B0q A3q B1q B2q B3q
  function automatic logic step_is_a(input logic [3:0] step);
    case (step)
      4'd1, 4'd3, 4'd4, 4'd6, 4'd7, 4'd9, 4'd10, 4'd12: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic step_is_quarter(input logic [3:0] step);
    case (step)
      4'd3, 4'd6, 4'd9, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [1:0] step_block(input logic [3:0] step);
    case (step)
      4'd0, 4'd1, 4'd3, 4'd11: return 2'd0;
      4'd2, 4'd4, 4'd6, 4'd13: return 2'd1;
      4'd5, 4'd7, 4'd9, 4'd14: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  localparam int ROUNDS_HALF = (9 + LANES - 1) / LANES;
  localparam int ROUNDS_QUARTER = (8 + LANES - 1) / LANES;

  // Round of a candidate: lane 0 holds candidate L r in a half step and L r + 1 in a quarter step
  function automatic logic [2:0] round_of(input logic [3:0] cand, input logic quarter);
    return 3'((int'(cand) - int'(quarter)) / LANES);
  endfunction

  function automatic logic [15:0] select_entry(input logic [6:0][15:0] entries, input logic [6:0] select);
    logic [15:0] value;

    value = '0;
    for (int index = 0; index < 7; index++) begin
      value = value | ({16{select[index]}} & entries[index]);
    end
    return value;
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] value);
    return (|value[18:16]) ? 16'hFFFF : value[15:0];
  endfunction

  // One-hot select of ctx_pred[ctx][entry] at bit 5 * ctx + entry. Entry 0 is the macroblock predictor.
  function automatic logic [9:0] predictor_select(input logic ctx, input logic is_a, input logic [1:0] block);
    logic [9:0] select;

    select = '0;
    select[5 * int'(ctx) + (is_a ? int'(block) + 1 : 0)] = 1'b1;
    return select;
  endfunction

  function automatic logic [15:0] predictor(input logic [1:0][4:0][15:0] entries, input logic [9:0] select);
    logic [15:0] value;

    value = '0;
    for (int index = 0; index < 10; index++) begin
      value = value | ({16{select[index]}} & entries[index / 5][index % 5]);
    end
    return value;
  endfunction

  // Rate table jobs. Block b's table is filled during the step before its half step (steps 0, 3, 6 and 9,
  // in mode 3 only) and the macroblock table during step 7. Blocks alternate between two tables.
  logic       job_active;
  logic       job_ctx;
  logic       job_is_a;
  logic [1:0] job_block;
  logic [9:0] job_select;
  logic [3:0] job_index;
  logic       job_trigger_a;
  logic       job_trigger_mb;

  assign job_trigger_a = step_start & (ctx_mode[round_ctx] == 2'd3)
                       & (round_step == 4'd0 | round_step == 4'd3 | round_step == 4'd6 | round_step == 4'd9);
  assign job_trigger_mb = step_start & (round_step == 4'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_index <= '0;
    end else if (job_trigger_a || job_trigger_mb) begin
      job_active <= 1'b1;
      job_index <= '0;
    end else if (job_active) begin
      job_index <= job_index + 4'd1;
      if (job_index == 4'd13) begin
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_trigger_a || job_trigger_mb) begin
      job_ctx <= round_ctx;
      job_is_a <= job_trigger_a;
      job_block <= step_block(round_step + 4'd1);
      job_select <= predictor_select(round_ctx, job_trigger_a, step_block(round_step + 4'd1));
    end
  end

  // Entry j < 7 is x offset j - 3, entry j >= 7 is y offset j - 10
  logic               job_axis_y;
  logic signed [3:0]  job_offset;
  logic [15:0]        job_mv;
  logic [15:0]        job_pred;
  logic [4:0]         job_origin;
  logic [4:0]         job_home;
  logic signed [7:0]  job_shift;

  assign job_axis_y = job_index >= 4'd7;
  assign job_offset = job_axis_y ? job_index - 4'd10 : job_index - 4'd3;
  assign job_mv = job_axis_y ? ctx_mv_y[job_ctx] : ctx_mv_x[job_ctx];

  // The predictor select is decoded into a one-hot register when the job starts. Decoded from job_block, it drove
  // 64 multiplexers through two levels of buffers and missed setup at SS by 21.9 ps in run r12.
  assign job_pred = job_axis_y ? predictor(ctx_pred_y, job_select) : predictor(ctx_pred_x, job_select);
  assign job_origin = job_axis_y ? ctx_row[job_ctx][job_block] : ctx_col[job_ctx][job_block];
  assign job_home = job_axis_y ? 5'(6 + 8 * int'(job_block[1])) : 5'(6 + 8 * int'(job_block[0]));

  // A clamped window moves the block's effective vector by 4 (origin - home). The candidate vector
  // wraps at 16 bits, as in the result frame, before its distance to the predictor is taken.
  assign job_shift = job_is_a ? 8'(signed'({3'b000, job_origin}) - signed'({3'b000, job_home})) <<< 2 : 8'sd0;

  // Pipeline: operands, difference, bit class, table entry, partial products, saturated entry, write
  logic [5:0]         job_valid_q;
  logic [5:0][3:0]    job_index_q;
  logic [5:0][1:0]    job_target_q;
  logic [2:0]         job_bank_q;
  logic [15:0]        operand_vector_q;
  logic [15:0]        operand_pred_q;
  logic signed [17:0] difference_q;
  logic [3:0]         class_q;
  logic [7:0]         entry_q;
  logic [15:0]        lambda_q;
  logic [19:0]        product_low_q;
  logic [19:0]        product_high_q;
  logic [23:0]        product;
  logic [15:0]        rate_entry_q;
  logic [17:0]        magnitude;
  logic [3:0]         magnitude_class;
  logic [127:0]       class_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q <= '0;
    end else begin
      job_valid_q <= {job_valid_q[4:0], job_active};
    end
  end

  always_ff @(posedge clk) begin
    job_index_q <= {job_index_q[4:0], job_index};
    job_target_q <= {job_target_q[4:0], job_is_a ? {1'b0, job_block[0]} : 2'd2};
    job_bank_q <= {job_bank_q[1:0], ctx_bank[job_ctx]};
  end

  assign magnitude = difference_q[17] ? 18'(-difference_q) : 18'(difference_q);

  // c(d) = min(15, floor(log2 d) + 1), the bit length capped at 15
  always_comb begin
    magnitude_class = 4'd0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (magnitude[bit_index]) begin
        magnitude_class = (bit_index >= 14) ? 4'd15 : 4'(bit_index + 1);
      end
    end
  end

  assign class_table = job_bank_q[2] ? table1 : table0;

  always_ff @(posedge clk) begin
    operand_vector_q <= job_mv + 16'(job_shift + 8'(job_offset));
    operand_pred_q <= job_pred;
    difference_q <= 18'(signed'(operand_vector_q)) - 18'(signed'(operand_pred_q));
    class_q <= magnitude_class;
    entry_q <= class_table[8*class_q +: 8];
    lambda_q <= job_bank_q[2] ? lambda1 : lambda0;
    product_low_q <= 20'(lambda_q) * 20'(entry_q[3:0]);
    product_high_q <= 20'(lambda_q) * 20'(entry_q[7:4]);
  end

  assign product = 24'(product_low_q) + {product_high_q, 4'b0000};

  always_ff @(posedge clk) begin
    rate_entry_q <= (|product[23:16]) ? 16'hFFFF : product[15:0];
  end

  // Tables: 0 and 1 for the blocks, 2 for the macroblock vector
  logic [2:0][13:0][15:0] rate_table;

  for (genvar target = 0; target < 3; target++) begin : gen_table
    logic table_clk;
    logic table_write;

    assign table_write = job_valid_q[5] & (job_target_q[5] == 2'(target));

    fme_clock_gate u_table_gate (
      .clk     (clk),
      .enable  (table_write | rst),
      .scan_en (scan_en),
      .gclk    (table_clk)
    );

    logic [13:0][15:0] entries;

    always_ff @(posedge table_clk) begin
      if (table_write) begin
        entries[job_index_q[5]] <= rate_entry_q;
      end
    end

    assign rate_table[target] = entries;
  end

  // Rates for the SATD units: an A step's candidates, two cycles after the lane output
  logic [LANES-1:0][15:0] rate_x_q;
  logic [LANES-1:0][15:0] rate_y_q;
  logic [13:0][15:0]      step_table;
  logic [6:0][15:0]       step_rate_x;
  logic [6:0][15:0]       step_rate_y;

  assign step_table = step_block(rate_step) == 2'd1 || step_block(rate_step) == 2'd3 ? rate_table[1] : rate_table[0];
  assign step_rate_x = step_table[6:0];
  assign step_rate_y = step_table[13:7];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      rate_x_q[lane] <= step_is_a(rate_step) ? step_rate_x[rate_dx[lane] + 3'd3] : 16'd0;
      rate_y_q[lane] <= step_is_a(rate_step) ? step_rate_y[rate_dy[lane] + 3'd3] : 16'd0;
      rate[lane] <= saturate(19'(rate_x_q[lane]) + 19'(rate_y_q[lane]));
    end
  end

  // Results of the SATD units
  logic       cost_is_a;
  logic       cost_quarter;
  logic [1:0] cost_block;
  logic       cost_first;
  logic       cost_last;

  assign cost_is_a = step_is_a(cost_step);
  assign cost_quarter = step_is_quarter(cost_step);
  assign cost_block = step_block(cost_step);
  assign cost_first = cost_cand[0] == (cost_quarter ? 4'd1 : 4'd0);

  always_comb begin
    cost_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      cost_last = cost_last | (cost_valid[lane] & (cost_cand[lane] == 4'd8));
    end
  end

  // A steps. A lane's candidate index is above those of earlier rounds and of the lanes before it,
  // so the running best goes first and ties go to the earlier entry.
  logic                 a_now;
  logic [3:0][15:0]     a_half_cost;
  logic [3:0][15:0]     a_quarter_cost;
  logic [3:0][2:0]      a_quarter_dy;
  logic [3:0][2:0]      a_quarter_dx;
  logic [15:0]          a_best_cost;
  logic [2:0]           a_best_dy;
  logic [2:0]           a_best_dx;
  logic [LANES:0]       a_entry_valid;
  logic [LANES:0][15:0] a_entry_cost;
  logic [LANES:0][2:0]  a_entry_dy;
  logic [LANES:0][2:0]  a_entry_dx;
  logic [LANES:0]       a_wins;
  logic [15:0]          a_cost_sel;
  logic [2:0]           a_dy_sel;
  logic [2:0]           a_dx_sel;

  assign a_now = cost_valid[0] & cost_is_a;

  always_comb begin
    a_entry_valid[0] = ~cost_first | cost_quarter;
    a_entry_cost[0] = cost_first ? a_half_cost[cost_block] : a_best_cost;
    a_entry_dy[0] = cost_first ? a_winner_dy[cost_block] : a_best_dy;
    a_entry_dx[0] = cost_first ? a_winner_dx[cost_block] : a_best_dx;
    for (int lane = 0; lane < LANES; lane++) begin
      a_entry_valid[lane+1] = cost_valid[lane];
      a_entry_cost[lane+1] = cost[lane];
      a_entry_dy[lane+1] = cost_dy[lane];
      a_entry_dx[lane+1] = cost_dx[lane];
    end
  end

  always_comb begin
    for (int entry = 0; entry <= LANES; entry++) begin
      a_wins[entry] = a_entry_valid[entry];
      for (int other = 0; other <= LANES; other++) begin
        if (other < entry) begin
          a_wins[entry] = a_wins[entry] & (~a_entry_valid[other] | (a_entry_cost[entry] < a_entry_cost[other]));
        end else if (other > entry) begin
          a_wins[entry] = a_wins[entry] & (~a_entry_valid[other] | (a_entry_cost[entry] <= a_entry_cost[other]));
        end
      end
    end
    a_cost_sel = '0;
    a_dy_sel = '0;
    a_dx_sel = '0;
    for (int entry = 0; entry <= LANES; entry++) begin
      a_cost_sel = a_cost_sel | ({16{a_wins[entry]}} & a_entry_cost[entry]);
      a_dy_sel = a_dy_sel | ({3{a_wins[entry]}} & a_entry_dy[entry]);
      a_dx_sel = a_dx_sel | ({3{a_wins[entry]}} & a_entry_dx[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_winner_valid <= '0;
    end else if (a_now && !cost_quarter) begin
      if (cost_last) begin
        a_winner_valid[cost_block] <= 1'b1;
      end else if (cost_first) begin
        a_winner_valid[cost_block] <= 1'b0;
      end
    end
  end

  logic a_clk;

  fme_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (a_now | rst),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (a_now) begin
      a_best_cost <= a_cost_sel;
      a_best_dy <= a_dy_sel;
      a_best_dx <= a_dx_sel;
      if (cost_last && !cost_quarter) begin
        a_half_cost[cost_block] <= a_cost_sel;
        a_winner_dy[cost_block] <= a_dy_sel;
        a_winner_dx[cost_block] <= a_dx_sel;
      end
      if (cost_last && cost_quarter) begin
        a_quarter_cost[cost_block] <= a_cost_sel;
        a_quarter_dy[cost_block] <= a_dy_sel;
        a_quarter_dx[cost_block] <= a_dx_sel;
      end
    end
  end

  // B steps, input stage: their results are not needed for the turn, so they are registered first
  logic                   b_now;
  logic [LANES-1:0]       b0_valid;
  logic [LANES-1:0][15:0] b0_cost;
  logic [LANES-1:0][2:0]  b0_dy;
  logic [LANES-1:0][2:0]  b0_dx;
  logic [LANES-1:0][6:0]  b0_column;
  logic [LANES-1:0][6:0]  b0_line;
  logic [2:0]             b0_round;
  logic                   b0_first_block;
  logic                   b0_last_block;
  logic                   b0_quarter;
  logic                   b0_first;
  logic                   b0_last;
  logic                   b0_ctx;

  assign b_now = cost_valid[0] & ~cost_is_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      b0_valid <= '0;
    end else begin
      b0_valid <= cost_valid & {LANES{b_now}};
    end
  end

  always_ff @(posedge clk) begin
    b0_cost <= cost;
    b0_dy <= cost_dy;
    b0_dx <= cost_dx;
    for (int lane = 0; lane < LANES; lane++) begin
      b0_column[lane] <= 7'b000_0001 << (cost_dx[lane] + 3'd3);
      b0_line[lane] <= 7'b000_0001 << (cost_dy[lane] + 3'd3);
    end
    b0_round <= round_of(cost_cand[0], cost_quarter);
    b0_first_block <= cost_block == 2'd0;
    b0_last_block <= cost_block == 2'd3;
    b0_quarter <= cost_quarter;
    b0_first <= cost_first;
    b0_last <= cost_last;
    b0_ctx <= cost_ctx;
  end

  // B steps, first stage: running sum of the blocks so far, and the macroblock rate of the candidate
  logic [LANES-1:0]       b1_valid;
  logic [LANES-1:0][18:0] b1_sum;
  logic [LANES-1:0][16:0] b1_rate;
  logic [2:0]             b1_round;
  logic [LANES-1:0][2:0]  b1_dy;
  logic [LANES-1:0][2:0]  b1_dx;
  logic                   b1_last_block;
  logic                   b1_quarter;
  logic                   b1_first;
  logic                   b1_last;
  logic                   b1_ctx;
  logic [6:0][15:0]       mb_rate_x;
  logic [6:0][15:0]       mb_rate_y;
  logic [LANES-1:0][ROUNDS_HALF-1:0][17:0] acc_half;
  logic [LANES-1:0][ROUNDS_QUARTER-1:0][17:0] acc_quarter;

  assign mb_rate_x = rate_table[2][6:0];
  assign mb_rate_y = rate_table[2][13:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= '0;
    end else begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [17:0] earlier;

      earlier = b0_quarter ? acc_quarter[lane][b0_round] : acc_half[lane][b0_round];
      if (b0_first_block) begin
        earlier = '0;
      end
      b1_sum[lane] <= 19'(earlier) + 19'(b0_cost[lane]);
      b1_rate[lane] <= 17'(select_entry(mb_rate_x, b0_column[lane])) + 17'(select_entry(mb_rate_y, b0_line[lane]));
    end
    b1_round <= b0_round;
    b1_dy <= b0_dy;
    b1_dx <= b0_dx;
    b1_last_block <= b0_last_block;
    b1_quarter <= b0_quarter;
    b1_first <= b0_first;
    b1_last <= b0_last;
    b1_ctx <= b0_ctx;
  end

  // B steps, second stage: store the sums, or add the rate at block 3 and saturate the 1MV cost
  logic                   b2_valid;
  logic [LANES-1:0]       b2_lane_valid;
  logic [LANES-1:0][15:0] b2_cost;
  logic [LANES-1:0][2:0]  b2_dy;
  logic [LANES-1:0][2:0]  b2_dx;
  logic                   b2_quarter;
  logic                   b2_first;
  logic                   b2_last;
  logic                   b2_ctx;
  logic [LANES-1:0][18:0] b1_total;
  logic                   acc_clk;
  logic                   acc_write;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      b1_total[lane] = b1_sum[lane] + 19'(b1_rate[lane]);
    end
  end

  assign acc_write = b1_valid[0] & ~b1_last_block;

  fme_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (acc_write | rst),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (acc_write && b1_valid[lane]) begin
        if (b1_quarter) begin
          acc_quarter[lane][b1_round] <= b1_sum[lane][17:0];
        end else begin
          acc_half[lane][b1_round] <= b1_sum[lane][17:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
      b2_lane_valid <= '0;
    end else begin
      b2_valid <= b1_valid[0] & b1_last_block;
      b2_lane_valid <= b1_valid & {LANES{b1_last_block}};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      b2_cost[lane] <= saturate(b1_total[lane]);
    end
    b2_dy <= b1_dy;
    b2_dx <= b1_dx;
    b2_quarter <= b1_quarter;
    b2_first <= b1_first;
    b2_last <= b1_last;
    b2_ctx <= b1_ctx;
  end

  // B steps, third stage: best 1MV candidate
  logic [15:0]          b_half_cost;
  logic [15:0]          b_quarter_cost;
  logic [2:0]           b_quarter_dy;
  logic [2:0]           b_quarter_dx;
  logic [15:0]          b_best_cost;
  logic [2:0]           b_best_dy;
  logic [2:0]           b_best_dx;
  logic [LANES:0]       b_entry_valid;
  logic [LANES:0][15:0] b_entry_cost;
  logic [LANES:0][2:0]  b_entry_dy;
  logic [LANES:0][2:0]  b_entry_dx;
  logic [LANES:0]       b_wins;
  logic [15:0]          b_cost_sel;
  logic [2:0]           b_dy_sel;
  logic [2:0]           b_dx_sel;

  always_comb begin
    b_entry_valid[0] = ~b2_first | b2_quarter;
    b_entry_cost[0] = b2_first ? b_half_cost : b_best_cost;
    b_entry_dy[0] = b2_first ? b_winner_dy : b_best_dy;
    b_entry_dx[0] = b2_first ? b_winner_dx : b_best_dx;
    for (int lane = 0; lane < LANES; lane++) begin
      b_entry_valid[lane+1] = b2_lane_valid[lane];
      b_entry_cost[lane+1] = b2_cost[lane];
      b_entry_dy[lane+1] = b2_dy[lane];
      b_entry_dx[lane+1] = b2_dx[lane];
    end
  end

  always_comb begin
    for (int entry = 0; entry <= LANES; entry++) begin
      b_wins[entry] = b_entry_valid[entry];
      for (int other = 0; other <= LANES; other++) begin
        if (other < entry) begin
          b_wins[entry] = b_wins[entry] & (~b_entry_valid[other] | (b_entry_cost[entry] < b_entry_cost[other]));
        end else if (other > entry) begin
          b_wins[entry] = b_wins[entry] & (~b_entry_valid[other] | (b_entry_cost[entry] <= b_entry_cost[other]));
        end
      end
    end
    b_cost_sel = '0;
    b_dy_sel = '0;
    b_dx_sel = '0;
    for (int entry = 0; entry <= LANES; entry++) begin
      b_cost_sel = b_cost_sel | ({16{b_wins[entry]}} & b_entry_cost[entry]);
      b_dy_sel = b_dy_sel | ({3{b_wins[entry]}} & b_entry_dy[entry]);
      b_dx_sel = b_dx_sel | ({3{b_wins[entry]}} & b_entry_dx[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_winner_valid <= 1'b0;
    end else if (b2_valid && !b2_quarter) begin
      if (b2_last) begin
        b_winner_valid <= 1'b1;
      end else if (b2_first) begin
        b_winner_valid <= 1'b0;
      end
    end
  end

  logic b_clk;

  fme_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (b2_valid | rst),
    .scan_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (b2_valid) begin
      b_best_cost <= b_cost_sel;
      b_best_dy <= b_dy_sel;
      b_best_dx <= b_dx_sel;
      if (b2_last && !b2_quarter) begin
        b_half_cost <= b_cost_sel;
        b_winner_dy <= b_dy_sel;
        b_winner_dx <= b_dx_sel;
      end
      if (b2_last && b2_quarter) begin
        b_quarter_cost <= b_cost_sel;
        b_quarter_dy <= b_dy_sel;
        b_quarter_dx <= b_dx_sel;
      end
    end
  end

  // The macroblock is finished by its last evaluated round: B3q, or B3h in the half-sample modes
  logic       final_go;
  logic       final_ctx;
  logic [1:0] b2_mode;

  assign b2_mode = ctx_mode[b2_ctx];

  always_ff @(posedge clk) begin
    if (rst) begin
      final_go <= 1'b0;
    end else begin
      final_go <= b2_valid & b2_last & (b2_quarter | b2_mode == 2'd1 | b2_mode == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    final_ctx <= b2_ctx;
  end

  // Result, gather stage: the context's vectors and the blocks' window moves
  logic                  gather_valid;
  logic [1:0]            gather_mode;
  logic                  gather_clamp;
  logic [15:0]           gather_mv_x;
  logic [15:0]           gather_mv_y;
  logic [3:0][7:0]       gather_move_x;
  logic [3:0][7:0]       gather_move_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= final_go;
    end
  end

  // The gather and compose registers load only for a finished macroblock, and fme_out reads the result only with
  // result_valid, so between macroblocks they hold.
  logic gather_clk;

  fme_clock_gate u_gather_gate (
    .clk     (clk),
    .enable  (final_go | rst),
    .scan_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_mode <= ctx_mode[final_ctx];
    gather_clamp <= |ctx_clamp[final_ctx];
    gather_mv_x <= ctx_mv_x[final_ctx];
    gather_mv_y <= ctx_mv_y[final_ctx];
    for (int block = 0; block < 4; block++) begin
      gather_move_x[block] <= 8'((signed'({3'b000, ctx_col[final_ctx][block]}) - 8'sd6 - 8'(8 * (block & 1))) <<< 2);
      gather_move_y[block] <= 8'((signed'({3'b000, ctx_row[final_ctx][block]}) - 8'sd6 - 8'(8 * (block >> 1))) <<< 2);
    end
  end

  // Result, first stage: absolute vectors and partial 4MV sums
  logic                   compose_valid;
  logic                   compose_mixed;
  logic                   compose_clamp;
  logic [15:0]            compose_mv_x;
  logic [15:0]            compose_mv_y;
  logic [15:0]            compose_cost;
  logic [3:0][15:0]       compose_blk_x;
  logic [3:0][15:0]       compose_blk_y;
  logic [3:0][15:0]       compose_blk_cost;
  logic [1:0][16:0]       compose_pair;
  logic                   gather_half;

  assign gather_half = gather_mode == 2'd1 | gather_mode == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      compose_valid <= 1'b0;
    end else begin
      compose_valid <= gather_valid;
    end
  end

  logic compose_clk;

  fme_clock_gate u_compose_gate (
    .clk     (clk),
    .enable  (gather_valid | rst),
    .scan_en (scan_en),
    .gclk    (compose_clk)
  );

  always_ff @(posedge compose_clk) begin
    compose_mixed <= gather_mode == 2'd3;
    compose_clamp <= (gather_mode == 2'd3) & gather_clamp;
    compose_mv_x <= gather_mv_x + 16'(signed'(gather_half ? b_winner_dx : b_quarter_dx));
    compose_mv_y <= gather_mv_y + 16'(signed'(gather_half ? b_winner_dy : b_quarter_dy));
    compose_cost <= gather_half ? b_half_cost : b_quarter_cost;
    for (int block = 0; block < 4; block++) begin
      compose_blk_x[block] <= gather_mv_x + 16'(signed'(gather_move_x[block] + 8'(signed'(a_quarter_dx[block]))));
      compose_blk_y[block] <= gather_mv_y + 16'(signed'(gather_move_y[block] + 8'(signed'(a_quarter_dy[block]))));
    end
    compose_blk_cost <= a_quarter_cost;
    compose_pair[0] <= 17'(a_quarter_cost[0]) + 17'(a_quarter_cost[1]);
    compose_pair[1] <= 17'(a_quarter_cost[2]) + 17'(a_quarter_cost[3]);
  end

  // Result, second stage: 4MV cost and the mode decision, 1MV winning a tie. fme_out registers these.
  logic [15:0] cost_4mv;

  assign cost_4mv = saturate(19'(compose_pair[0]) + 19'(compose_pair[1]));
  assign result_valid = compose_valid;
  assign result_mv_x = compose_mv_x;
  assign result_mv_y = compose_mv_y;
  assign result_cost = compose_cost;
  assign result_clamp = compose_clamp;
  assign result_dec4mv = compose_mixed & (cost_4mv < compose_cost);

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      result_blk_x[block] = compose_mixed ? compose_blk_x[block] : compose_mv_x;
      result_blk_y[block] = compose_mixed ? compose_blk_y[block] : compose_mv_y;
      result_blk_cost[block] = compose_mixed ? compose_blk_cost[block] : 16'hFFFF;
    end
  end

endmodule
