// Four-state reset check of fme: registers start unknown, both resets at their minimum lengths
`timescale 1ns / 1ps

module fme_xprop_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  logic         rst_n;
  logic         smp_valid;
  logic         smp_last;
  logic [127:0] smp_data;
  logic         mv_valid;
  logic [63:0]  mv_data;
  logic         res_valid;
  logic         res_first;
  logic [63:0]  res_data;
  logic         cfg_rst_n;
  logic         cfg_req;
  logic         cfg_we;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  fme dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_last  (smp_last),
    .smp_data  (smp_data),
    .mv_valid  (mv_valid),
    .mv_data   (mv_data),
    .res_valid (res_valid),
    .res_first (res_first),
    .res_data  (res_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  integer passed = 0;
  integer failed = 0;

  task check(input condition, input [8*80-1:0] what);
    begin
      if (condition === 1'b1) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed <= 20) begin
          $display("%0t FAIL %0s", $realtime, what);
        end
      end
    end
  endtask

  // Control outputs known in every cycle once both resets have ended
  reg     checking = 1'b0;
  integer unknown_clk_cycles = 0;
  integer unknown_cfg_cycles = 0;
  integer frames_seen = 0;
  integer unknown_frame_beats = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (^{res_valid, res_first} === 1'bx) begin
        unknown_clk_cycles = unknown_clk_cycles + 1;
        if (unknown_clk_cycles <= 5) begin
          $display("%0t unknown res_valid %b res_first %b", $realtime, res_valid, res_first);
        end
      end
      if (res_valid === 1'b1) begin
        if (res_first === 1'b1) begin
          frames_seen = frames_seen + 1;
        end
        if (^res_data === 1'bx) begin
          unknown_frame_beats = unknown_frame_beats + 1;
        end
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking && ^{cfg_ack} === 1'bx) begin
      unknown_cfg_cycles = unknown_cfg_cycles + 1;
      if (unknown_cfg_cycles <= 5) begin
        $display("%0t unknown cfg_ack %b", $realtime, cfg_ack);
      end
    end
  end

  // Register read through the port
  task read_register(input [7:0] address, output [31:0] value, output acknowledged);
    integer waited;
    begin
      acknowledged = 1'b0;
      value = 32'hxxxxxxxx;
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = address;
      waited = 0;
      while (!acknowledged && waited < 100) begin
        @(negedge cfg_clk);
        waited = waited + 1;
        if (cfg_ack === 1'b1) begin
          acknowledged = 1'b1;
          value = cfg_rdata;
        end
      end
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      cfg_addr = 8'hxx;
      @(negedge cfg_clk);
    end
  endtask

  task expect_register(input [7:0] address, input [31:0] expected);
    reg [31:0] value;
    reg        acknowledged;
    begin
      read_register(address, value, acknowledged);
      check(acknowledged, "register read acknowledged");
      check(value === expected, "register default");
      if (value !== expected) begin
        $display("  address %h read %h expected %h", address, value, expected);
      end
    end
  endtask

  integer rst_cycles;
  integer cfg_rst_cycles;
  integer lanes;
  reg [31:0] id_value;
  reg        id_acknowledged;

  initial begin
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      rst_cycles = 16;
    end
    if (!$value$plusargs("cfg_rst_cycles=%d", cfg_rst_cycles)) begin
      cfg_rst_cycles = 4;
    end

    // Inputs idle, data unknown
    smp_valid = 1'b0;
    smp_last = 1'b0;
    smp_data = 128'bx;
    mv_valid = 1'b0;
    mv_data = 64'bx;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'hxx;
    cfg_wdata = 32'hxxxxxxxx;
    scan_en = 1'b0;
    scan_in = 17'd0;

    // Both resets together, each for its own number of cycles
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (rst_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (cfg_rst_cycles) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("resets released at %0t (rst_n %0d clk cycles, cfg_rst_n %0d cfg_clk cycles)", $realtime, rst_cycles, cfg_rst_cycles);

    // Register defaults
    read_register(8'h00, id_value, id_acknowledged);
    check(id_acknowledged, "ID read acknowledged");
    lanes = id_value[7:0];
    check(id_value[31:16] === 16'd0 && lanes >= 2 && lanes <= 4, "ID holds LANES");
    check(id_value[15:8] === 8'd1, "ID holds REVISION 1");
    expect_register(8'h01, 32'h0);
    expect_register(8'h02, 32'h0);
    expect_register(8'h03, 32'h0);
    expect_register(8'h10, 32'h3);
    expect_register(8'h11, 32'h0);
    expect_register(8'h14, 32'h0);
    expect_register(8'h15, 32'h0);
    expect_register(8'h16, 32'h0);
    expect_register(8'h17, 32'h0);
    expect_register(8'h20, 32'h3);
    expect_register(8'h21, 32'h0);
    expect_register(8'h24, 32'h0);
    expect_register(8'h25, 32'h0);
    expect_register(8'h26, 32'h0);
    expect_register(8'h27, 32'h0);
    expect_register(8'h05, 32'h0);

    // One macroblock of a single beat: a framing error, whose frame leaves at the fixed latency
    @(negedge clk);
    smp_valid = 1'b1;
    smp_last = 1'b1;
    @(negedge clk);
    smp_valid = 1'b0;
    smp_last = 1'b0;
    repeat (8 * 2 * 64 + 160) @(negedge clk);
    expect_register(8'h01, 32'h1);
    expect_register(8'h02, 32'h1);

    check(unknown_clk_cycles == 0, "res_valid and res_first known after reset");
    check(unknown_cfg_cycles == 0, "cfg_ack known after reset");
    check(frames_seen == 1, "one frame for the framing error");
    check(unknown_frame_beats == 0, "frame beats known");
    $display("frames %0d, unknown clk cycles %0d, unknown cfg_clk cycles %0d, unknown frame beats %0d",
             frames_seen, unknown_clk_cycles, unknown_cfg_cycles, unknown_frame_beats);
    $display("fme_xprop_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL watchdog");
    $fatal(1);
  end

endmodule
