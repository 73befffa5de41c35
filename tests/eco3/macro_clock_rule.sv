// Macro clock rule checkers, release 1.3

// A macro's clock pin must rise exactly once at every clk_smp edge in scan shift. Outside shift it must
// rise exactly once at an edge whose chip select of that port is low, at the edge after such an edge,
// and at an edge at which the core is in reset, and never at any other edge. At the first edge after
// shift the select register holds what the chain shifted into it, so a pulse there is free unless the
// edge selects the port or the core is in reset. The same holds at an edge in test mode whose chip
// select is unknown and at the edge after one. Each checker reports to xcor_tb, which gives the verdict,
// so the bench runs with +clock_rule when this file is compiled with it.
module xcor_macro_clock_rule (
  input logic clk0,
  input logic csb0,
  input logic clk1,
  input logic csb1
);

  logic [1:0] pin_clock;
  logic [1:0] pin_select_n;
  string      pin_name[2];

  assign pin_clock = {clk1, clk0};
  assign pin_select_n = {csb1, csb0};

  // Register both pins
  initial begin
    for (int port = 0; port < 2; port++) begin
      pin_name[port] = xcor_tb.clock_pin_name($sformatf("%m"), port);
      xcor_tb.clock_pin_add(pin_name[port]);
    end
  end

  // Test and reset pins: scan_en, test_mode, rst_smp_n
  logic [2:0] test_pins;
  logic [2:0] test_pins_seen;
  logic [2:0] test_pins_before;
  realtime    test_pins_change;
  realtime    reset_low_time;

  assign test_pins = {xcor_tb.scan_en, xcor_tb.test_mode, xcor_tb.rst_smp_n};

  initial begin
    test_pins_change = -1.0;
    reset_low_time = -1.0;
    #0.1;
    test_pins_seen = test_pins;
  end

  // Keep the test and reset pins as they stood before the current time step
  // The reset pin also marks the last time it was low, because a reset shorter than a cycle still
  // clears the synchronizer.
  always @(test_pins) begin
    if ($realtime != test_pins_change) begin
      test_pins_before = test_pins_seen;
      test_pins_change = $realtime;
    end
    test_pins_seen = test_pins;
    if (test_pins[0] !== 1'b1) reset_low_time = $realtime;
  end

  // Follow the core reset at each clk_smp edge
  // In test mode the core reset is the pin. Otherwise the synchronizer releases the core after the second
  // edge that samples the pin high, so the core is still in reset at that edge. Scan shift loads the
  // synchronizer with scan data, so its state is unknown from a shift edge until the pin is low again
  // or two edges outside shift have sampled it high. X marks an edge whose reset state is unknown.
  bit      shift_at_edge;
  bit      test_at_edge;
  bit      after_shift_at_edge;
  logic    reset_at_edge;
  int      sync_high_edges;
  bit      sync_cleared;
  realtime last_edge_time;

  initial begin
    shift_at_edge = 0;
    test_at_edge = 0;
    after_shift_at_edge = 0;
    reset_at_edge = 1'bx;
    sync_high_edges = 0;
    sync_cleared = 0;
    last_edge_time = 0.0;
  end

  always @(posedge xcor_tb.clk_smp) begin
    logic [2:0] pins;
    pins = ($realtime == test_pins_change) ? test_pins_before : test_pins;

    // Clear the synchronizer where the pin was low since the last edge
    if (pins[0] !== 1'b1 || (reset_low_time >= last_edge_time && reset_low_time < $realtime)) begin
      sync_high_edges = 0;
      sync_cleared = 1;
    end

    // Take this edge's mode and reset
    after_shift_at_edge = shift_at_edge;
    shift_at_edge = pins[2] === 1'b1;
    test_at_edge = pins[1] === 1'b1;
    if (pins[1] === 1'b1) reset_at_edge = pins[0] !== 1'b1;
    else if (sync_high_edges >= 2) reset_at_edge = 1'b0;
    else if (sync_cleared) reset_at_edge = 1'b1;
    else reset_at_edge = 1'bx;

    // Advance the synchronizer
    if (pins[0] === 1'b1) begin
      if (shift_at_edge) begin
        sync_high_edges = 0;
        sync_cleared = 0;
      end else if (sync_high_edges < 2) begin
        sync_high_edges++;
      end
    end
    last_edge_time = $realtime;
  end

  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic    select_seen;
    logic    select_before;
    realtime select_change;
    logic    select_at_edge;
    bit      selected;
    bit      after_selecting;
    bit      after_unknown;
    bit      edge_seen;
    int      rises;

    initial begin
      select_change = -1.0;
      select_at_edge = 1'bx;
      selected = 0;
      after_selecting = 0;
      after_unknown = 0;
      edge_seen = 0;
      rises = 0;
      #0.1;
      select_seen = pin_select_n[port];
    end

    // Keep the chip select as it stood before the current time step
    // The gated clock rises in the same time step as clk_smp, in which the flops behind the chip
    // select may already have changed it, so every judgement takes the value from before that step.
    always @(pin_select_n[port]) begin
      if ($realtime != select_change) begin
        select_before = select_seen;
        select_change = $realtime;
      end
      select_seen = pin_select_n[port];
    end

    // Count the rises of the pin
    // A rise from 0 to X or from X to 1 counts too.
    always @(posedge pin_clock[port]) begin
      rises++;
    end

    // Note whether the clk_smp edge selects the port
    always @(posedge xcor_tb.clk_smp) begin
      select_at_edge = ($realtime == select_change) ? select_before : pin_select_n[port];
      selected = select_at_edge === 1'b0;
      edge_seen = 1;
    end

    // Judge the cycle at the falling edge, after every rise of its rising edge
    // The clock's first change, from X to 0, is no cycle.
    always @(negedge xcor_tb.clk_smp) begin
      if (edge_seen) begin
        xcor_tb.clock_cycle_modes(pin_name[port], shift_at_edge, test_at_edge, after_shift_at_edge, after_unknown,
                                  reset_at_edge, select_at_edge, after_selecting, rises);
        after_selecting = selected;
        after_unknown = select_at_edge !== 1'b0 && select_at_edge !== 1'b1;
        rises = 0;
        edge_seen = 0;
      end
    end
  end

endmodule

// Bind one checker to every SRAM macro
// Binding to the macro's module finds its pins in the RTL and in a flat netlist alike. The test and
// reset pins are taken at the bench, because a netlist keeps no net of the core reset.
bind sky130_sram_2kbyte_1rw1r_32x512_8 xcor_macro_clock_rule u_clock_rule (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);
