module link_rx #(
  parameter int LANES = 5,
  parameter int DESKEW_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANES-1:0][3:0] lane_bits,

  // elastic buffer write side
  output logic                  buffer_write,
  output logic [8:0]            buffer_address,
  output logic [31:0]           buffer_data,
  output logic [3:0]            commit_gray,

  output logic                  marker_toggle,
  output logic [7:0]            marker_frame,
  output logic                  link_locked,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           cfg_wdata,  // every link register is read-only or cleared by any write
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  cfg_ready,
  output logic [31:0]           cfg_rdata
);

  localparam int FRAME_NIBBLES = 80;
  localparam logic [2:0] INFO_ROW = 3'd5;
  localparam logic [15:0] SYNC_WORD = 16'hF628;

  function automatic logic [15:0] crc_nibble(input logic [15:0] crc, input logic [3:0] data);
    logic [15:0] next;
    next = crc;
    for (int k = 3; k >= 0; k--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[k]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  // lane alignment
  logic [LANES-1:0][3:0] nibble;
  logic [LANES-1:0]      frame_start;
  logic [LANES-1:0]      aligned;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    link_lane aligner (
      .clk,
      .rst,
      .bits(lane_bits[lane]),
      .nibble(nibble[lane]),
      .frame_start(frame_start[lane]),
      .aligned(aligned[lane])
    );
  end

  // deskew
  logic [LANES-1:0][3:0] skewed;
  logic                  start;
  logic                  running;
  logic                  mismatch;

  link_deskew #(.LANES(LANES), .DEPTH(DESKEW_DEPTH)) deskew (
    .clk,
    .rst,
    .restart(mismatch),
    .nibble,
    .frame_start,
    .aligned,
    .out_nibble(skewed),
    .out_start(start),
    .running
  );

  // frame position, one stage behind the deskew
  logic [LANES-1:0][3:0] current;
  logic [6:0]            here;
  logic                  valid;
  logic                  whole;

  always_ff @(posedge clk)
    current <= skewed;

  always_ff @(posedge clk)
    if (rst || !running) begin
      here <= '0;
      valid <= 1'b0;
      whole <= 1'b0;
    end else begin
      valid <= 1'b1;
      if (start) begin
        here <= '0;
        whole <= 1'b1;
      end else
        here <= here == 7'(FRAME_NIBBLES - 1) ? '0 : here + 7'd1;
    end

  // fields and crc per lane
  logic [LANES-1:0][31:0] shift;
  logic [LANES-1:0][15:0] number;
  logic [LANES-1:0][15:0] crc;
  logic [LANES-1:0]       crc_pass;
  logic [LANES-1:0]       sync_pass;

  for (genvar lane = 0; lane < LANES; lane++) begin : fields
    logic [31:0] word;
    assign word = {shift[lane][27:0], current[lane]};
    assign crc_pass[lane] = crc[lane] == word[15:0];
    assign sync_pass[lane] = word[15:0] == SYNC_WORD;

    always_ff @(posedge clk) begin
      shift[lane] <= word;
      if (here == 7'd7)
        number[lane] <= word[15:0];
      if (here == 7'd3)
        crc[lane] <= 16'hFFFF;
      else if (here <= 7'd75)
        crc[lane] <= crc_nibble(crc[lane], current[lane]);
    end
  end

  // The aligners keep their frame position through a missed sync word, so an
  // idle slot still reaches this point. Such a slot is never committed and
  // gives no marker, because its number and data are not a frame.
  logic synced;

  always_ff @(posedge clk)
    if (rst || !running)
      synced <= 1'b0;
    else if (here == 7'd3)
      synced <= &sync_pass;

  // sample hold and buffer writes, five lanes per sample index
  logic [LANES-1:0][31:0] hold;
  logic [2:0]             hold_sample;
  logic [2:0]             hold_slot;
  logic [2:0]             write_lane;
  logic                   writing;
  logic                   sample_done;
  logic [3:0]             commit_count;

  assign sample_done = valid && here >= 7'd19 && here[2:0] == 3'd3;

  for (genvar lane = 0; lane < LANES; lane++) begin : holds
    always_ff @(posedge clk)
      if (rst)
        hold[lane] <= '0;
      else if (sample_done)
        hold[lane] <= {shift[lane][27:0], current[lane]};
  end

  always_ff @(posedge clk)
    if (rst) begin
      writing <= 1'b0;
      write_lane <= '0;
      hold_sample <= '0;
      hold_slot <= '0;
    end else if (sample_done) begin
      writing <= 1'b1;
      write_lane <= '0;
      hold_sample <= 3'((here - 7'd19) >> 3);
      hold_slot <= commit_count[2:0];
    end else if (writing) begin
      writing <= write_lane != 3'(LANES - 1);
      write_lane <= write_lane == 3'(LANES - 1) ? '0 : write_lane + 3'd1;
    end

  // frame end and commit
  logic        ended;
  logic        ended_good;
  logic        ended_equal;
  logic        ended_synced;
  logic [15:0] ended_number;
  logic        commit;
  logic        commit_good;
  logic        skipped;
  logic        equal;

  always_comb begin
    equal = 1'b1;
    for (int lane = 1; lane < LANES; lane++)
      equal &= number[lane] == number[0];
  end

  always_ff @(posedge clk)
    if (rst) begin
      ended <= 1'b0;
      commit <= 1'b0;
      mismatch <= 1'b0;
      skipped <= 1'b0;
    end else begin
      ended <= valid && whole && here == 7'(FRAME_NIBBLES - 1);
      commit <= ended && ended_synced && ended_equal;
      mismatch <= ended && ended_synced && !ended_equal;
      skipped <= ended && !ended_synced;
    end

  always_ff @(posedge clk) begin
    if (here == 7'(FRAME_NIBBLES - 1)) begin
      ended_good <= &crc_pass;
      ended_equal <= equal;
      ended_synced <= synced;
      ended_number <= number[0];
    end
    commit_good <= ended_good;
  end

  // the commit pointer and the slot memory stay outside the link reset, so a
  // loss only stops commits and the gray count seen by the reader never jumps
  initial commit_count = '0;
  initial {valid, commit} = '0;

  always_ff @(posedge clk)
    if (commit)
      commit_count <= commit_count + 4'd1;

  logic [3:0] gray;

  initial gray = '0;

  always_ff @(posedge clk)
    gray <= commit_count ^ (commit_count >> 1);

  assign commit_gray = gray;

  always_comb begin
    buffer_write = writing || commit;
    if (commit) begin
      buffer_address = {commit_count[2:0], INFO_ROW, 3'd0};
      buffer_data = {15'd0, commit_good, ended_number};
    end else begin
      buffer_address = {hold_slot, write_lane, hold_sample};
      buffer_data = hold[write_lane];
    end
  end

  // A skipped slot drops the frame lock, so the dpd side sees the missing
  // commit as a loss at once.
  logic frame_lock;

  always_ff @(posedge clk)
    if (rst || !running || mismatch || skipped)
      frame_lock <= 1'b0;
    else if (commit)
      frame_lock <= 1'b1;

  // link_rst is asserted asynchronously, so the level drops even when the
  // link clock has stopped
  assign link_locked = frame_lock && !rst;

  // the marker is kept out of reset because a reset would toggle it
  logic [7:0] marker_number;
  logic       marker_state;

  initial begin
    marker_number = '0;
    marker_state = 1'b0;
  end

  always_ff @(posedge clk)
    if (valid && synced && here == 7'd8) begin
      marker_state <= !marker_state;
      marker_number <= number[0][7:0];
    end

  assign marker_toggle = marker_state;
  assign marker_frame = marker_number;

  // registers
  logic [31:0] bad_frames;
  logic [31:0] frames;
  logic [15:0] last_number;
  logic        owned;

  assign owned = cfg_addr[15:2] == '0;

  always_ff @(posedge clk)
    if (rst) begin
      bad_frames <= '0;
      frames <= '0;
      last_number <= '0;
    end else begin
      if (commit) begin
        frames <= frames + 32'd1;
        last_number <= ended_number;
      end
      if (cfg_valid && cfg_write && cfg_addr == 16'h0001)
        bad_frames <= '0;
      else if (commit && !commit_good && bad_frames != '1)
        bad_frames <= bad_frames + 32'd1;
    end

  // The read word is selected in every cycle and masked by a registered read
  // flag at the port, because the address decode driving the reset of all 32
  // read data bits missed the clock at full size. The answer still leaves one
  // cycle after the request.
  logic        read_hit;
  logic [31:0] read_word;

  always_ff @(posedge clk)
    if (rst) begin
      cfg_ready <= 1'b0;
      read_hit <= 1'b0;
    end else begin
      cfg_ready <= cfg_valid && owned;
      read_hit <= cfg_valid && owned && !cfg_write;
    end

  always_ff @(posedge clk)
    case (cfg_addr[1:0])
      2'd0: read_word <= {19'd0, aligned, 7'd0, frame_lock};
      2'd1: read_word <= bad_frames;
      2'd2: read_word <= frames;
      default: read_word <= {16'd0, last_number};
    endcase

  assign cfg_rdata = read_hit ? read_word : '0;

endmodule
