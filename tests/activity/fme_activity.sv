// Gated clock activity checks, bound into fme, its SRAM banks and its decision unit for the top-level testbench

package fme_activity_pkg;
  int pins = 0;
  int errors = 0;
endpackage

// One gated clock pin: a rising edge in exactly the cycles whose enable or scan_en is high at that edge
module fme_activity_pin #(
  parameter string NAME = "pin"
) (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic pin
);

  int cycle_edges = 0;
  int cycles = 0;
  int edges = 0;
  int errors = 0;
  bit expected;

  initial begin
    fme_activity_pkg::pins++;
  end

  always @(posedge pin) begin
    cycle_edges++;
  end

  always @(posedge clk) begin
    expected = enable | scan_en;
  end

  // The first cycle is skipped, because the gate latch powers up unknown.
  always @(negedge clk) begin
    cycles++;
    if (cycles > 1) begin
      edges += cycle_edges;
      if (cycle_edges != int'(expected)) begin
        errors++;
        fme_activity_pkg::errors++;
        if (errors <= 5) begin
          $display("ACTIVITY FAIL %m: %0d edges of %s in cycle %0d, expected %0d", cycle_edges, NAME, cycles, expected);
        end
      end
    end
    cycle_edges = 0;
  end

  final begin
    $display("fme_activity: %m %s, %0d edges in %0d cycles, %0d errors", NAME, edges, cycles - 1, errors);
  end

endmodule

// Lane delay lines, and the verdict for the whole of fme
module fme_activity #(
  parameter int LANES = 2
) (
  input logic clk,
  input logic rst,
  input logic scan_en
);

  // A delay line clocks only for a valid lane output, a valid stage to move on, or reset.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_check
    fme_activity_pin #(
      .NAME ("delay_clk")
    ) u_delay (
      .clk     (clk),
      .enable  (gen_lane[lane].out_valid | (|gen_lane[lane].delay_valid) | rst),
      .scan_en (scan_en),
      .pin     (gen_lane[lane].delay_clk)
    );
  end

  // Six banks of two clock pins each and four decision unit gates, besides the lanes
  final begin
    if (fme_activity_pkg::errors == 0 && fme_activity_pkg::pins == LANES + 12 + 4) begin
      $display("ACTIVITY PASS: %0d gated clock pins", fme_activity_pkg::pins);
    end else begin
      $display("ACTIVITY FAIL: %0d gated clock pins, %0d cycles with a wrong number of edges", fme_activity_pkg::pins,
               fme_activity_pkg::errors);
    end
  end

endmodule

bind fme fme_activity #(
  .LANES (LANES)
) u_activity (
  .clk     (clk),
  .rst     (rst),
  .scan_en (scan_en)
);

bind fme_sram fme_activity_pin #(
  .NAME ("wclk")
) u_write_activity (
  .clk     (clk),
  .enable  (wen),
  .scan_en (scan_en),
  .pin     (u_macro.wclk)
);

bind fme_sram fme_activity_pin #(
  .NAME ("rclk")
) u_read_activity (
  .clk     (clk),
  .enable  (ren),
  .scan_en (scan_en),
  .pin     (u_macro.rclk)
);

// Decision unit gates, each also open in reset
bind fme_decide fme_activity_pin #(
  .NAME ("a_clk")
) u_a_activity (
  .clk     (clk),
  .enable  (a_now | rst),
  .scan_en (scan_en),
  .pin     (a_clk)
);

bind fme_decide fme_activity_pin #(
  .NAME ("b_clk")
) u_b_activity (
  .clk     (clk),
  .enable  (b2_valid | rst),
  .scan_en (scan_en),
  .pin     (b_clk)
);

bind fme_decide fme_activity_pin #(
  .NAME ("gather_clk")
) u_gather_activity (
  .clk     (clk),
  .enable  (final_go | rst),
  .scan_en (scan_en),
  .pin     (gather_clk)
);

bind fme_decide fme_activity_pin #(
  .NAME ("compose_clk")
) u_compose_activity (
  .clk     (clk),
  .enable  (gather_valid | rst),
  .scan_en (scan_en),
  .pin     (compose_clk)
);
