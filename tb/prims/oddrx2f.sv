// The word sampled at an SCLK rising edge leaves from the next ECLK rising
// edge strictly after it, D0 first, one bit per ECLK edge.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output logic Q
);

  logic [3:0] held = '0;
  real held_time = 0.0;
  bit held_valid = 1'b0;
  logic [3:0] shifter = '0;
  int index = 4;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      held_valid = 1'b0;
    end else begin
      held = {D3, D2, D1, D0};
      held_time = $realtime;
      held_valid = 1'b1;
    end

  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      index = 4;
      Q <= 1'b0;
    end else begin
      if (ECLK && held_valid && held_time < $realtime) begin
        shifter = held;
        held_valid = 1'b0;
        index = 0;
      end
      if (index < 4) begin
        Q <= shifter[index];
        index++;
      end
    end
  end

endmodule
