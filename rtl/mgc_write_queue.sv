module mgc_write_queue
  import mgc_pkg::*;
#(
  parameter int DEPTH = WQ_DEPTH_DEFAULT
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  output logic         push_ready,
  input  logic [7:0]   push_row,
  input  logic [127:0] push_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]   push_slot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         rd_en,
  input  logic [7:0]   rd_row,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [127:0] bank_wdata,
  output logic         wr_done,
  output logic [4:0]   wr_slot
);

  localparam int PTR_BITS = (DEPTH > 2) ? 2 : 1;

  // The row already holds the slot in its upper five bits (row = 8 slot + line / 8), so the
  // slot is not stored again.
  logic [DEPTH-1:0][7:0]   entry_row;
  logic [DEPTH-1:0][127:0] entry_data;

  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [2:0]          count;

  logic head_valid;
  logic push;
  logic pop;

  assign head_valid = (count != 3'd0);
  assign push_ready = (count != 3'(DEPTH));
  assign push = push_valid && push_ready;

  // a release read takes the bank for the cycle
  assign pop = head_valid && !rd_en;

  assign bank_ce = rd_en || head_valid;
  assign bank_we = pop;
  assign bank_addr = rd_en ? rd_row : entry_row[read_ptr];
  assign bank_wdata = entry_data[read_ptr];
  assign wr_done = pop;
  assign wr_slot = entry_row[read_ptr][7:3];

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // entries, one clock gate each
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic entry_clk;

    mgc_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_ptr == PTR_BITS'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row[index] <= push_row;
      entry_data[index] <= push_data;
    end
  end

  initial begin
    assert (DEPTH >= 2 && DEPTH <= 4);
  end

endmodule
