module link_reader
  import seginus_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  commit_gray,

  output logic [8:0]  buffer_address,
  input  logic [31:0] buffer_data,

  output tick_t       stream_word,
  output logic        strobe,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,  // the reader registers are read-only or cleared by any write
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata
);

  localparam int CYCLES = 12;
  localparam int ROWS = 5;
  localparam logic [2:0] INFO_ROW = 3'd5;

  // a frame is opened at least half a frame after its commit is seen, and a
  // frame boundary with no commit seen for 1.2 frames is a loss
  localparam int MARGIN = 30;
  localparam int WATCHDOG = 72;
  localparam int MOST_WAITING = 2;

  // commit pointer crossing
  logic [3:0] commit_meta;
  logic [3:0] commit_sync;
  logic [3:0] commit_count;
  logic [3:0] commit_previous;
  logic [6:0] since_commit;

  initial begin
    commit_meta = '0;
    commit_sync = '0;
  end

  always_ff @(posedge clk) begin
    commit_meta <= commit_gray;
    commit_sync <= commit_meta;
  end

  assign commit_count = commit_sync ^ (commit_sync >> 1) ^ (commit_sync >> 2) ^ (commit_sync >> 3);

  always_ff @(posedge clk) begin
    commit_previous <= commit_count;
    if (rst)
      since_commit <= 7'(WATCHDOG);
    else if (commit_count != commit_previous)
      since_commit <= '0;
    else if (since_commit != '1)
      since_commit <= since_commit + 7'd1;
  end

  // stream-time cadence
  logic [3:0] phase;

  always_ff @(posedge clk)
    if (rst)
      phase <= '0;
    else
      phase <= phase == 4'(CYCLES - 1) ? '0 : phase + 4'd1;

  // current and next stream-time
  typedef struct packed {
    logic [2:0] slot;
    logic [2:0] row;
    logic       start;
    logic       play;
    logic [7:0] frame;
  } row_t;

  localparam row_t FIRST_ROW = {3'd0, 3'd0, 1'b1, 1'b0, 8'd0};

  row_t       current;
  row_t       upcoming;
  row_t       decided;
  logic       open;
  logic       stay_open;
  logic       read_info;
  logic       decide_info;
  logic [3:0] read_count;
  logic [3:0] waiting;
  logic       recent;

  assign waiting = commit_count - read_count;
  assign recent = since_commit >= 7'(MARGIN) && since_commit < 7'(WATCHDOG);

  always_comb begin
    decided = current;
    decided.row = current.row + 3'd1;
    decided.start = 1'b0;
    decide_info = 1'b0;
    stay_open = open;

    if (open) begin
      if (current.row == 3'(ROWS - 1)) begin
        decided.row = '0;
        decided.start = 1'b1;
        if (since_commit >= 7'(WATCHDOG) || waiting == '0 || waiting > 4'(MOST_WAITING)) begin
          stay_open = 1'b0;
          decided.play = 1'b0;
          decided.frame = current.frame + 8'd1;
        end else begin
          decided.slot = read_count[2:0];
          decide_info = 1'b1;
        end
      end
    end else if (waiting != '0 && recent) begin
      stay_open = 1'b1;
      decided.row = '0;
      decided.start = 1'b1;
      decided.slot = 3'(commit_count - 4'd1);
      decide_info = 1'b1;
    end else if (current.row == 3'(ROWS - 1)) begin
      decided.row = '0;
      decided.start = 1'b1;
      decided.play = 1'b0;
      decided.frame = current.frame + 8'd1;
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      open <= 1'b0;
      read_info <= 1'b0;
      read_count <= commit_count;
      current <= FIRST_ROW;
      upcoming <= FIRST_ROW;
    end else begin
      if (phase == 4'd8) begin
        upcoming <= decided;
        read_info <= decide_info;
        open <= stay_open;
        if (decide_info)
          read_count <= open ? read_count + 4'd1 : commit_count;
      end
      if (phase == 4'd10 && read_info) begin
        upcoming.play <= buffer_data[16];
        upcoming.frame <= buffer_data[7:0];
      end
      if (phase == 4'(CYCLES - 1))
        current <= upcoming;
    end

  // buffer reads, eight samples of the current row then the next frame's
  // header when one is opened
  always_ff @(posedge clk)
    if (rst)
      buffer_address <= '0;
    else if (phase == 4'd8)
      buffer_address <= {decided.slot, INFO_ROW, 3'd0};
    else
      buffer_address <= {current.slot, current.row, phase[2:0]};

  logic [STREAMS-1:0][31:0] sample;

  always_ff @(posedge clk)
    if (rst)
      sample <= '0;
    else if (phase >= 4'd2 && phase <= 4'd9)
      sample <= {buffer_data, sample[STREAMS-1:1]};

  // output
  logic [STREAMS-1:0][15:0] sample_i;
  logic [STREAMS-1:0][15:0] sample_q;
  tick_t                    word;

  for (genvar s = 0; s < STREAMS; s++) begin : split
    assign sample_i[s] = sample[s][31:16];
    assign sample_q[s] = sample[s][15:0];
  end

  always_comb begin
    word.frame = current.frame;
    word.frame_start = current.start;
    word.gap = !current.play;
    word.bank = '0;
    word.i = current.play ? sample_i : '0;
    word.q = current.play ? sample_q : '0;
  end

  always_ff @(posedge clk)
    if (rst) begin
      stream_word <= '0;
      strobe <= 1'b0;
    end else begin
      strobe <= phase == 4'(CYCLES - 1);
      if (phase == 4'(CYCLES - 1))
        stream_word <= word;
    end

  // registers
  logic [31:0] gap_frames;
  logic        owned;

  assign owned = cfg_addr[15:1] == '0;

  always_ff @(posedge clk)
    if (rst)
      gap_frames <= '0;
    else if (cfg_valid && cfg_write && cfg_addr == 16'h0001)
      gap_frames <= '0;
    else if (phase == 4'(CYCLES - 1) && upcoming.start && !upcoming.play && gap_frames != '1)
      gap_frames <= gap_frames + 32'd1;

  always_ff @(posedge clk)
    if (rst) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ready <= cfg_valid && owned;
      cfg_rdata <= '0;
      if (cfg_valid && owned && !cfg_write)
        cfg_rdata <= cfg_addr[0] ? gap_frames : {31'd0, open};
    end

endmodule
