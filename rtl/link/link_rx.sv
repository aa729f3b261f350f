module link_rx #(
  parameter int LANES = 5,
  parameter int DESKEW_DEPTH = 16,
  parameter int LOSS_SLOTS = 3,
  parameter int TRAIN_FRAMES = 16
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

  // left pll phase port
  output logic                  phase_step,
  output logic                  phase_select,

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
  localparam int MISS_BITS = $clog2(LOSS_SLOTS + 1);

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

  // A lane aligner sees a sync word about one slot before the deskewed slot
  // ends, so it gives up a lane one miss after the loss count. A silent lane
  // then stops the deskew inside the slot that loses the lock anyway.
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    link_lane #(.LOSS_SYNCS(LOSS_SLOTS + 1)) aligner (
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
  logic                  lock_lost;

  link_deskew #(.LANES(LANES), .DEPTH(DESKEW_DEPTH)) deskew (
    .clk,
    .rst,
    .restart(lock_lost),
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
      if (here == 7'd3)
        crc[lane] <= 16'hFFFF;
      else if (here <= 7'd75)
        crc[lane] <= crc_nibble(crc[lane], current[lane]);
    end
  end

  // sync words and frame numbers
  // The aligners keep their frame position through a missed sync word, so an
  // idle slot still reaches this point. The numbers are compared against
  // lane 0 as they arrive, which leaves one shallow decision at nibble 8.
  logic [LANES-1:0] sync_found;
  logic [LANES-1:0] number_differs;
  logic [15:0]      number;

  always_ff @(posedge clk)
    if (rst || !running)
      sync_found <= '0;
    else if (here == 7'd3)
      sync_found <= sync_pass;

  always_ff @(posedge clk)
    if (here == 7'd3)
      number_differs <= '0;
    else if (here >= 7'd4 && here <= 7'd7)
      for (int lane = 1; lane < LANES; lane++)
        number_differs[lane] <= number_differs[lane] || current[lane] != current[0];

  always_ff @(posedge clk)
    if (here == 7'd7)
      number <= {shift[0][11:0], current[0]};

  // slot decision at nibble 8
  logic                 frame_lock;
  logic [MISS_BITS-1:0] misses;
  logic                 decide;
  logic                 framed;
  logic                 accepted;
  logic [15:0]          previous_number;
  logic [15:0]          decided_number;
  logic                 slot_framed;
  logic                 slot_accepted;
  logic [15:0]          slot_number;
  logic [LANES-1:0]     slot_sync;

  logic                 trained;
  logic                 slot_trained;

  // no slot is committed or marked, and frame lock is not set, while the
  // sampling phase is trained
  assign decide = valid && whole && here == 7'd8;
  assign framed = &sync_found && number_differs == '0;
  assign accepted = trained && (framed || (frame_lock && 32'(misses) + 1 < LOSS_SLOTS));
  assign decided_number = framed ? number : previous_number + 16'd1;

  always_ff @(posedge clk)
    if (decide) begin
      slot_trained <= trained;
      slot_framed <= framed;
      slot_accepted <= accepted;
      slot_number <= decided_number;
      slot_sync <= sync_found;
      if (accepted)
        previous_number <= decided_number;
    end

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

  // slot end and commit
  logic ended;
  logic ended_good;
  logic commit;
  logic commit_good;
  logic framed_end;
  logic missed_end;

  always_ff @(posedge clk)
    if (rst) begin
      ended <= 1'b0;
      commit <= 1'b0;
      framed_end <= 1'b0;
      missed_end <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      ended <= valid && whole && here == 7'(FRAME_NIBBLES - 1);
      commit <= ended && slot_accepted;
      framed_end <= ended && slot_framed;
      missed_end <= ended && !slot_framed;
      lock_lost <= ended && !slot_framed && 32'(misses) + 1 >= LOSS_SLOTS;
    end

  always_ff @(posedge clk)
    if (rst || !running)
      misses <= '0;
    else if (ended)
      misses <= slot_framed || 32'(misses) + 1 >= LOSS_SLOTS ? '0 : misses + 1'b1;

  always_ff @(posedge clk) begin
    if (here == 7'(FRAME_NIBBLES - 1))
      ended_good <= &crc_pass;
    commit_good <= ended_good && slot_framed;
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
      buffer_data = {15'd0, commit_good, slot_number};
    end else begin
      buffer_address = {hold_slot, write_lane, hold_sample};
      buffer_data = hold[write_lane];
    end
  end

  // frame lock
  // link_locked leaves this flip-flop for the dpd_clk synchronizer, and the
  // asynchronous clear lets it fall when link_clk has stopped.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      frame_lock <= 1'b0;
    else if (!running || lock_lost)
      frame_lock <= 1'b0;
    else if (framed_end && slot_trained)
      frame_lock <= 1'b1;

  assign link_locked = frame_lock;

  // sampling phase training
  logic [3:0]  train_position;
  logic [3:0]  train_passing;
  logic [11:0] train_map;
  logic [15:0] train_failures;

  link_train #(.TRAIN_FRAMES(TRAIN_FRAMES)) train (
    .clk,
    .rst,
    .running,
    .slot_end(framed_end || missed_end),
    .slot_good(framed_end && commit_good),
    .frame_lock,
    .trained,
    .clear_failures(cfg_valid && cfg_write && cfg_addr == 16'h0006),
    .phase_step,
    .phase_select,
    .position(train_position),
    .passing(train_passing),
    .pass_map(train_map),
    .failures(train_failures)
  );

  // the marker is kept out of reset because a reset would toggle it
  logic [7:0] marker_number;
  logic       marker_state;

  initial begin
    marker_number = '0;
    marker_state = 1'b0;
  end

  always_ff @(posedge clk)
    if (decide && accepted) begin
      marker_state <= !marker_state;
      marker_number <= decided_number[7:0];
    end

  assign marker_toggle = marker_state;
  assign marker_frame = marker_number;

  // A slot under way when the deskew stops under frame lock is the missed
  // slot that clears the lock: the aligners give up their lanes at the
  // fourth missed sync word, before that slot ends. Its lanes are those that
  // lost alignment and, once nibble 3 has passed, those without a sync word.
  logic             slot_cut;
  logic [LANES-1:0] cut_lanes;

  assign slot_cut = frame_lock && !running;
  assign cut_lanes = ~aligned | (here > 7'd3 ? ~sync_found : '0);

  // registers
  logic [31:0]      bad_frames;
  logic [31:0]      frames;
  logic [15:0]      last_number;
  logic [15:0]      missed_slots;
  logic [LANES-1:0] missed_lanes;
  logic             owned;

  assign owned = cfg_addr[15:3] == '0 && cfg_addr[2:0] <= 3'd6;

  always_ff @(posedge clk)
    if (rst) begin
      bad_frames <= '0;
      frames <= '0;
      last_number <= '0;
      missed_slots <= '0;
      missed_lanes <= '0;
    end else begin
      if (commit) begin
        frames <= frames + 32'd1;
        last_number <= slot_number;
      end
      if (cfg_valid && cfg_write && cfg_addr == 16'h0001)
        bad_frames <= '0;
      else if (framed_end && slot_trained && !commit_good && bad_frames != '1)
        bad_frames <= bad_frames + 32'd1;
      if (cfg_valid && cfg_write && cfg_addr == 16'h0004) begin
        missed_slots <= '0;
        missed_lanes <= '0;
      end else if (missed_end && frame_lock) begin
        if (missed_slots != '1)
          missed_slots <= missed_slots + 16'd1;
        missed_lanes <= missed_lanes | ~slot_sync;
      end else if (slot_cut) begin
        if (missed_slots != '1)
          missed_slots <= missed_slots + 16'd1;
        missed_lanes <= missed_lanes | cut_lanes;
      end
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
    case (cfg_addr[2:0])
      3'd0: read_word <= {19'd0, aligned, 7'd0, frame_lock};
      3'd1: read_word <= bad_frames;
      3'd2: read_word <= frames;
      3'd3: read_word <= {16'd0, last_number};
      3'd4: read_word <= {11'd0, missed_lanes, missed_slots};
      3'd5: read_word <= {trained, 11'd0, train_map, train_passing, train_position};
      default: read_word <= {16'd0, train_failures};
    endcase

  assign cfg_rdata = read_hit ? read_word : '0;

endmodule
