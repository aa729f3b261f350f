// Each rising edge of the clock pair starts a wire frame of 16 bit slots.
// Every pair is sampled at the slot centres, and a transition within a
// quarter slot of a sampling point counts as an eye error.
module dac_rx
  import bench_pkg::*;
#(
  parameter int INDEX = 0
) (
  input logic [3:0] data,
  input logic clock
);

  // ticks are kept in a ring for the checker
  localparam int RING = 4096;
  real tick_rise [RING];
  logic [63:0] tick_words [RING];
  bit  tick_restart [RING];
  int tick_count = 0;
  int clock_errors = 0;
  int eye_errors = 0;
  int restarts = 0;
  int cut_frames = 0;
  bit report = 1'b1;

  real last_change [5];
  real rise_time = -1.0e30;
  real previous_rise = -1.0e30;
  int  rises = 0;

  initial
    for (int pair = 0; pair < 5; pair++) last_change[pair] = -1.0e30;

  for (genvar pair = 0; pair < 4; pair++) begin : watch
    always @(data[pair]) last_change[pair] = $realtime;
  end
  always @(clock) last_change[4] = $realtime;

  always @(posedge clock) begin
    previous_rise = rise_time;
    rise_time = $realtime;
    rises++;
  end

  function automatic bit eye_open(input real sample_time, input real guard);
    for (int pair = 0; pair < 5; pair++)
      if (last_change[pair] > sample_time - guard) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    real start, slot, sample_time;
    int  started;
    logic [15:0] word [4];
    logic [15:0] clock_bits;
    bit  complete;
    bit  restart;

    forever begin
      @(posedge clock);
      #0;
      start = rise_time;
      started = rises;
      slot = BIT_TIME;
      restart = 1'b0;
      if (rise_time - previous_rise > 15.5 * BIT_TIME && rise_time - previous_rise < 16.5 * BIT_TIME)
        slot = (rise_time - previous_rise) / 16.0;
      else begin
        restart = 1'b1;
        if (rises > 1) restarts++;
      end
      complete = 1'b1;
      for (int position = 0; position < 16; position++) begin
        sample_time = start + (position + 0.5) * slot;
        #(sample_time - $realtime);
        if (rises != started) begin
          complete = 1'b0;
          break;
        end
        if (!eye_open(sample_time, slot / 4.0)) eye_errors++;
        for (int pair = 0; pair < 4; pair++)
          word[position / 4][4 * pair + position % 4] = data[pair];
        clock_bits[position] = clock;
      end
      if (complete) begin
        #(sample_time + slot / 4.0 - $realtime);
        if (!eye_open(sample_time + slot / 4.0, slot / 4.0 + 0.001) && rises == started) eye_errors++;
        if (clock_bits !== 16'h00FF) begin
          clock_errors++;
          if (report && clock_errors <= 4)
            $display("dac %0d: clock pattern %b at %0t", INDEX, clock_bits, $time);
        end
        tick_rise[tick_count % RING] = start;
        tick_words[tick_count % RING] = {word[3], word[2], word[1], word[0]};
        tick_restart[tick_count % RING] = restart;
        tick_count++;
      end else begin
        cut_frames++;
      end
    end
  end

endmodule
