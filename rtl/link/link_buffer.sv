module link_buffer (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] memory [512];

  always_ff @(posedge write_clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge read_clk)
    read_data <= memory[read_address];

endmodule
