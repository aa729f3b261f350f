module obs_rx (
  input  logic        adc_clk,
  input  logic        adc_rst,
  input  logic [6:0]  adc_data_p,

  input  logic [31:0] nco_freq,

  output logic        stage1_valid,
  output logic [15:0] stage1_i,
  output logic [15:0] stage1_q,
  output logic        stage2_valid,
  output logic [15:0] stage2_i,
  output logic [15:0] stage2_q
);

  // adc pins
  logic [6:0] rise_bits, fall_bits;

  for (genvar pair = 0; pair < 7; pair++) begin : g_pair
    IDDRX1F adc_ddr (
      .D(adc_data_p[pair]), .SCLK(adc_clk), .RST(adc_rst),
      .Q0(rise_bits[pair]), .Q1(fall_bits[pair])
    );
  end

  logic signed [13:0] sample;
  logic               sample_valid;

  always_ff @(posedge adc_clk) begin
    if (adc_rst) begin
      sample       <= '0;
      sample_valid <= 1'b0;
    end else begin
      for (int pair = 0; pair < 7; pair++) begin
        sample[2*pair]   <= rise_bits[pair];
        sample[2*pair+1] <= fall_bits[pair];
      end
      sample_valid <= 1'b1;
    end
  end

  // nco
  logic [31:0]        phase;
  logic [9:0]         phase_index;
  logic signed [15:0] cosine, sine;
  logic signed [13:0] sample_delayed;
  logic               mix_valid;

  function automatic logic [31:0] nco_entry(input int k);
    real angle;
    angle = 2.0 * 3.14159265358979323846 * k / 1024.0;
    return {16'($rtoi($floor(32767.0 * $cos(angle) + 0.5))),
            16'($rtoi($floor(32767.0 * $sin(angle) + 0.5)))};
  endfunction

  typedef logic [31:0] nco_rom_t [1024];

  function automatic nco_rom_t nco_fill();
    nco_rom_t table_words;
    for (int k = 0; k < 1024; k++)
      table_words[k] = nco_entry(k);
    return table_words;
  endfunction

  localparam nco_rom_t NCO_TABLE = nco_fill();

  assign phase_index = phase[31:22];

  always_ff @(posedge adc_clk) begin
    if (adc_rst) begin
      phase          <= '0;
      cosine         <= '0;
      sine           <= '0;
      sample_delayed <= '0;
      mix_valid      <= 1'b0;
    end else begin
      if (sample_valid)
        phase <= phase + nco_freq;
      {cosine, sine} <= NCO_TABLE[phase_index];
      sample_delayed <= sample;
      mix_valid      <= sample_valid;
    end
  end

  // mixer, registered inside the multipliers
  logic signed [29:0] product_i;
  logic signed [30:0] product_q;
  logic signed [15:0] mixed_i, mixed_q;
  logic [1:0]         product_valid;
  logic               mixed_valid;

  function automatic logic signed [15:0] round_mix(input logic signed [30:0] value);
    logic signed [30:0] shifted;
    shifted = (value + 31'sd4096) >>> 13;
    if (shifted > 31'sd32767)       return 16'sd32767;
    else if (shifted < -31'sd32768) return -16'sd32768;
    else                            return shifted[15:0];
  endfunction

  dsp_multiply #(.A_WIDTH(14), .B_WIDTH(16)) multiply_i (
    .clk(adc_clk), .rst(adc_rst), .a(sample_delayed), .b(cosine), .product(product_i)
  );

  dsp_multiply #(.A_WIDTH(14), .B_WIDTH(17)) multiply_q (
    .clk(adc_clk), .rst(adc_rst), .a(sample_delayed), .b(-17'(sine)), .product(product_q)
  );

  always_ff @(posedge adc_clk) begin
    if (adc_rst) begin
      product_valid <= '0;
      mixed_i       <= '0;
      mixed_q       <= '0;
      mixed_valid   <= 1'b0;
    end else begin
      product_valid <= {product_valid[0], mix_valid};
      mixed_i       <= round_mix(31'(product_i));
      mixed_q       <= round_mix(product_q);
      mixed_valid   <= product_valid[1];
    end
  end

  // decimators
  halfband_decimator stage1 (
    .clk(adc_clk), .rst(adc_rst),
    .in_valid(mixed_valid), .in_i(mixed_i), .in_q(mixed_q),
    .out_valid(stage1_valid), .out_i(stage1_i), .out_q(stage1_q)
  );

  halfband_decimator stage2 (
    .clk(adc_clk), .rst(adc_rst),
    .in_valid(stage1_valid), .in_i(stage1_i), .in_q(stage1_q),
    .out_valid(stage2_valid), .out_i(stage2_i), .out_q(stage2_q)
  );

endmodule
