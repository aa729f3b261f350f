module obs_pick
  import seginus_pkg::*;
(
  input  logic        dpd_clk,
  input  logic        dpd_rst,

  input  logic        predistorter_in_tick,
  input  tick_t       predistorter_in,
  input  logic        predistorter_out_tick,
  input  tick_t       predistorter_out,

  input  logic        write_in_replica,
  input  logic        write_out_replica,
  input  logic [2:0]  request_first,
  input  logic [2:0]  request_second,
  input  logic        reference_output,
  input  logic        reference_pair,
  input  logic        trigger_request,

  output logic [31:0] source_first,
  output logic [31:0] source_second,
  output logic        source_tick,
  output logic        input_count_tick,
  output logic        output_count_tick,
  output logic        source_pair,
  output logic        source_trigger,
  output logic        output_late
);

  // stream selection, set by the CAP_CTRL write with one copy per point and
  // half of the streams
  logic [1:0] first_in_low_replica, first_in_high_replica, second_in_low_replica, second_in_high_replica;
  logic [1:0] first_out_low_replica, first_out_high_replica, second_out_low_replica, second_out_high_replica;
  logic       first_in_upper_replica, second_in_upper_replica, first_out_upper_replica, second_out_upper_replica;

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      first_in_low_replica    <= 2'd0;
      first_in_high_replica   <= 2'd0;
      second_in_low_replica   <= 2'd1;
      second_in_high_replica  <= 2'd1;
      first_in_upper_replica  <= 1'b0;
      second_in_upper_replica <= 1'b0;
    end else if (write_in_replica) begin
      first_in_low_replica    <= request_first[1:0];
      first_in_high_replica   <= request_first[1:0];
      second_in_low_replica   <= request_second[1:0];
      second_in_high_replica  <= request_second[1:0];
      first_in_upper_replica  <= request_first[2];
      second_in_upper_replica <= request_second[2];
    end
  end

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      first_out_low_replica    <= 2'd0;
      first_out_high_replica   <= 2'd0;
      second_out_low_replica   <= 2'd1;
      second_out_high_replica  <= 2'd1;
      first_out_upper_replica  <= 1'b0;
      second_out_upper_replica <= 1'b0;
    end else if (write_out_replica) begin
      first_out_low_replica    <= request_first[1:0];
      first_out_high_replica   <= request_first[1:0];
      second_out_low_replica   <= request_second[1:0];
      second_out_high_replica  <= request_second[1:0];
      first_out_upper_replica  <= request_first[2];
      second_out_upper_replica <= request_second[2];
    end
  end

  // source pipeline
  // Every input of the capture, the trigger request and the counted ticks
  // included, passes the same three stages, so the capture takes exactly the
  // ticks it took without them. The first stage selects a stream within each
  // half, the second the half, and the third the point. The crossing toggle
  // is taken from the trigger request without these stages, to keep the
  // observation record in place against the reference record.
  logic [31:0] in_first_low, in_first_high, in_second_low, in_second_high;
  logic [31:0] out_first_low, out_first_high, out_second_low, out_second_high;
  logic        first_in_upper, second_in_upper, first_out_upper, second_out_upper;
  logic [31:0] in_first, in_second, out_first, out_second;
  logic        in_tick_early, out_tick_early, in_tick_late, out_tick_late;
  logic        output_early, pair_early, pair_late, trigger_early, trigger_late;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] pick(input tick_t tick, input logic upper, input logic [1:0] stream);
    return {tick.i[{upper, stream}], tick.q[{upper, stream}]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      in_first_low     <= '0;
      in_first_high    <= '0;
      in_second_low    <= '0;
      in_second_high   <= '0;
      out_first_low    <= '0;
      out_first_high   <= '0;
      out_second_low   <= '0;
      out_second_high  <= '0;
      first_in_upper   <= 1'b0;
      second_in_upper  <= 1'b0;
      first_out_upper  <= 1'b0;
      second_out_upper <= 1'b0;
      in_first         <= '0;
      in_second        <= '0;
      out_first        <= '0;
      out_second       <= '0;
      source_first     <= '0;
      source_second    <= '0;
    end else begin
      in_first_low     <= pick(predistorter_in, 1'b0, first_in_low_replica);
      in_first_high    <= pick(predistorter_in, 1'b1, first_in_high_replica);
      in_second_low    <= pick(predistorter_in, 1'b0, second_in_low_replica);
      in_second_high   <= pick(predistorter_in, 1'b1, second_in_high_replica);
      out_first_low    <= pick(predistorter_out, 1'b0, first_out_low_replica);
      out_first_high   <= pick(predistorter_out, 1'b1, first_out_high_replica);
      out_second_low   <= pick(predistorter_out, 1'b0, second_out_low_replica);
      out_second_high  <= pick(predistorter_out, 1'b1, second_out_high_replica);
      first_in_upper   <= first_in_upper_replica;
      second_in_upper  <= second_in_upper_replica;
      first_out_upper  <= first_out_upper_replica;
      second_out_upper <= second_out_upper_replica;
      in_first         <= first_in_upper ? in_first_high : in_first_low;
      in_second        <= second_in_upper ? in_second_high : in_second_low;
      out_first        <= first_out_upper ? out_first_high : out_first_low;
      out_second       <= second_out_upper ? out_second_high : out_second_low;
      source_first     <= output_late ? out_first : in_first;
      source_second    <= output_late ? out_second : in_second;
    end
  end

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      in_tick_early     <= 1'b0;
      out_tick_early    <= 1'b0;
      in_tick_late      <= 1'b0;
      out_tick_late     <= 1'b0;
      output_early      <= 1'b0;
      output_late       <= 1'b0;
      pair_early        <= 1'b0;
      pair_late         <= 1'b0;
      trigger_early     <= 1'b0;
      trigger_late      <= 1'b0;
      source_tick       <= 1'b0;
      input_count_tick  <= 1'b0;
      output_count_tick <= 1'b0;
      source_pair       <= 1'b0;
      source_trigger    <= 1'b0;
    end else begin
      in_tick_early     <= predistorter_in_tick;
      out_tick_early    <= predistorter_out_tick;
      in_tick_late      <= in_tick_early;
      out_tick_late     <= out_tick_early;
      output_early      <= reference_output;
      output_late       <= output_early;
      pair_early        <= reference_pair;
      pair_late         <= pair_early;
      trigger_early     <= trigger_request;
      trigger_late      <= trigger_early;
      source_tick       <= output_late ? out_tick_late : in_tick_late;
      input_count_tick  <= in_tick_late;
      output_count_tick <= out_tick_late;
      source_pair       <= pair_late;
      source_trigger    <= trigger_late;
    end
  end

endmodule
