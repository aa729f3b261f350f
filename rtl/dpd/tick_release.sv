module tick_release
  import seginus_pkg::*;
#(
  parameter int DEPTH_LOG2     = 5,
  parameter int MARKER_LATENCY = 4
) (
  input  logic                dpd_clk,
  input  logic                dpd_rst,

  input  logic                marker_strobe,
  input  logic [7:0]          marker_number,
  input  logic                locked,
  input  logic                seq_mute_req,

  input  tick_t               head,
  input  logic                head_valid,
  input  logic [DEPTH_LOG2:0] level,
  output logic                pop,

  input  logic [11:0]         release_delay,
  input  logic [7:0]          hold_frames,
  input  logic                ramp_closed,

  output tick_t               out_tick,
  output logic                out_strobe,
  output logic                out_released,

  output logic                armed,
  output logic                run,
  output logic                held,
  output logic                seq_mute,
  output logic                slip_event,
  output logic                loss_event,
  output logic [7:0]          release_frame,
  output logic [DEPTH_LOG2:0] release_fill
);

  localparam int FRAME_CYCLES = 80;
  localparam int TICKS_PER_FRAME = 20;
  localparam int LOSS_CYCLES = 160;
  localparam int DEPTH = 2 ** DEPTH_LOG2;

  // The marker strobe comes MARKER_LATENCY after the resolved cycle and the
  // output strobe one cycle after the decision. Delays below 22 are raised to
  // 22, so that at least three zero ticks clear the predistorter history
  // before the release and the grid strobe before it can be held back.
  localparam int DELAY_OFFSET = MARKER_LATENCY + 2;
  localparam int DELAY_MINIMUM = 16;

  typedef enum logic [1:0] {
    HOLD,
    ARMED,
    RUNNING,
    CLOSING
  } state_t;

  state_t state;

  // sequenced reset request
  logic seq_meta;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      seq_meta <= 1'b0;
      seq_mute <= 1'b0;
    end else begin
      seq_meta <= seq_mute_req;
      seq_mute <= seq_meta;
    end

  // marker timing
  logic [6:0] frame_phase;
  logic [7:0] since_marker;
  logic [7:0] hold_count;
  logic [7:0] next_number;
  logic       on_time;
  logic       in_sequence;
  logic       lost;
  logic [7:0] hold_needed;
  logic       hold_ready;

  // hold_ready and next_number are taken a cycle early to keep the arming
  // decision short, which is safe because markers come 80 cycles apart
  assign on_time = frame_phase == 7'(FRAME_CYCLES - 1);
  assign in_sequence = marker_number == next_number;
  assign lost = !locked || since_marker >= 8'(LOSS_CYCLES);
  assign hold_needed = (hold_frames == '0) ? 8'd1 : hold_frames;
  assign held = hold_count >= hold_needed;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      frame_phase <= '0;
      since_marker <= 8'hFF;
      hold_count <= '0;
      next_number <= '0;
      hold_ready <= 1'b0;
    end else begin
      hold_ready <= hold_count + 8'd1 >= hold_needed;

      // the grid follows every marker only while not armed
      if (marker_strobe && state == HOLD)
        frame_phase <= '0;
      else if (frame_phase == 7'(FRAME_CYCLES - 1))
        frame_phase <= '0;
      else
        frame_phase <= frame_phase + 1'b1;

      if (marker_strobe)
        since_marker <= '0;
      else if (since_marker != 8'hFF)
        since_marker <= since_marker + 1'b1;

      if (marker_strobe) begin
        next_number <= marker_number + 8'd1;
        if (on_time && in_sequence && !lost)
          hold_count <= (hold_count == 8'hFF) ? hold_count : hold_count + 1'b1;
        else
          hold_count <= '0;
      end else if (lost)
        hold_count <= '0;
    end

  // tick grid
  logic [1:0]  since_strobe;
  logic [11:0] delay_count;
  logic [11:0] delay_start;
  logic [7:0]  arm_frame;
  logic [7:0]  expected_frame;
  logic [4:0]  tick_index;
  logic [STREAMS-1:0] last_bank;

  logic head_is_start;
  logic grid_due;
  logic suppress;
  logic release_now;
  logic fire;
  logic take_head;

  assign head_is_start = head_valid && head.frame_start && head.frame == arm_frame;
  assign grid_due = since_strobe == 2'd3;
  assign suppress = state == ARMED && delay_count != '0 && delay_count < 12'd4;
  assign release_now = state == ARMED && delay_count == '0;
  assign fire = release_now || (grid_due && !suppress);

  // head use per state
  always_comb begin
    take_head = 1'b0;
    pop = 1'b0;
    case (state)
      HOLD:    pop = head_valid;
      ARMED:   pop = release_now ? head_is_start : (head_valid && !head_is_start);
      default: begin
        take_head = fire && head_valid;
        pop = take_head;
      end
    endcase
    if (release_now && head_is_start)
      take_head = 1'b1;
  end

  // faults while armed or running
  logic marker_slip;
  logic frame_slip;
  logic underflow;
  logic overflow;

  assign marker_slip = marker_strobe && !on_time;
  assign frame_slip = state == RUNNING && fire && head_valid &&
                      ((tick_index == '0) ? !(head.frame_start && head.frame == expected_frame)
                                          : head.frame_start);
  assign underflow = (state == RUNNING && fire && !head_valid) || (release_now && !head_is_start);
  assign overflow = level >= (DEPTH_LOG2 + 1)'(DEPTH - 1);

  logic slip_fault;
  logic loss_fault;

  assign slip_fault = (state == ARMED || state == RUNNING) && (marker_slip || frame_slip);
  assign loss_fault = (state == ARMED || state == RUNNING) && (lost || underflow || overflow) && !slip_fault;

  tick_t zero_tick;

  always_comb begin
    zero_tick = '0;
    zero_tick.bank = last_bank;
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      state <= HOLD;
      since_strobe <= '0;
      delay_count <= '0;
      delay_start <= 12'(DELAY_MINIMUM);
      arm_frame <= '0;
      expected_frame <= '0;
      tick_index <= '0;
      last_bank <= '0;
      out_tick <= '0;
      out_strobe <= 1'b0;
      out_released <= 1'b0;
      slip_event <= 1'b0;
      loss_event <= 1'b0;
      release_frame <= '0;
      release_fill <= '0;
    end else begin
      delay_start <= (release_delay > 12'(DELAY_OFFSET + DELAY_MINIMUM)) ? release_delay - 12'(DELAY_OFFSET)
                                                                         : 12'(DELAY_MINIMUM);
      slip_event <= slip_fault;
      loss_event <= loss_fault;

      since_strobe <= fire ? 2'd0 : ((since_strobe == 2'd3) ? since_strobe : since_strobe + 1'b1);
      if (pop)
        last_bank <= head.bank;

      out_strobe <= fire;
      if (fire) begin
        out_tick <= take_head ? head : zero_tick;
        out_released <= state == RUNNING || state == CLOSING || (release_now && head_is_start);
      end

      if (fire && state == RUNNING) begin
        tick_index <= (tick_index == 5'(TICKS_PER_FRAME - 1)) ? '0 : tick_index + 1'b1;
        if (tick_index == '0)
          expected_frame <= expected_frame + 1'b1;
      end

      if (state == ARMED && delay_count != '0)
        delay_count <= delay_count - 1'b1;

      case (state)
        HOLD:
          if (marker_strobe && on_time && in_sequence && !lost && !seq_mute &&
              hold_ready) begin
            state <= ARMED;
            arm_frame <= marker_number;
            delay_count <= delay_start;
          end

        ARMED:
          if (slip_fault || loss_fault || seq_mute)
            state <= HOLD;
          else if (release_now) begin
            state <= RUNNING;
            tick_index <= 5'd1;
            expected_frame <= arm_frame + 1'b1;
            release_frame <= arm_frame;
            release_fill <= level;
          end

        RUNNING:
          if (slip_fault || loss_fault || seq_mute)
            state <= CLOSING;

        CLOSING:
          if (ramp_closed)
            state <= HOLD;
      endcase
    end

  assign armed = state == ARMED || state == RUNNING;
  assign run = state == RUNNING;

endmodule
