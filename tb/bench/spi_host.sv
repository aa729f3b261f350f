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

  // A frame can stop before any rising SCLK edge, or before the CS rise
  // (edge number length), and be finished later, so that the testbench can
  // give that edge in a host_clk cycle of its choosing.
  logic [71:0] frame_out;
  logic [71:0] frame_in;
  int          frame_length;
  int          frame_edge;

  // bit 0 of the frame is sent first
  task automatic open_frame(input logic [71:0] out_bits, input int length, input int held_edge);
    wait (!busy);
    busy = 1'b1;
    frame_out = out_bits;
    frame_in = 'x;
    frame_length = length;
    spi_cs_n = 1'b0;
    for (frame_edge = 0; frame_edge < held_edge; frame_edge++) begin
      spi_mosi = frame_out[71 - frame_edge];
      #(half_period);
      spi_sclk = 1'b1;
      frame_in[71 - frame_edge] = spi_miso;
      #(half_period);
      spi_sclk = 1'b0;
    end
    if (frame_edge < frame_length) spi_mosi = frame_out[71 - frame_edge];
    #(half_period);
  endtask

  task automatic close_frame(output logic [71:0] in_bits);
    // the held edge had its setup time before the hold
    for (int first = frame_edge; frame_edge <= frame_length; frame_edge++) begin
      if (frame_edge != first) begin
        if (frame_edge < frame_length) spi_mosi = frame_out[71 - frame_edge];
        #(half_period);
      end
      if (frame_edge < frame_length) begin
        spi_sclk = 1'b1;
        frame_in[71 - frame_edge] = spi_miso;
        #(half_period);
        spi_sclk = 1'b0;
      end
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(gap);
    transfers++;
    in_bits = frame_in;
    busy = 1'b0;
  endtask

  // a read request leaves at the rising edge of bit 32, a write request when
  // CS rises
  task automatic open_read(input logic [23:0] address);
    open_frame({8'h80, address, 8'h00, 32'h0}, 72, 31);
  endtask

  task automatic open_write(input logic [23:0] address, input logic [31:0] value);
    open_frame({8'h00, address, 8'h00, value}, 72, 72);
  endtask

  task automatic close_access(output logic [31:0] value);
    logic [71:0] in_bits;
    close_frame(in_bits);
    if (frame_out[71] && in_bits[39:32] !== 8'h00) turnaround_errors++;
    value = in_bits[31:0];
  endtask

  task automatic write(input logic [23:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    open_write(address, value);
    close_access(ignored);
  endtask

  task automatic read(input logic [23:0] address, output logic [31:0] value);
    open_read(address);
    close_access(value);
  endtask

endmodule
