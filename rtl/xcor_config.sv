// Configuration registers
module xcor_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic [19:0] config_word,
  input  logic        trigger_accept,
  input  logic        trigger_trace_odd,
  input  logic        trace_select,
  output logic [15:0] thr,
  output logic [15:0] scale,
  output logic [2:0]  age_limit,
  output logic        refresh_all
);

  localparam logic [3:0]  CODE_THR       = 4'h1;
  localparam logic [3:0]  CODE_SCALE     = 4'h2;
  localparam logic [3:0]  CODE_REFRESH   = 4'h3;
  localparam logic [15:0] THR_RESET      = 16'hffc0;
  localparam logic [15:0] SCALE_RESET    = 16'h1000;

  logic        set_thr;
  logic        set_scale;
  logic        set_refresh;
  logic [15:0] pending_thr;
  logic [15:0] pending_scale;
  logic [2:0]  pending_age_limit;
  logic        pending_refresh_all;
  logic [15:0] trace_thr [2];
  logic [15:0] trace_scale [2];
  logic [2:0]  trace_age_limit [2];
  logic        trace_refresh_all [2];

  // Decode
  assign set_thr     = config_valid & (config_word[19:16] == CODE_THR);
  assign set_scale   = config_valid & (config_word[19:16] == CODE_SCALE);
  assign set_refresh = config_valid & (config_word[19:16] == CODE_REFRESH);

  // Pending values
  // A word taken at the accepting edge sets the pending value for the next trace,
  // so its refresh-all bit wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_thr         <= THR_RESET;
      pending_scale       <= SCALE_RESET;
      pending_age_limit   <= '0;
      pending_refresh_all <= 1'b0;
    end else begin
      if (set_thr) begin
        pending_thr <= config_word[15:0];
      end
      if (set_scale) begin
        pending_scale <= config_word[15:0];
      end
      if (set_refresh) begin
        pending_age_limit   <= config_word[2:0];
        pending_refresh_all <= config_word[8];
      end else if (trigger_accept) begin
        pending_refresh_all <= 1'b0;
      end
    end
  end

  // Per-trace sets
  // Two sets are enough because the gates of a trace are decided before the trace after next is accepted.
  always_ff @(posedge clk) begin
    if (trigger_accept) begin
      trace_thr[trigger_trace_odd]         <= pending_thr;
      trace_scale[trigger_trace_odd]       <= pending_scale;
      trace_age_limit[trigger_trace_odd]   <= pending_age_limit;
      trace_refresh_all[trigger_trace_odd] <= pending_refresh_all;
    end
  end

  // Selected set
  assign thr         = trace_thr[trace_select];
  assign scale       = trace_scale[trace_select];
  assign age_limit   = trace_age_limit[trace_select];
  assign refresh_all = trace_refresh_all[trace_select];

endmodule
