`timescale 1ns / 1ps

module fde_tb;

  localparam int BLOCK = 512;
  localparam int MAX_INPUT_BLOCKS = 64;
  localparam int MAX_OUTPUT_BLOCKS = 64;
  localparam int MAX_COMMANDS = 2048;
  localparam int LATENCY_LIMIT = 3232;
  localparam real RESET_NS = 100.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 1.0;
  localparam int ACCESS_REG_CYCLES = 11;
  localparam int REF_WAIT_CYCLES = 1030;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SETUP = 8'h01;
  localparam logic [7:0] OP_SEND = 8'h02;
  localparam logic [7:0] OP_WAIT_BLOCK = 8'h03;
  localparam logic [7:0] OP_WAIT_CORE = 8'h04;
  localparam logic [7:0] OP_WAIT_REG = 8'h05;
  localparam logic [7:0] OP_WAIT_NS = 8'h06;
  localparam logic [7:0] OP_WAIT_DRAIN = 8'h07;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_MASK = 8'h12;
  localparam logic [7:0] OP_POLL = 8'h13;
  localparam logic [7:0] OP_REG_SYNC = 8'h14;
  localparam logic [7:0] OP_ASSERT = 8'h20;
  localparam logic [7:0] OP_RELEASE = 8'h21;
  localparam logic [7:0] OP_SWEEP = 8'h22;
  localparam logic [7:0] OP_RESEND_SWEEP = 8'h23;
  localparam logic [7:0] OP_RATE = 8'h30;

  localparam logic [11:0] ADDR_STATUS = 12'h010;

  // clocks, resets, ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic in_valid = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic in_block_start = 1'b0;
  logic in_pilot = 1'b0;

  logic out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic out_block_start;
  logic out_pilot;
  logic out_frame_start;
  logic out_slip;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fde dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .in_block_start(in_block_start),
    .in_pilot(in_pilot),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .out_block_start(out_block_start),
    .out_pilot(out_pilot),
    .out_frame_start(out_frame_start),
    .out_slip(out_slip),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name = "";
  string case_dir = "";
  real period_ns = 0.909;
  logic [63:0] commands [MAX_COMMANDS];
  logic [23:0] input_samples [MAX_INPUT_BLOCKS * BLOCK];
  logic [31:0] expect_samples [MAX_OUTPUT_BLOCKS * BLOCK];
  logic [31:0] expect_blocks [MAX_OUTPUT_BLOCKS];
  int expect_count = 0;
  longint watchdog_cycles = 2000000;

  int errors = 0;
  int max_errors = 20;
  bit started = 1'b0;
  bit rate_figure = 1'b0;
  bit verbose = 1'b0;

  // clock generation
  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(high_ps * 1ps) clk_core = 1'b1;
      #(low_ps * 1ps) clk_core = 1'b0;
    end
  end

  // the register clock starts out of phase with the core clock and drifts against it
  initial begin
    #3.3;
    forever begin
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0) clk_reg = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_core)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d clk_core cycles", cycle);
      $finish;
    end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  // sample driver
  typedef struct {
    int id;
    bit pilot;
    bit junk;
    longint start;
  } send_t;

  send_t send_queue[$];
  longint input_cycle [MAX_INPUT_BLOCKS];
  longint last_end = -1;

  initial
    for (int id = 0; id < MAX_INPUT_BLOCKS; id++)
      input_cycle[id] = -1;

  // junk never raises in_valid and in_block_start in the same cycle
  task automatic drive_junk;
    in_i <= 12'($urandom);
    in_q <= 12'($urandom);
    in_pilot <= 1'($urandom);
    if ($urandom_range(1, 0) == 1) begin
      in_valid <= 1'($urandom);
      in_block_start <= 1'b0;
    end else begin
      in_valid <= 1'b0;
      in_block_start <= 1'($urandom);
    end
  endtask

  task automatic drive_idle;
    in_valid <= 1'b0;
    in_i <= '0;
    in_q <= '0;
    in_block_start <= 1'b0;
    in_pilot <= 1'b0;
  endtask

  always @(posedge clk_core) begin
    longint target;
    longint index;
    target = cycle + 2;
    if (send_queue.size() == 0)
      drive_idle();
    else if (send_queue[0].start > target) begin
      if (send_queue[0].junk)
        drive_junk();
      else
        drive_idle();
    end else begin
      index = target - send_queue[0].start;
      if (index < 0 || index >= BLOCK)
        fail($sformatf("sample driver late for input block %0d", send_queue[0].id));
      in_valid <= 1'b1;
      in_i <= input_samples[send_queue[0].id * BLOCK + int'(index)][23:12];
      in_q <= input_samples[send_queue[0].id * BLOCK + int'(index)][11:0];
      in_block_start <= index == 0;
      if (index == 0)
        in_pilot <= send_queue[0].pilot;
      else if (send_queue[0].junk)
        in_pilot <= 1'($urandom);
      else
        in_pilot <= 1'b0;

      // a stray start inside an accepted block must be ignored
      if (send_queue[0].junk && index == 200) begin
        in_block_start <= 1'b1;
        in_pilot <= 1'b0;
      end

      if (index == BLOCK - 1)
        void'(send_queue.pop_front());
    end
  end

  task automatic send_block(input int id, input bit pilot, input bit junk, input bit from_now, input longint gap);
    send_t entry;
    longint start;
    if (from_now) begin
      start = cycle + 3 + gap;
      if (start < last_end + 1 + gap)
        start = last_end + 1 + gap;
    end else
      start = last_end + 1 + gap;
    if (start <= cycle + 2)
      fail($sformatf("input block %0d queued too late", id));
    entry.id = id;
    entry.pilot = pilot;
    entry.junk = junk;
    entry.start = start;
    input_cycle[id] = start;
    last_end = start + BLOCK - 1;
    send_queue.push_back(entry);
  endtask

  // register port master
  bit master_busy = 1'b0;
  realtime ack_fall_time = 0.0;

  always @(negedge reg_ack)
    ack_fall_time = $realtime;

  realtime master_time = -1.0;
  int core_reset_reg_edges = 0;

  always @(posedge clk_reg)
    if (!rst_core_n)
      core_reset_reg_edges <= core_reset_reg_edges + 1;
    else
      core_reset_reg_edges <= 0;

  function automatic bit core_side(input logic [11:0] addr, input bit write);
    if (addr >= 12'h800 && addr <= 12'h9ff)
      return 1'b1;
    if (addr == 12'h010 || addr == 12'h011)
      return 1'b1;
    return write && addr >= 12'h001 && addr <= 12'h008;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      12'h000: return 32'h46444501;
      12'h001: return 32'd2;
      12'h002: return 32'd2;
      12'h003: return 32'h00020000;
      12'h004: return 32'h00000100;
      12'h005: return 32'h00200000;
      12'h008: return 32'h00007fff;
      default: return 32'h0;
    endcase
  endfunction

  // completed stays low when a register reset abandons the transfer
  task automatic register_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                 input bit check, input logic [31:0] expected, input logic [31:0] mask,
                                 input bit immediate, input bit bounded, output bit completed,
                                 output logic [31:0] rdata);
    bit acked;
    bit in_reset;
    bit issued_in_reset;
    realtime raised;
    realtime limit;
    master_busy = 1'b1;
    issued_in_reset = !rst_core_n;
    completed = 1'b0;
    acked = 1'b0;
    rdata = '0;
    // the master drives its outputs a little after the edge, as a register would, so that no simulator
    // lets the block sample them at that same edge
    if (!immediate) begin
      if ($realtime != master_time)
        @(posedge clk_reg);
      #(DRIVE_NS * 1ns);
    end
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? data : 32'h0;
    raised = $realtime;

    forever begin
      @(posedge clk_reg);
      master_time = $realtime;
      if (!rst_reg_n)
        break;
      if (reg_ack) begin
        acked = 1'b1;
        in_reset = !rst_core_n && (issued_in_reset || core_reset_reg_edges >= 3);
        if (in_reset && core_side(addr, write))
          fail($sformatf("access to 0x%03x acknowledged while the core is in reset", addr));
        rdata = reg_rdata;
        if (write && rdata != 32'h0)
          fail($sformatf("reg_rdata is 0x%08x during the acknowledge of a write", rdata));
        break;
      end
    end

    if (acked)
      #(DRIVE_NS * 1ns);
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    if (acked) begin
      forever begin
        @(posedge clk_reg);
        master_time = $realtime;
        if (!rst_reg_n || !reg_ack)
          break;
      end
    end

    // a reference access may wait for pilot blocks, but never longer than the stated bound
    if (acked && bounded) begin
      limit = ACCESS_REG_CYCLES * REG_PERIOD_NS + REF_WAIT_CYCLES * period_ns;
      $display("access to 0x%03x took %0.1f ns from reg_req rising to reg_ack falling (bound %0.1f ns)", addr,
               ack_fall_time - raised, limit);
      if (ack_fall_time - raised > limit)
        fail($sformatf("access to 0x%03x took %0.1f ns, over the bound of %0.1f ns", addr, ack_fall_time - raised,
                       limit));
    end
    if (bounded && !acked)
      fail($sformatf("bounded access to 0x%03x was not acknowledged", addr));

    if (acked && check && !write && ((rdata & mask) != (expected & mask)))
      fail($sformatf("read of 0x%03x returned 0x%08x, expected 0x%08x under mask 0x%08x",
                     addr, rdata, expected, mask));
    completed = acked;
    master_busy = 1'b0;
  endtask

  task automatic start_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input bit check, input logic [31:0] expected, input logic [31:0] mask,
                              input bit immediate, input bit bounded);
    master_busy = 1'b1;
    fork
      begin
        bit completed;
        logic [31:0] rdata;
        register_access(write, addr, data, check, expected, mask, immediate, bounded, completed, rdata);
      end
    join_none
  endtask

  task automatic wait_master;
    while (master_busy)
      @(posedge clk_reg);
  endtask

  // register port protocol
  logic reg_ack_seen = 1'b0;
  logic reg_req_seen = 1'b0;

  always @(posedge clk_reg) begin
    if (started && rst_reg_n) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen)
        fail("reg_ack raised without reg_req");
      if (!reg_ack && reg_ack_seen && reg_req_seen)
        fail("reg_ack lowered while reg_req was still high");
      if (!reg_ack && reg_rdata != 32'h0)
        fail($sformatf("reg_rdata is 0x%08x while reg_ack is low", reg_rdata));
      if ($isunknown({reg_ack, reg_rdata}))
        fail("unknown value on the register port");
    end
    reg_ack_seen <= reg_ack;
    reg_req_seen <= reg_req;
  end

  // output monitor
  int expect_next = 0;
  int current = -1;
  int sample = 0;
  bit in_block = 1'b0;
  longint reset_cycle = -10;
  bit core_in_reset = 1'b0;
  longint latency [2:4];
  longint latency_low [2:4];
  longint latency_high [2:4];
  longint latency_max = -1;
  longint output_first = -1;
  longint output_last = -1;
  longint output_samples = 0;
  longint previous_output_start = -1;
  int previous_input_id = -1;
  int mismatches = 0;
  bit flag_failed = 1'b0;
  bit sample_failed = 1'b0;

  initial
    for (int p = 2; p <= 4; p++) begin
      latency[p] = -1;
      latency_low[p] = -1;
      latency_high[p] = -1;
    end

  function automatic int entry_input(input int entry);
    return int'(expect_blocks[entry][15:0]);
  endfunction

  function automatic int entry_spacing(input int entry);
    return int'(expect_blocks[entry][23:21]);
  endfunction

  // blocks that entered before a core reset and have not started to leave are struck from the expected list
  task automatic core_reset_asserted;
    reset_cycle = cycle;
    core_in_reset = 1'b1;
    in_block = 1'b0;
    current = -1;
    previous_input_id = -1;
    while (expect_next < expect_count) begin
      int id;
      int spacing;
      id = entry_input(expect_next);
      spacing = entry_spacing(expect_next);
      if (input_cycle[id] < 0 || input_cycle[id] > reset_cycle)
        break;
      if (latency[spacing] >= 0 && input_cycle[id] + latency[spacing] + BLOCK < reset_cycle)
        fail($sformatf("input block %0d never left before the core reset", id));
      expect_next++;
    end
  endtask

  task automatic begin_output_block(input longint now);
    int id;
    int spacing;
    longint measured;
    current = -1;
    if (expect_next >= expect_count) begin
      fail("output block with no expected block left");
      return;
    end
    current = expect_next;
    expect_next++;
    id = entry_input(current);
    spacing = entry_spacing(current);
    if (input_cycle[id] < 0 || input_cycle[id] >= now) begin
      fail($sformatf("output block before its input block %0d was sent", id));
      return;
    end

    measured = now - input_cycle[id];
    if (latency[spacing] < 0) begin
      latency[spacing] = measured;
      $display("latency at P = %0d: %0d cycles", spacing, measured);
      for (int other = 2; other <= 4; other++)
        if (other != spacing && latency[other] >= 0 && latency[spacing] - latency[other] != 512 * (spacing - other))
          fail($sformatf("latency %0d at P = %0d against %0d at P = %0d", measured, spacing, latency[other], other));
    end else if (measured != latency[spacing])
      fail($sformatf("input block %0d left after %0d cycles, earlier blocks at P = %0d after %0d",
                     id, measured, spacing, latency[spacing]));
    if (latency_low[spacing] < 0 || measured < latency_low[spacing])
      latency_low[spacing] = measured;
    if (measured > latency_high[spacing])
      latency_high[spacing] = measured;
    if (measured > latency_max)
      latency_max = measured;
    if (measured > LATENCY_LIMIT)
      fail($sformatf("latency %0d over the limit of %0d", measured, LATENCY_LIMIT));

    if (previous_input_id >= 0 && input_cycle[id] == input_cycle[previous_input_id] + BLOCK
        && now != previous_output_start + BLOCK)
      fail($sformatf("input block %0d followed its predecessor back to back but left %0d cycles after it",
                     id, now - previous_output_start));
    previous_input_id = id;
    previous_output_start = now;
  endtask

  task automatic check_sample(input int entry, input int index);
    logic [31:0] info;
    logic [31:0] expected;
    info = expect_blocks[entry];
    if (index == 0)
      flag_failed = 1'b0;
    if (!flag_failed && out_pilot != info[18]) begin
      flag_failed = 1'b1;
      fail($sformatf("out_pilot %0b in sample %0d of input block %0d", out_pilot, index, entry_input(entry)));
    end
    if (!flag_failed && out_frame_start != (info[19] && index == 0)) begin
      flag_failed = 1'b1;
      fail($sformatf("out_frame_start %0b in sample %0d of input block %0d", out_frame_start, index,
                     entry_input(entry)));
    end
    if (info[17:16] != 2'd0)
      return;
    if (!flag_failed && out_slip != info[20]) begin
      flag_failed = 1'b1;
      fail($sformatf("out_slip %0b in sample %0d of input block %0d", out_slip, index, entry_input(entry)));
    end
    expected = expect_samples[entry * BLOCK + index];
    if (index == 0)
      sample_failed = 1'b0;
    if ({out_i, out_q} != expected) begin
      mismatches++;
      if (!sample_failed)
        fail($sformatf("sample %0d of input block %0d is (%0d, %0d), expected (%0d, %0d)", index,
                       entry_input(entry), $signed(out_i), $signed(out_q), $signed(expected[31:16]),
                       $signed(expected[15:0])));
      sample_failed = 1'b1;
    end
  endtask

  always @(posedge clk_core) begin
    longint now;
    now = cycle + 1;
    if (started && !(core_in_reset && now <= reset_cycle + 2)) begin
      if ($isunknown({out_valid, out_block_start, out_pilot, out_frame_start, out_slip}))
        fail("unknown value on an output flag");

      if (core_in_reset && out_valid)
        fail("out_valid high during the core reset");
      else if (out_valid) begin
        if (!in_block || sample == BLOCK) begin
          if (!out_block_start)
            fail(in_block ? "output block longer than 512 samples" : "out_valid without out_block_start");
          begin_output_block(now);
          in_block = 1'b1;
          sample = 0;
        end else if (out_block_start)
          fail($sformatf("out_block_start in sample %0d of a block", sample));
        if (current >= 0)
          check_sample(current, sample);
        sample++;
        output_samples++;
        if (output_first < 0)
          output_first = now;
        output_last = now;
      end else begin
        if (in_block && sample < BLOCK)
          fail($sformatf("output block ended after %0d samples", sample));
        in_block = 1'b0;
        if (out_i != 16'h0 || out_q != 16'h0 || out_block_start || out_pilot || out_frame_start || out_slip)
          fail("data or flags not zero while out_valid is low");
      end
    end
  end

  // reset control
  task automatic assert_resets(input logic [1:0] which);
    if (which[0]) begin
      rst_core_n = 1'b0;
      core_reset_asserted();
    end
    if (which[1])
      rst_reg_n = 1'b0;
  endtask

  task automatic release_resets(input logic [1:0] which);
    if (which[0]) begin
      rst_core_n = 1'b1;
      core_in_reset = 1'b0;
    end
    if (which[1])
      rst_reg_n = 1'b1;
  endtask

  task automatic poll(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    bit completed;
    logic [31:0] rdata;
    for (int attempt = 0; attempt < 200; attempt++) begin
      register_access(1'b0, addr, 32'h0, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0, completed, rdata);
      if (completed && (rdata & mask) == (value & mask))
        return;
    end
    fail($sformatf("0x%03x never read 0x%08x under mask 0x%08x", addr, value, mask));
  endtask

  // one reset in every clk_reg cycle of a write's handshake, a third of a cycle after the edge
  task automatic reset_sweep(input logic [1:0] which, input logic [11:0] addr, input logic [31:0] data);
    bit completed;
    logic [31:0] rdata;
    realtime begun;
    int length;

    register_access(1'b1, addr, data, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0, completed, rdata);
    begun = $realtime;
    register_access(1'b1, addr, data, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0, completed, rdata);
    length = int'(($realtime - begun) / REG_PERIOD_NS) + 1;
    $display("reset sweep %0b over %0d clk_reg cycles of a write to 0x%03x", which, length, addr);

    for (int point = 0; point <= length; point++) begin
      wait_master();
      @(posedge clk_reg);
      master_time = $realtime;
      start_access(1'b1, addr, data + point, 1'b0, 32'h0, 32'h0, 1'b0, 1'b0);
      repeat (point)
        @(posedge clk_reg);
      #(REG_PERIOD_NS / 3.0);
      assert_resets(which);
      #(RESET_NS);
      release_resets(which);
      wait_master();
      if (which[1])
        register_access(1'b0, addr, 32'h0, 1'b1, reset_value(addr), 32'hffffffff, 1'b0, 1'b0, completed, rdata);
      else
        register_access(1'b0, addr, 32'h0, 1'b1, data + point, 32'hffffffff, 1'b0, 1'b0, completed, rdata);
      poll(ADDR_STATUS, 32'h100, 32'h100);
    end
  endtask

  // a second core reset in each clk_reg cycle of the resend after a first one. The pilot block sent straight
  // after it must be dropped, because the configuration has not arrived yet.
  task automatic resend_sweep(input int id, input longint gap, input logic [31:0] status);
    bit completed;
    logic [31:0] rdata;
    realtime released;
    int length;
    longint leave_by;

    wait_master();
    assert_resets(2'b01);
    #(RESET_NS);
    release_resets(2'b01);
    released = $realtime;
    register_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, status, 32'h107, 1'b1, 1'b0, completed, rdata);
    length = int'(($realtime - released) / REG_PERIOD_NS) + 1;
    $display("resend sweep over %0d clk_reg cycles", length);

    for (int point = 0; point <= length; point++) begin
      assert_resets(2'b01);
      #(RESET_NS);
      release_resets(2'b01);
      repeat (point)
        @(posedge clk_reg);
      #(REG_PERIOD_NS / 3.0);
      assert_resets(2'b01);
      #(RESET_NS);
      release_resets(2'b01);
      send_block(id, 1'b1, 1'b0, 1'b1, gap);
      poll(ADDR_STATUS, 32'h100, 32'h100);
      register_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, status, 32'h107, 1'b0, 1'b0, completed, rdata);

      // an accepted block would have to leave within the latency limit
      leave_by = input_cycle[id] + LATENCY_LIMIT + BLOCK;
      while (cycle < leave_by)
        @(posedge clk_core);
    end
  endtask

  // command sequencer
  initial begin
    logic [63:0] command;
    logic [31:0] mask;
    bit completed;
    logic [31:0] rdata;
    int pc;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("max_errors=%d", max_errors));
    case_dir = {"tests/cases/", test_name, "/"};
    for (int index = 0; index < MAX_COMMANDS; index++)
      commands[index] = '0;
    $readmemh({case_dir, "commands.hex"}, commands);
    $readmemh({case_dir, "input.hex"}, input_samples);
    $readmemh({case_dir, "expect.hex"}, expect_samples);
    $readmemh({case_dir, "blocks.hex"}, expect_blocks);
    if (commands[0][63:56] != OP_SETUP) begin
      $display("BENCH FAIL: %scommands.hex is missing or does not begin with its setup", case_dir);
      $finish;
    end
    $display("test %s at clk_core period %0.3f ns", test_name, period_ns);

    // power-up reset of both domains
    #(2.0 * RESET_NS);
    release_resets(2'b11);
    repeat (3)
      @(posedge clk_core);
    started = 1'b1;

    mask = 32'hffffffff;
    pc = 0;
    forever begin
      command = commands[pc];
      pc++;
      if (verbose)
        $display("cycle %0d: command %0d is 0x%016x", cycle, pc - 1, command);
      case (command[63:56])
        OP_SETUP: begin
          expect_count = int'(command[47:32]);
          watchdog_cycles = longint'(command[31:0]);
        end
        OP_SEND:
          send_block(int'(command[55:40]), command[36], command[37], command[38], longint'(command[31:0]));
        OP_WAIT_BLOCK: begin
          int id;
          id = int'(command[55:40]);
          while (input_cycle[id] < 0 || cycle + 1 < input_cycle[id] + longint'(command[31:0]))
            @(posedge clk_core);
        end
        OP_WAIT_CORE:
          repeat (int'(command[31:0]))
            @(posedge clk_core);
        OP_WAIT_REG:
          repeat (int'(command[31:0]))
            @(posedge clk_reg);
        OP_WAIT_NS:
          #(1.0 * command[31:0]);
        OP_WAIT_DRAIN: begin
          while (send_queue.size() > 0)
            @(posedge clk_core);
          while (in_block || (expect_next < expect_count && input_cycle[entry_input(expect_next)] >= 0))
            @(posedge clk_core);
        end
        OP_WRITE:
          if (command[32])
            start_access(1'b1, command[55:44], command[31:0], 1'b0, 32'h0, 32'h0, 1'b0, command[35]);
          else
            register_access(1'b1, command[55:44], command[31:0], 1'b0, 32'h0, 32'h0, 1'b0, command[35], completed,
                            rdata);
        OP_READ: begin
          if (command[32])
            start_access(1'b0, command[55:44], 32'h0, command[33], command[31:0], mask, 1'b0, command[35]);
          else
            register_access(1'b0, command[55:44], 32'h0, command[33], command[31:0], mask, 1'b0, command[35],
                            completed, rdata);
          mask = 32'hffffffff;
        end
        OP_MASK:
          mask = command[31:0];
        OP_POLL: begin
          poll(command[55:44], command[31:0], mask);
          mask = 32'hffffffff;
        end
        OP_REG_SYNC:
          wait_master();
        OP_ASSERT: begin
          #(1ps * command[31:0]);
          assert_resets(command[33:32]);
        end
        OP_RELEASE: begin
          release_resets(command[33:32]);

          // the access after the release goes out at once, ahead of the first clk_reg edge
          if (command[34]) begin
            logic [63:0] access;
            access = commands[pc];
            pc++;
            wait_master();
            start_access(access[63:56] == OP_WRITE, access[55:44], access[31:0], access[33], access[31:0], mask,
                         1'b1, access[35]);
            mask = 32'hffffffff;
          end
        end
        OP_SWEEP:
          reset_sweep(command[33:32], command[55:44], command[31:0]);
        OP_RESEND_SWEEP:
          resend_sweep(int'(command[55:40]), longint'(command[15:0]), {23'd0, 1'b1, 5'd0, command[34:32]});
        OP_RATE:
          rate_figure = 1'b1;
        OP_END:
          break;
        default: begin
          $display("BENCH FAIL: unknown command 0x%016x at %0d", command, pc - 1);
          $finish;
        end
      endcase
    end

    // finish
    wait_master();
    while (send_queue.size() > 0 || in_block || expect_next < expect_count)
      @(posedge clk_core);
    repeat (16)
      @(posedge clk_core);

    if (latency_max < 0)
      fail("no output block seen");
    else begin
      longint spread;

      // the spread is taken within each pilot spacing, because latency is only constant for a given one
      spread = 0;
      for (int p = 2; p <= 4; p++)
        if (latency_high[p] - latency_low[p] > spread)
          spread = latency_high[p] - latency_low[p];
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", spread);
      if (rate_figure)
        $display("FIGURE samples_per_cycle %0.4f", real'(output_samples) / real'(output_last - output_first + 1));
    end
    $display("%0d output samples, %0d sample mismatches, %0d errors", output_samples, mismatches, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
