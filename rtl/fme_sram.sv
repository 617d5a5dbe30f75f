// 64 x 64 one-read one-write SRAM macro, each clock pin gated by its own access

module fme_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // Clock pins
  // The macro takes power on every edge of each clock pin whether or not it is enabled, so each pin is pulsed only
  // in the cycles of its own access. The macro has no reset, so unlike the other gates these stay shut in reset.
  fme_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wen),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  fme_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ren),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
