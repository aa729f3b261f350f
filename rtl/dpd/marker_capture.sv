module marker_capture (
  input  logic       dpd_clk,
  input  logic       dpd_rst,
  input  logic       marker_clk,

  input  logic       marker_toggle,
  input  logic [7:0] marker_frame,
  input  logic       link_locked,

  input  logic [1:0] nominal_phase,

  output logic       marker_strobe,
  output logic [7:0] marker_number,
  output logic [1:0] marker_phase,
  output logic       guard_hit,
  output logic       locked
);

  // four sampling phases
  // Each sample of cycle n is taken at n + k/4. The half-cycle and
  // quarter-phase flops are retimed so that every path into dpd_clk has at
  // least half a cycle, and all four reach `aligned` in the same cycle n + 2.
  logic sample_rise;
  logic sample_marker_rise;
  logic sample_fall;
  logic sample_marker_fall;

  always_ff @(posedge dpd_clk) sample_rise <= marker_toggle;
  always_ff @(posedge marker_clk) sample_marker_rise <= marker_toggle;
  always_ff @(negedge dpd_clk) sample_fall <= marker_toggle;
  always_ff @(negedge marker_clk) sample_marker_fall <= marker_toggle;

  logic retime_rise;
  logic retime_marker_rise;
  logic retime_fall;
  logic retime_marker_fall;

  always_ff @(posedge dpd_clk) begin
    retime_rise <= sample_rise;
    retime_fall <= sample_fall;
  end

  always_ff @(posedge marker_clk) begin
    retime_marker_rise <= sample_marker_rise;
    retime_marker_fall <= sample_marker_fall;
  end

  logic [3:0] aligned;

  always_ff @(posedge dpd_clk)
    aligned <= {retime_marker_fall, retime_fall, retime_marker_rise, retime_rise};

  // lock level
  logic locked_meta;

  always_ff @(posedge dpd_clk) begin
    locked_meta <= link_locked;
    locked <= locked_meta;
  end

  // edge and quarter
  // The toggle counts as arrived in the cycle whose last sample shows the new
  // level. The quarter is the number of samples still at the old level, which
  // also absorbs a bubble from a late sampler.
  logic       last_level;
  logic       edge_seen;
  logic [2:0] old_count;

  always_comb begin
    old_count = '0;
    for (int k = 0; k < 4; k++)
      old_count += 3'(aligned[k] == last_level);
  end

  assign edge_seen = aligned[3] != last_level;

  // nearest cycle to the nominal phase
  // residual = quarter - nominal, taken into -1..2. Residuals -1 and 2 lie
  // within one quarter of the point where the nearest cycle changes, so they
  // are flagged. Residual 2 resolves to the earlier cycle.
  logic [1:0] quarter;
  logic [1:0] residual;
  logic       early_cycle;
  logic       late_cycle;

  assign quarter = old_count[1:0];
  assign residual = quarter - nominal_phase;
  assign early_cycle = (quarter < nominal_phase) && (residual != 2'd3);
  assign late_cycle = (quarter > nominal_phase) && (residual == 2'd3);

  logic [1:0] pending;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      last_level <= aligned[3];
      pending <= '0;
      marker_strobe <= 1'b0;
      marker_number <= '0;
      marker_phase <= '0;
      guard_hit <= 1'b0;
    end else begin
      last_level <= aligned[3];
      marker_strobe <= 1'b0;
      pending <= {1'b0, pending[1]};
      if (pending[0])
        marker_strobe <= 1'b1;

      if (edge_seen) begin
        marker_number <= marker_frame;
        marker_phase <= quarter;
        guard_hit <= (residual == 2'd2) || (residual == 2'd3);
        if (early_cycle)
          marker_strobe <= 1'b1;
        else if (late_cycle)
          pending <= 2'b10;
        else
          pending <= 2'b01;
      end
    end

endmodule
