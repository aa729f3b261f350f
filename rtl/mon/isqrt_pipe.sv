module isqrt_pipe #(
  parameter int WIDTH = 20
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     value,
  output logic [WIDTH/2-1:0]   root
);

  localparam int STEPS = WIDTH / 2;

  // two digit-recurrence steps per register stage
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [WIDTH-1:0]   remainder_in, value_in, remainder_next, value_next, trial;
    logic [WIDTH/2-1:0] root_in, root_next;

    if (step == 0) begin : g_first
      assign remainder_in = '0;
      assign root_in      = '0;
      assign value_in     = value;
    end else begin : g_chain
      assign remainder_in = g_step[step-1].remainder_out;
      assign root_in      = g_step[step-1].root_out;
      assign value_in     = g_step[step-1].value_out;
    end

    always_comb begin
      remainder_next = {remainder_in[WIDTH-3:0], value_in[WIDTH-1:WIDTH-2]};
      value_next     = value_in << 2;
      trial          = WIDTH'({root_in, 2'b01});
      if (remainder_next >= trial) begin
        remainder_next = remainder_next - trial;
        root_next      = {root_in[WIDTH/2-2:0], 1'b1};
      end else begin
        root_next      = {root_in[WIDTH/2-2:0], 1'b0};
      end
    end

    logic [WIDTH-1:0]   remainder_out, value_out;
    logic [WIDTH/2-1:0] root_out;

    if (step % 2 == 1) begin : g_register
      always_ff @(posedge clk) begin
        remainder_out <= remainder_next;
        root_out      <= root_next;
        value_out     <= value_next;
      end
    end else begin : g_through
      assign remainder_out = remainder_next;
      assign root_out      = root_next;
      assign value_out     = value_next;
    end
  end

  /* verilator lint_on UNUSEDSIGNAL */

  assign root = g_step[STEPS-1].root_out;

endmodule
