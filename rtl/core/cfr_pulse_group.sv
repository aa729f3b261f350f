module cfr_pulse_group
  import seginus_pkg::*;
#(
  parameter int FIRST = 0
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     in_tick,
  input  logic                                     enable,

  input  logic                                     pulse_we,
  input  logic [3:0]                               pulse_addr,
  input  logic [11:0]                              pulse_wdata,
  input  logic [11:0]                              pulse_centre,

  input  logic [STREAMS-1:0][CONTEXTS-1:0]         tap_live,
  input  logic [STREAMS-1:0][CONTEXTS-1:0][4:0]    tap_fold,
  input  logic [STREAMS-1:0][CONTEXTS-1:0][11:0]   amp_i,
  input  logic [STREAMS-1:0][CONTEXTS-1:0][11:0]   amp_q,

  input  logic [STREAMS-1:0][31:0]                 x,
  output logic [STREAMS-1:0][31:0]                 y_new
);

  localparam int COUNT = STREAMS - FIRST < 3 ? STREAMS - FIRST : 3;

  function automatic int pick(input logic [1:0] slot);
    int s;
    s = FIRST + int'(slot);
    return s < STREAMS ? s : STREAMS - 1;
  endfunction

  // own slot counter, which synthesis keeps apart from those of the other
  // lanes because it counts on its own feedback
  logic [1:0] phase;
  always_ff @(posedge clk)
    if (rst || in_tick || phase == 2'd2)
      phase <= '0;
    else
      phase <= phase + 2'd1;

  // one counter per context for the operand selects, which would otherwise
  // share the fan-out of the sample select
  logic [CONTEXTS-1:0][1:0] operand_phase;
  for (genvar j = 0; j < CONTEXTS; j++) begin : g_operand_phase
    always_ff @(posedge clk)
      if (rst || in_tick || operand_phase[j] == 2'd2)
        operand_phase[j] <= '0;
      else
        operand_phase[j] <= operand_phase[j] + 2'd1;
  end

  logic [1:0] tag [8];
  always_ff @(posedge clk)
    if (rst)
      for (int k = 0; k < 8; k++)
        tag[k] <= '0;
    else begin
      tag[0] <= phase;
      for (int k = 1; k < 8; k++)
        tag[k] <= tag[k-1];
    end

  // context j drives multipliers 2j (I) and 2j + 1 (Q)
  logic [CONTEXTS-1:0][3:0]               read_index;
  logic [CONTEXTS-1:0]                    centre, live;
  logic [2*CONTEXTS-1:0][11:0]            c1, c2;
  logic [CONTEXTS-1:0][11:0]              h2;
  logic [31:0]                            x1, x2, x3, x4, x5, x6;

  for (genvar j = 0; j < CONTEXTS; j++) begin : g_reader
    logic [11:0] pulse_half [16];
    always_ff @(posedge clk)
      if (pulse_we)
        pulse_half[pulse_addr] <= pulse_wdata;

    always_ff @(posedge clk)
      if (rst)
        h2[j] <= '0;
      else
        h2[j] <= centre[j] ? pulse_centre : pulse_half[read_index[j]];
  end

  // the amplitude is taken whole and zeroed one stage later from a local
  // flag, so that the tap decode does not drive the reset of the operands
  always_ff @(posedge clk)
    if (rst) begin
      read_index <= '0;
      centre <= '0;
      live <= '0;
      {c1, c2} <= '0;
      {x1, x2, x3, x4, x5, x6} <= '0;
    end else begin
      for (int j = 0; j < CONTEXTS; j++) begin
        int s;
        s = pick(operand_phase[j]);
        live[j] <= enable && tap_live[s][j];
        read_index[j] <= tap_fold[s][j][3:0];
        centre[j] <= tap_fold[s][j][4];
        c1[2*j] <= amp_i[s][j];
        c1[2*j+1] <= amp_q[s][j];
        c2[2*j] <= live[j] ? c1[2*j] : '0;
        c2[2*j+1] <= live[j] ? c1[2*j+1] : '0;
      end
      x1 <= x[pick(phase)];
      x2 <= x1;
      x3 <= x2;
      x4 <= x3;
      x5 <= x4;
      x6 <= x5;
    end

  logic [2*CONTEXTS-1:0][23:0] product;
  for (genvar m = 0; m < 2 * CONTEXTS; m++) begin : g_mult
    cfr_pulse_mult mult (
      .clk    (clk),
      .rst    (rst),
      .c      (c2[m]),
      .h      (h2[m / 2]),
      .product(product[m])
    );
  end

  logic signed [24:0] acc_i, acc_q;
  logic signed [18:0] round_i, round_q;
  logic signed [19:0] diff_i, diff_q;
  logic [31:0]        y;

  function automatic logic [15:0] sat16(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    else if (value < -20'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      {acc_i, acc_q} <= '0;
      {round_i, round_q} <= '0;
      {diff_i, diff_q} <= '0;
      y <= '0;
      y_new <= '0;
    end else begin
      acc_i <= 25'(signed'(product[0])) + 25'(signed'(product[2]));
      acc_q <= 25'(signed'(product[1])) + 25'(signed'(product[3]));
      round_i <= 19'((acc_i + 25'sd32) >>> 6);
      round_q <= 19'((acc_q + 25'sd32) >>> 6);
      diff_i <= 20'(signed'(x6[31:16])) - 20'(round_i);
      diff_q <= 20'(signed'(x6[15:0])) - 20'(round_q);
      y <= {sat16(diff_i), sat16(diff_q)};
      for (int slot = 0; slot < COUNT; slot++)
        if (tag[7] == 2'(slot))
          y_new[FIRST + slot] <= y;
    end

endmodule
