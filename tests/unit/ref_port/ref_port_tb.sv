module ref_port_tb;

  localparam int W = 12;
  localparam int SLOTS = 4;
  localparam int PRINT_LIMIT = 40;

  // the wait bound plus the access time of an unobstructed access
  localparam int ACCESS_TIME = 8;
  localparam int WAIT_LIMIT = 1030 + ACCESS_TIME;
  localparam int STALL_LIMIT = 3000;
  localparam int HANG_LIMIT = 20000;

  // the estimator's own figures
  localparam int FREE_ACCESS = 4;
  localparam int ESTIMATOR_LIMIT = 517;

  // core reset cases
  localparam int CUT_GAP = 1;
  localparam int CUT_POSITION = 5;
  localparam int REPEAT_DELAY = 30;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                fft_start = 1'b0;
  logic                fft_pilot = 1'b0;
  logic                fft_frame = 1'b0;
  logic signed [W-1:0] fft_i = '0;
  logic signed [W-1:0] fft_q = '0;
  logic                ref_req = 1'b0;
  logic                ref_write = 1'b0;
  logic [8:0]          ref_bin = '0;
  logic [31:0]         ref_wdata = '0;
  logic                ref_ack;
  logic [31:0]         ref_rdata;
  logic                est_start;
  logic                est_frame;
  logic signed [31:0]  est_ai;
  logic signed [31:0]  est_aq;
  logic signed [31:0]  est_hi;
  logic signed [31:0]  est_hq;
  logic                busy;

  always begin
    #500 clk = 1'b1;
    #500 clk = 1'b0;
  end

  // the four-state run reads the estimator elaborated at W = 12, which has no parameter left
