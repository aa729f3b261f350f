module isqrt_pipe #(
  parameter int WIDTH = 20
) (
  input  logic                 clk,
  input  logic [WIDTH-1:0]     value,
  output logic [WIDTH/2-1:0]   root
);

  localparam int STEPS = WIDTH / 2;

  // digit recurrence, one root bit per step
  // After step s the remainder is at most twice the root, which has s + 1
  // bits, so the remainder is kept in s + 2 bits and each compare is only as
  // wide as the root found so far. Steps 0 and 1 are narrow and share a
  // stage, every later step has a stage of its own.
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [WIDTH-1:0] value_in, value_out;
    logic [step:0]    remainder_in, root_in;
    logic [step+2:0]  candidate, trial, difference;
    logic [step+1:0]  remainder_next, remainder_out;
    logic [step+1:0]  root_shifted;
    logic [step:0]    root_next, root_out;

    if (step == 0) begin : g_first
      assign remainder_in = '0;
      assign root_in      = '0;
      assign value_in     = value;
    end else begin : g_chain
      assign remainder_in = g_step[step-1].remainder_out;
      assign root_in      = {1'b0, g_step[step-1].root_out};
      assign value_in     = g_step[step-1].value_out;
    end

    assign candidate  = {remainder_in, value_in[WIDTH-1-2*step -: 2]};
    assign trial      = {root_in, 2'b01};
    assign difference = candidate - trial;

    always_comb begin
      if (candidate >= trial) begin
        remainder_next = difference[step+1:0];
        root_shifted   = {root_in, 1'b1};
      end else begin
        remainder_next = candidate[step+1:0];
        root_shifted   = {root_in, 1'b0};
      end
      root_next = root_shifted[step:0];
    end

    if (step >= 1) begin : g_register
      always_ff @(posedge clk) begin
        remainder_out <= remainder_next;
        root_out      <= root_next;
        value_out     <= value_in;
      end
    end else begin : g_through
      assign remainder_out = remainder_next;
      assign root_out      = root_next;
      assign value_out     = value_in;
    end
  end

  /* verilator lint_on UNUSEDSIGNAL */

  assign root = g_step[STEPS-1].root_out;

endmodule
