`timescale 1ps/1fs

module adc_tx_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  logic signed [15:0] loop_i = 16'sd0, loop_q = 16'sd0;
  logic adc_clk_p;
  logic [6:0] adc_data_p;

  adc_tx adc (.loop_i(loop_i), .loop_q(loop_q), .adc_clk_p(adc_clk_p), .adc_data_p(adc_data_p));

  logic [6:0] q0, q1;
  for (genvar pair = 0; pair < 7; pair++) begin : capture
    IDDRX1F iddr (.D(adc_data_p[pair]), .SCLK(adc_clk_p), .RST(1'b0), .Q0(q0[pair]), .Q1(q1[pair]));
  end

  logic signed [13:0] received;
  always_comb
    for (int pair = 0; pair < 7; pair++) begin
      received[2 * pair] = q0[pair];
      received[2 * pair + 1] = q1[pair];
    end

  // IDDRX1F shows sample n at rise n + 1
  int errors = 0;
  int rises = 0;
  always @(posedge adc_clk_p) begin
    rises++;
    #1;
    if (rises > 3 && received !== adc.sent[(rises - 2) % 256]) errors++;
  end

  int handle;
  int pattern_errors;
  logic signed [13:0] expected;

  initial begin
    // file
    handle = $fopen("adc_tx_tb.hex", "w");
    for (int index = 0; index < 100; index++) $fdisplay(handle, "%04x", 14'(index * 97 - 4000));
    $fclose(handle);
    adc.load_file("adc_tx_tb.hex", 100);
    #2us;
    check(errors == 0, "file samples on the pairs");
    check(adc.sent[5] == 14'(5 * 97 - 4000), "file read in order");

    // loopback: fs/4 cycle through I, -Q, -I, Q, gain 1/4 with the default 4096
    adc.loop_gain = 4096;
    adc.mode = 2;
    loop_i = 16'sd4000;
    loop_q = -16'sd2000;
    #2us;
    pattern_errors = 0;
    for (longint index = adc.sample_count - 100; index < adc.sample_count - 1; index++) begin
      case (index % 4)
        0: expected = 14'sd1000;
        1: expected = 14'sd500;
        2: expected = -14'sd1000;
        default: expected = -14'sd500;
      endcase
      if (adc.sent[index % 256] !== expected) pattern_errors++;
    end
    check(errors == 0 && pattern_errors == 0, "loopback on a quarter-rate IF");

    $display("adc_tx: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "adc_tx: failed");
    $finish;
  end

endmodule
