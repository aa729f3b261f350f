`timescale 1ps/1fs

module dac_rx_tb;
  import bench_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  real period = 1.0e6 / 245.76;
  logic eclk = 1'b0;
  real edge_time = 0.0;

  always begin
    edge_time += period / 2.0;
    #(edge_time - $realtime);
    eclk = ~eclk;
  end

  logic sclk;
  logic reset = 1'b1;
  CLKDIVF divider (.CLKI(eclk), .RST(reset), .ALIGNWD(1'b0), .CDIVX(sclk));

  // formatter: one word per sclk cycle, four words per tick
  int word_index = 0;
  int tick_index = 0;
  int shift = 0;
  int high_words = 2;
  logic [15:0] word;
  logic [3:0] clock_bits;

  function automatic logic [15:0] content(input int tick, input int index);
    return 16'(tick * 4 + index) ^ 16'h5A00;
  endfunction

  always @(posedge sclk) begin
    word <= content(tick_index, word_index);
    clock_bits <= ((word_index + shift) % 4) < high_words ? 4'b1111 : 4'b0000;
    word_index <= (word_index + 1) % 4;
    if (word_index == 3) tick_index <= tick_index + 1;
  end

  logic [3:0] data;
  logic clock;
  for (genvar pair = 0; pair < 4; pair++) begin : serializer
    ODDRX2F oddr (.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D0(word[4 * pair]), .D1(word[4 * pair + 1]),
                  .D2(word[4 * pair + 2]), .D3(word[4 * pair + 3]), .Q(data[pair]));
  end
  ODDRX2F clock_oddr (.SCLK(sclk), .ECLK(eclk), .RST(1'b0), .D0(clock_bits[0]), .D1(clock_bits[1]),
                      .D2(clock_bits[2]), .D3(clock_bits[3]), .Q(clock));

  dac_rx receiver (.data(data), .clock(clock));

  int first;

  function automatic int decode_errors(input int from);
    logic [63:0] words;
    int index, errors;
    errors = 0;
    for (int number = from; number < receiver.tick_count; number++) begin
      words = receiver.tick_words[number];
      index = (words[15:0] ^ 16'h5A00) / 4;
      for (int slot = 0; slot < 4; slot++)
        if (words[16 * slot +: 16] !== content(index, slot)) errors++;
    end
    return errors;
  endfunction

  initial begin
    word = '0;
    clock_bits = '0;
    repeat (3) @(posedge eclk);
    #(period / 3.0);
    reset = 1'b0;
    #(2us);

    check(decode_errors(0) == 0 && receiver.tick_count > 50, "words decoded in order");
    check(receiver.clock_errors == 0 && receiver.eye_errors == 0, "clock pattern and eye clean");

    // clock one word late: data no longer decodes
    shift = 1;
    #(100ns);
    first = receiver.tick_count;
    #(1us);
    check(decode_errors(first) > 50, "clock one word late breaks the decode");

    // wrong duty
    receiver.report = 1'b0;
    shift = 0;
    high_words = 1;
    #(1us);
    check(receiver.clock_errors > 10, "clock pattern error flagged");

    $display("dac_rx: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "dac_rx: failed");
    $finish;
  end

endmodule
