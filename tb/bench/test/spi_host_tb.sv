`timescale 1ps/1fs

module spi_host_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  logic sclk, cs_n, mosi, miso;
  spi_host host (.spi_sclk(sclk), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso));

  // mode 0 target with a small register file
  logic [31:0] registers [16];
  logic [71:0] shift_in;
  logic [31:0] shift_out;
  int count;
  bit bad_turnaround = 1'b0;

  initial for (int index = 0; index < 16; index++) registers[index] = 32'(index * 3);

  initial forever begin
    miso = 1'b0;
    @(negedge cs_n);
    count = 0;
    forever begin
      @(posedge sclk or posedge cs_n);
      if (cs_n) break;
      shift_in = {shift_in[70:0], mosi};
      count++;
      @(negedge sclk or posedge cs_n);
      if (cs_n) break;
      if (count == 32) shift_out = registers[shift_in[3:0]];
      if (count >= 40 && count < 72) begin
        miso = shift_out[31];
        shift_out = shift_out << 1;
      end else begin
        miso = bad_turnaround && count >= 32;
      end
    end
    if (count == 72 && !shift_in[71]) registers[shift_in[43:40]] = shift_in[31:0];
  end

  logic [31:0] value;

  initial begin
    host.read(24'h000005, value);
    check(value == 32'd15, "read");
    host.write(24'h000007, 32'hDEADBEEF);
    host.read(24'h000007, value);
    check(value == 32'hDEADBEEF, "write then read");
    host.open_read(24'h000004);
    #(1us);
    host.close_access(value);
    check(value == 32'd12, "read held before bit 32");
    host.open_write(24'h000009, 32'h1234_5678);
    #(1us);
    host.close_access(value);
    host.read(24'h000009, value);
    check(value == 32'h1234_5678, "write held before the CS rise");
    check(host.turnaround_errors == 0 && host.idle_errors == 0, "turnaround and idle clean");
    bad_turnaround = 1'b1;
    host.read(24'h000007, value);
    check(host.turnaround_errors == 1, "turnaround error flagged");

    $display("spi_host: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "spi_host: failed");
    $finish;
  end

endmodule
