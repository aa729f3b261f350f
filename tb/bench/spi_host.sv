module spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  real half_period = 1.0e6 / 10.24 / 2.0;
  real gap = 4.0 * 1.0e6 / 10.24;
  int  turnaround_errors = 0;
  int  idle_errors = 0;
  int  transfers = 0;
  bit  busy = 1'b0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // miso must be low between frames
  always begin
    wait (spi_cs_n === 1'b1);
    #(half_period);
    if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) idle_errors++;
    #(half_period);
  end

  // bit 0 of the frame is sent first
  task automatic transfer(input logic [71:0] out_bits, input int length, output logic [71:0] in_bits);
    wait (!busy);
    busy = 1'b1;
    in_bits = 'x;
    spi_cs_n = 1'b0;
    for (int index = 0; index < length; index++) begin
      spi_mosi = out_bits[71 - index];
      #(half_period);
      spi_sclk = 1'b1;
      in_bits[71 - index] = spi_miso;
      #(half_period);
      spi_sclk = 1'b0;
    end
    #(half_period);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(gap);
    transfers++;
    busy = 1'b0;
  endtask

  task automatic write(input logic [23:0] address, input logic [31:0] value);
    logic [71:0] in_bits;
    transfer({8'h00, address, 8'h00, value}, 72, in_bits);
  endtask

  task automatic read(input logic [23:0] address, output logic [31:0] value);
    logic [71:0] in_bits;
    transfer({8'h80, address, 8'h00, 32'h0}, 72, in_bits);
    if (in_bits[39:32] !== 8'h00) turnaround_errors++;
    value = in_bits[31:0];
  endtask

endmodule
