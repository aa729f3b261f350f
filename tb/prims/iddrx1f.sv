// At each SCLK rising edge Q0 and Q1 present the two bits captured strictly
// before that instant, Q0 the rising-edge (older) bit.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output logic Q0,
  output logic Q1
);

  logic [2:0] history = '0;
  real capture_time = -1.0;

  initial {Q1, Q0} = '0;

  always @(posedge SCLK or negedge SCLK) begin
    history = {history[1:0], D};
    capture_time = $realtime;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q1, Q0} <= '0;
    end else begin
      int newest;
      newest = (capture_time == $realtime) ? 1 : 0;
      Q1 <= history[newest];
      Q0 <= history[newest + 1];
    end

endmodule
