module host_bridge #(
  parameter int HOLDOFF_CYCLES = 32,
  parameter int TIMEOUT_CYCLES = 1024,
  parameter int ANSWER_CYCLES = 16
) (
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        far_in_reset,

  input  logic        start,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        idle,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  input  logic        far_clk,
  input  logic        far_rst,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ready,
  input  logic [31:0] cfg_rdata
);

  logic        req;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [1:0]  ack_sync;
  logic        far_error;
  logic [31:0] far_rdata;
  logic        far_reset_seen;
  logic [$clog2(HOLDOFF_CYCLES+1)-1:0] holdoff;
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] waited;

  // host side
  assign idle = !req && ack_sync == '0 && holdoff == '0 && !far_in_reset;

  always_ff @(posedge host_clk)
    if (host_rst)
      ack_sync <= '0;
    else
      ack_sync <= {ack_sync[0], ack};

  // the payload registers have no reset and move only when a request is
  // raised, so a far side that still captures an aborted request sees them
  // stable
  always_ff @(posedge host_clk)
    if (start && idle) begin
      req_write <= write;
      req_addr  <= addr;
      req_wdata <= wdata;
    end

  always_ff @(posedge host_clk)
    if (host_rst) begin
      req            <= 1'b0;
      done           <= 1'b0;
      error          <= 1'b0;
      rdata          <= '0;
      far_reset_seen <= 1'b1;
      holdoff        <= HOLDOFF_CYCLES[$bits(holdoff)-1:0];
      waited         <= '0;
    end else begin
      done  <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
      far_reset_seen <= far_in_reset;
      if (holdoff != '0 && !req)
        holdoff <= holdoff - 1'b1;

      if (start && !idle) begin
        done  <= 1'b1;
        error <= 1'b1;
      end else if (start) begin
        req    <= 1'b1;
        waited <= '0;
      end

      if (req) begin
        waited <= waited + 1'b1;
        if (ack_sync[1]) begin
          req   <= 1'b0;
          done  <= 1'b1;
          error <= far_error;
          rdata <= far_rdata;
        end else if (far_in_reset || waited == TIMEOUT_CYCLES[$bits(waited)-1:0]) begin
          // a far side that went into reset or stopped may still hold the
          // request in its synchronizer, so wait out its longest access
          req     <= 1'b0;
          done    <= 1'b1;
          error   <= 1'b1;
          holdoff <= HOLDOFF_CYCLES[$bits(holdoff)-1:0];
        end
      end

      // the far synchronizer leaves reset holding a request
      if (far_reset_seen && !far_in_reset)
        holdoff <= HOLDOFF_CYCLES[$bits(holdoff)-1:0];
    end

  // far side
  typedef enum logic [1:0] {FAR_IDLE, FAR_BUSY, FAR_ACK} far_state_t;

  far_state_t  far_state;
  logic [2:0]  req_sync;
  logic [$clog2(ANSWER_CYCLES+2)-1:0] far_waited;
  logic        answer_ready;
  logic [31:0] answer_rdata;
  logic        expired;
  logic        answered;

  // the answer is registered where it enters the bridge, so the bridge's
  // own decode never waits for the route from the domain's answer register;
  // the wait ends a cycle later, at ANSWER_CYCLES + 1, to keep the full
  // window at the port
  always_ff @(posedge far_clk)
    if (far_rst) answer_ready <= 1'b0;
    else         answer_ready <= cfg_ready;

  always_ff @(posedge far_clk)
    answer_rdata <= cfg_rdata;

  // the end of the wait is decoded a cycle ahead, so the answer capture and
  // the acknowledge read registers only
  always_ff @(posedge far_clk)
    if (far_rst) expired <= 1'b0;
    else         expired <= far_state == FAR_BUSY && far_waited == ANSWER_CYCLES[$bits(far_waited)-1:0];

  assign answered = answer_ready || expired;

  // the synchronizer resets high, so a request held over the reset is
  // served only after it has been seen low
  always_ff @(posedge far_clk)
    if (far_rst)
      req_sync <= '1;
    else
      req_sync <= {req_sync[1:0], req};

  // the answer registers have no reset: a host synchronizer that still holds
  // the acknowledge of a far side just reset must find the answer unchanged
  always_ff @(posedge far_clk)
    if (far_state == FAR_BUSY && answered) begin
      far_rdata <= answer_ready ? answer_rdata : '0;
      far_error <= !answer_ready;
    end

  // The capture of a request is decided a cycle ahead, and each group of
  // request registers has its own copy of the enable, because the registers
  // sit toward the domain's register pipes, far from the synchronizer.
  logic [3:0] capture_replica;
  logic       idle_next;

  assign idle_next = far_state == FAR_IDLE ? !(req_sync[1] && !req_sync[2])
                                           : far_state != FAR_BUSY && !req_sync[1];

  always_ff @(posedge far_clk)
    if (far_rst)
      capture_replica <= '0;
    else
      capture_replica <= {4{idle_next && req_sync[0] && !req_sync[1]}};

  always_ff @(posedge far_clk)
    if (far_rst) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
    end else if (capture_replica[1]) begin
      cfg_write <= req_write;
      cfg_addr  <= req_addr;
    end

  always_ff @(posedge far_clk)
    if (far_rst)
      cfg_wdata[15:0] <= '0;
    else if (capture_replica[2])
      cfg_wdata[15:0] <= req_wdata[15:0];

  always_ff @(posedge far_clk)
    if (far_rst)
      cfg_wdata[31:16] <= '0;
    else if (capture_replica[3])
      cfg_wdata[31:16] <= req_wdata[31:16];

  always_ff @(posedge far_clk)
    if (far_rst) begin
      far_state  <= FAR_IDLE;
      ack        <= 1'b0;
      far_waited <= '0;
      cfg_valid  <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (far_state)
        FAR_IDLE:
          if (capture_replica[0]) begin
            cfg_valid  <= 1'b1;
            far_waited <= '0;
            far_state  <= FAR_BUSY;
          end
        FAR_BUSY: begin
          far_waited <= far_waited + 1'b1;
          if (answered) begin
            ack       <= 1'b1;
            far_state <= FAR_ACK;
          end
        end
        default:
          if (!req_sync[1]) begin
            ack       <= 1'b0;
            far_state <= FAR_IDLE;
          end
      endcase
    end

endmodule
