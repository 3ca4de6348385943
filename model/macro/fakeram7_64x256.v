module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  import macro_clocks::*;

  localparam FAULT_ADDR = 6'd37;
  localparam FAULT_BIT = 200;

  reg [255:0] mem [0:63];
  reg         fault_enabled;
  reg [255:0] read_word;

  // +mem_fault_hdr makes bit 200 of word 37 read as 1
  initial begin
    fault_enabled = $test$plusargs("mem_fault_hdr");
  end

  always @(*) begin
    read_word = mem[addr_in];
    if (fault_enabled && addr_in == FAULT_ADDR) begin
      read_word[FAULT_BIT] = 1'b1;
    end
  end

  // As in the kit's fakeram models, a write also puts the old word on rd_out.
  // Read data holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word;
    end
  end

  // Every instance adds to one shared count in the same time step, so the
  // count is updated with a blocking assignment.
  // verilator lint_off BLKSEQ
  always @(posedge clk) begin
    header_edges = header_edges + 1;
  end
  // verilator lint_on BLKSEQ

endmodule
