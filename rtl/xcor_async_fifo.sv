// Asynchronous FIFO
module xcor_async_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 4
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS:0]   write_binary;
  logic [ADDR_BITS:0]   write_binary_next;
  logic [ADDR_BITS:0]   write_gray;
  logic [ADDR_BITS:0]   write_gray_synced;
  logic [ADDR_BITS:0]   write_binary_synced;
  logic [ADDR_BITS:0]   read_binary;
  logic [ADDR_BITS:0]   read_binary_next;
  logic [ADDR_BITS:0]   read_gray;
  logic [ADDR_BITS:0]   read_gray_synced;
  logic                 full;
  logic                 write_fire;
  logic                 read_fire;
  logic                 read_more;
  logic [DEPTH-1:0]     entry_enable;
  logic [DEPTH-1:0]     entry_clk;
  logic [WIDTH-1:0]     entry [DEPTH];

  // Pointer conversion
  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Read pointer into the write domain
  xcor_sync #(
    .STAGES (4),
    .WIDTH  (ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .clear (write_clear),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Write side
  assign full              = write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]};
  assign write_ready       = ~write_clear & ~full;
  assign write_fire        = write_valid & write_ready;
  assign write_binary_next = write_binary + (ADDR_BITS + 1)'(write_fire);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
    end
  end

  // Storage
  // Each entry has its own clock gate, so a write clocks only the entry it fills.
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    assign entry_enable[index] = write_fire & (write_binary[ADDR_BITS-1:0] == ADDR_BITS'(index));

    xcor_clock_gate u_entry_gate (
      .clk       (write_clk),
      .enable    (entry_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk[index]) begin
      word_q <= write_data;
    end

    assign entry[index] = word_q;
  end

  // Write pointer into the read domain
  xcor_sync #(
    .STAGES (4),
    .WIDTH  (ADDR_BITS + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .clear (read_clear),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Read side
  // The output register shows the word at the read pointer, and the pointer moves only when the word is taken,
  // so the register adds no place to the FIFO.
  assign write_binary_synced = to_binary(write_gray_synced);
  assign read_fire           = read_valid & read_ready;
  assign read_binary_next    = read_binary + (ADDR_BITS + 1)'(read_fire);
  assign read_more           = ~read_clear & (write_binary_synced != read_binary_next);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_valid  <= 1'b0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
      read_valid  <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
      read_valid  <= read_more;
    end
  end

  // Output word
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else if (read_more) begin
      read_data <= entry[read_binary_next[ADDR_BITS-1:0]];
    end
  end

  // Check pointer distance
  // Each check is off while its own domain is in reset, because a flop whose reset was already low at
  // power-up takes its reset value only at the first clock edge.
  assert property (@(posedge write_clk) disable iff (!write_rst_n) !write_clear |-> (write_binary - to_binary(read_gray_synced)) <= (ADDR_BITS + 1)'(DEPTH));
  assert property (@(posedge read_clk) disable iff (!read_rst_n) !read_clear |-> (write_binary_synced - read_binary) <= (ADDR_BITS + 1)'(DEPTH));

endmodule
