// The SATD unit forms the sum of the four unnormalized 4x4 Hadamard SATDs of an 8x8 candidate, one row
// a cycle, adds the rate and saturates at 65535, LATENCY cycles after in_last. Rows are transformed as
// they arrive, and the column transform runs as a butterfly over rows 0 and 1 and rows 2 and 3, then
// again over rows 4 to 7. Its last stage is never formed, because |u + w| + |u - w| = 2 max(|u|, |w|),
// so each half sums 16 maxima instead of 32 magnitudes.

module fme_satd #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [63:0]      pred,
  input  logic [63:0]      src,
  input  logic [15:0]      rate,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [15:0]      out_cost,
  output logic [TAG_W-1:0] out_tag
);

  localparam int LATENCY = 5;

  logic gclk;
  logic diff_valid;
  logic half_done;
  logic max_valid;
  logic total_valid;

  // Clock gate
  fme_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (in_valid | diff_valid | half_done | max_valid | total_valid | out_valid | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Row position within the 4-row half
  logic [1:0] row_count;
  logic [1:0] row_pos;

  assign row_pos = in_first ? 2'd0 : row_count;

  always_ff @(posedge gclk) begin
    if (rst) begin
      row_count <= '0;
    end else if (in_valid) begin
      row_count <= row_pos + 2'd1;
    end
  end

  // Rate and tag, held until the cost leaves
  logic [15:0]      rate_q;
  logic [TAG_W-1:0] tag_q;

  always_ff @(posedge gclk) begin
    if (in_last) begin
      rate_q <= rate;
      tag_q <= in_tag;
    end
  end

  // Differences and first row butterfly
  logic [9:0] pair [8];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int pos = 0; pos < 4; pos += 2) begin
        logic [9:0] src_0;
        logic [9:0] src_1;
        logic [9:0] pred_0;
        logic [9:0] pred_1;

        src_0 = 10'(src[8*(4*half + pos) +: 8]);
        src_1 = 10'(src[8*(4*half + pos + 1) +: 8]);
        pred_0 = 10'(pred[8*(4*half + pos) +: 8]);
        pred_1 = 10'(pred[8*(4*half + pos + 1) +: 8]);
        pair[4*half + pos] = src_0 + src_1 - pred_0 - pred_1;
        pair[4*half + pos + 1] = src_0 - src_1 - pred_0 + pred_1;
      end
    end
  end

  // Stage 1 registers
  logic [7:0][9:0] pair_q;
  logic [1:0] diff_pos;
  logic       diff_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int index = 0; index < 8; index++) begin
      pair_q[index] <= pair[index];
    end
    diff_pos <= row_pos;
    diff_last <= in_last;
  end

  // Second row butterfly: Hadamard rows (1 1 1 1), (1 -1 1 -1), (1 1 -1 -1), (1 -1 -1 1)
  logic [10:0] coef [8];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      coef[4*half]     = 11'($signed(pair_q[4*half]))     + 11'($signed(pair_q[4*half + 2]));
      coef[4*half + 1] = 11'($signed(pair_q[4*half + 1])) + 11'($signed(pair_q[4*half + 3]));
      coef[4*half + 2] = 11'($signed(pair_q[4*half]))     - 11'($signed(pair_q[4*half + 2]));
      coef[4*half + 3] = 11'($signed(pair_q[4*half + 1])) - 11'($signed(pair_q[4*half + 3]));
    end
  end

  // Column butterfly over row pairs. Rows 0 and 2 of a half wait in held, and each following odd row
  // forms the sum and difference with it: low for rows 0 and 1, high for rows 2 and 3. These are kept
  // as sign and ones' complement magnitude, |u| = magnitude + sign. The rows of a candidate must
  // therefore come on consecutive cycles, starting with in_first. The three gates clock data registers
  // only, so their enables need no reset term.
  logic held_gclk;
  logic low_gclk;
  logic high_gclk;

  fme_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (diff_valid & ~diff_pos[0]),
    .scan_en (scan_en),
    .gclk    (held_gclk)
  );

  fme_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (diff_valid & (diff_pos == 2'd1)),
    .scan_en (scan_en),
    .gclk    (low_gclk)
  );

  fme_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (diff_valid & (diff_pos == 2'd3)),
    .scan_en (scan_en),
    .gclk    (high_gclk)
  );

  logic [7:0][10:0] held;
  logic [7:0][11:0] low_sum;
  logic [7:0][11:0] low_diff;
  logic [7:0][11:0] high_sum;
  logic [7:0][11:0] high_diff;
  logic [11:0] col_sum [8];
  logic [11:0] col_diff [8];

  always_comb begin
    for (int col = 0; col < 8; col++) begin
      logic [11:0] sum;
      logic [11:0] diff;

      sum = 12'($signed(held[col])) + 12'($signed(coef[col]));
      diff = 12'($signed(held[col])) - 12'($signed(coef[col]));
      col_sum[col] = {sum[11], sum[10:0] ^ {11{sum[11]}}};
      col_diff[col] = {diff[11], diff[10:0] ^ {11{diff[11]}}};
    end
  end

  always_ff @(posedge held_gclk) begin
    for (int col = 0; col < 8; col++) begin
      held[col] <= coef[col];
    end
  end

  always_ff @(posedge low_gclk) begin
    for (int col = 0; col < 8; col++) begin
      low_sum[col] <= col_sum[col];
      low_diff[col] <= col_diff[col];
    end
  end

  always_ff @(posedge high_gclk) begin
    for (int col = 0; col < 8; col++) begin
      high_sum[col] <= col_sum[col];
      high_diff[col] <= col_diff[col];
    end
  end

  // Stage 2 control
  logic half_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      half_done <= 1'b0;
    end else begin
      half_done <= diff_valid & (diff_pos == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    half_last <= diff_last;
  end

  // Larger of two magnitudes in sign and ones' complement form. Comparing the ones' complement first
  // and the sign bit after it orders them exactly as |u| and |w|.
  function automatic logic [11:0] larger(input logic [11:0] u, input logic [11:0] w);
    if ({u[10:0], u[11]} >= {w[10:0], w[11]}) begin
      return u;
    end
    return w;
  endfunction

  // Per column, max(|u0|, |u2|) + max(|u1|, |u3|): half of the column's four magnitudes
  logic [11:0] column_max [8];

  always_comb begin
    for (int col = 0; col < 8; col++) begin
      logic [11:0] even_pair;
      logic [11:0] odd_pair;

      even_pair = larger(low_sum[col], high_sum[col]);
      odd_pair = larger(low_diff[col], high_diff[col]);
      column_max[col] = 12'(even_pair[10:0]) + 12'(even_pair[11]) + 12'(odd_pair[10:0]) + 12'(odd_pair[11]);
    end
  end

  // Stage 3 registers
  logic [7:0][11:0] column_max_q;
  logic        max_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      max_valid <= 1'b0;
    end else begin
      max_valid <= half_done;
    end
  end

  always_ff @(posedge gclk) begin
    for (int col = 0; col < 8; col++) begin
      column_max_q[col] <= column_max[col];
    end
    max_last <= half_last;
  end

  // Block SATD. A 4x4 SATD is at most 64 x 255 = 16320 (the largest over every sign pattern of the
  // differences), so the block SATD fits 16 bits.
  logic [15:0] total;
  logic [15:0] total_q;

  always_comb begin
    total = total_q & {16{max_last}};
    for (int col = 0; col < 8; col++) begin
      total = total + {3'b000, column_max_q[col], 1'b0};
    end
  end

  always_ff @(posedge gclk) begin
    if (max_valid) begin
      total_q <= total;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= max_valid & max_last;
    end
  end

  // Rate and saturation
  logic [16:0] cost;

  assign cost = 17'(total_q) + 17'(rate_q);

  always_ff @(posedge gclk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= total_valid;
    end
  end

  always_ff @(posedge gclk) begin
    out_cost <= cost[15:0] | {16{cost[16]}};
    out_tag <= tag_q;
  end

endmodule
