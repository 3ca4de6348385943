module mgc_rsp_ingress
  import mgc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] rsp_data,
  input  logic [10:0]  rsp_tag,
  input  logic         rsp_first,
  input  logic         rsp_last,
  input  logic [1:0]   rsp_status,
  input  logic [15:0]  rsp_length,
  input  logic         rsp_valid,
  output logic         rsp_credit,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [10:0]  head_tag,
  output logic         head_first,
  output logic         head_last,
  output logic [1:0]   head_status,
  output logic [15:0]  head_length,
  output logic [31:0]  head_slot_onehot,
  input  logic         head_pop
);

  // the buffer is the head register plus this many entries
  localparam int FIFO_DEPTH = CREDITS - 1;

  typedef struct packed {
    logic [127:0] data;
    logic [10:0]  tag;
    logic         first;
    logic         last;
    logic [1:0]   status;
    logic [15:0]  length;
  } beat_t;

  // port register
  logic  in_valid;
  beat_t in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rsp_valid;
    end
  end

  logic in_clk;

  mgc_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (rsp_valid),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat <= {rsp_data, rsp_tag, rsp_first, rsp_last, rsp_status, rsp_length};
  end

  // beat buffer
  beat_t [FIFO_DEPTH-1:0] fifo;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [2:0] count;
  beat_t head_beat;

  logic head_free;
  logic fifo_pop;
  logic fifo_push;
  logic head_load;

  function automatic logic [2:0] next_ptr(input logic [2:0] ptr);
    return (ptr == 3'(FIFO_DEPTH - 1)) ? 3'd0 : ptr + 3'd1;
  endfunction

  assign head_free = !head_valid || head_pop;
  assign fifo_pop = head_free && (count != 3'd0);
  assign fifo_push = in_valid && !(head_free && (count == 3'd0));
  assign head_load = head_free && ((count != 3'd0) || in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        head_valid <= (count != 3'd0) || in_valid;
      end
      if (fifo_push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (fifo_pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      count <= count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // one clock gate per entry and one for the head
  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : gen_entry
    logic entry_clk;

    mgc_clock_gate u_gate (
      .clk     (clk),
      .enable  (fifo_push && (write_ptr == 3'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo[index] <= in_beat;
    end
  end

  logic head_clk;

  mgc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  beat_t next_head;

  assign next_head = (count != 3'd0) ? fifo[read_ptr] : in_beat;

  // The slot is also kept decoded, so that the tracker reads its slot table with AND-OR trees
  // from these flops instead of multiplexers on the tag bits.
  always_ff @(posedge head_clk) begin
    head_beat <= next_head;
    head_slot_onehot <= 32'd1 << next_head.tag[8:4];
  end

  assign {head_data, head_tag, head_first, head_last, head_status, head_length} = head_beat;

  // credit return
  // The counter starts at the full credit count so that the first pulses after reset hand the sender its credits.
  logic [2:0] credits_owed;
  logic       credit_next;

  assign credit_next = (credits_owed != 3'd0) || head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'(CREDITS);
      rsp_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + 3'(head_pop) - 3'(credit_next);
      rsp_credit <= credit_next;
    end
  end

endmodule
