module fakeregfile_128x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             ren_in;
  input      [6:0]  raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  import macro_clocks::*;

  localparam FAULT_ADDR = 7'd37;
  localparam FAULT_BIT = 42;

  reg [63:0] mem [0:127];
  reg        fault_enabled;
  reg [63:0] read_word;

  // +mem_fault_rf makes bit 42 of word 37 read as 1 in every instance
  initial begin
    fault_enabled = $test$plusargs("mem_fault_rf");
  end

  // A set mask bit writes its data bit. A read of the address written at the
  // same edge returns the old word.
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(*) begin
    read_word = mem[raddr_in];
    if (fault_enabled && raddr_in == FAULT_ADDR) begin
      read_word[FAULT_BIT] = 1'b1;
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

  // Every instance adds to one shared count in the same time step, so the
  // count is updated with a blocking assignment.
  // verilator lint_off BLKSEQ
  always @(posedge wclk) begin
    file_write_edges = file_write_edges + 1;
  end

  always @(posedge rclk) begin
    file_read_edges = file_read_edges + 1;
  end
  // verilator lint_on BLKSEQ

endmodule
