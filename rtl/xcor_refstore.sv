// Reference store
module xcor_refstore (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               read,
  input  logic [11:0]        read_word,
  input  logic [2:0]         read_slot,
  output logic               window_write,
  output logic [2:0]         window_slot,
  output logic [31:0]        window_word,
  input  logic               filt_valid,
  input  logic               filt_in_trace,
  input  logic [1:0]         filt_entry,
  input  logic [2:0]         filt_index,
  input  logic [15:0]        filt_data,
  input  logic               refresh,
  input  logic [9:0]         refresh_gate
);

  localparam int BANKS   = 6;
  localparam int ENTRIES = 4;

  logic                   read_in_range;
  logic [BANKS-1:0]       read_bank;
  logic [BANKS-1:0]       read_select;
  logic [31:0]            read_data [BANKS];
  logic [BANKS*32-1:0]    selected_data;
  logic [ENTRIES*8-1:0]   pair_enable;
  logic [ENTRIES*8-1:0]   pair_clk;
  logic [15:0]            pair [ENTRIES*8];
  logic                   write_active;
  logic [9:0]             write_gate;
  logic [1:0]             write_count;
  logic [4:0]             write_pair;
  logic [BANKS-1:0]       write_bank;
  logic [8:0]             write_row;
  logic [31:0]            write_data;

  // Read address decode
  // Words past 3071, which also stand for words below 0, are not read, and their slot loads zero.
  assign read_in_range = read_word[11:10] != 2'b11;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_read_bank
    assign read_bank[bank] = read & read_in_range & (read_word[11:9] == 3'(bank));
  end

  // Registered bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select  <= '0;
      window_write <= 1'b0;
    end else begin
      read_select  <= read_bank;
      window_write <= read;
    end
  end

  always_ff @(posedge clk) begin
    window_slot <= read_slot;
  end

  // Six-way read mux
  // The read data settles after the falling edge, so only this AND-OR lies between the banks and the window.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_select
    assign selected_data[bank*32 +: 32] = read_data[bank] & {32{read_select[bank]}};
  end

  always_comb begin
    window_word = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      window_word = window_word | selected_data[bank*32 +: 32];
    end
  end

  // Refresh buffer
  // Four gates are enough. A gate's words leave the buffer by edge t0+26, and the gate four later,
  // which shares its entry, loads its first pair at edge t0+30 at the earliest.
  for (genvar position = 0; position < ENTRIES * 8; position++) begin : gen_pair
    assign pair_enable[position] = filt_valid & filt_in_trace & ({filt_entry, filt_index} == 5'(position));

    xcor_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (pair_enable[position]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk[position])
    );

    logic [15:0] pair_q;

    always_ff @(posedge pair_clk[position]) begin
      pair_q <= filt_data;
    end

    assign pair[position] = pair_q;
  end

  // Refresh sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_count  <= '0;
    end else if (refresh) begin
      write_active <= 1'b1;
      write_count  <= '0;
    end else if (write_active) begin
      write_active <= write_count != 2'd3;
      write_count  <= write_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (refresh) begin
      write_gate <= refresh_gate;
    end
  end

  // Refresh write
  // Word c of gate g is row {g[6:0], c} of bank g[9:7], and holds pairs 2c and 2c+1.
  assign write_pair = {write_gate[1:0], write_count, 1'b0};
  assign write_row  = {write_gate[6:0], write_count};
  assign write_data = {pair[write_pair + 5'd1], pair[write_pair]};

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_write_bank
    assign write_bank[bank] = write_active & (write_gate[9:7] == 3'(bank));
  end

  // Banks
  xcor_sram u_bank0 (
    .clk    (clk),
    .csb0   (~write_bank[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .csb1   (~read_bank[0]),
    .addr1  (read_word[8:0]),
    .dout1  (read_data[0])
  );

  xcor_sram u_bank1 (
    .clk    (clk),
    .csb0   (~write_bank[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .csb1   (~read_bank[1]),
    .addr1  (read_word[8:0]),
    .dout1  (read_data[1])
  );

  xcor_sram u_bank2 (
    .clk    (clk),
    .csb0   (~write_bank[2]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .csb1   (~read_bank[2]),
    .addr1  (read_word[8:0]),
    .dout1  (read_data[2])
  );

  xcor_sram u_bank3 (
    .clk    (clk),
    .csb0   (~write_bank[3]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .csb1   (~read_bank[3]),
    .addr1  (read_word[8:0]),
    .dout1  (read_data[3])
  );

  xcor_sram u_bank4 (
    .clk    (clk),
    .csb0   (~write_bank[4]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .csb1   (~read_bank[4]),
    .addr1  (read_word[8:0]),
    .dout1  (read_data[4])
  );

  xcor_sram u_bank5 (
    .clk    (clk),
    .csb0   (~write_bank[5]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_row),
    .din0   (write_data),
    .csb1   (~read_bank[5]),
    .addr1  (read_word[8:0]),
    .dout1  (read_data[5])
  );

  // Check read and write addresses
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) write_bank[bank] |-> !(read_bank[bank] && write_row == read_word[8:0]));
  end

  // Check refresh spacing and buffer use
  assert property (@(posedge clk) disable iff (!rst_n) refresh |-> !write_active);
  assert property (@(posedge clk) disable iff (!rst_n) write_active |-> !(filt_valid && filt_in_trace && filt_entry == write_gate[1:0]));

endmodule
