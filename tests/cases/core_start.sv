// One of each cell group that the core start moves whole: the counter's
// carry chain, the distributed RAM with its read registers, and the LUT that
// feeds wrapped through DI.
module core_start_case (
  input  logic       clk,
  input  logic       write,
  input  logic [3:0] address,
  input  logic [3:0] data,
  output logic [3:0] stored,
  output logic       wrapped
);

  logic [15:0] count;
  logic [3:0] memory [16];

  always_ff @(posedge clk) begin
    count <= count + 1'b1;
    wrapped <= &count;
    if (write)
      memory[address] <= data;
    stored <= memory[count[3:0]];
  end

endmodule
