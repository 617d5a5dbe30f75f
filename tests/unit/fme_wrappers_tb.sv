// Unit testbench of the SRAM model and wrapper, the synchronizers and the clock gate
`timescale 1ns / 1ps

module fme_wrappers_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%0t FAIL %s", $realtime, what);
    end
  endfunction

  // SRAM wrapper
  logic        wen = 1'b0;
  logic [5:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic        ren = 1'b0;
  logic [5:0]  raddr = '0;
  logic [63:0] rdata;

  fme_sram u_sram (
    .clk     (clk),
    .scan_en (1'b0),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata)
  );

  // Bare macro, for the write mask
  logic        macro_wen = 1'b0;
  logic [63:0] macro_mask = '0;
  logic [63:0] macro_wdata = '0;
  logic [5:0]  macro_address = '0;
  logic        macro_ren = 1'b0;
  logic [63:0] macro_rdata;

  fakeregfile_64x64 u_macro (
    .rdata_out (macro_rdata),
    .wdata_in  (macro_wdata),
    .raddr_in  (macro_address),
    .waddr_in  (macro_address),
    .wmask_in  (macro_mask),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .wclk      (clk),
    .rclk      (clk)
  );

  // Synchronizers
  logic       sync_rst = 1'b1;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic       pin_n = 1'b0;
  logic       reset_out;

  fme_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  fme_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (pin_n),
    .rst      (reset_out)
  );

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_scan = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  fme_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (gate_scan),
    .gclk    (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  logic [63:0] reference [64];

  task automatic step();
    @(negedge clk);
  endtask

  initial begin
    // Fill and read back
    for (int address = 0; address < 64; address++) begin
      reference[address] = {$urandom(), $urandom()};
      wen = 1'b1;
      waddr = 6'(address);
      wdata = reference[address];
      step();
    end
    wen = 1'b0;
    for (int address = 0; address < 64; address++) begin
      ren = 1'b1;
      raddr = 6'(address);
      step();
      check(rdata === reference[address], $sformatf("SRAM word %0d", address));
    end

    // Read data holds while ren is low
    ren = 1'b0;
    raddr = 6'd5;
    step();
    step();
    check(rdata === reference[63], "SRAM read data held without ren");

    // A read and a write of one address at one edge return the old word, then the new one
    ren = 1'b1;
    raddr = 6'd9;
    wen = 1'b1;
    waddr = 6'd9;
    wdata = ~reference[9];
    step();
    check(rdata === reference[9], "SRAM read during write returns the old word");
    wen = 1'b0;
    step();
    check(rdata === ~reference[9], "SRAM read after write returns the new word");

    // Plain overwrite, no OR of old and new
    wen = 1'b1;
    waddr = 6'd10;
    wdata = 64'h0;
    step();
    wen = 1'b0;
    raddr = 6'd10;
    step();
    check(rdata === 64'h0, "SRAM overwrite with zero");
    ren = 1'b0;

    // Write mask of the bare macro
    macro_wen = 1'b1;
    macro_address = 6'd3;
    macro_mask = '1;
    macro_wdata = 64'hFFFF_0000_FFFF_0000;
    step();
    macro_mask = 64'h0000_0000_FFFF_FFFF;
    macro_wdata = 64'h1234_5678_9ABC_DEF0;
    step();
    macro_wen = 1'b0;
    macro_ren = 1'b1;
    step();
    check(macro_rdata === 64'hFFFF_0000_9ABC_DEF0, "macro write mask keeps unmasked bits");
    macro_ren = 1'b0;

    // fme_sync: zero in reset, two cycles of delay after it
    sync_d = 4'hA;
    step();
    check(sync_q === 4'h0, "fme_sync output in reset");
    sync_rst = 1'b0;
    step();
    check(sync_q === 4'h0, "fme_sync after one cycle");
    step();
    check(sync_q === 4'hA, "fme_sync after two cycles");
    sync_d = 4'h5;
    step();
    check(sync_q === 4'hA, "fme_sync keeps the old value for one cycle");
    step();
    check(sync_q === 4'h5, "fme_sync new value after two cycles");

    // fme_reset_sync: asserted two edges after the pin falls, released two edges after it rises
    for (int cycle = 0; cycle < 4; cycle++) begin
      step();
    end
    check(reset_out === 1'b1, "reset asserted while the pin is low");
    pin_n = 1'b1;
    step();
    check(reset_out === 1'b1, "reset held one cycle after the pin rises");
    step();
    check(reset_out === 1'b0, "reset released two cycles after the pin rises");
    pin_n = 1'b0;
    step();
    check(reset_out === 1'b0, "reset not yet asserted one cycle after the pin falls");
    step();
    check(reset_out === 1'b1, "reset asserted two cycles after the pin falls");
    pin_n = 1'b1;

    // Clock gate: edges only with enable or scan_en
    step();
    gated_edges = 0;
    for (int cycle = 0; cycle < 4; cycle++) begin
      step();
    end
    check(gated_edges == 0, "no gated edge when disabled");
    gate_enable = 1'b1;
    for (int cycle = 0; cycle < 4; cycle++) begin
      step();
    end
    check(gated_edges == 4, $sformatf("four gated edges when enabled, saw %0d", gated_edges));
    gate_enable = 1'b0;
    gate_scan = 1'b1;
    for (int cycle = 0; cycle < 3; cycle++) begin
      step();
    end
    check(gated_edges == 7, $sformatf("edges with scan_en, saw %0d", gated_edges));

    $display("fme_wrappers_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $display("FAIL");
      $fatal(1, "fme_wrappers_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
