`timescale 1ns/1ps

module cfr_pass_tb
  import seginus_pkg::*;
#(
  parameter int VARIANT = 0,
  parameter int PASS    = 0
);

  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_tick = 1'b0;
  tick_t       in = '0;
  logic        out_tick;
  tick_t       out;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;
  logic        pred_we = 1'b0;
  logic [13:0] pred_addr = '0;
  logic [33:0] pred_wdata = '0;

  always #5.425 clk = ~clk;
  always #8.138 host_clk = ~host_clk;

  cfr_pass #(.VARIANT(VARIANT), .PASS(PASS)) dut (
    .loop_clk  (clk),
    .loop_rst  (rst),
    .in_tick   (in_tick),
    .in        (in),
    .out_tick  (out_tick),
    .out       (out),
    .cfg_valid (cfg_valid),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ready (cfg_ready),
    .cfg_rdata (cfg_rdata),
    .host_clk  (host_clk),
    .pred_we   (pred_we),
    .pred_addr (pred_addr),
    .pred_wdata(pred_wdata)
  );

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int out_file;
  always @(posedge clk)
    if (out_tick) begin
      $fwrite(out_file, "%0d %0d %0d %0d %0d", cycle, out.frame, out.frame_start, out.gap, out.bank);
      for (int s = 0; s < STREAMS; s++)
        $fwrite(out_file, " %0d %0d", $signed(out.i[s]), $signed(out.q[s]));
      $fwrite(out_file, "\n");
    end

  // a register access, with the answer checked against the 16-cycle limit;
  // inputs change on the falling edge so that no race with the design exists
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] read);
    int wait_cycles;
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    wait_cycles = 1;
    while (!cfg_ready) begin
      @(negedge clk);
      if (++wait_cycles > 16)
        $fatal(1, "no answer to address %h", addr);
    end
    read = cfg_rdata;
  endtask

  // a request to an address the pass does not own, or a refused write, must
  // stay unanswered
  task automatic silent(input logic write, input logic [15:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (17) begin
      if (cfg_ready)
        $fatal(1, "%s of address %h is answered", write ? "write" : "read", addr);
      @(negedge clk);
    end
  endtask

  task automatic command(input string name, input int line, input string kind, input int addr_word,
                         input int data_word, input int expect_word);
    logic [31:0] read;
    if (kind == "write")
      access(1'b1, 16'(addr_word), 32'(data_word), read);
    else if (kind == "read") begin
      access(1'b0, 16'(addr_word), '0, read);
      if (read != 32'(expect_word))
        $fatal(1, "%s line %0d: read %h gives %h, expected %h", name, line, addr_word, read, 32'(expect_word));
    end else if (kind == "silent")
      silent(1'b0, 16'(addr_word), '0);
    else if (kind == "refused")
      silent(1'b1, 16'(addr_word), 32'(data_word));
    else if (kind == "reset") begin
      @(negedge clk);
      rst = 1'b1;
      repeat (5) @(negedge clk);
      rst = 1'b0;
      repeat (3) @(negedge clk);
    end
    else
      $fatal(1, "%s: line %0d does not parse", name, line);
  endtask

  // Register accesses in traffic, each placed after the input tick that it
  // names. A write placed after tick n changes the register before the
  // strobe of tick n + 1.
  int applied = 0;

  initial begin
    string actions_name;
    int    actions_file, code, line, after, addr_word, data_word, expect_word;
    string kind;
    if ($value$plusargs("actions=%s", actions_name)) begin
      actions_file = $fopen(actions_name, "r");
      if (actions_file == 0)
        $fatal(1, "cannot open %s", actions_name);
      line = 0;
      while (!$feof(actions_file)) begin
        code = $fscanf(actions_file, "%d %s %d %d %d\n", after, kind, addr_word, data_word, expect_word);
        line++;
        if (code != 5)
          $fatal(1, "%s: line %0d does not parse", actions_name, line);
        wait (applied > after);
        command(actions_name, line, kind, addr_word, data_word, expect_word);
      end
    end
  end

  initial begin
    string setup_name, in_name, out_name;
    int    setup_file, in_file, code, line, tail;
    string kind;
    int    addr_word, data_word, expect_word;
    logic [31:0] read;
    int    tick_word, frame_word, start_word, gap_word, bank_word;
    int    word [16];

    if (!$value$plusargs("setup=%s", setup_name) || !$value$plusargs("input=%s", in_name) ||
        !$value$plusargs("output=%s", out_name))
      $fatal(1, "cfr_pass_tb needs +setup=, +input= and +output=");
    if (!$value$plusargs("tail=%d", tail))
      tail = 40;
    setup_file = $fopen(setup_name, "r");
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (setup_file == 0 || in_file == 0 || out_file == 0)
      $fatal(1, "cannot open the setup, input or output file");

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // setup: cfg writes and reads in loop_clk, table writes in host_clk
    line = 0;
    while (!$feof(setup_file)) begin
      code = $fscanf(setup_file, "%s %d %d %d\n", kind, addr_word, data_word, expect_word);
      line++;
      if (code == 4 && kind == "table") begin
        @(negedge host_clk);
        pred_we = 1'b1;
        pred_addr = 14'(addr_word);
        pred_wdata = {17'(data_word), 17'(expect_word)};
        @(negedge host_clk);
        pred_we = 1'b0;
      end else if (code == 4)
        command(setup_name, line, kind, addr_word, data_word, expect_word);
      else
        $fatal(1, "%s: line %0d does not parse", setup_name, line);
    end
    repeat (4) @(negedge clk);

    line = 0;
    forever begin
      code = $fscanf(in_file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                     tick_word, frame_word, start_word, gap_word, bank_word,
                     word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7],
                     word[8], word[9], word[10], word[11], word[12], word[13], word[14], word[15]);
      if (code != 21) begin
        if ($feof(in_file))
          break;
        $fatal(1, "%s: line %0d does not parse", in_name, line + 1);
      end
      if (line == 0)
        $fwrite(out_file, "# first %0d\n", cycle);
      in.frame = 8'(frame_word);
      in.frame_start = start_word != 0;
      in.gap = gap_word != 0;
      in.bank = 8'(bank_word);
      for (int s = 0; s < STREAMS; s++) begin
        in.i[s] = 16'(word[2 * s]);
        in.q[s] = 16'(word[2 * s + 1]);
      end
      in_tick = 1'b1;
      @(negedge clk);
      in_tick = 1'b0;
      applied++;
      repeat (2) @(negedge clk);
      line++;
    end

    for (int k = 0; k < tail; k++) begin
      in = '0;
      in_tick = 1'b1;
      @(negedge clk);
      in_tick = 1'b0;
      repeat (2) @(negedge clk);
    end

    // counters after the run
    access(1'b0, 16'h0100 * 16'(PASS + 1) + 16'h05, '0, read);
    $fwrite(out_file, "# found %0d\n", read);
    access(1'b0, 16'h0100 * 16'(PASS + 1) + 16'h04, '0, read);
    $fwrite(out_file, "# dropped %0d\n", read);
    $fclose(out_file);
    $finish;
  end

endmodule
