module swap_tag #(
  parameter int STREAMS = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               por,

  input  logic               tick_valid,
  input  logic               frame_start,
  input  logic [7:0]         frame,
  output logic [STREAMS-1:0] bank,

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

  logic [STREAMS-1:0] current, next;
  logic               pending;
  logic [7:0]         flip_frame;
  logic               flip;
  logic               hit;

  assign flip = tick_valid && frame_start && pending;
  assign bank = flip ? next : current;
  assign hit  = cfg_valid && cfg_addr == ADDRESS;

  // the loop reset leaves the tags alone, so ticks in flight and ticks after
  // the reset keep the banks that the host owns
  always_ff @(posedge clk)
    if (por)
      current <= '0;
    else if (flip)
      current <= next;

  always_ff @(posedge clk)
    if (rst) begin
      next       <= '0;
      pending    <= 1'b0;
      flip_frame <= '0;
    end else begin
      if (flip) begin
        pending    <= 1'b0;
        flip_frame <= frame;
      end
      if (hit && cfg_write) begin
        next    <= cfg_wdata[STREAMS-1:0];
        pending <= 1'b1;
      end
    end

  // configuration answer
  always_ff @(posedge clk)
    if (rst) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ready <= hit;
      cfg_rdata <= '0;
      if (hit && !cfg_write) begin
        cfg_rdata[STREAMS-1:0] <= current;
        cfg_rdata[8]           <= pending;
        cfg_rdata[23:16]       <= flip_frame;
      end
    end

endmodule
