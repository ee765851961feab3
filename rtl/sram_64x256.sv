// The macro's clock runs only on its access cycles: a clock gate between the core clock and the
// macro's clock pin, enabled by the macro's own chip enable, which still drives ce_in too, and
// opened on every cycle in shift mode by the test enable. The enable comes from registers inside
// the block and takes no reset term.
module sram_64x256 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
