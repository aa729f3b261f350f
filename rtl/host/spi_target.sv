module spi_target (
  input  logic        clk,
  input  logic        rst,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request,
  output logic        request_write,
  output logic [23:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer,
  input  logic [31:0] answer_rdata,

  output logic        frame_error,
  output logic        late
);

  localparam int FRAME_BITS = 72;

  // pins through two flops, sampled by host_clk
  logic [2:0] sclk_sync;
  logic [1:0] cs_sync;
  logic [1:0] mosi_sync;
  logic       rising;

  always_ff @(posedge clk)
    if (rst) begin
      sclk_sync <= '0;
      cs_sync   <= '1;
      mosi_sync <= '0;
    end else begin
      sclk_sync <= {sclk_sync[1:0], spi_sclk};
      cs_sync   <= {cs_sync[0], spi_cs_n};
      mosi_sync <= {mosi_sync[0], spi_mosi};
    end

  assign rising = sclk_sync[1] && !sclk_sync[2] && !cs_sync[1];

  // frame
  logic [6:0]  count;
  logic [63:0] shift_in;
  logic        active;
  logic        read;
  logic        have_data;
  logic [31:0] read_data;
  logic [31:0] shift_out;

  always_ff @(posedge clk)
    if (rst) begin
      count         <= '0;
      shift_in      <= '0;
      active        <= 1'b0;
      read          <= 1'b0;
      have_data     <= 1'b0;
      read_data     <= '0;
      shift_out     <= '0;
      spi_miso      <= 1'b0;
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      frame_error   <= 1'b0;
      late          <= 1'b0;
    end else begin
      request     <= 1'b0;
      frame_error <= 1'b0;
      late        <= 1'b0;

      if (answer) begin
        have_data <= 1'b1;
        read_data <= answer_rdata;
      end

      if (cs_sync[1]) begin
        spi_miso <= 1'b0;
        if (active) begin
          active <= 1'b0;
          if (count != 7'(FRAME_BITS))
            frame_error <= 1'b1;
          else if (!read) begin
            request       <= 1'b1;
            request_write <= 1'b1;
            request_addr  <= shift_in[63:40];
            request_wdata <= shift_in[31:0];
          end
        end
        count <= '0;
      end else begin
        active <= 1'b1;
        if (rising) begin
          shift_in <= {shift_in[62:0], mosi_sync[1]};
          if (count != '1)
            count <= count + 1'b1;

          // the read goes out as soon as the address is in
          if (count == 7'd31 && shift_in[30]) begin
            read          <= 1'b1;
            have_data     <= 1'b0;
            request       <= 1'b1;
            request_write <= 1'b0;
            request_addr  <= {shift_in[22:0], mosi_sync[1]};
          end else if (count == 7'd0) begin
            read <= 1'b0;
          end

          // miso moves once the master has sampled the previous bit, so the
          // next bit is ready a whole low phase before the next rising edge
          if (count == 7'd39) begin
            if (read && (have_data || answer)) begin
              spi_miso  <= answer ? answer_rdata[31] : read_data[31];
              shift_out <= answer ? {answer_rdata[30:0], 1'b0} : {read_data[30:0], 1'b0};
            end else begin
              spi_miso  <= 1'b0;
              shift_out <= '0;
              late      <= read;
            end
          end else if (count >= 7'd40 && count < 7'(FRAME_BITS - 1)) begin
            spi_miso  <= shift_out[31];
            shift_out <= {shift_out[30:0], 1'b0};
          end else begin
            spi_miso <= 1'b0;
          end
        end
      end
    end

endmodule
