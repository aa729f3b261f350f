module link_lane #(
  parameter int LOCK_SYNCS = 3,
  parameter int LOSS_SYNCS = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] bits,
  output logic [3:0] nibble,
  output logic       frame_start,
  output logic       aligned
);

  localparam logic [15:0] SYNC_WORD = 16'hF628;
  localparam int FRAME_NIBBLES = 80;

  // bit history, newest bit in bit 0
  logic [18:0] history, history_next;

  assign history_next = {history[14:0], bits[0], bits[1], bits[2], bits[3]};

  always_ff @(posedge clk)
    history <= history_next;

  // sync word at each of the four bit offsets, compared on the history of
  // the next cycle and registered, so that the match leaves a flip-flop
  logic [3:0] match;

  always_ff @(posedge clk)
    for (int offset = 0; offset < 4; offset++)
      match[offset] <= history_next[offset +: 16] == SYNC_WORD;

  typedef enum logic [1:0] {HUNT, CONFIRM, LOCKED} state_t;

  state_t     state;
  logic [1:0] offset;
  logic [6:0] position;
  logic [1:0] good_count;
  logic [1:0] miss_count;
  logic       expected;
  logic       found;

  assign expected = position == 7'(FRAME_NIBBLES - 1);
  assign found = match[offset];

  always_ff @(posedge clk)
    if (rst) begin
      state <= HUNT;
      offset <= '0;
      position <= '0;
      good_count <= '0;
      miss_count <= '0;
    end else begin
      position <= expected ? '0 : position + 7'd1;

      case (state)
        HUNT:
          if (match != '0) begin
            state <= CONFIRM;
            offset <= match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
            position <= '0;
            good_count <= 2'd1;
          end

        CONFIRM:
          if (expected) begin
            if (!found)
              state <= HUNT;
            else if (32'(good_count) + 1 >= LOCK_SYNCS) begin
              state <= LOCKED;
              miss_count <= '0;
            end else
              good_count <= good_count + 2'd1;
          end

        default:
          if (expected) begin
            if (found)
              miss_count <= '0;
            else if (32'(miss_count) + 1 >= LOSS_SYNCS)
              state <= HUNT;
            else
              miss_count <= miss_count + 2'd1;
          end
      endcase
    end

  // the output nibble trails the sync detection by three cycles, so the
  // nibble leaving in the cycle of a match is the first one of the frame
  always_ff @(posedge clk)
    nibble <= history[5'(offset) + 5'd12 +: 4];

  always_ff @(posedge clk)
    if (rst) begin
      frame_start <= 1'b0;
      aligned <= 1'b0;
    end else begin
      frame_start <= state == LOCKED && expected;
      aligned <= state == LOCKED;
    end

endmodule