`ifdef ELABORATED
  chan_est dut (
`else
  chan_est #(
    .W (W)
  ) dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .fft_start (fft_start),
    .fft_pilot (fft_pilot),
    .fft_frame (fft_frame),
    .fft_i     (fft_i),
    .fft_q     (fft_q),
    .cfg_alpha (3'd2),
    .ref_req   (ref_req),
    .ref_write (ref_write),
    .ref_bin   (ref_bin),
    .ref_wdata (ref_wdata),
    .ref_ack   (ref_ack),
    .ref_rdata (ref_rdata),
    .est_start (est_start),
    .est_frame (est_frame),
    .est_ai    (est_ai),
    .est_aq    (est_aq),
    .est_hi    (est_hi),
    .est_hq    (est_hq),
    .busy      (busy)
  );

  int    cycle = 0;
  int    errors = 0;
  bit    stop = 1'b0;
  bit    stalled = 1'b0;
  string context_label = "load";

  task automatic fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d (%s): %s", cycle, context_label, message);
    end
  endtask

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic string kind(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string when(input bit condition, input string text);
    if (condition) begin
      return text;
    end
    return "";
  endfunction

  function automatic string listing(input string items);
    if (items == "") begin
      return " none";
    end
    return items;
  endfunction

  function automatic int bitrev(input int position);
    int result;
    result = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (position & (1 << bit_index)) begin
        result = result | (1 << (8 - bit_index));
      end
    end
    return result;
  endfunction

  function automatic longint saturate(input longint value);
    if (value > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (value < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return value;
  endfunction

  // block samples, never zero so that every reference entry shows
  function automatic logic signed [W-1:0] sample(input int block, input int position, input int part);
    logic [31:0] value;
    value = mix(32'(block * 2048 + position * 2 + part) ^ 32'h5a5a0000);
    if (value[W-1:0] == '0) begin
      value[0] = 1'b1;
    end
    return value[W-1:0];
  endfunction

  // Hls = sat(Y Rs 2^(16-W), 32) per component
  function automatic logic [63:0] estimate(input int block, input int position, input logic [31:0] entry);
    longint y_i;
    longint y_q;
    longint r_i;
    longint r_q;
    longint h_i;
    longint h_q;
    y_i = longint'(sample(block, position, 0));
    y_q = longint'(sample(block, position, 1));
    r_i = longint'($signed(entry[15:0]));
    r_q = longint'($signed(entry[31:16]));
    h_i = saturate((y_i * r_i - y_q * r_q) * (64'sd1 << (16 - W)));
    h_q = saturate((y_i * r_q + y_q * r_i) * (64'sd1 << (16 - W)));
    return {h_q[31:0], h_i[31:0]};
  endfunction

  // reference contents as acknowledged, with the value before each bin's last write
  logic [31:0] reference [512];
  logic [31:0] prior [512];
  int          written_at [512];

  // block stream
  int          block_start [$];
  int          first_start = 0;
  int          gaps [$];
  int          block_limit = 0;
  int          next_start = -1;
  int          position = -1;
  int          blocks_fed = 0;
  int          blocks_checked = 0;
  int          block_count = 0;

  // reference in force for each block in flight
  logic [31:0] snapshot [SLOTS * 512];
  int          delay = -1;
  int          positions_checked = 0;

  // requester
  bit          posted = 1'b0;
  int          post_cycle;
  bit          post_write;
  logic [8:0]  post_bin;
  logic [31:0] post_data;
  bit          pending = 1'b0;
  bit          lower = 1'b0;
  bit          done = 1'b0;
  int          raise_cycle;
  int          done_cycle;
  int          done_wait;
  logic [31:0] done_data;
  int          accesses = 0;
  int          worst_wait = 0;
  string       worst_label = "none";
  int          run_worst = 0;
  int          run_late = 0;
  int          idle_shortest = 1 << 30;
  int          idle_longest = 0;
  bit          sample_driven = 1'b0;
  bit          in_way = 1'b0;
  int          free_count = 0;
  int          free_shortest = 1 << 30;
  int          free_longest = 0;

  // scheduled core reset
  int          reset_from = 0;
  int          reset_length = 0;
  bit          reset_before = 1'b0;
  int          ack_in_reset = -1;

  // a write cut by a core reset may already be in the memory until its repeat is acknowledged
  int          cut_bin = -1;
  logic [31:0] cut_data;
  int          cut_slot [SLOTS];
  int          cut_new = 0;

  // drive one cycle's inputs
  task automatic drive_stream();
    if (!rst_n) begin
      position = -1;
      block_limit = blocks_fed;
    end

    if (position < 0 && next_start == cycle && blocks_fed < block_limit) begin
      position = 0;
      block_start.push_back(cycle);
      blocks_fed++;
    end

    if (position >= 0) begin
      fft_start = (position == 0);
      fft_pilot = (position == 0);
      fft_frame = (position == 0);
      fft_i = sample(block_count + blocks_fed - 1, position, 0);
      fft_q = sample(block_count + blocks_fed - 1, position, 1);
      sample_driven = 1'b1;
      position++;
      if (position == 512) begin
        position = -1;
        next_start = cycle + 1 + gaps[(blocks_fed - 1) % gaps.size()];
      end
    end else begin
      fft_start = 1'b0;
      fft_pilot = 1'b0;
      fft_frame = 1'b0;
      fft_i = 'x;
      fft_q = 'x;
      sample_driven = 1'b0;
    end
  endtask

  task automatic drive_request();
    bit held;

    // the requester's ref_req flop clears on the first reset edge and drops the transfer
    held = reset_before;
    reset_before = !rst_n;
    if (held) begin
      ref_req = 1'b0;
      pending = 1'b0;
      lower = 1'b0;
    end

    if (lower) begin
      lower = 1'b0;
      ref_req = 1'b0;
    end else if (!held && !pending && posted && !ref_req && cycle >= post_cycle) begin
      posted = 1'b0;
      pending = 1'b1;
      raise_cycle = cycle;
      in_way = 1'b0;
      ref_req = 1'b1;
      ref_write = post_write;
      ref_bin = post_bin;
      ref_wdata = post_data;
    end

    // a block in the way gives a sample within the first four cycles of the access
    if (pending && cycle - raise_cycle < FREE_ACCESS && sample_driven) begin
      in_way = 1'b1;
    end

    // the request fields mean nothing while ref_req is low
    if (!ref_req) begin
      ref_write = cycle[0];
      ref_bin = 9'(mix(32'(cycle)));
      ref_wdata = mix(32'(cycle) ^ 32'h0f0f0f0f);
    end
  endtask

  // check one cycle's outputs
  task automatic observe_request();
    if (ref_ack !== 1'b0 && ref_ack !== 1'b1) begin
      fail("ref_ack unknown");
    end else if (ref_ack === 1'b1 && !pending) begin
      fail("ref_ack without a request waiting");
    end else if (ref_ack === 1'b1) begin
      pending = 1'b0;
      lower = 1'b1;
      done = 1'b1;
      done_cycle = cycle;
      done_wait = cycle - raise_cycle;
      done_data = ref_rdata;
      accesses++;
      if (done_wait > WAIT_LIMIT) begin
        run_late++;
        fail($sformatf("%s of bin %0d raised at cycle %0d acknowledged after %0d cycles, limit %0d",
                       kind(ref_write), ref_bin, raise_cycle, done_wait, WAIT_LIMIT));
      end
      if (done_wait > worst_wait) begin
        worst_wait = done_wait;
        worst_label = $sformatf("%s, %s raised at cycle %0d", context_label, kind(ref_write),
                                raise_cycle);
      end
      if (done_wait > run_worst) begin
        run_worst = done_wait;
      end

      // the wait counts the edges from the first that samples ref_req high to the one that raises ref_ack
      if (done_wait > ESTIMATOR_LIMIT) begin
        fail($sformatf("%s of bin %0d raised at cycle %0d acknowledged after %0d cycles, estimator limit %0d",
                       kind(ref_write), ref_bin, raise_cycle, done_wait, ESTIMATOR_LIMIT));
      end
      if (!in_way) begin
        free_count++;
        free_shortest = done_wait < free_shortest ? done_wait : free_shortest;
        free_longest = done_wait > free_longest ? done_wait : free_longest;
        if (done_wait != FREE_ACCESS) begin
          fail($sformatf("%s of bin %0d raised at cycle %0d with no pilot block in the way took %0d cycles, not %0d",
                         kind(ref_write), ref_bin, raise_cycle, done_wait, FREE_ACCESS));
        end
      end

      if (ref_write) begin
        prior[ref_bin] = reference[ref_bin];
        reference[ref_bin] = ref_wdata;
        written_at[ref_bin] = cycle;
        if (ref_bin == cut_bin) begin
          cut_bin = -1;
        end
      end else if (ref_rdata !== reference[ref_bin]) begin
        fail($sformatf("read of bin %0d raised at cycle %0d returned %08h, expected %08h", ref_bin,
                       raise_cycle, ref_rdata, reference[ref_bin]));
      end
    end

    // a starved request is let through by ending the stream, and the rest of that run is left out
    if (pending && !stalled && cycle - raise_cycle == STALL_LIMIT) begin
      fail($sformatf("request raised at cycle %0d not acknowledged after %0d cycles, stream ended to let it through",
                     raise_cycle, STALL_LIMIT));
      stalled = 1'b1;
      block_limit = blocks_fed;
    end
    if (pending && !stop && cycle - raise_cycle == HANG_LIMIT) begin
      fail($sformatf("request raised at cycle %0d not acknowledged after %0d cycles", raise_cycle, HANG_LIMIT));
      stop = 1'b1;
    end
  endtask

  task automatic observe_estimate();
    int          index;
    int          slot;
    int          offset;
    int          bin;
    logic [63:0] expected;
    logic [63:0] earlier;
    logic [63:0] latest;
    string       which;

    // the reference in force is taken after this cycle's acknowledge
    if (block_start.size() > 0 && block_start[block_start.size() - 1] == cycle) begin
      slot = (block_start.size() - 1) % SLOTS;
      for (int entry = 0; entry < 512; entry++) begin
        snapshot[slot * 512 + entry] = reference[entry];
      end
      cut_slot[slot] = cut_bin;
    end

    if (est_start !== 1'b0 && est_start !== 1'b1) begin
      fail("est_start unknown");
      return;
    end

    index = blocks_checked;
    if (delay < 0) begin
      if (est_start === 1'b1) begin
        if (index >= block_start.size()) begin
          fail("est_start before any pilot block");
          return;
        end
        delay = cycle - block_start[index];
        $display("estimate of position p appears %0d cycles after its FFT output (est_start)", delay);
      end else begin
        if (index < block_start.size() && cycle - block_start[index] > 200) begin
          fail("no est_start within 200 cycles of a pilot block");
          stop = 1'b1;
        end
        return;
      end
    end

    if (index >= block_start.size() || cycle < block_start[index] + delay) begin
      if (est_start === 1'b1) begin
        fail("est_start outside a pilot block's estimate");
      end
      return;
    end

    offset = cycle - block_start[index] - delay;
    if (est_start !== (offset == 0)) begin
      fail($sformatf("est_start %0b at position %0d of the block that started at cycle %0d", est_start, offset,
                     block_start[index]));
    end

    slot = index % SLOTS;
    bin = bitrev(offset);
    expected = estimate(block_count + index, offset, snapshot[slot * 512 + bin]);
    positions_checked++;
    if (bin == cut_slot[slot] && {est_hq, est_hi} === estimate(block_count + index, offset, cut_data)) begin
      cut_new++;
    end else if ({est_hq, est_hi} !== expected) begin
      earlier = estimate(block_count + index, offset, prior[bin]);
      latest = estimate(block_count + index, offset, reference[bin]);
      if ({est_hq, est_hi} === earlier) begin
        which = "the value before the bin's last write";
      end else if ({est_hq, est_hi} === latest) begin
        which = "the bin's latest value";
      end else begin
        which = "no reference value";
      end
      fail({$sformatf("block at cycle %0d position %0d bin %0d: est %0d %0d, expected %0d %0d from entry %08h, ",
                      block_start[index], offset, bin, est_hi, est_hq, $signed(expected[31:0]),
                      $signed(expected[63:32]), snapshot[slot * 512 + bin]),
            $sformatf("bin last written %08h -> %08h acknowledged at cycle %0d, seen matches %s", prior[bin],
                      reference[bin], written_at[bin], which)});
    end

    if (offset == 511) begin
      blocks_checked++;
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    if (reset_length > 0) begin
      rst_n = !(cycle >= reset_from && cycle < reset_from + reset_length);
    end
    drive_stream();
    drive_request();
    #300;
    if (rst_n) begin
      observe_request();
      observe_estimate();
    end else if (ref_ack === 1'b1) begin
      ack_in_reset = cycle;
    end
  endtask

  task automatic access(input int at, input bit write, input int bin, input logic [31:0] data);
    posted = 1'b1;
    post_cycle = at;
    post_write = write;
    post_bin = 9'(bin);
    post_data = data;
    done = 1'b0;
    while (!done && !stop) begin
      step();
    end
  endtask

  function automatic logic [31:0] fresh(input int bin, input int seed);
    logic [31:0] value;
    value = mix(32'(seed) ^ 32'hc3a50000);
    if (value == reference[bin]) begin
      value = ~value;
    end
    return value;
  endfunction

  task automatic reset_core();
    rst_n = 1'b0;
    repeat (16) begin
      step();
    end
    rst_n = 1'b1;
  endtask

  // stream of one-block pilot frames from a given cycle
  task automatic open_stream(input int start, input int limit);
    block_count = block_count + blocks_fed;
    block_start.delete();
    blocks_fed = 0;
    blocks_checked = 0;
    first_start = start;
    next_start = start;
    block_limit = limit;
    run_worst = 0;
    run_late = 0;
    stalled = 1'b0;
  endtask

  task automatic close_stream();
    block_limit = blocks_fed;
    while (!stop && (position >= 0 || blocks_checked < blocks_fed)) begin
      step();
    end
    repeat (20) begin
      if (!stop) begin
        step();
      end
    end
  endtask

  // one access at a chosen offset from a block's first FFT output, with its checks
  int trials = 0;
  int new_used = 0;
  int old_used = 0;
  int at_start = 0;

  task automatic trial(input bit write, input int gap, input int parity, input string window, input int offset,
                       input bit far);
    int          block;
    int          target;
    int          read_position;
    int          bin;
    int          partner;
    logic [31:0] data;
    logic [31:0] partner_value;

    // the target block has the first block's parity and a block before it
    block = 1;
    while (first_start + block * (512 + gap) + offset < cycle + 2 || ((block * gap) % 2) != 0) begin
      block++;
    end
    target = first_start + block * (512 + gap) + offset;

    // the word that the block reads near the request, or the one at the other end of the block
    read_position = offset < 0 ? 0 : offset > 511 ? 511 : offset;
    if (far) begin
      read_position = 511 - read_position;
    end
    bin = bitrev(read_position ^ (trials % 2));
    partner = bin ^ 256;
    trials++;
    context_label = $sformatf("%s sweep, gap %0d, parity %0d, %s window, offset %0d, bin %0d", kind(write),
                              gap, parity, window, offset, bin);

    if (!write) begin
      access(target, 1'b0, bin, '0);
      if (!stop && raise_cycle != target) begin
        fail($sformatf("request raised at cycle %0d instead of %0d", raise_cycle, target));
      end
      return;
    end

    data = fresh(bin, trials * 7919 + gap * 31 + parity);
    partner_value = reference[partner];
    access(target, 1'b1, bin, data);
    if (stop) begin
      return;
    end
    if (raise_cycle != target) begin
      fail($sformatf("request raised at cycle %0d instead of %0d", raise_cycle, target));
    end
    if (done_cycle <= first_start + block * (512 + gap)) begin
      new_used++;
    end else begin
      old_used++;
    end
    if (done_cycle == first_start + block * (512 + gap)) begin
      at_start++;
    end

    access(cycle + 2, 1'b0, partner, '0);
    if (!stop && done_data !== partner_value) begin
      fail($sformatf("partner bin %0d read %08h after the write of bin %0d, old value %08h", partner, done_data,
                     bin, partner_value));
    end
    access(cycle + 2, 1'b0, bin, '0);
    if (!stop && done_data !== data) begin
      fail($sformatf("bin %0d read %08h after its write of %08h", bin, done_data, data));
    end
  endtask

  task automatic sweep(input bit write, input int gap, input int parity);
    int first_access;
    first_access = accesses;
    gaps.delete();
    gaps.push_back(gap);
    open_stream(cycle + 16 + parity, 1 << 30);
    for (int offset = -8; offset <= 8; offset++) begin
      for (int far = 0; far < 2 && !stop && !stalled; far++) begin
        trial(write, gap, parity, "start", offset, far);
      end
    end
    for (int offset = 504; offset <= 511 + gap; offset++) begin
      for (int far = 0; far < 2 && !stop && !stalled; far++) begin
        trial(write, gap, parity, "end", offset, far);
      end
    end
    close_stream();
    $display("%s sweep, gap %0d, parity %0d: %0d accesses over %0d blocks, worst wait %0d cycles, %0d late%s",
             kind(write), gap, parity, accesses - first_access, blocks_fed, run_worst, run_late,
             when(stalled, ", left after a stall"));
  endtask

  // back-to-back accesses across twelve frames with gaps of 1, 2, 3 and 4
  task automatic long_run(input int parity);
    int first_access;
    int bin;
    int count;
    first_access = accesses;
    gaps.delete();
    gaps.push_back(1);
    gaps.push_back(2);
    gaps.push_back(3);
    gaps.push_back(4);
    context_label = $sformatf("long run, parity %0d", parity);
    open_stream(cycle + 40 + parity, 12);
    count = 0;
    while (!stop && !stalled && (blocks_fed < 12 || position >= 0)) begin
      if (position >= 0 && count % 4 != 3) begin
        bin = bitrev((position + 2 * (count % 5)) % 512) ^ (count % 2 == 0 ? 0 : 256);
      end else begin
        bin = int'(mix(32'(count) ^ 32'h00a0b0c0) % 512);
      end
      if (mix(32'(count) ^ 32'h1234) % 2 == 0) begin
        access(cycle + 2 + count % 3, 1'b1, bin, fresh(bin, count + 100000 * parity));
      end else begin
        access(cycle + 2 + count % 3, 1'b0, bin, '0);
      end
      count++;
    end
    close_stream();
    $display("long run, parity %0d: %0d accesses over %0d blocks, worst wait %0d cycles, %0d late%s", parity,
             accesses - first_access, blocks_fed, run_worst, run_late, when(stalled, ", left after a stall"));
  endtask

  // one access cut by a core reset from a given cycle of it, or left alone when offset is negative
  int    cut_count = 0;
  int    repeat_shortest;
  int    repeat_longest;
  string scenario_name [3] = '{"no block in the way", "overtaken in a gap of 1", "raised during a block"};

  task automatic cut_trial(input bit write, input int scenario, input int length, input int offset,
                           output int raised, output int acknowledged, output bit landed, output bit port_ack);
    int          bin;
    int          partner;
    int          target;
    int          block;
    int          landings;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] partner_value;
    logic [31:0] expected;

    bin = int'(mix(32'(cut_count) ^ 32'h0bad0000) % 512);
    partner = bin ^ 256;
    data = fresh(bin, cut_count + 300000);
    old_value = reference[bin];
    partner_value = reference[partner];
    cut_count++;
    landed = 1'b0;
    port_ack = 1'b0;

    // every run starts from the same state, so that it repeats the run without a reset up to the reset
    // the 3-cycle resets take the other block parity
    reset_core();
    block = cycle + 8 + (length > 1);
    gaps.delete();
    gaps.push_back(CUT_GAP);
    if (scenario == 1) begin
      open_stream(block, 2);
      raised = block + 512;
    end else if (scenario == 2) begin
      open_stream(block, 1);
      raised = block + CUT_POSITION;
    end else begin
      raised = cycle + 8;
    end
    context_label = $sformatf("%s %s, bin %0d, no reset", kind(write), scenario_name[scenario], bin);
    if (offset >= 0) begin
      context_label = $sformatf("%s %s, bin %0d, core reset of %0d from cycle %0d of the access", kind(write),
                                scenario_name[scenario], bin, length, offset);
    end

    posted = 1'b1;
    post_cycle = raised;
    post_write = write;
    post_bin = 9'(bin);
    post_data = write ? data : '0;
    done = 1'b0;
    if (offset >= 0) begin
      reset_from = raised + offset;
      reset_length = length;
    end
    while (!stop && (offset < 0 ? !done : cycle < reset_from + length - 1)) begin
      step();
    end
    acknowledged = done ? done_cycle : -1;
    if (!stop && raise_cycle != raised) begin
      fail($sformatf("request raised at cycle %0d instead of %0d", raise_cycle, raised));
    end

    // repeat after the reset, with a block before its acknowledge that may see the cut write in its own bin
    if (offset >= 0 && !stop) begin
      port_ack = ack_in_reset == reset_from;
      if (write && !done) begin
        cut_bin = bin;
        cut_data = data;
      end
      landings = cut_new;
      open_stream(cycle + 5, 1);
      access(cycle + 1 + REPEAT_DELAY, write, bin, post_data);
      repeat_shortest = done_wait < repeat_shortest ? done_wait : repeat_shortest;
      repeat_longest = done_wait > repeat_longest ? done_wait : repeat_longest;
      close_stream();
      landed = cut_new > landings;
      cut_bin = -1;

      // a block after the repeat checks all 512 bins
      open_stream(cycle + 2, 1);
    end
    close_stream();
    if (offset < 0 || stop) begin
      return;
    end

    // read back the partner bin, then the bin
    for (int read = 0; read < 2 && !stop; read++) begin
      target = read == 0 ? partner : bin;
      expected = read == 0 ? partner_value : write ? data : old_value;
      access(cycle + 2, 1'b0, target, '0);
      if (!stop && done_data !== expected) begin
        fail($sformatf("bin %0d read %08h after the cut %s of bin %0d, expected %08h", target, done_data,
                       kind(write), bin, expected));
      end
    end
    reset_length = 0;
  endtask

  // a core reset in each cycle from ref_req rising to the cycle after ref_ack
  task automatic cut_series(input bit write, input int scenario, input int length);
    int    raised;
    int    acknowledged;
    int    access_time;
    bit    landed;
    bit    port_ack;
    string landing_list;
    string port_list;

    repeat_shortest = 1 << 30;
    repeat_longest = 0;
    landing_list = "";
    port_list = "";
    access_time = 0;
    for (int offset = -1; offset <= access_time + 1 && !stop; offset++) begin
      cut_trial(write, scenario, length, offset, raised, acknowledged, landed, port_ack);
      if (offset < 0) begin
        access_time = acknowledged - raised;
        continue;
      end

      // the ports do not show the memory cycle, so it is taken as the cycle in which ref_ack is high without a reset
      if (landed) begin
        landing_list = {landing_list, $sformatf(" %0d", offset)};
        if (offset != access_time) begin
          fail($sformatf("write landed before its acknowledge with the reset from cycle %0d of the access, not %0d",
                         offset, access_time));
        end
      end
      if (port_ack) begin
        port_list = {port_list, $sformatf(" %0d", offset)};
      end
      if (acknowledged >= 0 && (offset <= access_time || acknowledged != raised + access_time)) begin
        fail($sformatf("access acknowledged at cycle %0d of it before a reset from cycle %0d, %0d without a reset",
                       acknowledged - raised, offset, access_time));
      end
      if (acknowledged < 0 && offset > access_time) begin
        fail($sformatf("access not acknowledged before a reset from cycle %0d, %0d without a reset", offset,
                       access_time));
      end
    end
    $display("core reset of %0d, %s %s: access %0d cycles, reset from each of its cycles 0 to %0d, %s",
             length, kind(write), scenario_name[scenario], access_time, access_time + 1,
             $sformatf("repeat %0d to %0d cycles", repeat_shortest, repeat_longest));
    if (write) begin
      $display("  write used before its acknowledge with the reset from cycle%s, %s%s", listing(landing_list),
               "ref_ack high in the reset's first cycle at", listing(port_list));
    end
  endtask

  initial begin
    reset_core();

    // reference load through the port with no block running
    for (int bin = 0; bin < 512 && !stop; bin++) begin
      access(cycle + 2, 1'b1, bin, mix(32'(bin) ^ 32'h77770000));
      idle_shortest = done_wait < idle_shortest ? done_wait : idle_shortest;
      idle_longest = done_wait > idle_longest ? done_wait : idle_longest;
    end
    for (int bin = 0; bin < 512 && !stop; bin++) begin
      access(cycle + 2, 1'b0, bin, '0);
      idle_shortest = done_wait < idle_shortest ? done_wait : idle_shortest;
      idle_longest = done_wait > idle_longest ? done_wait : idle_longest;
    end
    for (int bin = 0; bin < 512; bin++) begin
      prior[bin] = reference[bin];
      written_at[bin] = 0;
    end
    $display("access with no block running: %0d to %0d cycles from ref_req rising to ref_ack", idle_shortest,
             idle_longest);
    if (idle_longest > ACCESS_TIME) begin
      fail($sformatf("access with no block running takes %0d cycles, more than %0d", idle_longest, ACCESS_TIME));
    end

    // the four-state run leaves the sweep out, since its simulator takes about a millisecond per block cycle
    if (!$test$plusargs("no_sweep")) begin
      for (int pass = 0; pass < 2 && !stop; pass++) begin
        for (int gap = 1; gap <= 5 && !stop; gap++) begin
          for (int parity = 0; parity < 2 && !stop; parity++) begin
            reset_core();
            sweep(pass == 0, gap, parity);
          end
        end
      end
      $display("write sweep: %0d writes acknowledged no later than their block's first FFT output", new_used);
      $display("write sweep: %0d of them in that cycle, %0d acknowledged later", at_start, old_used);
    end

    for (int parity = 0; parity < 2 && !stop; parity++) begin
      reset_core();
      long_run(parity);
    end

    // core reset during an access, in the four-state run with no block in the way only
    for (int write = 1; write >= 0 && !stop; write--) begin
      for (int scenario = 0; scenario < 3 && !stop; scenario++) begin
        for (int length = 1; length <= 3 && !stop; length += 2) begin
          if (scenario == 0 || !$test$plusargs("no_sweep")) begin
            cut_series(write, scenario, length);
          end
        end
      end
    end
    $display("%0d accesses with no pilot block in the way, %0d to %0d cycles from ref_req rising to ref_ack",
             free_count, free_shortest, free_longest);

    $display("%0d accesses, %0d pilot blocks, %0d estimates checked", accesses, block_count + blocks_fed,
             positions_checked);
    $display("worst wait %0d cycles from ref_req rising to ref_ack, limit %0d (%s)", worst_wait, WAIT_LIMIT,
             worst_label);
    if (errors == 0 && !stop) begin
      $display("REF_PORT PASS");
    end else begin
      $display("REF_PORT FAIL %0d errors, worst wait %0d cycles%s", errors, worst_wait, when(stop, ", stopped"));
    end
    $finish;
  end

endmodule
