// Held reset testbench
`timescale 1ns / 1ps

module held_reset_tb;

  localparam int  PINS = 16;
  localparam int  SHOWN_EDGES = 8;
  localparam real RELEASE_PHASE = 0.25;

  // Ports
  logic        clk_smp;
  logic        rst_smp_n;
  logic        clk_host;
  logic        rst_host_n;
  logic [31:0] host_out_data;
  logic        host_out_valid;
  logic        host_in_ready;
  logic [7:0]  scan_out;

  xcor dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_valid      (1'b0),
    .smp_data       (28'd0),
    .smp_trigger    (1'b0),
    .clk_host       (clk_host),
    .rst_host_n     (rst_host_n),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (1'b1),
    .host_in_data   (32'd0),
    .host_in_valid  (1'b0),
    .host_in_ready  (host_in_ready),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Run settings
  real period_ns;
  real host_period_ns;
  real host_phase_ns;
  int  held_cycles;
  int  release_cycles;
  int  max_pulses;
  int  settings_missing;

  initial begin
    settings_missing = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("held reset: no +period_ns given");
      settings_missing++;
    end
    if (!$value$plusargs("max_pulses=%d", max_pulses)) begin
      $display("held reset: no +max_pulses given");
      settings_missing++;
    end
    if (!$value$plusargs("host_period_ns=%f", host_period_ns)) host_period_ns = 20.0;
    if (!$value$plusargs("host_phase_ns=%f", host_phase_ns)) host_phase_ns = 0.7;
    if (!$value$plusargs("held_cycles=%d", held_cycles)) held_cycles = 10000;
    if (!$value$plusargs("release_cycles=%d", release_cycles)) release_cycles = 40;
  end

  // Macro clock pins
  // Each counter bound to a macro adds its two pins here. Pulses are kept by the clk_smp edge in
  // whose cycle they fall: the held edges, then each edge after the release.
  string pin_names[$];
  int    held_pulses[$];
  int    unknown_pulses[$];
  int    release_pulses[$][$];
  int    edge_index;

  function automatic string macro_pin_name(string path, int port);
    string name;
    int    first;
    int    last;
    first = 0;
    for (int index = 0; index + 4 <= path.len(); index++) begin
      if (path.substr(index, index + 3) == "dut.") begin
        first = index + 4;
        break;
      end
    end
    last = path.len();
    for (int index = first; index + 14 <= path.len(); index++) begin
      if (path.substr(index, index + 13) == ".u_pulse_count") begin
        last = index;
        break;
      end
    end
    name = "";
    for (int index = first; index < last; index++) begin
      if (path[index] != "\\" && path[index] != " ") name = {name, string'(path[index])};
    end
    return $sformatf("%s/clk%0d", name, port);
  endfunction

  function automatic int pin_add(string name);
    int counts[$];
    foreach (pin_names[index]) begin
      if (pin_names[index] == name) begin
        $display("ERROR held reset: pin %s is counted twice", name);
        return index;
      end
    end
    pin_names.push_back(name);
    held_pulses.push_back(0);
    unknown_pulses.push_back(0);
    for (int index = 0; index <= release_cycles; index++) counts.push_back(0);
    release_pulses.push_back(counts);
    return pin_names.size() - 1;
  endfunction

  function automatic void pin_pulse(int pin, logic level);
    if (edge_index <= held_cycles) begin
      held_pulses[pin]++;
      if (level !== 1'b1) unknown_pulses[pin]++;
    end else if (edge_index - held_cycles <= release_cycles) begin
      release_pulses[pin][edge_index - held_cycles]++;
    end
  endfunction

  // Clocks
  // The clk_smp cycles are numbered at the falling edge, because a gated clock rises in the time
  // step of the clk_smp edge. The number moves here rather than at a negedge event, which the
  // clock's start from X would also raise.
  initial begin
    clk_smp = 1'b0;
    edge_index = 1;
    #0.001;
    forever begin
      #(period_ns / 2.0) clk_smp = 1'b1;
      #(period_ns / 2.0) clk_smp = 1'b0;
      edge_index++;
    end
  end

  initial begin
    clk_host = 1'b0;
    #(host_phase_ns);
    forever begin
      #(host_period_ns / 2.0) clk_host = ~clk_host;
    end
  end

  // Expected pins
  string expected_pins[PINS];

  initial begin
    for (int bank = 0; bank < 6; bank++) begin
      for (int port = 0; port < 2; port++) begin
        expected_pins[2 * bank + port] = $sformatf("u_refstore.u_bank%0d.u_macro/clk%0d", bank, port);
      end
    end
    for (int port = 0; port < 2; port++) begin
      expected_pins[12 + port] = $sformatf("u_gatestate.u_bank_even.u_macro/clk%0d", port);
      expected_pins[14 + port] = $sformatf("u_gatestate.u_bank_odd.u_macro/clk%0d", port);
    end
  end

  // Hold both resets, release them and judge the run
  int failures;

  initial begin
    rst_smp_n = 1'b0;
    rst_host_n = 1'b0;
    failures = 0;
    #0.0005;
    if (settings_missing != 0) begin
      $display("HELD RESET FAIL");
      $error("held reset: %0d settings missing", settings_missing);
      $finish;
    end
    $display("test held_reset, clk_smp %0.3f ns, clk_host %0.3f ns with phase %0.3f ns", period_ns, host_period_ns,
             host_phase_ns);
    $display("held reset: rst_smp_n and rst_host_n low for %0d clk_smp edges, test_mode 0, scan_en 0, limit %0d pulses a pin",
             held_cycles, max_pulses);

    // Hold the resets
    wait (edge_index == held_cycles + 1);
    $display("held reset: %0d edges held at %0.1f ns", held_cycles, $realtime);

    // Release both resets between edges and run on
    // A run for power ends here, so that its activity covers the held reset alone.
    if (release_cycles > 0) begin
      #(RELEASE_PHASE * period_ns);
      rst_smp_n = 1'b1;
      rst_host_n = 1'b1;
      $display("held reset: released at %0.1f ns", $realtime);
      wait (edge_index == held_cycles + release_cycles + 1);
    end
    report_pins();
    if (failures == 0) begin
      $display("HELD RESET PASS");
    end else begin
      $display("HELD RESET FAIL");
      $error("held reset: %0d failures", failures);
    end
    $finish;
  end

  // Print the table and check the bound
  task automatic report_pins();
    string header;
    string row;
    int    most;
    int    total;
    int    found;
    int    later;

    // Check the pin list
    foreach (expected_pins[pin]) begin
      found = 0;
      foreach (pin_names[index]) begin
        if (pin_names[index] == expected_pins[pin]) found = 1;
      end
      if (!found) begin
        $display("ERROR held reset: pin %s was not found", expected_pins[pin]);
        failures++;
      end
    end
    if (pin_names.size() != PINS) begin
      $display("ERROR held reset: %0d macro clock pins found, %0d expected", pin_names.size(), PINS);
      failures++;
    end

    // Print one row a pin
    header = $sformatf("%-40s %7s %7s", "pin", "held", "unknown");
    for (int edge_number = 1; edge_number <= SHOWN_EDGES && edge_number <= release_cycles; edge_number++) begin
      header = {header, $sformatf(" %3s", $sformatf("r%0d", edge_number))};
    end
    if (release_cycles > SHOWN_EDGES) begin
      header = {header, $sformatf(" %9s", $sformatf("r%0d-r%0d", SHOWN_EDGES + 1, release_cycles))};
    end
    $display("pulses: held = edges 1 to %0d with both resets low, rN = edge N after the release", held_cycles);
    if (release_cycles > 0) begin
      $display("pulses: the core leaves reset after edge r2, so r3 is its first edge out of reset");
    end
    $display("%s", header);
    most = 0;
    total = 0;
    foreach (expected_pins[index]) begin
      foreach (pin_names[pin]) begin
        if (pin_names[pin] == expected_pins[index]) begin
          row = $sformatf("%-40s %7d %7d", pin_names[pin], held_pulses[pin], unknown_pulses[pin]);
          for (int edge_number = 1; edge_number <= SHOWN_EDGES && edge_number <= release_cycles; edge_number++) begin
            row = {row, $sformatf(" %3d", release_pulses[pin][edge_number])};
          end
          if (release_cycles > SHOWN_EDGES) begin
            later = 0;
            for (int edge_number = SHOWN_EDGES + 1; edge_number <= release_cycles; edge_number++) begin
              later += release_pulses[pin][edge_number];
            end
            row = {row, $sformatf(" %9d", later)};
          end
          $display("%s", row);
        end
      end
    end
    foreach (pin_names[pin]) begin
      total += held_pulses[pin];
      if (held_pulses[pin] > most) most = held_pulses[pin];
    end

    // Check the bound
    foreach (pin_names[pin]) begin
      if (held_pulses[pin] > max_pulses) begin
        $display("ERROR held reset: %s pulsed %0d times in %0d held edges, more than %0d", pin_names[pin],
                 held_pulses[pin], held_cycles, max_pulses);
        failures++;
      end
    end
    $display("held reset: %0d macro clock pins, %0d pulses in %0d held edges, at most %0d a pin, limit %0d", pin_names.size(),
             total, held_cycles, most, max_pulses);
  endtask

endmodule

// Count the pulses at one macro
module held_reset_pulse_count (
  input logic clk0,
  input logic clk1
);

  logic [1:0] pin_clock;
  int         pin_index[2];

  assign pin_clock = {clk1, clk0};

  // Register both pins
  initial begin
    #0.0001;
    for (int port = 0; port < 2; port++) begin
      pin_index[port] = held_reset_tb.pin_add(held_reset_tb.macro_pin_name($sformatf("%m"), port));
    end
  end

  // Count every rise, to X or from X too
  for (genvar port = 0; port < 2; port++) begin : gen_port
    always @(posedge pin_clock[port]) begin
      held_reset_tb.pin_pulse(pin_index[port], pin_clock[port]);
    end
  end

endmodule

// Bind one counter to every SRAM macro
// Binding to the macro's module finds its pins in the RTL and in a flat netlist alike.
bind sky130_sram_2kbyte_1rw1r_32x512_8 held_reset_pulse_count u_pulse_count (
  .clk0 (clk0),
  .clk1 (clk1)
);
