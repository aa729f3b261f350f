`timescale 1ps/1ps

// vector ports for the pin-level cell
module dp16kd_pins #(
  parameter int WIDTH_A = 36,
  parameter int WIDTH_B = 36,
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter WRITEMODE = "NORMAL",
  parameter [319:0] INITVAL_00 = '0,
  parameter [319:0] INITVAL_01 = '0
) (
  input  logic        clk_a,
  input  logic        ce_a,
  input  logic        we_a,
  input  logic        rst_a,
  input  logic [13:0] address_a,
  input  logic [17:0] in_a,
  output logic [17:0] out_a,
  input  logic        clk_b,
  input  logic        ce_b,
  input  logic        we_b,
  input  logic        rst_b,
  input  logic [13:0] address_b,
  input  logic [17:0] in_b,
  output logic [17:0] out_b
);

  DP16KD #(
    .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .REGMODE_B(REGMODE_B), .RESETMODE(RESETMODE),
    .ASYNC_RESET_RELEASE(RESETMODE), .WRITEMODE_A(WRITEMODE), .WRITEMODE_B(WRITEMODE),
    .INITVAL_00(INITVAL_00), .INITVAL_01(INITVAL_01)
  ) ram (
    .DIA17(in_a[17]), .DIA16(in_a[16]), .DIA15(in_a[15]), .DIA14(in_a[14]), .DIA13(in_a[13]), .DIA12(in_a[12]),
    .DIA11(in_a[11]), .DIA10(in_a[10]), .DIA9(in_a[9]), .DIA8(in_a[8]), .DIA7(in_a[7]), .DIA6(in_a[6]),
    .DIA5(in_a[5]), .DIA4(in_a[4]), .DIA3(in_a[3]), .DIA2(in_a[2]), .DIA1(in_a[1]), .DIA0(in_a[0]),
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]), .ADA5(address_a[5]),
    .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]), .ADA1(address_a[1]), .ADA0(address_a[0]),
    .CEA(ce_a), .OCEA(1'b1), .CLKA(clk_a), .WEA(we_a), .RSTA(rst_a), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]), .DOA13(out_a[13]),
    .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]), .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]),
    .DOA6(out_a[6]), .DOA5(out_a[5]), .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]), .DOA1(out_a[1]),
    .DOA0(out_a[0]),
    .DIB17(in_b[17]), .DIB16(in_b[16]), .DIB15(in_b[15]), .DIB14(in_b[14]), .DIB13(in_b[13]), .DIB12(in_b[12]),
    .DIB11(in_b[11]), .DIB10(in_b[10]), .DIB9(in_b[9]), .DIB8(in_b[8]), .DIB7(in_b[7]), .DIB6(in_b[6]),
    .DIB5(in_b[5]), .DIB4(in_b[4]), .DIB3(in_b[3]), .DIB2(in_b[2]), .DIB1(in_b[1]), .DIB0(in_b[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]), .ADB5(address_b[5]),
    .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]), .ADB1(address_b[1]), .ADB0(address_b[0]),
    .CEB(ce_b), .OCEB(1'b1), .CLKB(clk_b), .WEB(we_b), .RSTB(rst_b), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]), .DOB13(out_b[13]),
    .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]), .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]),
    .DOB6(out_b[6]), .DOB5(out_b[5]), .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]), .DOB1(out_b[1]),
    .DOB0(out_b[0])
  );

endmodule

module dp16kd_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic clk_w = 1'b0;
  logic clk_r = 1'b0;

  always #4000 clk_w = ~clk_w;
  always #5500 clk_r = ~clk_r;

  // known contents in words 0 to 31
  function automatic logic [319:0] init_slice(input int first);
    logic [319:0] value = '0;
    for (int index = 0; index < 16; index++)
      value[index*20 +: 18] = 18'((first + index) * 9001 + 5);
    return value;
  endfunction

  function automatic logic [17:0] init_word(input int index);
    return 18'(index * 9001 + 5);
  endfunction

  // pseudo dual port, 36 bits, write clock and read clock
  logic        pdp_ce_w = 1'b0, pdp_ce_r = 1'b0;
  logic [13:0] pdp_address_w = '0, pdp_address_r = '0;
  logic [35:0] pdp_in = '0;
  logic [17:0] pdp_low, pdp_high, pdp_unused;

  dp16kd_pins #(.WIDTH_A(36), .WIDTH_B(36), .INITVAL_00(init_slice(0)), .INITVAL_01(init_slice(16))) pdp (
    .clk_a(clk_w), .ce_a(pdp_ce_w), .we_a(1'b1), .rst_a(1'b0), .address_a(pdp_address_w), .in_a(pdp_in[17:0]),
    .out_a(pdp_low), .clk_b(clk_r), .ce_b(pdp_ce_r), .we_b(1'b0), .rst_b(1'b0), .address_b(pdp_address_r),
    .in_b(pdp_in[35:18]), .out_b(pdp_high)
  );

  // true dual port, 18 bits, read before write, one clock
  logic        dp_ce = 1'b0, dp_we_a = 1'b0, dp_we_b = 1'b0, dp_rst = 1'b0;
  logic [13:0] dp_address_a = '0, dp_address_b = '0;
  logic [17:0] dp_in_a = '0, dp_in_b = '0, dp_out_a, dp_out_b;

  dp16kd_pins #(.WIDTH_A(18), .WIDTH_B(18), .WRITEMODE("READBEFOREWRITE"), .INITVAL_00(init_slice(0))) dp (
    .clk_a(clk_w), .ce_a(dp_ce), .we_a(dp_we_a), .rst_a(1'b0), .address_a(dp_address_a), .in_a(dp_in_a),
    .out_a(dp_out_a), .clk_b(clk_w), .ce_b(dp_ce), .we_b(dp_we_b), .rst_b(dp_rst), .address_b(dp_address_b),
    .in_b(dp_in_b), .out_b(dp_out_b)
  );

  // narrow ports, 2 bits, asynchronous output reset, output register on B
  logic        narrow_we = 1'b0, narrow_rst = 1'b0;
  logic [13:0] narrow_address_a = '0, narrow_address_b = '0;
  logic [17:0] narrow_in = '0, narrow_out_a, narrow_out_b;

  dp16kd_pins #(.WIDTH_A(2), .WIDTH_B(2), .REGMODE_B("OUTREG"), .RESETMODE("ASYNC"),
                .WRITEMODE("WRITETHROUGH")) narrow (
    .clk_a(clk_w), .ce_a(1'b1), .we_a(narrow_we), .rst_a(1'b0), .address_a(narrow_address_a), .in_a(narrow_in),
    .out_a(narrow_out_a), .clk_b(clk_w), .ce_b(1'b1), .we_b(1'b0), .rst_b(narrow_rst),
    .address_b(narrow_address_b), .in_b('0), .out_b(narrow_out_b)
  );

  assign pdp_unused = pdp_low;

  logic [35:0] pdp_reference [512];
  logic [17:0] dp_reference [1024];
  logic [1:0]  narrow_reference [8192];
  logic [35:0] held;
  int errors;

  initial begin
    for (int entry = 0; entry < 512; entry++)
      pdp_reference[entry] = entry < 16 ? {init_word(2*entry+1), init_word(2*entry)} : '0;
    for (int entry = 0; entry < 1024; entry++)
      dp_reference[entry] = entry < 16 ? init_word(entry) : '0;
    foreach (narrow_reference[entry]) narrow_reference[entry] = '0;

    // initial contents through the 36-bit read port
    errors = 0;
    for (int entry = 0; entry < 16; entry++) begin
      @(negedge clk_r);
      pdp_ce_r = 1'b1;
      pdp_address_r = 14'(entry << 5);
      @(posedge clk_r);
      #1;
      if ({pdp_high, pdp_low} !== pdp_reference[entry]) errors++;
    end
    check(errors == 0, $sformatf("36-bit initial contents, %0d wrong", errors));

    // byte-enabled writes in one clock, reads in the other
    errors = 0;
    for (int step = 0; step < 400; step++) begin
      int entry;
      logic [3:0] enables;
      logic [35:0] data;
      entry = $urandom_range(0, 31);
      enables = 4'($urandom);
      data = {4'($urandom), 32'($urandom)};
      @(negedge clk_w);
      pdp_ce_w = 1'b1;
      pdp_address_w = {9'(entry), 1'b0, enables};
      pdp_in = data;
      @(posedge clk_w);
      #1;
      pdp_ce_w = 1'b0;
      for (int part = 0; part < 4; part++)
        if (enables[part]) pdp_reference[entry][part*9 +: 9] = data[part*9 +: 9];
      entry = $urandom_range(0, 31);
      @(negedge clk_r);
      pdp_address_r = 14'(entry << 5);
      @(posedge clk_r);
      #1;
      if ({pdp_high, pdp_low} !== pdp_reference[entry]) errors++;
    end
    check(errors == 0, $sformatf("36-bit byte-enabled writes, %0d wrong", errors));

    // the read port holds its output while its clock enable is low
    held = {pdp_high, pdp_low};
    @(negedge clk_r);
    pdp_ce_r = 1'b0;
    pdp_address_r = pdp_address_r ^ 14'(1 << 5);
    @(posedge clk_r);
    #1;
    check({pdp_high, pdp_low} === held, "output held with the clock enable low");

    // 18-bit read before write on A, plain reads and a reset on B
    errors = 0;
    for (int entry = 0; entry < 16; entry++) begin
      @(negedge clk_w);
      dp_ce = 1'b1;
      dp_address_b = 14'(entry << 4);
      @(posedge clk_w);
      #1;
      if (dp_out_b !== dp_reference[entry]) errors++;
    end
    check(errors == 0, $sformatf("18-bit initial contents, %0d wrong", errors));

    errors = 0;
    for (int step = 0; step < 400; step++) begin
      int entry;
      logic [1:0] enables;
      logic [17:0] data, old;
      entry = $urandom_range(0, 63);
      enables = 2'($urandom);
      data = 18'($urandom);
      old = dp_reference[entry];
      @(negedge clk_w);
      dp_we_a = 1'b1;
      dp_address_a = {4'(entry >> 6), 6'(entry), 2'b00, enables};
      dp_in_a = data;
      dp_address_b = 14'($urandom_range(0, 63) << 4);
      @(posedge clk_w);
      #1;
      if (dp_out_a !== old) errors++;
      if (dp_out_b !== dp_reference[dp_address_b >> 4]) errors++;
      for (int part = 0; part < 2; part++)
        if (enables[part]) dp_reference[entry][part*9 +: 9] = data[part*9 +: 9];
    end
    @(negedge clk_w);
    dp_we_a = 1'b0;
    dp_rst = 1'b1;
    @(posedge clk_w);
    #1;
    dp_rst = 1'b0;
    check(errors == 0, $sformatf("18-bit read before write, %0d wrong", errors));
    check(dp_out_b === '0, "18-bit synchronous output reset");

    // 2-bit entries, write-through on A, registered read on B
    errors = 0;
    for (int step = 0; step < 400; step++) begin
      int entry;
      logic [1:0] data;
      entry = $urandom_range(0, 8191);
      data = 2'($urandom);
      @(negedge clk_w);
      narrow_we = 1'b1;
      narrow_address_a = 14'(entry << 1);
      narrow_in = 18'(data);
      @(posedge clk_w);
      #1;
      narrow_reference[entry] = data;
      if (narrow_out_a[1:0] !== data) errors++;
      narrow_we = 1'b0;
      narrow_address_b = 14'(entry << 1);
      @(posedge clk_w);
      @(posedge clk_w);
      #1;
      if (narrow_out_b[1:0] !== narrow_reference[entry]) errors++;
    end
    check(errors == 0, $sformatf("2-bit write through and output register, %0d wrong", errors));
    #100 narrow_rst = 1'b1;
    #100;
    check(narrow_out_b === '0, "asynchronous output reset");
    narrow_rst = 1'b0;

    $display("dp16kd: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "dp16kd: failed");
    $finish;
  end

endmodule
