module swap_release #(
  parameter int STREAMS = 8
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [STREAMS-1:0] done,
  input  logic [STREAMS-1:0] done_bank,

  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [15:0]        cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cfg_ready,
  output logic [31:0]        cfg_rdata
);

  localparam logic [15:0] ADDRESS = 16'hF000;

  // done and done_bank are registered here first because the predistorter is
  // placed across the device. A release is then seen a cycle later, which is
  // the safe side.
  logic [STREAMS-1:0] done_replica, done_bank_replica;

  always_ff @(posedge clk)
    if (rst) done_replica <= '0;
    else     done_replica <= done;

  always_ff @(posedge clk)
    done_bank_replica <= done_bank;

  logic [STREAMS-1:0] last_bank, seen;
  logic               hit, hit_read;

  always_ff @(posedge clk)
    if (rst) begin
      last_bank <= '0;
      seen      <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++)
        if (done_replica[s])
          last_bank[s] <= done_bank_replica[s];
      seen <= seen | done_replica;
    end

  // configuration answer a cycle after the registered decode, writes are
  // taken and ignored
  always_ff @(posedge clk)
    if (rst) begin
      hit       <= 1'b0;
      hit_read  <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      hit       <= cfg_valid && cfg_addr == ADDRESS;
      hit_read  <= cfg_valid && cfg_addr == ADDRESS && !cfg_write;
      cfg_ready <= hit;
      cfg_rdata <= '0;
      if (hit_read) begin
        cfg_rdata[STREAMS-1:0]  <= last_bank;
        cfg_rdata[8 +: STREAMS] <= seen;
      end
    end

endmodule
