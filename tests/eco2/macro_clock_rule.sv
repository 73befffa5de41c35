// Macro clock rule checkers

// A macro's clock pin may rise only in a clk_smp cycle whose chip select of that port was low before the
// rising edge, and must rise exactly once in every such cycle. Each checker reports to xcor_tb, which
// gives the verdict, so the bench runs with +clock_rule when this file is compiled with it.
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
    logic    select_settled;
    bit      selected;
    int      rises;

    initial begin
      select_change = -1.0;
      selected = 0;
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

    // Judge each rise of the pin
    always @(posedge pin_clock[port]) begin
      select_settled = ($realtime == select_change) ? select_before : pin_select_n[port];
      rises++;
      if (xcor_tb.checks_on) xcor_tb.clock_pin_rose(pin_name[port], select_settled);
    end

    // Note whether the clk_smp edge selects the port
    always @(posedge xcor_tb.clk_smp) begin
      selected = (($realtime == select_change) ? select_before : pin_select_n[port]) === 1'b0;
    end

    // Close the cycle at the falling edge, after every rise of its rising edge
    always @(negedge xcor_tb.clk_smp) begin
      if (xcor_tb.checks_on) xcor_tb.clock_cycle_done(pin_name[port], selected, rises);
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
