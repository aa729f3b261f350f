module reset_sequencer #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       write,
  input  logic [3:0] wdata,
  output logic [3:0] busy,

  input  logic [3:0] domain_in_reset,
  input  logic [3:0] clock_away,
  output logic [3:0] reset_request,
  output logic       mute_request,
  input  logic       muted
);

  // link, loop, dpd, adc; loop and dpd ramp the outputs down first
  localparam logic [3:0] RAMPED = 4'b0110;

  typedef enum logic [2:0] {IDLE, MUTE, ASSERT, HOLD, RELEASE} state_t;

  state_t                           state;
  logic [1:0]                       domain;
  logic [1:0]                       muted_sync;
  logic [$clog2(HOLD_CYCLES+1)-1:0] held;

  always_ff @(posedge clk)
    if (rst)
      muted_sync <= '0;
    else
      muted_sync <= {muted_sync[0], muted};

  always_ff @(posedge clk)
    if (rst) begin
      state         <= IDLE;
      domain        <= '0;
      busy          <= '0;
      held          <= '0;
      reset_request <= '0;
      mute_request  <= 1'b0;
    end else begin
      if (write)
        busy <= busy | wdata;

      case (state)
        // a new domain waits until the last mute has been let go, or it would
        // take the stale muted level as its own
        IDLE:
          for (int d = 3; d >= 0; d--)
            if (busy[d] && !muted_sync[1]) begin
              domain       <= 2'(d);
              mute_request <= RAMPED[d];
              state        <= RAMPED[d] ? MUTE : ASSERT;
            end
        MUTE:
          if (muted_sync[1])
            state <= ASSERT;
        ASSERT: begin
          reset_request[domain] <= 1'b1;
          held <= '0;
          // the request stays until the host domain has seen the reset, so
          // the bridges always see it too
          if (domain_in_reset[domain])
            state <= HOLD;
        end
        HOLD: begin
          held <= held + 1'b1;
          if (held == HOLD_CYCLES[$bits(held)-1:0]) begin
            reset_request[domain] <= 1'b0;
            state <= RELEASE;
          end
        end
        // a domain whose clock is away stays in reset until the clock
        // returns, so its request is done once the reset has been held
        default:
          if (!domain_in_reset[domain] || clock_away[domain]) begin
            busy[domain] <= 1'b0;
            mute_request <= 1'b0;
            state        <= IDLE;
          end
      endcase
    end

endmodule
