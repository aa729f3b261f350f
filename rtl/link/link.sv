module link
  import seginus_pkg::*;
#(
  parameter int TRAIN_FRAMES = 16
) (
  input  logic        link_eclk,
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic [4:0]  link_data_p,

  output logic        marker_toggle,
  output logic [7:0]  marker_frame,
  output logic        link_locked,
  output logic        link_phase_step,
  output logic        link_phase_select,

  input  logic        link_cfg_valid,
  input  logic        link_cfg_write,
  input  logic [15:0] link_cfg_addr,
  input  logic [31:0] link_cfg_wdata,
  output logic        link_cfg_ready,
  output logic [31:0] link_cfg_rdata,

  input  logic        loop_clk,
  input  logic        loop_rst,
  output tick_t       stream_word,
  output logic        stream_strobe,

  input  logic        loop_cfg_valid,
  input  logic        loop_cfg_write,
  input  logic [15:0] loop_cfg_addr,
  input  logic [31:0] loop_cfg_wdata,
  output logic        loop_cfg_ready,
  output logic [31:0] loop_cfg_rdata
);

  logic [4:0][3:0] lane_bits;

  link_deserializer #(.LANES(5)) deserializer (
    .eclk(link_eclk),
    .clk(link_clk),
    .rst(link_rst),
    .data_p(link_data_p),
    .bits(lane_bits)
  );

  logic        buffer_write;
  logic [8:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic [3:0]  commit_gray;

  link_rx #(.TRAIN_FRAMES(TRAIN_FRAMES)) receiver (
    .clk(link_clk),
    .rst(link_rst),
    .lane_bits,
    .buffer_write,
    .buffer_address(buffer_write_address),
    .buffer_data(buffer_write_data),
    .commit_gray,
    .marker_toggle,
    .marker_frame,
    .link_locked,
    .phase_step(link_phase_step),
    .phase_select(link_phase_select),
    .cfg_valid(link_cfg_valid),
    .cfg_write(link_cfg_write),
    .cfg_addr(link_cfg_addr),
    .cfg_wdata(link_cfg_wdata),
    .cfg_ready(link_cfg_ready),
    .cfg_rdata(link_cfg_rdata)
  );

  logic [8:0]  buffer_read_address;
  logic [31:0] buffer_read_data;

  link_buffer buffer (
    .write_clk(link_clk),
    .write_enable(buffer_write),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_clk(loop_clk),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

  link_reader reader (
    .clk(loop_clk),
    .rst(loop_rst),
    .commit_gray,
    .buffer_address(buffer_read_address),
    .buffer_data(buffer_read_data),
    .stream_word,
    .strobe(stream_strobe),
    .cfg_valid(loop_cfg_valid),
    .cfg_write(loop_cfg_write),
    .cfg_addr(loop_cfg_addr),
    .cfg_wdata(loop_cfg_wdata),
    .cfg_ready(loop_cfg_ready),
    .cfg_rdata(loop_cfg_rdata)
  );

endmodule
