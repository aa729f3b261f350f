module clock_activity #(
  parameter int WINDOW = 64,
  parameter int FEWEST = 24,
  parameter int MOST = 40
) (
  input  logic watched_clk,
  input  logic clk,
  input  logic rst,
  output logic active
);

  // divide the watched clock by eight, free running so it needs no reset
  logic [2:0] divider;

  initial divider = '0;

  always_ff @(posedge watched_clk)
    divider <= divider + 3'd1;

  // count its transitions over a window of the local clock
  logic [2:0] sampled;
  logic [$clog2(WINDOW)-1:0] tick;
  logic [$clog2(WINDOW):0] transitions;
  logic window_end;
  logic in_range;
  logic last_good;

  assign window_end = tick == '1;
  assign in_range = transitions >= ($clog2(WINDOW)+1)'(FEWEST) &&
                    transitions <= ($clog2(WINDOW)+1)'(MOST);

  always_ff @(posedge clk)
    sampled <= {sampled[1:0], divider[2]};

  always_ff @(posedge clk)
    if (rst) begin
      tick <= '0;
      transitions <= '0;
      last_good <= 1'b0;
      active <= 1'b0;
    end else begin
      tick <= tick + 1'b1;
      if (window_end) begin
        transitions <= '0;
        last_good <= in_range;
        active <= in_range && last_good;
      end else if (sampled[2] != sampled[1])
        transitions <= transitions + 1'b1;
    end

endmodule
