// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS       = 8;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  CHECK_BITS   = 256;
  localparam real TESTER_NS    = 40.0;
  localparam int  PATTERN_SIZE = MAX_LENGTH + CHECK_BITS;

  logic        tester_clock;
  logic        scan_en;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_in_ready;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int          chain_length [CHAINS];
  logic        pattern [CHAINS][PATTERN_SIZE];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  logic        gated_low [CHAINS];
  int          cycles;
  int          failed;

  xcor dut (
    .clk_smp        (tester_clock),
    .rst_smp_n      (1'b1),
    .smp_valid      (1'b0),
    .smp_data       (28'd0),
    .smp_trigger    (1'b0),
    .clk_host       (tester_clock),
    .rst_host_n     (1'b1),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (1'b0),
    .host_in_data   (32'd0),
    .host_in_valid  (1'b0),
    .host_in_ready  (host_in_ready),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Tester clock on both clock pins
  initial begin
    tester_clock = 1'b0;
    forever #(TESTER_NS / 2.0) tester_clock = ~tester_clock;
  end

  // Watchdog
  initial begin
    #(TESTER_NS * (MAX_LENGTH + CHECK_BITS + 16));
    $error("scan_shift: watchdog expired");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

  initial begin
    // Read the chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $error("scan_shift: no +length%0d given", chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $error("scan_shift: chain %0d length %0d out of range", chain, chain_length[chain]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (chain_length[chain] + CHECK_BITS > cycles) begin
        cycles = chain_length[chain] + CHECK_BITS;
      end
      $display("scan_shift: chain %0d, %0d flops", chain, chain_length[chain]);
    end

    // Draw one pattern a chain
    // Each chain gets its own seed, so that a link between two chains shows as a mismatch too.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ (16'(chain) * 16'h1f35);
      for (int bit_index = 0; bit_index < PATTERN_SIZE; bit_index++) begin
        state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
        pattern[chain][bit_index] = state[0];
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Apply the first bits before the first edge
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    $display("scan_shift: shifting %0d cycles of %0.1f ns", cycles, TESTER_NS);

    // Shift and compare
    // After edge n the last flop of a chain of length L holds the bit applied before edge n - L + 1.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge tester_clock);
      #(TESTER_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - chain_length[chain] + 1;
        if (bit_index >= 0 && bit_index < CHECK_BITS) begin
          if (scan_out[chain] !== pattern[chain][bit_index]) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_index;
              $display("scan_shift: chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], pattern[chain][bit_index]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
      if (edge_index % 200 == 0) begin
        $display("scan_shift: edge %0d of %0d", edge_index, cycles);
      end
    end

    // Lower scan_en
    // Each chain end is gated by scan_en, so every scan_out must fall to 0.
    scan_en = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      gated_low[chain] = (scan_out[chain] === 1'b0);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("chain %0d FAIL length %0d, %0d of %0d bits wrong from edge %0d", chain, chain_length[chain],
                 mismatches[chain], CHECK_BITS, first_mismatch[chain]);
        failed++;
      end else if (!gated_low[chain]) begin
        $display("chain %0d FAIL length %0d, scan_out %b with scan_en at 0", chain, chain_length[chain],
                 scan_out[chain]);
        failed++;
      end else begin
        $display("chain %0d PASS length %0d, %0d bits compared, low with scan_en at 0", chain, chain_length[chain],
                 CHECK_BITS);
      end
    end
    if (failed != 0) begin
      $error("scan_shift: %0d chains failed", failed);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
