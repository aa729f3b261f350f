module link_deserializer #(
  parameter int LANES = 5
) (
  input  logic                  eclk,
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANES-1:0]      data_p,
  output logic [LANES-1:0][3:0] bits
);

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    IDDRX2F deserializer (
      .D(data_p[lane]),
      .SCLK(clk),
      .ECLK(eclk),
      .RST(rst),
      .ALIGNWD(1'b0),
      .Q0(bits[lane][0]),
      .Q1(bits[lane][1]),
      .Q2(bits[lane][2]),
      .Q3(bits[lane][3])
    );
  end

endmodule
