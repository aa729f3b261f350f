module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // stop takes effect while the clock is low
  logic stopped = 1'b0;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
