// The installed cell library declares DP16KD as a black box, whose outputs
// would read as zero in the gate-level run. Settings the yosys memory mapper
// never writes stop the simulation.

// string parameters compare at their own lengths, a cell model keeps every
// parameter and pin of the primitive, and the two ports write one array
// verilator lint_off WIDTHEXPAND
// verilator lint_off UNUSEDPARAM
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off MULTIDRIVEN
// verilator lint_off PROCASSINIT
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter WID = 0,
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam bit ASYNC = RESETMODE == "ASYNC";

  function automatic bit legal_width(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  function automatic bit legal_mode(input [8*15-1:0] mode);
    return mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
  endfunction

  initial begin
    if (!legal_width(DATA_WIDTH_A) || !legal_width(DATA_WIDTH_B))
      $fatal(1, "%m: data width %0d/%0d is not a DP16KD mode", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "%m: a 36-bit read port needs a 36-bit write port");
    if (!(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG"))
      $fatal(1, "%m: output register mode is not modelled");
    if (!(RESETMODE == "SYNC" || RESETMODE == "ASYNC"))
      $fatal(1, "%m: reset mode is not modelled");
    if (!legal_mode(WRITEMODE_A) || !legal_mode(WRITEMODE_B))
      $fatal(1, "%m: write mode is not modelled");
    if (!(CLKAMUX == "CLKA" || CLKAMUX == "INV") || !(CLKBMUX == "CLKB" || CLKBMUX == "INV"))
      $fatal(1, "%m: clock selection is not modelled");
  end

  // contents, INITVAL_nn holds words 16nn to 16nn+15 in 20-bit slots
  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  logic [17:0] words [1024];

  initial
    for (int word = 0; word < 1024; word++)
      words[word] = INITVAL[word*20 +: 18];

  // pins
  logic [17:0] data_a, data_b;
  logic [13:0] address_a, address_b;
  logic [2:0]  select_a, select_b;
  logic [35:0] out_a, out_b;

  assign data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign select_a = {CSA2, CSA1, CSA0};
  assign select_b = {CSB2, CSB1, CSB0};

  // a 36-bit port writes DIB:DIA through port A and reads DOB:DOA through port B
  logic [35:0] write_a, write_b;

  assign write_a = DATA_WIDTH_A == 36 ? {data_b, data_a} : {18'd0, data_a};
  assign write_b = {18'd0, data_b};

  logic [17:0] pins_a, pins_b;

  assign pins_a = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  assign pins_b = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;

  // data bit k of a narrow entry skips the two parity bits. Words are copied
  // to a local before a bit is selected, because Verilator 5.046 computed a
  // wrong bit select of an array element inside an unrolled loop.
  function automatic int narrow_position(input int bit_index);
    return bit_index >= 8 ? bit_index + 1 : bit_index;
  endfunction

  function automatic logic [35:0] read_entry(input int width, input logic [13:0] address);
    logic [35:0] value;
    logic [17:0] word;
    int entry;
    value = '0;
    case (width)
      36: begin
        entry = int'(address[13:5]);
        value = {words[2*entry+1], words[2*entry]};
      end
      18: value[17:0] = words[address[13:4]];
      9: begin
        entry = int'(address[13:3]);
        word = words[entry/2];
        value[8:0] = word[(entry%2)*9 +: 9];
      end
      default: begin
        entry = int'(address) / width;
        word = words[entry*width/16];
        for (int k = 0; k < width; k++)
          value[k] = word[narrow_position((entry*width)%16 + k)];
      end
    endcase
    return value;
  endfunction

  // byte enables sit on the low address bits in the 18 and 36 bit modes
  task automatic write_entry(input int width, input logic [13:0] address, input logic [35:0] data);
    int entry;
    logic [17:0] word;
    case (width)
      36: begin
        entry = int'(address[13:5]);
        word = words[2*entry];
        if (address[0]) word[8:0] = data[8:0];
        if (address[1]) word[17:9] = data[17:9];
        words[2*entry] <= word;
        word = words[2*entry+1];
        if (address[2]) word[8:0] = data[26:18];
        if (address[3]) word[17:9] = data[35:27];
        words[2*entry+1] <= word;
      end
      18: begin
        entry = int'(address[13:4]);
        word = words[entry];
        if (address[0]) word[8:0] = data[8:0];
        if (address[1]) word[17:9] = data[17:9];
        words[entry] <= word;
      end
      9: begin
        entry = int'(address[13:3]);
        word = words[entry/2];
        word[(entry%2)*9 +: 9] = data[8:0];
        words[entry/2] <= word;
      end
      default: begin
        entry = int'(address) / width;
        word = words[entry*width/16];
        for (int k = 0; k < width; k++)
          word[narrow_position((entry*width)%16 + k)] = data[k];
        words[entry*width/16] <= word;
      end
    endcase
  endtask

  // the byte-enabled modes need the merged entry for a write-through read
  function automatic logic [35:0] merge_entry(input int width, input logic [13:0] address, input logic [35:0] data);
    logic [35:0] value;
    value = read_entry(width, address);
    if (width == 36 || width == 18) begin
      for (int part = 0; part < width / 9; part++)
        if (address[part]) value[part*9 +: 9] = data[part*9 +: 9];
    end else
      value = data;
    return value;
  endfunction

  function automatic logic [2:0] decode(input [8*5-1:0] name);
    return {name[16] , name[8], name[0]};
  endfunction

  // port A
  logic clock_a, clock_b;

  assign clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  logic [35:0] latch_a = '0, latch_b = '0;
  logic [35:0] register_a = '0, register_b = '0;

  if (ASYNC) begin : async_a
    always @(posedge clock_a or posedge RSTA)
      if (RSTA) begin
        latch_a <= '0;
        register_a <= '0;
      end else begin
        if (CEA && select_a == decode(CSDECODE_A)) begin
          if (WEA && DATA_WIDTH_B != 36) begin
            write_entry(DATA_WIDTH_A, address_a, write_a);
            if (WRITEMODE_A == "WRITETHROUGH") latch_a <= merge_entry(DATA_WIDTH_A, address_a, write_a);
            else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_entry(DATA_WIDTH_A, address_a);
          end else if (WEA)
            write_entry(DATA_WIDTH_A, address_a, write_a);
          else if (DATA_WIDTH_A != 36)
            latch_a <= read_entry(DATA_WIDTH_A, address_a);
        end
        if (OCEA) register_a <= latch_a;
      end
  end else begin : sync_a
    always @(posedge clock_a)
      if (RSTA) begin
        latch_a <= '0;
        register_a <= '0;
        if (CEA && WEA && select_a == decode(CSDECODE_A))
          write_entry(DATA_WIDTH_A, address_a, write_a);
      end else begin
        if (CEA && select_a == decode(CSDECODE_A)) begin
          if (WEA && DATA_WIDTH_B != 36) begin
            write_entry(DATA_WIDTH_A, address_a, write_a);
            if (WRITEMODE_A == "WRITETHROUGH") latch_a <= merge_entry(DATA_WIDTH_A, address_a, write_a);
            else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_entry(DATA_WIDTH_A, address_a);
          end else if (WEA)
            write_entry(DATA_WIDTH_A, address_a, write_a);
          else if (DATA_WIDTH_A != 36)
            latch_a <= read_entry(DATA_WIDTH_A, address_a);
        end
        if (OCEA) register_a <= latch_a;
      end
  end

  // port B
  if (ASYNC) begin : async_b
    always @(posedge clock_b or posedge RSTB)
      if (RSTB) begin
        latch_b <= '0;
        register_b <= '0;
      end else begin
        if (CEB && select_b == decode(CSDECODE_B)) begin
          if (WEB && DATA_WIDTH_B != 36) begin
            write_entry(DATA_WIDTH_B, address_b, write_b);
            if (WRITEMODE_B == "WRITETHROUGH") latch_b <= merge_entry(DATA_WIDTH_B, address_b, write_b);
            else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_entry(DATA_WIDTH_B, address_b);
          end else
            latch_b <= read_entry(DATA_WIDTH_B, address_b);
        end
        if (OCEB) register_b <= latch_b;
      end
  end else begin : sync_b
    always @(posedge clock_b)
      if (RSTB) begin
        latch_b <= '0;
        register_b <= '0;
        if (CEB && WEB && DATA_WIDTH_B != 36 && select_b == decode(CSDECODE_B))
          write_entry(DATA_WIDTH_B, address_b, write_b);
      end else begin
        if (CEB && select_b == decode(CSDECODE_B)) begin
          if (WEB && DATA_WIDTH_B != 36) begin
            write_entry(DATA_WIDTH_B, address_b, write_b);
            if (WRITEMODE_B == "WRITETHROUGH") latch_b <= merge_entry(DATA_WIDTH_B, address_b, write_b);
            else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_entry(DATA_WIDTH_B, address_b);
          end else
            latch_b <= read_entry(DATA_WIDTH_B, address_b);
        end
        if (OCEB) register_b <= latch_b;
      end
  end

  assign out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
  assign out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

endmodule
