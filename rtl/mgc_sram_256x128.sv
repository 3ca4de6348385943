module mgc_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_mode,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wdata,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  logic         macro_clk;
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  // bist collar
  assign macro_ce = bist_mode ? bist_ce : ce;
  assign macro_we = bist_mode ? bist_we : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {128{bist_wdata}} : wdata;

  // The macro clock runs only on an access, so read data holds until the next one.
  mgc_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (macro_ce),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // read compare
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_check && (rdata != {128{bist_expect}});
  end

endmodule
