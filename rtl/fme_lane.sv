// A lane predicts one 8x8 candidate a round, one row a cycle, from the five window rows read in that
// cycle. Four of the rows are filtered vertically on all twelve columns, eleven of the results are
// filtered horizontally, and a 2-D bicubic position keeps its unclipped intermediate between the passes.
// The bilinear filter goes through the same two passes with its own weights, so every candidate takes
// the same LATENCY cycles.

module fme_lane #(
  parameter int TAG_W = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              rd_valid,
  input  logic [479:0]      rd_rows,
  input  logic signed [2:0] cand_dy,
  input  logic signed [2:0] cand_dx,
  input  logic              bilinear,
  input  logic              rnd,
  input  logic [TAG_W-1:0]  in_tag,
  output logic              out_valid,
  output logic [63:0]       out_pred,
  output logic [TAG_W-1:0]  out_tag
);

  localparam int LATENCY = 5;

  typedef struct packed {
    logic       v_start;
    logic       v_mirror;
    logic       v_quarter;
    logic       v_half;
    logic       v_plain;
    logic       v_linear;
    logic [6:0] v_rounding;
    logic       v_clip;
    logic [5:0] v_shift;
    logic       h_start;
    logic       h_mirror;
    logic       h_quarter;
    logic       h_half;
    logic       h_plain;
    logic       h_linear;
    logic [6:0] h_rounding;
    logic [2:0] h_shift;
  } control_t;

  // Filter controls of a candidate. Bilinear offsets must be even, since that filter serves the
  // half-sample mode only.
  function automatic control_t decode(
    input logic [2:0] dy,
    input logic [2:0] dx,
    input logic       linear,
    input logic       round
  );
    control_t   control;
    logic [1:0] frac_y;
    logic [1:0] frac_x;
    logic       bicubic;
    logic       two_d;
    logic       one_d;
    logic [6:0] power;

    frac_y = dy[1:0];
    frac_x = dx[1:0];
    bicubic = ~linear;
    two_d = bicubic & (frac_y != 2'd0) & (frac_x != 2'd0);
    one_d = bicubic & ~two_d;

    // Vertical: taps start at row 0 or 1, reversed for three-quarter
    control.v_start = ~dy[2];
    control.v_mirror = bicubic & (frac_y == 2'd3);
    control.v_quarter = bicubic & frac_y[0];
    control.v_half = bicubic & (frac_y == 2'd2);
    control.v_plain = (frac_y == 2'd0);
    control.v_linear = linear & frac_y[1];
    control.v_clip = one_d;

    // Vertical shift one-hot: 6, 4, 5, 3, 1, 2 bits
    control.v_shift[0] = one_d & frac_y[0];
    control.v_shift[1] = one_d & ~frac_y[0];
    control.v_shift[2] = two_d & frac_y[0] & frac_x[0];
    control.v_shift[3] = two_d & (frac_y[0] ^ frac_x[0]);
    control.v_shift[4] = two_d & ~frac_y[0] & ~frac_x[0];
    control.v_shift[5] = linear;

    // Vertical rounding 2^(s-1) - 1 + RND, none for bilinear, plus 3 for the complemented products
    power = {1'b0, control.v_shift[0], control.v_shift[2], control.v_shift[1], control.v_shift[3], 1'b0,
             control.v_shift[4]};
    control.v_rounding = (power - {6'd0, bicubic}) + {6'd0, bicubic & round} + 7'd3;

    // Horizontal: taps start at column 0 or 1, reversed for three-quarter
    control.h_start = ~dx[2];
    control.h_mirror = bicubic & (frac_x == 2'd3);
    control.h_quarter = bicubic & frac_x[0];
    control.h_half = bicubic & (frac_x == 2'd2);
    control.h_plain = (frac_x == 2'd0);
    control.h_linear = linear & frac_x[1];

    // Horizontal shift one-hot: 7, 6, 4 bits
    control.h_shift[0] = two_d;
    control.h_shift[1] = (one_d & frac_x[0]) | linear;
    control.h_shift[2] = one_d & ~frac_x[0];

    // Horizontal rounding 2^(s-1) - RND, and 32 - 4 RND for bilinear, whose sums are four times too
    // large, plus 3 for the complemented products
    control.h_rounding = {control.h_shift[0], control.h_shift[1], 1'b0, control.h_shift[2], 3'b000}
                       - {4'd0, linear & round, 1'b0, bicubic & round} + 7'd3;
    return control;
  endfunction

  // Carry-save sum of three
  function automatic logic [33:0] add_three(
    input logic [16:0] x,
    input logic [16:0] y,
    input logic [16:0] z
  );
    logic [16:0] sum;
    logic [16:0] carry;

    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Four-tap sum of one kind, in carry-save form: quarter (-4, 53, 18, -3), half (-1, 9, 9, -1), plain
  // (0, 16, 0, 0) or bilinear half (0, 8, 8, 0). The three-quarter filter is the quarter filter on
  // mirrored taps. The three subtracted products enter as ones' complements, so the sum is short by 3,
  // which the rounding constant makes up when the two halves are added. Sums wrap at 17 bits, which is
  // exact because every filtered value lies within -9180..41884.
  function automatic logic [33:0] tap_sum(
    input logic [16:0] a,
    input logic [16:0] b,
    input logic [16:0] c,
    input logic [16:0] d,
    input logic        quarter,
    input logic        half,
    input logic        plain,
    input logic        linear
  );
    logic [16:0] term [9];
    logic [16:0] sum [7];
    logic [16:0] carry [7];

    // Partial products
    term[0] = ({17{quarter}} & (b << 5)) | ({17{half | linear}} & (b << 3));
    term[1] = {17{quarter | plain}} & (b << 4);
    term[2] = {17{quarter}} & (b << 2);
    term[3] = {17{quarter | half}} & b;
    term[4] = ({17{quarter}} & (c << 4)) | ({17{half | linear}} & (c << 3));
    term[5] = ({17{quarter}} & (c << 1)) | ({17{half}} & c);
    term[6] = ~(({17{quarter}} & (a << 2)) | ({17{half}} & a));
    term[7] = ~({17{quarter}} & (d << 1));
    term[8] = ~({17{quarter | half}} & d);

    // Four levels of 3:2 compression
    {carry[0], sum[0]} = add_three(term[0], term[1], term[2]);
    {carry[1], sum[1]} = add_three(term[3], term[4], term[5]);
    {carry[2], sum[2]} = add_three(term[6], term[7], term[8]);
    {carry[3], sum[3]} = add_three(sum[0], carry[0], sum[1]);
    {carry[4], sum[4]} = add_three(carry[1], sum[2], carry[2]);
    {carry[5], sum[5]} = add_three(sum[3], carry[3], sum[4]);
    {carry[6], sum[6]} = add_three(sum[5], carry[5], carry[4]);
    return {carry[6], sum[6]};
  endfunction

  // Clip to 0..255
  function automatic logic [7:0] clip(input logic [12:0] value);
    logic under;
    logic over;

    under = value[12];
    over = ~value[12] & (|value[11:8]);
    return (value[7:0] & {8{~under}}) | {8{over}};
  endfunction

  logic gclk;
  logic [4:0] valid_q;

  // Clock gate
  fme_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (rd_valid | (|valid_q) | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Valid pipeline
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:0], rd_valid};
    end
  end

  assign out_valid = valid_q[4];

  // Tag and control pipelines
  logic [4:0][TAG_W-1:0] tag_q;
  control_t         control_q [4];

  always_ff @(posedge gclk) begin
    tag_q[0] <= in_tag;
    control_q[0] <= decode(cand_dy, cand_dx, bilinear, rnd);
    for (int stage = 1; stage < 5; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      control_q[stage] <= control_q[stage-1];
    end
  end

  assign out_tag = tag_q[4];

  // Window rows
  logic [479:0] rows_q;

  always_ff @(posedge gclk) begin
    rows_q <= rd_rows;
  end

  // Row select: rows 0..3 or 1..4, reversed for three-quarter
  control_t    vertical_control;
  logic [95:0] tap_row [4];

  assign vertical_control = control_q[0];

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      if (vertical_control.v_mirror) begin
        tap_row[tap] = rows_q[96*(int'(vertical_control.v_start) + 3 - tap) +: 96];
      end else begin
        tap_row[tap] = rows_q[96*(int'(vertical_control.v_start) + tap) +: 96];
      end
    end
  end

  // Vertical sums, carry-save
  logic [33:0] v_pair [12];

  always_comb begin
    for (int col = 0; col < 12; col++) begin
      v_pair[col] = tap_sum(17'(tap_row[0][8*col +: 8]),
                            17'(tap_row[1][8*col +: 8]),
                            17'(tap_row[2][8*col +: 8]),
                            17'(tap_row[3][8*col +: 8]),
                            vertical_control.v_quarter,
                            vertical_control.v_half,
                            vertical_control.v_plain,
                            vertical_control.v_linear);
    end
  end

  // Stage 1 registers
  logic [11:0][15:0] v_sum_q;
  logic [11:0][15:0] v_carry_q;

  always_ff @(posedge gclk) begin
    for (int col = 0; col < 12; col++) begin
      v_sum_q[col] <= v_pair[col][15:0];
      v_carry_q[col] <= v_pair[col][32:17];
    end
  end

  // Vertical total, scale and clip. A 1-D result is clipped on the sum, beside the shift, to keep the
  // test off the shifted value's path: above 255 means a sum of at least 256 << 6, or 256 << 4.
  control_t           scale_control;
  logic signed [15:0] v_total [12];
  logic [12:0]        v_scaled [12];
  logic               v_under [12];
  logic               v_over [12];
  logic [12:0]        vertical [12];

  assign scale_control = control_q[1];

  always_comb begin
    for (int col = 0; col < 12; col++) begin
      v_total[col] = v_sum_q[col] + v_carry_q[col] + 16'(scale_control.v_rounding);
      v_scaled[col] = ({13{scale_control.v_shift[0]}} & 13'(v_total[col] >>> 6))
                    | ({13{scale_control.v_shift[1]}} & 13'(v_total[col] >>> 4))
                    | ({13{scale_control.v_shift[2]}} & 13'(v_total[col] >>> 5))
                    | ({13{scale_control.v_shift[3]}} & 13'(v_total[col] >>> 3))
                    | ({13{scale_control.v_shift[4]}} & 13'(v_total[col] >>> 1))
                    | ({13{scale_control.v_shift[5]}} & 13'(v_total[col] >>> 2));
      v_under[col] = v_total[col][15];
      v_over[col] = ~v_total[col][15]
                  & ((scale_control.v_shift[0] & v_total[col][14])
                   | (scale_control.v_shift[1] & (|v_total[col][14:12])));
      if (scale_control.v_clip) begin
        vertical[col] = {5'b00000, (v_scaled[col][7:0] & {8{~v_under[col]}}) | {8{v_over[col]}}};
      end else begin
        vertical[col] = v_scaled[col];
      end
    end
  end

  // Column select: columns 0..10 or 1..11, reversed for three-quarter
  logic [12:0] column [11];

  always_comb begin
    for (int col = 0; col < 11; col++) begin
      if (scale_control.h_mirror) begin
        column[col] = vertical[int'(scale_control.h_start) + 10 - col];
      end else begin
        column[col] = vertical[int'(scale_control.h_start) + col];
      end
    end
  end

  // Stage 2 registers
  logic [10:0][12:0] column_q;

  always_ff @(posedge gclk) begin
    for (int col = 0; col < 11; col++) begin
      column_q[col] <= column[col];
    end
  end

  // Horizontal sums, carry-save
  control_t    sum_control;
  logic [33:0] h_pair [8];

  assign sum_control = control_q[2];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      h_pair[x] = tap_sum(17'($signed(column_q[x])),
                          17'($signed(column_q[x+1])),
                          17'($signed(column_q[x+2])),
                          17'($signed(column_q[x+3])),
                          sum_control.h_quarter,
                          sum_control.h_half,
                          sum_control.h_plain,
                          sum_control.h_linear);
    end
  end

  // Stage 3 registers
  logic [7:0][16:0] h_sum_q;
  logic [7:0][16:0] h_carry_q;

  always_ff @(posedge gclk) begin
    for (int x = 0; x < 8; x++) begin
      h_sum_q[x] <= h_pair[x][16:0];
      h_carry_q[x] <= h_pair[x][33:17];
    end
  end

  // Horizontal total, scale and clip
  control_t           out_control;
  logic signed [16:0] h_total [8];
  logic [11:0]        h_scaled [8];
  logic [7:0]         pixel [8];

  assign out_control = control_q[3];

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      h_total[x] = h_sum_q[x] + h_carry_q[x] + 17'(out_control.h_rounding);
      h_scaled[x] = ({12{out_control.h_shift[0]}} & 12'(h_total[x] >>> 7))
                  | ({12{out_control.h_shift[1]}} & 12'(h_total[x] >>> 6))
                  | ({12{out_control.h_shift[2]}} & 12'(h_total[x] >>> 4));
      pixel[x] = clip(13'($signed(h_scaled[x])));
    end
  end

  // Stage 4 registers, mirrored back for three-quarter
  always_ff @(posedge gclk) begin
    for (int x = 0; x < 8; x++) begin
      if (out_control.h_mirror) begin
        out_pred[8*x +: 8] <= pixel[7-x];
      end else begin
        out_pred[8*x +: 8] <= pixel[x];
      end
    end
  end

endmodule
