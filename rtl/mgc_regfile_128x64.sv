module mgc_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_mode,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic        bist_wdata,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        read_clk;
  logic        write_clk;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  // bist collar
  assign macro_wen = bist_mode ? bist_wr_en : wr_en;
  assign macro_waddr = bist_mode ? bist_wr_addr : wr_addr;
  assign macro_wdata = bist_mode ? {64{bist_wdata}} : wr_data;
  assign macro_ren = bist_mode ? bist_rd_en : rd_en;
  assign macro_raddr = bist_mode ? bist_rd_addr : rd_addr;

  // one gate per port clock
  mgc_clock_gate u_read_clock_gate (
    .clk     (clk),
    .enable  (macro_ren),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  mgc_clock_gate u_write_clock_gate (
    .clk     (clk),
    .enable  (macro_wen),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // whole words are written, so every mask bit is set
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // read compare
  always_ff @(posedge clk) begin
    bist_mismatch <= bist_check && (rd_data != {64{bist_expect}});
  end

endmodule
