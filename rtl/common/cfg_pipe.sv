module cfg_pipe (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic [31:0] bus_rdata,

  output logic        unit_valid,
  output logic        unit_write,
  output logic [15:0] unit_addr,
  output logic [31:0] unit_wdata,
  input  logic        unit_ready,
  input  logic [31:0] unit_rdata
);

  // two request stages and one answer stage per unit, so the domain's register
  // bus never crosses the device in one cycle; the bus allows 16 cycles for an
  // answer and a unit takes at most nine (a frozen histogram read), so three
  // more fit
  logic        valid_replica [2];
  logic        write_replica [2];
  logic [15:0] addr_replica  [2];
  logic [31:0] wdata_replica [2];
  logic        ready_replica;
  logic [31:0] rdata_replica;

  always_ff @(posedge clk)
    if (rst) begin
      valid_replica[0] <= 1'b0;
      valid_replica[1] <= 1'b0;
      ready_replica    <= 1'b0;
    end else begin
      valid_replica[0] <= bus_valid;
      valid_replica[1] <= valid_replica[0];
      ready_replica    <= unit_ready;
    end

  always_ff @(posedge clk) begin
    write_replica[0] <= bus_write;
    addr_replica[0]  <= bus_addr;
    wdata_replica[0] <= bus_wdata;
    write_replica[1] <= write_replica[0];
    addr_replica[1]  <= addr_replica[0];
    wdata_replica[1] <= wdata_replica[0];
    rdata_replica    <= unit_rdata;
  end

  assign unit_valid = valid_replica[1];
  assign unit_write = write_replica[1];
  assign unit_addr  = addr_replica[1];
  assign unit_wdata = wdata_replica[1];
  assign bus_ready  = ready_replica;
  assign bus_rdata  = rdata_replica;

endmodule
