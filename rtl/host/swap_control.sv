module swap_control #(
  parameter int STREAMS = 8,
  parameter int POLL_GAP = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               power_on,
  input  logic               variant,

  input  logic               loop_in_reset,
  input  logic               dpd_in_reset,

  input  logic               swap_write,
  input  logic [STREAMS-1:0] swap_set,
  output logic               swap_accept,
  input  logic               expander_busy,
  input  logic [2:0]         expander_stream,

  output logic [STREAMS-1:0] live,
  output logic [STREAMS-1:0] pending,
  output logic [STREAMS-1:0] pair_pending,
  output logic               loop_ack,
  output logic               dpd_ack,
  output logic               acknowledged,
  output logic [7:0]         swap_frame,
  output logic               swap_frame_valid,

  output logic               loop_request,
  output logic               loop_write,
  output logic [31:0]        loop_wdata,
  input  logic               loop_grant,
  input  logic               loop_done,
  input  logic               loop_error,
  input  logic [31:0]        loop_rdata,

  output logic               dpd_request,
  input  logic               dpd_grant,
  input  logic               dpd_done,
  input  logic               dpd_error,
  input  logic [31:0]        dpd_rdata
);

  // variant B swaps whole antennas
  logic [STREAMS-1:0] set, even, odd;

  for (genvar s = 0; s < STREAMS; s += 2) begin : g_pair
    assign even[s]     = 1'b1;
    assign even[s + 1] = 1'b0;
  end
  assign odd = ~even;

  always_comb begin
    set = swap_set;
    if (variant)
      set = swap_set | ((swap_set & even) << 1) | ((swap_set & odd) >> 1);
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_pending
    assign pair_pending[s] = pending[s] || (variant && pending[s ^ 1]);
  end

  assign acknowledged = loop_ack && dpd_ack;
  assign swap_accept  = swap_write && acknowledged && pending == '0
                        && !(expander_busy && set[expander_stream]);

  // live banks and pending marks, power-on only
  logic [STREAMS-1:0] released;

  always_comb
    for (int s = 0; s < STREAMS; s++)
      released[s] = dpd_rdata[8 + s] && dpd_rdata[s] == live[s];

  typedef enum logic [2:0] {
    IDLE, LOAD, LOAD_WAIT, CHECK, CHECK_WAIT, POLL, POLL_WAIT
  } state_t;

  state_t state;

  always_ff @(posedge clk)
    if (power_on) begin
      live    <= '0;
      pending <= '0;
    end else begin
      if (swap_accept) begin
        live    <= live ^ set;
        pending <= pending | set;
      end
      if (state == POLL_WAIT && dpd_done && !dpd_error)
        pending <= pending & ~released;
    end

  // load, check and release polling over the bridges
  logic                          need_load;
  logic                          swap_load;
  logic                          recheck;
  logic [$clog2(POLL_GAP+1)-1:0] gap;

  assign loop_request = state == LOAD || state == CHECK;
  assign loop_write   = state == LOAD;
  assign loop_wdata   = 32'(live);
  assign dpd_request  = state == POLL;

  always_ff @(posedge clk)
    if (rst) begin
      state            <= IDLE;
      loop_ack         <= 1'b0;
      dpd_ack          <= 1'b0;
      need_load        <= 1'b1;
      swap_load        <= 1'b0;
      recheck          <= 1'b0;
      gap              <= '0;
      swap_frame       <= '0;
      swap_frame_valid <= 1'b0;
    end else begin
      if (gap != '0)
        gap <= gap - 1'b1;

      if (swap_accept && set != '0) begin
        need_load        <= 1'b1;
        swap_load        <= 1'b1;
        swap_frame_valid <= 1'b0;
      end

      case (state)
        IDLE:
          if (gap == '0) begin
            if (recheck && !loop_in_reset)
              state <= CHECK;
            else if (need_load && !loop_in_reset)
              state <= LOAD;
            else if ((pending != '0 || !dpd_ack) && !dpd_in_reset)
              state <= POLL;
          end
        LOAD:
          if (loop_grant) begin
            need_load <= 1'b0;
            state     <= LOAD_WAIT;
          end
        LOAD_WAIT:
          if (loop_done) begin
            if (loop_error) begin
              need_load <= 1'b1;
              gap       <= POLL_GAP[$bits(gap)-1:0];
              state     <= IDLE;
            end else begin
              state <= CHECK;
            end
          end
        CHECK:
          if (loop_grant) begin
            recheck <= 1'b0;
            state   <= CHECK_WAIT;
          end
        CHECK_WAIT:
          if (loop_done) begin
            state <= IDLE;
            if (loop_error) begin
              need_load <= 1'b1;
              gap       <= POLL_GAP[$bits(gap)-1:0];
            end else if (loop_rdata[8]) begin
              recheck <= 1'b1;
              gap     <= POLL_GAP[$bits(gap)-1:0];
            end else if (loop_rdata[STREAMS-1:0] == live) begin
              loop_ack <= 1'b1;
              if (swap_load) begin
                swap_load        <= 1'b0;
                swap_frame       <= loop_rdata[23:16];
                swap_frame_valid <= 1'b1;
              end
            end else begin
              need_load <= 1'b1;
            end
          end
        POLL:
          if (dpd_grant)
            state <= POLL_WAIT;
        default:
          if (dpd_done) begin
            if (!dpd_error)
              dpd_ack <= 1'b1;
            gap   <= POLL_GAP[$bits(gap)-1:0];
            state <= IDLE;
          end
      endcase

      // a far reset drops its acknowledgement; the loop then needs the live
      // banks again before anything else
      if (loop_in_reset) begin
        loop_ack  <= 1'b0;
        need_load <= 1'b1;
        recheck   <= 1'b0;
      end
      if (dpd_in_reset)
        dpd_ack <= 1'b0;
    end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{loop_rdata[31:24], loop_rdata[15:9], dpd_rdata[31:16]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
