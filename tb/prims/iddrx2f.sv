// Bits are taken on both ECLK edges. At each SCLK rising edge the four
// newest bits captured strictly before that instant are presented, Q0 the
// oldest, so the word boundary follows the SCLK phase. A rising edge on
// ALIGNWD moves the boundary one bit later.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  logic [7:0] history = '0;
  real capture_time = -1.0;
  int slip = 0;
  logic align_last = 1'b0;

  initial {Q3, Q2, Q1, Q0} = '0;

  always @(posedge ECLK or negedge ECLK) begin
    history = {history[6:0], D};
    capture_time = $realtime;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q3, Q2, Q1, Q0} <= '0;
      slip = 0;
      align_last = 1'b0;
    end else begin
      int newest;
      if (ALIGNWD && !align_last)
        slip = (slip + 1) % 4;
      align_last = ALIGNWD;
      newest = (capture_time == $realtime) ? 1 : 0;
      newest += slip;
      Q3 <= history[newest];
      Q2 <= history[newest + 1];
      Q1 <= history[newest + 2];
      Q0 <= history[newest + 3];
    end
  end

endmodule
