// Host port
module xcor_host (
  input  logic        scan_en,

  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        rst_smp_pin_n,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        trigger_accept,
  input  logic [7:0]  trigger_trace,
  input  logic        trigger_ignored,
  output logic        config_valid,
  output logic [19:0] config_word,

  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        rst_host_pin_n,
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,
  input  logic [31:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready
);

  localparam logic [9:0]  DROPPED_MAX = 10'h3ff;
  localparam logic [12:0] IGNORED_MAX = 13'h1fff;

  logic        host_running;
  logic        smp_running;
  logic        header_valid;
  logic [7:0]  header_trace;
  logic [9:0]  dropped;
  logic [12:0] ignored;
  logic [12:0] ignored_total;
  logic [31:0] header_word;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        fifo_ready;
  logic        word_drop;
  logic        header_write;

  // Other domain's reset
  // Each side synchronizes the other's reset pin, which clears the other side's pointers at once.
  // The pointers pass four stages and the reset two, so a side sees the reset before the cleared pointer.
  xcor_sync #(
    .STAGES (2)
  ) u_host_reset_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .clear (1'b0),
    .d     (rst_host_pin_n),
    .q     (host_running)
  );

  xcor_sync #(
    .STAGES (2)
  ) u_smp_reset_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .clear (1'b0),
    .d     (rst_smp_pin_n),
    .q     (smp_running)
  );

  // Header word
  // An ignored trigger registered in this cycle belongs to a header written at this edge.
  assign ignored_total = (ignored == IGNORED_MAX) ? IGNORED_MAX : ignored + 13'(trigger_ignored);
  assign header_word   = {1'b1, header_trace, dropped, ignored_total};

  // Gate word before header
  assign fifo_valid   = word_valid | header_valid;
  assign fifo_data    = word_valid ? word_data : header_word;
  assign word_drop    = word_valid & ~fifo_ready;
  assign header_write = header_valid & ~word_valid & fifo_ready;

  // Header register
  // A new header replaces a waiting one, and the counts carry over to it.
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      header_valid <= 1'b0;
    end else if (trigger_accept) begin
      header_valid <= 1'b1;
    end else if (header_write) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (trigger_accept) begin
      header_trace <= trigger_trace;
    end
  end

  // Drop and ignore counters
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      dropped <= '0;
      ignored <= '0;
    end else if (header_write) begin
      dropped <= '0;
      ignored <= '0;
    end else begin
      if (word_drop && dropped != DROPPED_MAX) begin
        dropped <= dropped + 10'd1;
      end
      if (trigger_ignored && ignored != IGNORED_MAX) begin
        ignored <= ignored + 13'd1;
      end
    end
  end

  // Strain FIFO
  xcor_async_fifo #(
    .WIDTH     (32),
    .ADDR_BITS (4)
  ) u_strain_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_smp),
    .write_rst_n (rst_smp_n),
    .write_clear (~host_running),
    .write_valid (fifo_valid),
    .write_data  (fifo_data),
    .write_ready (fifo_ready),
    .read_clk    (clk_host),
    .read_rst_n  (rst_host_n),
    .read_clear  (~smp_running),
    .read_valid  (host_out_valid),
    .read_data   (host_out_data),
    .read_ready  (host_out_ready)
  );

  // Configuration FIFO
  // Only the code and the value of a configuration word are stored.
  xcor_async_fifo #(
    .WIDTH     (20),
    .ADDR_BITS (2)
  ) u_config_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_host),
    .write_rst_n (rst_host_n),
    .write_clear (~smp_running),
    .write_valid (host_in_valid),
    .write_data  ({host_in_data[31:28], host_in_data[15:0]}),
    .write_ready (host_in_ready),
    .read_clk    (clk_smp),
    .read_rst_n  (rst_smp_n),
    .read_clear  (~host_running),
    .read_valid  (config_valid),
    .read_data   (config_word),
    .read_ready  (1'b1)
  );

  // Check header and gate word
  assert property (@(posedge clk_smp) disable iff (!rst_smp_n) header_write |-> !word_valid);

endmodule
