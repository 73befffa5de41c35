// Macro clock rule checkers

// A macro's clock pin must rise exactly once in every clk_smp cycle whose chip select of that port was
// low before the rising edge, exactly once in the cycle after each such cycle, and never in any other
// cycle. Each checker reports to xcor_tb, which gives the verdict, so the bench runs with +clock_rule
// when this file is compiled with it.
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

  for (genvar port = 0; port < 2; port++) begin : gen_port
    logic    select_seen;
    logic    select_before;
    realtime select_change;
    logic    select_at_edge;
    bit      selected;
    bit      after_selecting;
    int      rises;

    initial begin
      select_change = -1.0;
      select_at_edge = 1'bx;
      selected = 0;
      after_selecting = 0;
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
    // A power-up pulse goes from 0 to X in a four-state run, which counts as a rise too.
    always @(posedge pin_clock[port]) begin
      rises++;
    end

    // Note whether the clk_smp edge selects the port
    always @(posedge xcor_tb.clk_smp) begin
      select_at_edge = ($realtime == select_change) ? select_before : pin_select_n[port];
      selected = select_at_edge === 1'b0;
    end

    // Judge the cycle at the falling edge, after every rise of its rising edge
    always @(negedge xcor_tb.clk_smp) begin
      if (xcor_tb.checks_on) xcor_tb.clock_cycle_done(pin_name[port], select_at_edge, after_selecting, rises);
      else xcor_tb.clock_cycle_early(pin_name[port], selected, after_selecting, rises);
      after_selecting = selected;
      rises = 0;
    end
  end

endmodule

// Bind one checker to every SRAM macro
// Binding to the macro's module finds its pins in the RTL and in a flat netlist alike.
bind sky130_sram_2kbyte_1rw1r_32x512_8 xcor_macro_clock_rule u_clock_rule (
  .clk0 (clk0),
  .csb0 (csb0),
  .clk1 (clk1),
  .csb1 (csb1)
);
