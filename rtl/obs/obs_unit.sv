module obs_unit
  import seginus_pkg::*;
(
  input  logic        adc_clk,
  input  logic        adc_rst,
  input  logic [6:0]  adc_data_p,

  input  logic        adc_cfg_valid,
  input  logic        adc_cfg_write,
  input  logic [15:0] adc_cfg_addr,
  input  logic [31:0] adc_cfg_wdata,
  output logic        adc_cfg_ready,
  output logic [31:0] adc_cfg_rdata,

  input  logic        dpd_clk,
  input  logic        dpd_rst,
  input  logic        predistorter_in_tick,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tick_t       predistorter_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        predistorter_out_tick,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tick_t       predistorter_out,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        dpd_cfg_valid,
  input  logic        dpd_cfg_write,
  input  logic [15:0] dpd_cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] dpd_cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        dpd_cfg_ready,
  output logic [31:0] dpd_cfg_rdata,

  input  logic        host_clk,
  input  logic [13:0] capture_address,
  output logic [31:0] capture_data
);

  localparam int DEPTH = 8192;

  // adc registers
  logic [31:0] nco_freq;
  logic        second_stage;
  logic [15:0] capture_delay;
  logic        capture_delay_zero;
  logic [15:0] trigger_count;
  logic        observation_done, observation_running, observation_waiting;
  logic [1:0]  observation_written;

  always_ff @(posedge adc_clk) begin
    if (adc_rst) begin
      nco_freq           <= '0;
      second_stage       <= 1'b0;
      capture_delay      <= '0;
      capture_delay_zero <= 1'b1;
      adc_cfg_ready      <= 1'b0;
      adc_cfg_rdata      <= '0;
    end else begin
      adc_cfg_ready <= 1'b0;
      adc_cfg_rdata <= '0;
      // NCO_FREQ and OBS_CTRL hold while an observation record waits or
      // runs, so that every record is taken with one setting, and a write to
      // them then is left unanswered
      if (adc_cfg_valid && adc_cfg_addr[15:2] == 14'd0) begin
        adc_cfg_ready <= !(adc_cfg_write && !adc_cfg_addr[1] && (observation_waiting || observation_running));
        if (adc_cfg_write && (adc_cfg_addr[1] || !(observation_waiting || observation_running))) begin
          case (adc_cfg_addr[1:0])
            2'd0: nco_freq     <= adc_cfg_wdata;
            2'd1: second_stage <= adc_cfg_wdata[0];
            2'd2: begin
              capture_delay      <= adc_cfg_wdata[15:0];
              capture_delay_zero <= adc_cfg_wdata[15:0] == 16'd0;
            end
            default: ;
          endcase
        end else begin
          case (adc_cfg_addr[1:0])
            2'd0:    adc_cfg_rdata <= nco_freq;
            2'd1:    adc_cfg_rdata <= {31'd0, second_stage};
            2'd2:    adc_cfg_rdata <= {16'd0, capture_delay};
            default: adc_cfg_rdata <= {observation_written[1], observation_running, 14'd0, trigger_count};
          endcase
        end
      end
    end
  end

  // receiver
  logic        stage1_valid, stage2_valid;
  logic [15:0] stage1_i, stage1_q, stage2_i, stage2_q;

  obs_rx receiver (
    .adc_clk, .adc_rst, .adc_data_p, .nco_freq,
    .stage1_valid, .stage1_i, .stage1_q,
    .stage2_valid, .stage2_i, .stage2_q
  );

  logic        observed_valid;
  logic [31:0] observed;

  assign observed_valid = second_stage ? stage2_valid : stage1_valid;
  assign observed       = second_stage ? {stage2_i, stage2_q} : {stage1_i, stage1_q};

  // reference side, dpd_clk
  logic [2:0]  reference_stream;
  logic        reference_pair, reference_output;
  logic        reference_running, reference_done;
  logic [1:0]  reference_written;
  logic [13:0] reference_index;
  logic [15:0] input_tick_count, output_tick_count, reference_start;
  // the trigger crossing takes only its power-on value, so a reset of either
  // domain alone never looks like a trigger to the other
  /* verilator lint_off PROCASSINIT */
  logic        trigger_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        second_pending;
  logic [31:0] second_sample;

  logic        reference_write;
  logic [12:0] reference_address;
  logic [31:0] reference_data;

  // register requests
  // The bus arrives from the far side of the device, so every request is
  // taken from a registered decode a cycle after it arrives. The trigger
  // toggle, the capture and the answers all move by that cycle together.
  logic       status_read, control_written;
  logic [2:0] first_written, second_written;
  logic       control_access, control_read, control_write, status_request, trigger_request;
  logic       write_in_replica, write_out_replica;
  logic [2:0] request_stream, request_first, request_second;
  logic       request_pair, request_output;
  logic [2:0] status_pending;

  assign status_read     = dpd_cfg_valid && !dpd_cfg_write && dpd_cfg_addr == 16'h0201;
  assign control_written = dpd_cfg_valid && dpd_cfg_write && dpd_cfg_addr == 16'h0200;
  assign first_written   = dpd_cfg_wdata[4] ? {dpd_cfg_wdata[3:2], 1'b0} : dpd_cfg_wdata[3:1];
  assign second_written  = first_written + 3'd1;

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      control_access    <= 1'b0;
      control_read      <= 1'b0;
      control_write     <= 1'b0;
      write_in_replica  <= 1'b0;
      write_out_replica <= 1'b0;
      status_request    <= 1'b0;
      trigger_request   <= 1'b0;
    end else begin
      control_access    <= dpd_cfg_valid && dpd_cfg_addr[15:1] == 15'(16'h0200 >> 1) && !status_read;
      control_read      <= dpd_cfg_valid && !dpd_cfg_write && dpd_cfg_addr == 16'h0200;
      control_write     <= control_written;
      write_in_replica  <= control_written;
      write_out_replica <= control_written;
      status_request    <= status_read;
      trigger_request   <= control_written && dpd_cfg_wdata[0];
    end
  end

  always_ff @(posedge dpd_clk) begin
    request_stream <= dpd_cfg_wdata[3:1];
    request_pair   <= dpd_cfg_wdata[4];
    request_output <= dpd_cfg_wdata[5];
    request_first  <= first_written;
    request_second <= second_written;
  end

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      reference_stream <= '0;
      reference_pair   <= 1'b0;
      reference_output <= 1'b0;
    end else if (control_write) begin
      reference_stream <= request_stream;
      reference_pair   <= request_pair;
      reference_output <= request_output;
    end
  end

  // source pipeline, in a module of its own so that its region can sit
  // beside the predistorter and only the selected words cross the device
  logic [31:0] source_first, source_second;
  logic        source_tick, input_count_tick, output_count_tick;
  logic        source_pair, source_trigger, output_late;

  obs_pick pick (
    .dpd_clk, .dpd_rst,
    .predistorter_in_tick, .predistorter_in, .predistorter_out_tick, .predistorter_out,
    .write_in_replica, .write_out_replica, .request_first, .request_second,
    .reference_output, .reference_pair, .trigger_request,
    .source_first, .source_second, .source_tick, .input_count_tick, .output_count_tick,
    .source_pair, .source_trigger, .output_late
  );

  // capture control
  // The write port registers load in every cycle and only reference_write
  // marks a word, so that no enable has to reach them.
  always_ff @(posedge dpd_clk) begin
    reference_address <= reference_index[12:0];
    reference_data    <= source_tick ? source_first : second_sample;
    second_sample     <= source_second;
  end

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      reference_running <= 1'b0;
      reference_done    <= 1'b0;
      reference_index   <= '0;
      reference_start   <= '0;
      input_tick_count  <= '0;
      output_tick_count <= '0;
      second_pending    <= 1'b0;
      reference_write   <= 1'b0;
      dpd_cfg_ready     <= 1'b0;
      dpd_cfg_rdata     <= '0;
      status_pending    <= '0;
    end else begin
      reference_write <= 1'b0;

      // each point counts its own ticks, so that the start count of either
      // point names exactly the first tick of the record
      if (input_count_tick)
        input_tick_count <= input_tick_count + 16'd1;
      if (output_count_tick)
        output_tick_count <= output_tick_count + 16'd1;

      // the capture state trails the request by the three source stages, so
      // CAP_REF_STATUS is answered three cycles later with the state it would
      // have had at the request
      status_pending <= {status_pending[1:0], status_request};
      dpd_cfg_ready  <= control_access || status_pending[2];
      dpd_cfg_rdata  <= (control_read ? {26'd0, reference_output, reference_pair, reference_stream, 1'b0} : '0)
                      | (status_pending[2] ? {reference_written[1], reference_running, 14'd0, reference_start} : '0);

      // a register access must not cost the capture a tick
      if (source_trigger) begin
        reference_running <= 1'b1;
        reference_done    <= 1'b0;
        reference_index   <= '0;
        reference_start   <= output_late ? output_tick_count + 16'(output_count_tick)
                                         : input_tick_count + 16'(input_count_tick);
        second_pending    <= 1'b0;
      end else if (reference_running) begin
        if (source_tick) begin
          reference_write <= 1'b1;
          second_pending  <= source_pair;
          reference_index <= reference_index + 14'd1;
          if (reference_index == 14'(DEPTH - 1) && !source_pair) begin
            reference_running <= 1'b0;
            reference_done    <= 1'b1;
          end
        end else if (second_pending) begin
          second_pending  <= 1'b0;
          reference_write <= 1'b1;
          reference_index <= reference_index + 14'd1;
          if (reference_index == 14'(DEPTH - 1)) begin
            reference_running <= 1'b0;
            reference_done    <= 1'b1;
          end
        end
      end
    end
  end

  // the trigger toggle and its synchronizer take no reset, because a reset of
  // either domain alone would otherwise look like a trigger on the adc side
  always_ff @(posedge dpd_clk)
    if (trigger_request)
      trigger_toggle <= ~trigger_toggle;

  // trigger into adc_clk
  /* verilator lint_off PROCASSINIT */
  logic [2:0] trigger_sync = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge adc_clk)
    trigger_sync <= {trigger_sync[1:0], trigger_toggle};

  // observation side, adc_clk
  logic [15:0] stage1_count, stage2_count, delay_left;
  logic        delay_zero;
  logic [13:0] observation_index;
  logic        observation_write;
  logic [12:0] observation_address;
  logic [31:0] observation_data;

  always_ff @(posedge adc_clk) begin
    if (adc_rst) begin
      stage1_count        <= '0;
      stage2_count        <= '0;
      delay_left          <= '0;
      delay_zero          <= 1'b1;
      observation_waiting <= 1'b0;
      observation_running <= 1'b0;
      observation_done    <= 1'b0;
      observation_index   <= '0;
      trigger_count       <= '0;
      observation_write   <= 1'b0;
      observation_address <= '0;
    end else begin
      observation_write <= 1'b0;
      // each stage counts its own samples, so that OBS_CTRL can change
      // without moving the time base
      if (stage1_valid)
        stage1_count <= stage1_count + 16'd1;
      if (stage2_valid)
        stage2_count <= stage2_count + 16'd1;

      if (trigger_sync[2] != trigger_sync[1]) begin
        observation_waiting <= 1'b1;
        observation_running <= 1'b0;
        observation_done    <= 1'b0;
        observation_index   <= '0;
        delay_left          <= capture_delay;
        delay_zero          <= capture_delay_zero;
        trigger_count       <= second_stage ? stage2_count + 16'(stage2_valid)
                                            : stage1_count + 16'(stage1_valid);
      end else if (observed_valid) begin
        if (observation_waiting) begin
          if (delay_zero) begin
            observation_waiting <= 1'b0;
            observation_running <= 1'b1;
            observation_write   <= 1'b1;
            observation_address <= '0;
            observation_index   <= 14'd1;
          end else begin
            delay_left <= delay_left - 16'd1;
            delay_zero <= delay_left == 16'd1;
          end
        end else if (observation_running) begin
          observation_write   <= 1'b1;
          observation_address <= observation_index[12:0];
          observation_index   <= observation_index + 14'd1;
          if (observation_index == 14'(DEPTH - 1)) begin
            observation_running <= 1'b0;
            observation_done    <= 1'b1;
          end
        end
      end
    end
  end

  // the word is taken in every cycle and written only with observation_write
  always_ff @(posedge adc_clk)
    if (adc_rst) observation_data <= '0;
    else         observation_data <= observed;

  // done is reported once the last word has passed the bank write registers
  always_ff @(posedge adc_clk)
    if (adc_rst) observation_written <= '0;
    else         observation_written <= {observation_written[0] & observation_done, observation_done};

  always_ff @(posedge dpd_clk)
    if (dpd_rst) reference_written <= '0;
    else         reference_written <= {reference_written[0] & reference_done, reference_done};

  // capture memories, read by the host
  // each record is four banks of four EBRs, and every bank takes its own
  // registered copy of the write and read ports so that no single register
  // drives sixteen EBRs spread along a row
  localparam int BANKS      = 4;
  localparam int BANK_DEPTH = DEPTH / BANKS;

  logic [BANKS-1:0][31:0] observation_read, reference_read;
  logic [1:0]             read_bank;
  logic                   read_reference;
  logic [31:0]            observation_word, reference_word;
  logic [1:0]             read_bank_held;
  logic [1:0]             read_reference_held;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [31:0] observation_memory [BANK_DEPTH];
    logic [31:0] reference_memory   [BANK_DEPTH];

    logic        observation_write_replica, reference_write_replica;
    logic [10:0] observation_address_replica, reference_address_replica;
    logic [31:0] observation_data_replica, reference_data_replica;
    logic [10:0] read_address_replica;

    always_ff @(posedge adc_clk) begin
      observation_write_replica   <= observation_write && observation_address[12:11] == 2'(bank);
      observation_address_replica <= observation_address[10:0];
      observation_data_replica    <= observation_data;
      if (observation_write_replica)
        observation_memory[observation_address_replica] <= observation_data_replica;
    end

    always_ff @(posedge dpd_clk) begin
      reference_write_replica   <= reference_write && reference_address[12:11] == 2'(bank);
      reference_address_replica <= reference_address[10:0];
      reference_data_replica    <= reference_data;
      if (reference_write_replica)
        reference_memory[reference_address_replica] <= reference_data_replica;
    end

    always_ff @(posedge host_clk) begin
      read_address_replica     <= capture_address[10:0];
      observation_read[bank]   <= observation_memory[read_address_replica];
      reference_read[bank]     <= reference_memory[read_address_replica];
    end
  end

  always_ff @(posedge host_clk) begin
    read_bank           <= capture_address[12:11];
    read_reference      <= capture_address[13];
    read_bank_held      <= read_bank;
    read_reference_held <= {read_reference_held[0], read_reference};
    observation_word    <= observation_read[read_bank_held];
    reference_word      <= reference_read[read_bank_held];
    capture_data        <= read_reference_held[1] ? reference_word : observation_word;
  end

endmodule
