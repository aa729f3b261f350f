module link_train #(
  parameter int POSITIONS = 12,
  parameter int TRAIN_FRAMES = 16,
  parameter int SETTLE_FRAMES = 12,
  parameter int LOCK_FRAMES = 64,
  parameter int FRAME_CYCLES = 80
) (
  input  logic       clk,
  input  logic       rst,

  // receiver
  input  logic       running,
  input  logic       slot_end,
  input  logic       slot_good,
  input  logic       frame_lock,
  output logic       trained,
  input  logic       clear_failures,

  // left pll phase port
  output logic       phase_step,
  output logic       phase_select,

  // results
  output logic [3:0]           position,
  output logic [3:0]           passing,
  output logic [POSITIONS-1:0] pass_map,
  output logic [15:0]          failures
);

  // One move delays CLKOS and then CLKOS2 by one eighth of a VCO cycle, so
  // the divider release keeps its place against the edge clock. The offset
  // counts moves modulo one link_clk cycle (48 eighths), and the phase only
  // ever moves later, so no link_clk cycle is shortened.
  localparam int WRAP = 48;
  localparam int COUNT_LIMIT = (TRAIN_FRAMES + SETTLE_FRAMES > LOCK_FRAMES ?
                                TRAIN_FRAMES + SETTLE_FRAMES : LOCK_FRAMES) * FRAME_CYCLES;
  localparam int COUNT_BITS = $clog2(COUNT_LIMIT + 1);
  localparam int RUN_BITS = $clog2(TRAIN_FRAMES + 1);

  // phase stepper
  // The stepper and the offset stay outside the link reset, because the pll
  // keeps its phase through a loss of lock and a move under way must finish
  // for the offset to stay true. Each pulse has the select set two cycles
  // ahead and is high for one cycle, above the 5 ns of both setup and width.
  logic       move;
  logic       moving;
  logic [2:0] move_cycle;
  logic [5:0] offset;

  initial begin
    move = 1'b0;
    moving = 1'b0;
    move_cycle = '0;
    offset = '0;
    phase_step = 1'b0;
    phase_select = 1'b0;
  end

  always_ff @(posedge clk)
    if (!moving) begin
      moving <= move;
      move_cycle <= '0;
      phase_select <= 1'b0;
    end else begin
      move_cycle <= move_cycle + 3'd1;
      phase_step <= move_cycle[1:0] == 2'd1;
      if (move_cycle == 3'd3)
        phase_select <= 1'b1;
      if (move_cycle == 3'd7) begin
        moving <= 1'b0;
        offset <= offset == 6'(WRAP - 1) ? '0 : offset + 6'd1;
      end
    end

  // training
  typedef enum logic [2:0] {RETURN, WAIT, MEASURE, PICK, APPROACH, LOCKING, LOCKED} state_t;

  state_t               state;
  logic [3:0]           current;
  logic [COUNT_BITS-1:0] count;
  logic [RUN_BITS-1:0]  run;
  logic [4:0]           scan;
  logic [3:0]           scan_length;
  logic [3:0]           scan_start;
  logic [3:0]           best_length;
  logic [3:0]           best_start;
  logic [3:0]           target;
  logic                 scan_pass;
  logic                 idle;
  // the map of the training under way; pass_map keeps the last finished one
  logic [POSITIONS-1:0] work_map;

  assign idle = !moving && !move;
  assign scan_pass = work_map[scan >= 5'(POSITIONS) ? 4'(scan - 5'(POSITIONS)) : 4'(scan)];
  // middle of the run, the lower of two
  logic [4:0] middle;

  assign middle = 5'(best_start) + 5'((best_length - 4'd1) >> 1);
  assign target = middle >= 5'(POSITIONS) ? 4'(middle - 5'(POSITIONS)) : 4'(middle);

  always_ff @(posedge clk)
    if (rst) begin
      state <= RETURN;
      move <= 1'b0;
      trained <= 1'b0;
      current <= '0;
      count <= '0;
      run <= '0;
      scan <= '0;
      scan_length <= '0;
      scan_start <= '0;
      best_length <= '0;
      best_start <= '0;
      work_map <= '0;
      pass_map <= '0;
      position <= '0;
      passing <= '0;
      failures <= '0;
    end else begin
      move <= 1'b0;
      if (clear_failures)
        failures <= '0;

      case (state)
        // back to LINK_SAMPLE_PHASE
        RETURN: begin
          trained <= 1'b0;
          if (idle) begin
            if (offset != '0)
              move <= 1'b1;
            else begin
              state <= WAIT;
              current <= '0;
              work_map <= '0;
            end
          end
          count <= '0;
          run <= '0;
        end

        // one frame and the deskew depth go by before the slots count, so
        // that no slot counted holds bits of the position before
        WAIT:
          if (idle) begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(FRAME_CYCLES + 32)) begin
              state <= MEASURE;
              count <= '0;
              run <= '0;
            end
          end

        MEASURE: begin
          count <= count + 1'b1;
          if (!running || (slot_end && !slot_good))
            run <= '0;
          else if (slot_end)
            run <= run + 1'b1;

          if (32'(run) >= TRAIN_FRAMES || 32'(count) >= (TRAIN_FRAMES + SETTLE_FRAMES) * FRAME_CYCLES) begin
            work_map[current] <= 32'(run) >= TRAIN_FRAMES;
            count <= '0;
            if (current == 4'(POSITIONS - 1)) begin
              state <= PICK;
              scan <= '0;
              scan_length <= '0;
              best_length <= '0;
              best_start <= '0;
            end else begin
              state <= WAIT;
              current <= current + 4'd1;
              move <= 1'b1;
            end
          end
        end

        // longest cyclic run of passing positions, over the map twice
        PICK:
          if (scan == 5'(2 * POSITIONS)) begin
            if (best_length < 4'd3) begin
              state <= RETURN;
              if (failures != '1 && !clear_failures)
                failures <= failures + 16'd1;
            end else begin
              state <= APPROACH;
              current <= target;
            end
            position <= target;
            passing <= best_length;
            pass_map <= work_map;
          end else begin
            scan <= scan + 5'd1;
            if (!scan_pass)
              scan_length <= '0;
            else if (32'(scan_length) < POSITIONS) begin
              scan_length <= scan_length + 4'd1;
              if (scan_length == '0)
                scan_start <= scan >= 5'(POSITIONS) ? 4'(scan - 5'(POSITIONS)) : 4'(scan);
              if (scan_length + 4'd1 > best_length) begin
                best_length <= scan_length + 4'd1;
                best_start <= scan_length == '0 ?
                              (scan >= 5'(POSITIONS) ? 4'(scan - 5'(POSITIONS)) : 4'(scan)) : scan_start;
              end
            end
          end

        APPROACH:
          if (idle) begin
            if (offset != 6'(current))
              move <= 1'b1;
            else begin
              state <= LOCKING;
              trained <= 1'b1;
              count <= '0;
            end
          end

        // a link that does not lock within LOCK_FRAMES trains again
        LOCKING: begin
          count <= count + 1'b1;
          if (frame_lock)
            state <= LOCKED;
          else if (32'(count) >= LOCK_FRAMES * FRAME_CYCLES)
            state <= RETURN;
        end

        default:
          if (!frame_lock)
            state <= RETURN;
      endcase
    end

endmodule
