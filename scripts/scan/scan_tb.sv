// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  logic clk_rd = 1'b0;
  logic HCLK = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic test_mode;
  logic scan_en;

  // Set the test controls at run time, so that the compiler keeps the
  // functional paths behind each flop's scan mux instead of folding them away
  initial begin
    test_mode = 1'b1;
    scan_en = !$test$plusargs("capture");
  end

  itic dut (
    .clk_rd       (clk_rd),
    .rst_rd_n     (1'b1),
    .HCLK         (HCLK),
    .HRESETn      (1'b1),
    .smp_in_data  (32'd0),
    .smp_in_valid (1'b0),
    .smp_in_sync  (1'b0),
    .smp_out_data (),
    .smp_out_valid(),
    .err_in_data  (32'd0),
    .err_in_valid (1'b0),
    .dec_in_data  (4'd0),
    .dec_in_valid (1'b0),
    .HSEL         (1'b0),
    .HADDR        (12'd0),
    .HTRANS       (2'd0),
    .HWRITE       (1'b0),
    .HSIZE        (3'd0),
    .HWDATA       (32'd0),
    .HREADY       (1'b1),
    .HRDATA       (),
    .HREADYOUT    (),
    .HRESP        (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run both clocks at the shift rate, HCLK a quarter period late
  always #(PERIOD_NS / 2) clk_rd = ~clk_rd;
  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) HCLK = ~HCLK;
  end

  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int first_known [CHAINS];
  int unsigned state;

  // Fill every chain's pattern from its own xorshift seed
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
      first_known[chain] = -1;
    end
  end

  // Sample each scan_out and drive the next bit at its own clock's falling edge.
  // Every flop starts unknown and a chain is flushed after LENGTH cycles, so
  // comparison starts there and an unknown bit counts as wrong.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      bit expected;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (chain == CHAINS - 1) @(negedge HCLK);
        else @(negedge clk_rd);
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle >= LENGTH[chain]) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) first_error[chain] = cycle;
            errors[chain]++;
            if ($isunknown(scan_out[chain])) unknown[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  end

  // Report progress, then one line a chain
  initial begin
    int failed;
    failed = 0;
    $display("shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);
    for (int quarter = 1; quarter <= 4; quarter++) begin
      #(PERIOD_NS * CYCLES / 4);
      $display("shift: %0d of %0d cycles", CYCLES * quarter / 4, CYCLES);
    end
    #(PERIOD_NS * 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = INVERTED[chain] ? "inverted" : "true";
      if (errors[chain] == 0)
        $display("shift: chain %0d PASS, length %0d, %s, known from cycle %0d, %0d bits compared",
                 chain, LENGTH[chain], polarity, first_known[chain], CYCLES - LENGTH[chain]);
      else begin
        failed++;
        $display("shift: chain %0d FAIL, length %0d, %s, %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                 chain, LENGTH[chain], polarity, errors[chain], CYCLES - LENGTH[chain],
                 unknown[chain], first_error[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $display("shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
