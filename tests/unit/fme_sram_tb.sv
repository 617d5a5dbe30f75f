// Unit testbench of fme_sram: clock pin activity and read data against an ungated macro
`timescale 1ns / 1ps

module fme_sram_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Inputs change once per cycle, at a random point in either clock phase. The bench reset is not a port of the
  // wrapper. It only shapes the enables, low or random, as the logic in front of the banks would drive them.
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        wen = 1'b0;
  logic [5:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic        ren = 1'b0;
  logic [5:0]  raddr = '0;
  logic [63:0] rdata;
  logic [63:0] reference_rdata;

  fme_sram dut (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata)
  );

  fakeregfile_64x64 u_reference (
    .rdata_out (reference_rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

  // Check counting
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("%0t FAIL %s", $realtime, what);
      end
    end
  endfunction

  // Macro clock pin edges
  int write_edges = 0;
  int read_edges = 0;

  always @(posedge dut.u_macro.wclk) begin
    write_edges++;
  end

  always @(posedge dut.u_macro.rclk) begin
    read_edges++;
  end

  // Coverage of the cases that the checks must meet
  int reset_cycles = 0;
  int reset_random_cycles = 0;
  int first_after_reset = 0;
  int scan_cycles = 0;
  int capture_write = 0;
  int capture_read = 0;
  int capture_idle = 0;
  int same_address = 0;
  int back_to_back = 0;
  int idle_cycles = 0;
  int data_compares = 0;

  // Traffic state
  bit [63:0] written = '0;
  bit        read_seen = 1'b0;
  bit        read_known = 1'b0;
  logic [5:0] last_read_address = '0;
  int        reset_left = 4;
  bit        reset_random = 1'b0;
  int        scan_left = 0;
  int        gap_left = 0;
  int        capture_kind = 0;
  bit        follow_read = 1'b0;
  logic [5:0] follow_address = '0;
  bit        was_reset = 1'b1;
  bit        was_scan = 1'b0;
  bit        was_access = 1'b0;

  // Next inputs
  // Scan shift leaves the enables random, as the flops behind them shift. The first capture cycle after a scan
  // pulse takes the next of four fixed cases in turn, so that each is met on both seeds.
  task automatic choose();
    bit next_rst;
    bit next_scan;
    bit capture;

    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(199) == 0) begin
      reset_left = $urandom_range(6, 1);
      reset_random = $urandom_range(1);
    end
    next_rst = (reset_left > 0);

    capture = 1'b0;
    if (scan_left > 0) begin
      scan_left--;
      capture = (scan_left == 0);
    end else if ($urandom_range(99) == 0) begin
      scan_left = $urandom_range(5, 1);
    end
    next_scan = (scan_left > 0);

    waddr = 6'($urandom());
    wdata = {$urandom(), $urandom()};
    raddr = ($urandom_range(3) == 0) ? waddr : 6'($urandom());

    if (next_rst && !reset_random) begin
      wen = 1'b0;
      ren = 1'b0;
    end else if (next_rst || next_scan) begin
      wen = $urandom_range(1);
      ren = $urandom_range(1);
    end else if (capture) begin
      capture_kind = (capture_kind + 1) % 4;
      wen = (capture_kind == 0) || (capture_kind == 1);
      ren = (capture_kind == 0) || (capture_kind == 2);
      if (capture_kind == 0) begin
        raddr = waddr;
      end
      if (wen) begin
        follow_read = 1'b1;
        follow_address = waddr;
      end
    end else if (follow_read) begin
      follow_read = 1'b0;
      wen = $urandom_range(1);
      ren = 1'b1;
      raddr = follow_address;
    end else if (gap_left > 0) begin
      gap_left--;
      wen = 1'b0;
      ren = 1'b0;
    end else begin
      if ($urandom_range(15) == 0) begin
        gap_left = $urandom_range(4);
      end
      wen = ($urandom_range(9) < 6);
      ren = ($urandom_range(9) < 6);
    end

    rst = next_rst;
    scan_en = next_scan;
  endtask

  // One cycle: checks of the edge just taken, then the inputs for the next one
  task automatic cycle(input bit checked);
    bit   expect_write;
    bit   expect_read;
    bit   first_capture;
    bit   first_run;
    logic [5:0] read_address;
    logic [5:0] write_address;
    bit   read_now;
    bit   write_now;
    real  offset;
    string note;

    @(posedge clk);
    expect_write = wen | scan_en;
    expect_read = ren | scan_en;
    first_capture = was_scan && !scan_en;
    first_run = was_reset && !rst;
    read_now = ren;
    write_now = wen;
    read_address = raddr;
    write_address = waddr;
    note = first_capture ? " at the first capture edge" : "";

    #0.05;
    if (checked) begin
      check(write_edges == int'(expect_write),
            $sformatf("wclk edges %0d with wen %0b scan_en %0b rst %0b%s", write_edges, write_now, scan_en, rst, note));
      check(read_edges == int'(expect_read),
            $sformatf("rclk edges %0d with ren %0b scan_en %0b rst %0b%s", read_edges, read_now, scan_en, rst, note));
    end
    write_edges = 0;
    read_edges = 0;

    // Read data, from the first read of a written word on
    if (read_now) begin
      read_seen = 1'b1;
      read_known = written[read_address];
      last_read_address = read_address;
    end
    if (read_seen && read_known) begin
      check(rdata === reference_rdata,
            $sformatf("rdata %h, ungated macro %h, last read address %0d%s", rdata, reference_rdata, last_read_address, note));
      data_compares++;
    end
    if (write_now) begin
      written[write_address] = 1'b1;
    end

    // Coverage
    if (rst) begin
      reset_cycles++;
      if (read_now || write_now) begin
        reset_random_cycles++;
      end
    end
    if (first_run && (read_now || write_now)) begin
      first_after_reset++;
    end
    if (scan_en) begin
      scan_cycles++;
    end
    if (first_capture) begin
      if (write_now) capture_write++;
      if (read_now && read_known) capture_read++;
      if (!read_now && !write_now) capture_idle++;
    end
    if (read_now && write_now && read_address == write_address && read_known && !scan_en) begin
      same_address++;
    end
    if ((read_now || write_now) && was_access && !scan_en) begin
      back_to_back++;
    end
    if (!read_now && !write_now && !scan_en && !rst) begin
      idle_cycles++;
    end
    was_access = read_now || write_now;
    was_scan = scan_en;
    was_reset = rst;

    // New inputs in the high or the low phase, clear of both clock edges
    offset = ($urandom_range(1) == 0) ? 0.1 : 0.6;
    offset += 0.3 * real'($urandom_range(100)) / 100.0 - 0.05;
    #(offset);
    choose();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // The first edge is not checked, because the gate latches power up unknown.
    cycle(1'b0);
    for (int count = 0; count < CYCLES; count++) begin
      cycle(1'b1);
    end

    $display("fme_sram_tb: reset %0d (random enables %0d), first after reset %0d, scan %0d, capture write %0d read %0d idle %0d",
             reset_cycles, reset_random_cycles, first_after_reset, scan_cycles, capture_write, capture_read,
             capture_idle);
    $display("fme_sram_tb: same address %0d, back to back %0d, idle %0d, data compares %0d",
             same_address, back_to_back, idle_cycles, data_compares);
    check(reset_random_cycles > 0 && reset_cycles > reset_random_cycles, "reset cycles with low and random enables");
    check(first_after_reset > 0, "an access in the first cycle after reset");
    check(capture_write > 0 && capture_read > 0 && capture_idle > 0, "every case at the first capture edge");
    check(same_address > 0 && back_to_back > 0 && idle_cycles > 0, "same-address, back-to-back and idle cycles");
    check(data_compares > CYCLES / 2, "read data compared in most cycles");

    $display("fme_sram_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $display("FAIL");
      $fatal(1, "fme_sram_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
