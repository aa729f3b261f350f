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
  localparam int TICK_BITS = $bits(tick_t);
  localparam int GROUP_BITS = 16;
  localparam int GROUPS = (TICK_BITS + GROUP_BITS - 1) / GROUP_BITS;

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

  // write side
  // The write pointer is left out of loop_rst on purpose. A reset only stops
  // writes, so the Gray pointer never jumps and the reader sees no phantom
  // entries. It starts from its configuration value.
  /* verilator lint_off PROCASSINIT */
  logic [DEPTH_LOG2:0] write_binary = '0;
  logic [DEPTH_LOG2:0] write_gray = '0;
  /* verilator lint_on PROCASSINIT */

  logic write;

  assign write = in_strobe && !loop_rst;

  always_ff @(posedge loop_clk)
    if (write) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end

  // pointer crossing
  // The synchronized pointer is copied once beside the reader and once for
  // the groups, because the synchronizer sits by the writer and its loads are
  // spread over the array. Both copies lag it by the same cycle.
  logic [DEPTH_LOG2:0] write_gray_meta;
  logic [DEPTH_LOG2:0] write_gray_sync;
  logic [DEPTH_LOG2:0] write_gray_near_replica;
  logic [DEPTH_LOG2:0] write_gray_spread_replica;

  always_ff @(posedge dpd_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
    write_gray_near_replica <= write_gray_sync;
    write_gray_spread_replica <= write_gray_sync;
  end

  // The decoded pointer is registered. It stays out of dpd_rst because the
  // reader flushes to it.
  logic [DEPTH_LOG2:0] write_seen;

  always_ff @(posedge dpd_clk)
    write_seen <= from_gray(write_gray_near_replica);

  // read side, head register in front of the array
  // The head loads at most every other cycle, which is enough because the
  // release takes a tick at most every third cycle. The comparison is then
  // made a cycle early against the pointer as it will be.
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_gray;
  logic                available;
  logic                load;

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      available <= 1'b0;
    else
      available <= read_gray != write_gray_near_replica;

  assign load = available && !head_new && (!head_valid || pop);

  // A dpd reset flushes: the reader jumps to the pointer it sees. The read
  // pointer is kept in Gray code as well, so that the comparison needs no
  // decode of the write pointer.
  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      read_binary <= write_seen;
      read_gray <= to_gray(write_seen);
      head_valid <= 1'b0;
      head_new <= 1'b0;
    end else begin
      head_new <= load;
      if (load) begin
        read_binary <= read_binary + 1'b1;
        read_gray <= to_gray(read_binary + 1'b1);
      end
      if (load)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
    end

  // write address copies, one per three groups
  // Each counts the same writes from the same start as the master, so that
  // the write address and enable decode reach three groups' LUT-RAMs only.
  // Copies for single groups would put the write strobe itself on every
  // counter enable of the array.
  localparam int GROUPS_PER_WRITE = 3;
  localparam int WRITE_COPIES = (GROUPS + GROUPS_PER_WRITE - 1) / GROUPS_PER_WRITE;

  /* verilator lint_off PROCASSINIT */
  logic [WRITE_COPIES-1:0][DEPTH_LOG2-1:0] write_address_replica = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge loop_clk)
    if (write)
      for (int c = 0; c < WRITE_COPIES; c++)
        write_address_replica[c] <= write_address_replica[c] + 1'b1;

  // array and head in groups of 16 bits
  // Every group keeps its own copies of the pointers and load terms, so that
  // no net reaches all 138 LUT-RAMs or all 274 head enables, and each copy
  // follows its master exactly. A group's read pointer trails the master's by
  // a cycle and is compared with the group's copy of the synchronized write
  // pointer, which gives the master's availability register without a
  // compare across the FIFO. A load is never followed by another, so the
  // trailing pointer is current whenever it is read.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LOW = g * GROUP_BITS;
    localparam int WIDTH = (TICK_BITS - LOW < GROUP_BITS) ? TICK_BITS - LOW : GROUP_BITS;

    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge loop_clk)
      if (write)
        memory[write_address_replica[g / GROUPS_PER_WRITE]] <= in_tick[LOW +: WIDTH];

    logic [DEPTH_LOG2:0] read_replica;
    logic [DEPTH_LOG2:0] write_gray_replica;
    logic                reset_replica;
    logic                new_replica;
    logic                free_replica;
    logic                available;
    logic                enable;
    logic [WIDTH-1:0]    head_part;
    logic [WIDTH-1:0]    head_before;

    always_ff @(posedge dpd_clk) begin
      write_gray_replica <= write_gray_spread_replica;
      reset_replica <= dpd_rst;
    end

    // the trailing pointer takes the master's over the reset and in the cycle
    // after it, when the master may have moved without a load
    always_ff @(posedge dpd_clk)
      if (dpd_rst || reset_replica)
        read_replica <= read_binary;
      else if (new_replica)
        read_replica <= read_replica + 1'b1;

    assign available = !reset_replica && to_gray(read_replica) != write_gray_replica;

    // The head enable depends on pop and two registers only, so pop passes
    // one LUT. free_replica is set when the head was empty or popped in the
    // cycle before. Without an entry to load, the head takes its value of the
    // cycle before, which is its present value because an enable never
    // follows a load. Taken from head_part itself, the hold would be folded
    // into the enable together with available.
    assign enable = !new_replica && (free_replica || pop);

    always_ff @(posedge dpd_clk)
      if (dpd_rst) begin
        new_replica <= 1'b0;
        free_replica <= 1'b1;
      end else begin
        new_replica <= available && enable;
        free_replica <= (!new_replica && free_replica) || pop;
      end

    always_ff @(posedge dpd_clk) begin
      head_before <= head_part;
      if (dpd_rst)
        head_part <= '0;
      else if (enable)
        head_part <= available ? memory[read_replica[DEPTH_LOG2-1:0]] : head_before;
    end

    assign head[LOW +: WIDTH] = head_part;
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      level <= '0;
    else
      level <= write_seen - read_binary + (DEPTH_LOG2 + 1)'(head_valid);

endmodule
