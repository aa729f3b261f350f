module cfr_pulse_mult (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [11:0] c,
  input  logic        [11:0] h,
  output logic signed [23:0] product
);

  logic [15:0] row_c;
  assign row_c = 16'(c);

  // three chains of four rows of h, the row of h[11] subtracted
  logic [2:0][15:0] chain;

  for (genvar g = 0; g < 3; g++) begin : g_chain
    // row k leaves the k bits below it unchanged, so its adder starts at bit k
    logic [15:0] first, step1, step2, step3;

    assign first = h[4*g] ? row_c : 16'd0;
    assign step1[0] = first[0];
    assign step2[1:0] = step1[1:0];
    assign step3[2:0] = step2[2:0];

    cfr_and_add #(.WIDTH(15)) add1 (.a(first[15:1]), .b(row_c[14:0]), .en(h[4*g+1]), .sum(step1[15:1]));
    cfr_and_add #(.WIDTH(14)) add2 (.a(step1[15:2]), .b(row_c[13:0]), .en(h[4*g+2]), .sum(step2[15:2]));
    cfr_and_add #(.WIDTH(13), .SUBTRACT(g == 2)) add3 (
      .a(step2[15:3]), .b(row_c[12:0]), .en(h[4*g+3]), .sum(step3[15:3])
    );

    always_ff @(posedge clk)
      if (rst)
        chain[g] <= '0;
      else
        chain[g] <= step3;
  end

  // chain g carries weight 16^g, and the low bits of each sum pass through
  logic [19:0] upper;
  logic [15:0] top;

  cfr_and_add #(.WIDTH(20)) combine1 (
    .a  (20'(signed'(chain[0][15:4]))),
    .b  (20'(signed'(chain[1]))),
    .en (1'b1),
    .sum(upper)
  );

  cfr_and_add #(.WIDTH(16)) combine2 (
    .a  (upper[19:4]),
    .b  (chain[2]),
    .en (1'b1),
    .sum(top)
  );

  always_ff @(posedge clk)
    if (rst)
      product <= '0;
    else
      product <= {top, upper[3:0], chain[0][3:0]};

endmodule
