module table_expander (
  input  logic               clk,
  input  logic               rst,

  input  logic               start,
  input  logic [2:0]         stream,
  input  logic               tap,
  input  logic               pass,
  input  logic               bank,
  input  logic [1:0][23:0]   c0,
  input  logic [1:0][23:0]   c1,
  input  logic [1:0][23:0]   c2,

  output logic               busy,
  output logic [2:0]         busy_stream,

  output logic               pred_we,
  output logic [13:0]        pred_addr,
  output logic [33:0]        pred_wdata
);

  // g[i] = sat_17(c0 + ((c1 U) >>> 16) + ((c2 V) >>> 16)) with U = (2i + 1) 128
  // and V = (U U) >>> 16 = i (i + 1); both products advance by exact
  // forward differences, so no multiplier is needed and the result is the
  // formula's bit for bit
  localparam int WIDE = 42;

  // one entry per 32 cycles makes a job (133 us) longer than two spi frames,
  // so its busy window can be seen and tested from the port
  localparam int ENTRY_CYCLES = 32;

  logic [1:0][23:0]         base;
  logic [1:0][WIDE-1:0]     linear, linear_step;
  logic [1:0][WIDE-1:0]     square, square_step, square_step_step;
  logic [7:0]               entry;
  logic [$clog2(ENTRY_CYCLES)-1:0] pace;
  logic [4:0]               target;
  logic                     target_bank;
  logic [1:0][16:0]         gain;

  function automatic logic [16:0] sat17(input logic signed [WIDE-1:0] value);
    if (value > 42'sd65535)
      return 17'h0FFFF;
    else if (value < -42'sd65536)
      return 17'h10000;
    else
      return value[16:0];
  endfunction

  always_comb
    for (int part = 0; part < 2; part++)
      gain[part] = sat17(WIDE'(signed'(base[part]))
                         + (signed'(linear[part]) >>> 16)
                         + (signed'(square[part]) >>> 16));

  always_ff @(posedge clk)
    if (rst) begin
      busy             <= 1'b0;
      busy_stream      <= '0;
      base             <= '0;
      linear           <= '0;
      linear_step      <= '0;
      square           <= '0;
      square_step      <= '0;
      square_step_step <= '0;
      entry            <= '0;
      pace             <= '0;
      target           <= '0;
      target_bank      <= 1'b0;
      pred_we          <= 1'b0;
      pred_addr        <= '0;
      pred_wdata       <= '0;
    end else begin
      pred_we <= 1'b0;

      if (start && !busy) begin
        busy        <= 1'b1;
        busy_stream <= stream;
        target      <= {pass, stream, tap};
        target_bank <= bank;
        entry       <= '0;
        pace        <= '0;
        for (int part = 0; part < 2; part++) begin
          base[part]             <= c0[part];
          linear[part]           <= WIDE'(signed'(c1[part])) <<< 7;
          linear_step[part]      <= WIDE'(signed'(c1[part])) <<< 8;
          square[part]           <= '0;
          square_step[part]      <= WIDE'(signed'(c2[part])) <<< 1;
          square_step_step[part] <= WIDE'(signed'(c2[part])) <<< 1;
        end
      end else if (busy) begin
        pace <= pace + 1'b1;
      end

      if (busy && pace == '1) begin
        pred_we    <= 1'b1;
        pred_addr  <= {target, target_bank, entry};
        pred_wdata <= {gain[0], gain[1]};
        for (int part = 0; part < 2; part++) begin
          linear[part]      <= linear[part] + linear_step[part];
          square[part]      <= square[part] + square_step[part];
          square_step[part] <= square_step[part] + square_step_step[part];
        end
        entry <= entry + 1'b1;
        if (entry == 8'd255)
          busy <= 1'b0;
      end
    end

endmodule
