`timescale 1ps/1fs

module obs_rx_tb;
  import obs_test_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %.3f us: %s", $realtime / 1.0e6, what);
    end
  endtask

  real adc_period = 1.0e6 / 122.88;
  logic adc_clk = 1'b0;

  always #(adc_period / 2.0) adc_clk = !adc_clk;

  logic        adc_rst = 1'b1;
  logic [6:0]  adc_data_p = '0;
  logic [31:0] nco_freq = '0;
  logic        stage1_valid, stage2_valid;
  logic [15:0] stage1_i, stage1_q, stage2_i, stage2_q;

  obs_rx dut (.*);

  // adc words on the pins
  // sample n >= 1 after reset is the word captured on rising edge n - 1,
  // counted from the last edge in reset, because the sample register takes
  // the IDDRX1F output one cycle later and sample 0 is its reset value
  table_t words;
  int     rise_count = 0;
  int     release_edge = -1;
  logic [13:0] word_now = '0;

  always @(posedge adc_clk)
    rise_count++;

  function automatic logic [13:0] word_at(input int edge_number);
    int n;
    n = edge_number - release_edge + 1;
    if (release_edge < 0 || n < 1 || n >= words.size())
      return '0;
    return 14'(words[n]);
  endfunction

  always @(negedge adc_clk) begin
    #(adc_period / 4.0);
    word_now = word_at(rise_count + 1);
    for (int pair = 0; pair < 7; pair++)
      adc_data_p[pair] = word_now[2 * pair];
  end

  always @(posedge adc_clk) begin
    #(adc_period / 4.0);
    for (int pair = 0; pair < 7; pair++)
      adc_data_p[pair] = word_now[2 * pair + 1];
  end

  // decimator outputs against the model
  table_t expected1, expected2;
  int     count1, count2;
  string  case_name;

  always @(posedge adc_clk) begin
    if (!adc_rst && stage1_valid) begin
      if (2 * count1 + 1 < expected1.size())
        check($signed(stage1_i) == expected1[2 * count1] && $signed(stage1_q) == expected1[2 * count1 + 1],
              $sformatf("%s stage 1 sample %0d is %0d %0d, model %0d %0d", case_name, count1,
                        $signed(stage1_i), $signed(stage1_q), expected1[2 * count1], expected1[2 * count1 + 1]));
      count1++;
    end
    if (!adc_rst && stage2_valid) begin
      if (2 * count2 + 1 < expected2.size())
        check($signed(stage2_i) == expected2[2 * count2] && $signed(stage2_q) == expected2[2 * count2 + 1],
              $sformatf("%s stage 2 sample %0d is %0d %0d, model %0d %0d", case_name, count2,
                        $signed(stage2_i), $signed(stage2_q), expected2[2 * count2], expected2[2 * count2 + 1]));
      count2++;
    end
  end

  string  folder;
  table_t listing;

  initial begin
    if (!$value$plusargs("cases=%s", folder))
      $fatal(1, "+cases=<folder> is required");
    listing = read_table({folder, "/cases.txt"}, 2);

    for (int number = 0; number < listing.size() / 2; number++) begin
      case_name = $sformatf("case %0d (NCO_FREQ 0x%08h)", number, 32'(listing[2 * number]));
      words = read_table($sformatf("%s/case%0d_adc.txt", folder, number), 1);
      expected1 = read_table($sformatf("%s/case%0d_s1.txt", folder, number), 2);
      expected2 = read_table($sformatf("%s/case%0d_s2.txt", folder, number), 2);
      if (words.size() != listing[2 * number + 1] || words[0] != 0)
        $fatal(1, "%s: the ADC file does not match the case list", case_name);
      if ($test$plusargs("bad_expected") && number == 1)
        expected1[401] += 1;

      adc_rst = 1'b1;
      release_edge = -1;
      nco_freq = 32'(listing[2 * number]);
      repeat (6) @(posedge adc_clk);
      release_edge = rise_count + 2;
      wait (rise_count == release_edge);
      #100;
      adc_rst = 1'b0;
      count1 = 0;
      count2 = 0;

      repeat (words.size() + 40) @(posedge adc_clk);
      check(count1 >= expected1.size() / 2,
            $sformatf("%s: %0d stage 1 outputs, model %0d", case_name, count1, expected1.size() / 2));
      check(count2 >= expected2.size() / 2,
            $sformatf("%s: %0d stage 2 outputs, model %0d", case_name, count2, expected2.size() / 2));
      $display("%s: %0d and %0d decimated samples compared", case_name,
               expected1.size() / 2, expected2.size() / 2);
    end

    $display("obs_rx_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "obs_rx_tb FAILED");
    $finish;
  end

endmodule
