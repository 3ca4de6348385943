module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  import macro_clocks::*;

  localparam FAULT_ADDR = 8'd201;
  localparam FAULT_BIT = 77;

  reg [127:0] mem [0:255];
  reg         fault_enabled;
  reg [127:0] read_word;

  // +mem_fault_bank makes bit 77 of word 201 read as 1 in every instance
  initial begin
    fault_enabled = $test$plusargs("mem_fault_bank");
  end

  always @(*) begin
    read_word = mem[addr_in];
    if (fault_enabled && addr_in == FAULT_ADDR) begin
      read_word[FAULT_BIT] = 1'b1;
    end
  end

  // As in the kit's model, a write also puts the old word on rd_out.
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
    bank_edges = bank_edges + 1;
  end
  // verilator lint_on BLKSEQ

endmodule
