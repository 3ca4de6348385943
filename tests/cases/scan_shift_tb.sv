module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 32;
  localparam int CHECKED_BITS = 64;
  localparam int MAX_CYCLES = 2048;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // Only the clock, reset, TAP and scan ports are driven. Functional inputs
  // cannot reach a flop while scan_en is high.
  mgc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain table: bit 16 inverting, bits 15:0 flops
  logic [16:0] chain_table [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];

  // clk and pclk in phase at the shift clock
  initial begin
    clk = 1'b0;
    forever #5.0 clk = ~clk;
  end
  assign pclk = clk;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #20.0 tck = 1'b1;
    tdo_value = tdo;
    #20.0 tck = 1'b0;
  endtask

  initial begin
    string table_file;
    int cycles;
    int errors;
    int failed_chains;
    bit [3:0] captured;
    bit tdo_value;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, chain_table);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(chain_table[chain][15:0]);
      inverting[chain] = chain_table[chain][16];
      if (length[chain] == 0 || length[chain] + CHECKED_BITS > MAX_CYCLES) begin
        $fatal(1, "chain %0d has an unusable length %0d", chain, length[chain]);
      end
      if (length[chain] + CHECKED_BITS > cycles) begin
        cycles = length[chain] + CHECKED_BITS;
      end
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    // trst_n falls after time zero, so that a two-state simulator sees the edge
    trst_n = 1'b1;
    #10.0 trst_n = 1'b0;
    #50.0 trst_n = 1'b1;

    // SCAN instruction: Run-Test/Idle, Shift-IR, then Update-IR
    tap_step(1'b0, 1'b0, tdo_value);
    tap_step(1'b1, 1'b0, tdo_value);
    tap_step(1'b1, 1'b0, tdo_value);
    tap_step(1'b0, 1'b0, tdo_value);
    tap_step(1'b0, 1'b0, tdo_value);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, index == 1, tdo_value);
      captured[index] = tdo_value;
    end
    tap_step(1'b1, 1'b0, tdo_value);
    tap_step(1'b0, 1'b0, tdo_value);
    if (captured != 4'b0001) begin
      $fatal(1, "Capture-IR shifted out %b, expected 0001", captured);
    end

    // shift, sampling and driving at the falling edge
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // A bit driven before rising edge t + 1 is seen at scan_out after rising
    // edge t + length, so the first length samples are the start state.
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = length[chain]; cycle < length[chain] + CHECKED_BITS; cycle++) begin
        if (seen[chain][cycle] != (pattern[chain][cycle - length[chain]] ^ inverting[chain])) begin
          errors++;
        end
      end
      if (errors != 0) begin
        failed_chains++;
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d flops", chain, errors, CHECKED_BITS, length[chain]);
      end
    end
    if (failed_chains != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d bits each after up to %0d flops, %0d shift cycles", CHAINS, CHECKED_BITS, cycles - CHECKED_BITS, cycles);
    $finish;
  end

endmodule
