module tick_fifo
  import seginus_pkg::*;
#(
  parameter int DEPTH_LOG2 = 5
) (
  input  logic                loop_clk,
  input  logic                loop_rst,
  input  tick_t               in_tick,
  input  logic                in_strobe,

  input  logic                dpd_clk,
  input  logic                dpd_rst,
  input  logic                pop,
  output tick_t               head,
  output logic                head_valid,
  output logic                head_new,
  output logic [DEPTH_LOG2:0] level
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  (* ram_style = "distributed" *)
  tick_t memory [DEPTH];

  // write side
  // The write pointer is left out of loop_rst on purpose. A reset only stops
  // writes, so the Gray pointer never jumps and the reader sees no phantom
  // entries. It starts from its configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [DEPTH_LOG2:0] write_binary = '0;
  logic [DEPTH_LOG2:0] write_gray = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge loop_clk)
    if (in_strobe && !loop_rst) begin
      memory[write_binary[DEPTH_LOG2-1:0]] <= in_tick;
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end

  // pointer crossing
  logic [DEPTH_LOG2:0] write_gray_meta;
  logic [DEPTH_LOG2:0] write_gray_sync;

  always_ff @(posedge dpd_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
  end

  // The decoded pointer is registered. It stays out of dpd_rst because the
  // reader flushes to it.
  logic [DEPTH_LOG2:0] write_seen;

  always_ff @(posedge dpd_clk)
    write_seen <= from_gray(write_gray_sync);

  // read side, head register in front of the array
  // The head loads at most every other cycle, which is enough because the
  // release takes a tick at most every third cycle. The comparison is then
  // made a cycle early against the pointer as it will be, and the load that
  // fans out to every head bit starts from registers only.
  logic [DEPTH_LOG2:0] read_binary;
  logic                available;
  logic                load;

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      available <= 1'b0;
    else
      available <= read_binary != from_gray(write_gray_sync);

  assign load = available && !head_new && (!head_valid || pop);

  // A dpd reset flushes: the reader jumps to the pointer it sees.
  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      read_binary <= write_seen;
      head_valid <= 1'b0;
      head_new <= 1'b0;
    end else begin
      head_new <= load;
      if (load)
        read_binary <= read_binary + 1'b1;
      if (load)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
    end

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      head <= '0;
    else if (load)
      head <= memory[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      level <= '0;
    else
      level <= write_seen - read_binary + (DEPTH_LOG2 + 1)'(head_valid);

endmodule
