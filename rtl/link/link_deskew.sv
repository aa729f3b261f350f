module link_deskew #(
  parameter int LANES = 5,
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  restart,
  input  logic [LANES-1:0][3:0] nibble,
  input  logic [LANES-1:0]      frame_start,
  input  logic [LANES-1:0]      aligned,
  output logic [LANES-1:0][3:0] out_nibble,
  output logic                  out_start,
  output logic                  running
);

  localparam int AW = $clog2(DEPTH);

  logic [LANES-1:0] filled;
  logic [LANES-1:0] lane_start;
  logic             go;
  logic             slipped;
  logic             flush_all;

  // all heads hold a frame start when reading begins, so the lanes leave in
  // step and any later disagreement means a lane slipped
  assign go = running || &filled;
  assign slipped = |lane_start && !(&lane_start);
  assign flush_all = rst || restart || (running && (!(&aligned) || slipped));

  for (genvar lane = 0; lane < LANES; lane++) begin : fifo
    logic [4:0]  memory [DEPTH];
    logic [AW:0] write_pointer;
    logic [AW:0] read_pointer;
    logic        writing;
    logic        write;
    logic        flush;
    logic [4:0]  head;

    assign write = aligned[lane] && (writing || frame_start[lane]);
    // the read pointer rests at zero until reading begins, so before then
    // the write pointer alone gives the fill
    assign flush = flush_all || (!go && (!aligned[lane] || write_pointer[AW]));
    assign filled[lane] = writing;
    assign head = memory[read_pointer[AW-1:0]];

    always_ff @(posedge clk)
      if (write)
        memory[write_pointer[AW-1:0]] <= {frame_start[lane], nibble[lane]};

    always_ff @(posedge clk)
      if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
        writing <= 1'b0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + 1'b1;
          writing <= 1'b1;
        end
        if (go)
          read_pointer <= read_pointer + 1'b1;
      end

    always_ff @(posedge clk)
      out_nibble[lane] <= head[3:0];

    always_ff @(posedge clk)
      if (flush_all)
        lane_start[lane] <= 1'b0;
      else
        lane_start[lane] <= go && head[4];
  end

  assign out_start = &lane_start;

  always_ff @(posedge clk)
    if (flush_all)
      running <= 1'b0;
    else
      running <= go;

endmodule
