// Four-state reset testbench
`timescale 1ns / 1ps

module xstate_tb;

  localparam real SMP_NS       = 12.5;
  localparam real HOST_NS      = 20.0;
  localparam real RESET_NS     = 100.0;
  localparam int  READY_CYCLES = 450;
  localparam int  PAIRS        = 400;
  localparam int  DRAIN_CYCLES = 400;
  localparam int  MIN_GATES    = 40;

  logic        clk_smp;
  logic        rst_smp_n;
  logic        smp_valid;
  logic [27:0] smp_data;
  logic        smp_trigger;
  logic        clk_host;
  logic        rst_host_n;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_out_ready;
  logic [31:0] host_in_data;
  logic        host_in_valid;
  logic        host_in_ready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        checking;
  int          misses;
  int          headers;
  int          gate_words;

  xcor dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_trigger    (smp_trigger),
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    clk_smp = 1'b0;
    forever #(SMP_NS / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    clk_host = 1'b0;
    #3.1;
    forever #(HOST_NS / 2.0) clk_host = ~clk_host;
  end

  // Watchdog
  initial begin
    #60us;
    $error("xstate: watchdog expired");
    $display("XSTATE FAIL");
    $finish;
  end

  // Check the control outputs
  // Outputs are sampled at the falling edge of each clock, half a cycle after they change.
  task automatic check_outputs(string clock_name);
    if (!checking) begin
      return;
    end
    if ($isunknown(host_out_valid) || $isunknown(host_in_ready) || $isunknown(scan_out)) begin
      if (misses < 10) begin
        $display("xstate: %t at %s fall: host_out_valid %b, host_in_ready %b, scan_out %b", $realtime,
                 clock_name, host_out_valid, host_in_ready, scan_out);
      end
      misses++;
    end else if (host_out_valid && $isunknown(host_out_data)) begin
      if (misses < 10) begin
        $display("xstate: %t at %s fall: host_out_data %h with host_out_valid high", $realtime, clock_name,
                 host_out_data);
      end
      misses++;
    end
  endtask

  always @(negedge clk_smp) check_outputs("clk_smp");
  always @(negedge clk_host) check_outputs("clk_host");

  // Count host words
  always @(posedge clk_host) begin
    if (checking && host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
      if (host_out_data[31]) begin
        headers++;
      end else begin
        gate_words++;
      end
    end
  end

  initial begin
    // Hold both resets
    checking       = 1'b0;
    misses         = 0;
    headers        = 0;
    gate_words     = 0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 8'd0;
    rst_smp_n      = 1'b0;
    rst_host_n     = 1'b0;
    smp_valid      = 1'b0;
    smp_data       = 28'd0;
    smp_trigger    = 1'b0;
    host_out_ready = 1'b1;
    host_in_valid  = 1'b0;
    host_in_data   = 32'd0;
    $display("xstate: both resets low for %0.1f ns", RESET_NS);
    #(RESET_NS);

    // Release both resets
    rst_smp_n  = 1'b1;
    rst_host_n = 1'b1;
    checking   = 1'b1;
    $display("xstate: %t resets released, checking outputs", $realtime);

    // Send one configuration word
    // The strain scale is set to its reset value, so only the transfer is exercised.
    @(posedge clk_host);
    while (host_in_ready !== 1'b1) begin
      @(posedge clk_host);
    end
    #1;
    host_in_data  = 32'h2000_1000;
    host_in_valid = 1'b1;
    @(posedge clk_host);
    #1;
    host_in_valid = 1'b0;
    $display("xstate: %t configuration word sent", $realtime);

    // Wait until ready
    repeat (READY_CYCLES) @(posedge clk_smp);

    // Send a trigger and a run of pairs
    $display("xstate: %t trigger and %0d pairs", $realtime, PAIRS);
    for (int pair = 0; pair < PAIRS; pair++) begin
      #1;
      smp_valid   = 1'b1;
      smp_trigger = (pair == 0);
      smp_data    = {14'($urandom_range(0, 16383)), 14'($urandom_range(0, 16383))};
      @(posedge clk_smp);
    end
    #1;
    smp_valid   = 1'b0;
    smp_trigger = 1'b0;

    // Drain the pipeline
    repeat (DRAIN_CYCLES) @(posedge clk_smp);
    $display("xstate: %t %0d headers and %0d gate words taken", $realtime, headers, gate_words);

    // Report
    if (misses != 0) begin
      $error("xstate: %0d samples with an unknown control output", misses);
    end
    if (headers < 1 || gate_words < MIN_GATES) begin
      $error("xstate: too little traffic at the host port (%0d headers, %0d gate words, %0d needed)", headers,
             gate_words, MIN_GATES);
    end
    if (misses == 0 && headers >= 1 && gate_words >= MIN_GATES) begin
      $display("XSTATE PASS");
    end else begin
      $display("XSTATE FAIL");
    end
    $finish;
  end

endmodule
