module chan_est #(
  parameter int W = 14
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                fft_start,
  input  logic                fft_pilot,
  input  logic                fft_frame,
  input  logic signed [W-1:0] fft_i,
  input  logic signed [W-1:0] fft_q,
  input  logic [2:0]          cfg_alpha,
  input  logic                ref_req,
  input  logic                ref_write,
  input  logic [8:0]          ref_bin,
  input  logic [31:0]         ref_wdata,
  output logic                ref_ack,
  output logic [31:0]         ref_rdata,
  output logic                est_start,
  output logic                est_frame,
  output logic signed [31:0]  est_ai,
  output logic signed [31:0]  est_aq,
  output logic signed [31:0]  est_hi,
  output logic signed [31:0]  est_hq,
  output logic                busy
);

  localparam int SELECT = 4;
  localparam int ACC_READ = 5;
  localparam int ACC_CAPTURE = 8;
  localparam int SCALE = 11;
  localparam int LATENCY = 14;

  // cycle parity, pilot blocks read on even cycles
  logic odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= ~odd;
    end
  end

  // pilot block position
  logic       pilot_start;
  logic       run;
  logic [8:0] count;
  logic       take;
  logic [8:0] position;
  logic       seen_pilot;

  assign pilot_start = fft_start & fft_pilot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      count <= '0;
      seen_pilot <= 1'b0;
    end else if (pilot_start) begin
      run <= 1'b1;
      count <= 9'd1;
      seen_pilot <= 1'b1;
    end else if (run) begin
      count <= count + 9'd1;
      if (count == 9'd511) begin
        run <= 1'b0;
      end
    end
  end

  assign take = pilot_start | run;
  assign position = run ? count : '0;

  // pilot-only logic runs on a gated clock
  logic [LATENCY:1] valid_d;
  logic             gate_en;
  logic             gclk;

  assign gate_en = take | (|valid_d) | ~rst_n;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // block events and sample controls
  logic [LATENCY:1] start_d;
  logic [LATENCY:1] frame_d;
  logic             block_odd;
  logic             block_direct;
  logic [2:0]       block_alpha;
  logic             odd_now;
  logic             direct_now;
  logic [2:0]       alpha_now;
  logic [8:0]       position_d [1:LATENCY];
  logic [SELECT:1]  odd_d;
  logic [SCALE:1]   direct_d;
  logic [2:0]       alpha_d [1:SCALE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_d <= '0;
      start_d <= '0;
      frame_d <= '0;
    end else begin
      valid_d <= {valid_d[LATENCY-1:1], take};
      start_d <= {start_d[LATENCY-1:1], pilot_start};
      frame_d <= {frame_d[LATENCY-1:1], pilot_start & fft_frame};
    end
  end

  always_ff @(posedge clk) begin
    if (pilot_start) begin
      block_odd <= odd;
      block_direct <= fft_frame | ~seen_pilot;
      block_alpha <= cfg_alpha;
    end
  end

  assign odd_now = pilot_start ? odd : block_odd;
  assign direct_now = pilot_start ? (fft_frame | ~seen_pilot) : block_direct;
  assign alpha_now = pilot_start ? cfg_alpha : block_alpha;

  always_ff @(posedge gclk) begin
    position_d[1] <= position;
    odd_d[1] <= odd_now;
    direct_d[1] <= direct_now;
    alpha_d[1] <= alpha_now;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      position_d[stage] <= position_d[stage-1];
    end
    for (int stage = 2; stage <= SELECT; stage++) begin
      odd_d[stage] <= odd_d[stage-1];
    end
    for (int stage = 2; stage <= SCALE; stage++) begin
      direct_d[stage] <= direct_d[stage-1];
      alpha_d[stage] <= alpha_d[stage-1];
    end
  end

  // reference port access, one word of two bins per read
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_HELD,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state;
  logic [1:0]    access_step;
  logic [7:0]    access_word;
  logic          access_half;
  logic          access_issue;
  logic          access_read_end;
  logic          access_done;
  logic          pilot_read;
  logic          ref_ce;
  logic          ref_we;
  logic [7:0]    ref_addr;
  logic [63:0]   ref_word_in;
  logic [63:0]   ref_word_out;
  logic [63:0]   ref_word_q;

  assign access_word = {ref_bin[0], ref_bin[1], ref_bin[2], ref_bin[3],
                        ref_bin[4], ref_bin[5], ref_bin[6], ref_bin[7]};
  assign access_half = ref_bin[8];
  assign pilot_read = take & odd;
  assign access_issue = (access_state == ACCESS_IDLE) & ref_req & ~pilot_read;
  assign access_read_end = (access_state == ACCESS_READ) & (access_step == 2'd2);
  assign access_done = (access_read_end | (access_state == ACCESS_HELD)) & ~take;

  // an access reads in a cycle that a pilot block leaves free, and its write and acknowledge wait
  // until the block has read its last word, so that the block sees only the old reference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_step <= '0;
      ref_ack <= 1'b0;
    end else begin
      ref_ack <= access_done;
      case (access_state)
        ACCESS_IDLE: begin
          access_step <= '0;
          if (access_issue) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_step <= access_step + 2'd1;
          if (access_done) begin
            access_state <= ACCESS_RELEASE;
          end else if (access_read_end) begin
            access_state <= ACCESS_HELD;
          end
        end
        ACCESS_HELD: begin
          if (access_done) begin
            access_state <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (!ref_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_read_end) begin
      ref_rdata <= access_half ? ref_word_q[63:32] : ref_word_q[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_ce <= 1'b0;
      ref_we <= 1'b0;
    end else begin
      ref_ce <= pilot_read | access_issue | (access_done & ref_write);
      ref_we <= access_done & ref_write;
    end
  end

  always_ff @(posedge clk) begin
    ref_addr <= pilot_read ? position[8:1] : access_word;
  end

  always_ff @(posedge clk) begin
    if (access_read_end) begin
      ref_word_in <= access_half ? {ref_wdata, ref_word_q[31:0]} : {ref_word_q[63:32], ref_wdata};
    end
  end

  sram_sp_256x64 u_ref (
    .clk   (clk),
    .ce    (ref_ce),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_word_in),
    .rdata (ref_word_out)
  );

  always_ff @(posedge clk) begin
    ref_word_q <= ref_word_out;
  end

  // reference per position, with one word of slip for blocks that start on an odd cycle
  logic [3:1]         pilot_read_d;
  logic [63:0]        ref_held;
  logic [31:0]        ref_half;
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_read_d <= '0;
    end else begin
      pilot_read_d <= {pilot_read_d[2:1], pilot_read};
    end
  end

  always_ff @(posedge gclk) begin
    if (pilot_read_d[3]) begin
      ref_held <= ref_word_q;
    end
  end

  always_comb begin
    if (position_d[SELECT][0]) begin
      ref_half = ref_held[63:32];
    end else if (odd_d[SELECT]) begin
      ref_half = ref_held[31:0];
    end else begin
      ref_half = ref_word_q[31:0];
    end
  end

  always_ff @(posedge gclk) begin
    {ref_q, ref_i} <= ref_half;
  end

  // the sample is raised to 16 bits so that the reference words do not depend on W
  logic signed [W-1:0]  sample_i;
  logic signed [W-1:0]  sample_q;
  logic signed [31:0]   ls_i;
  logic signed [31:0]   ls_q;

  delay_line #(.WIDTH(2 * W), .DEPTH(SELECT + 1)) u_sample (
    .clk (gclk),
    .d   ({fft_q, fft_i}),
    .q   ({sample_q, sample_i})
  );

  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SHIFT     (0),
    .OUT_WIDTH (32)
  ) u_multiply (
    .clk (gclk),
    .a_i ({sample_i, {(16 - W){1'b0}}}),
    .a_q ({sample_q, {(16 - W){1'b0}}}),
    .b_i (ref_i),
    .b_q (ref_q),
    .p_i (ls_i),
    .p_q (ls_q)
  );

  // accumulator read, position p in u_acc(p mod 4)
  logic [3:0]  acc_re;
  logic [3:0]  acc_we;
  logic [6:0]  acc_raddr;
  logic [6:0]  acc_waddr;
  logic [63:0] acc_wdata;
  logic [63:0] acc_rdata [4];
  logic [63:0] acc_rdata_q [4];
  logic [63:0] acc_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_we <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        acc_re[bank] <= valid_d[ACC_READ] & ~direct_d[ACC_READ] & (position_d[ACC_READ][1:0] == 2'(bank));
        acc_we[bank] <= valid_d[LATENCY] & (position_d[LATENCY][1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge gclk) begin
    acc_raddr <= position_d[ACC_READ][8:2];
    acc_waddr <= position_d[LATENCY][8:2];
    acc_wdata <= {est_aq, est_ai};
  end

  rf_2p_128x64 u_acc0 (
    .clk   (clk),
    .re    (acc_re[0]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[0]),
    .we    (acc_we[0]),
    .waddr (acc_waddr),
    .wdata (acc_wdata)
  );

  rf_2p_128x64 u_acc1 (
    .clk   (clk),
    .re    (acc_re[1]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[1]),
    .we    (acc_we[1]),
    .waddr (acc_waddr),
    .wdata (acc_wdata)
  );

  rf_2p_128x64 u_acc2 (
    .clk   (clk),
    .re    (acc_re[2]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[2]),
    .we    (acc_we[2]),
    .waddr (acc_waddr),
    .wdata (acc_wdata)
  );

  rf_2p_128x64 u_acc3 (
    .clk   (clk),
    .re    (acc_re[3]),
    .raddr (acc_raddr),
    .rdata (acc_rdata[3]),
    .we    (acc_we[3]),
    .waddr (acc_waddr),
    .wdata (acc_wdata)
  );

  always_ff @(posedge gclk) begin
    acc_rdata_q <= acc_rdata;
  end

  always_ff @(posedge gclk) begin
    acc_word <= acc_rdata_q[position_d[ACC_CAPTURE][1:0]];
  end

  // exponential average, or a direct load on the first pilot of a frame
  // each wide add is split in two halves over two cycles
  logic [17:0]        difference_low_i;
  logic [17:0]        difference_low_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic signed [31:0] ls_i_d;
  logic signed [31:0] ls_q_d;

  always_ff @(posedge gclk) begin
    difference_low_i <= 18'(ls_i[16:0]) + 18'({1'b0, ~acc_word[16:0]}) + 18'd1;
    difference_low_q <= 18'(ls_q[16:0]) + 18'({1'b0, ~acc_word[48:32]}) + 18'd1;
    {base_q, base_i} <= acc_word;
    ls_i_d <= ls_i;
    ls_q_d <= ls_q;
  end

  logic signed [32:0] difference_i;
  logic signed [32:0] difference_q;
  logic signed [31:0] base_i_d;
  logic signed [31:0] base_q_d;
  logic signed [31:0] ls_i_dd;
  logic signed [31:0] ls_q_dd;

  always_ff @(posedge gclk) begin
    difference_i[16:0] <= difference_low_i[16:0];
    difference_q[16:0] <= difference_low_q[16:0];
    difference_i[32:17] <= {ls_i_d[31], ls_i_d[31:17]} + ~{base_i[31], base_i[31:17]} + 16'(difference_low_i[17]);
    difference_q[32:17] <= {ls_q_d[31], ls_q_d[31:17]} + ~{base_q[31], base_q[31:17]} + 16'(difference_low_q[17]);
    base_i_d <= base_i;
    base_q_d <= base_q;
    ls_i_dd <= ls_i_d;
    ls_q_dd <= ls_q_d;
  end

  logic signed [31:0] step_i;
  logic signed [31:0] step_q;
  logic signed [31:0] kept_i;
  logic signed [31:0] kept_q;
  logic signed [31:0] ls_i_3;
  logic signed [31:0] ls_q_3;

  always_ff @(posedge gclk) begin
    if (direct_d[SCALE]) begin
      step_i <= ls_i_dd;
      step_q <= ls_q_dd;
      kept_i <= '0;
      kept_q <= '0;
    end else begin
      step_i <= 32'(difference_i >>> alpha_d[SCALE]);
      step_q <= 32'(difference_q >>> alpha_d[SCALE]);
      kept_i <= base_i_d;
      kept_q <= base_q_d;
    end
    ls_i_3 <= ls_i_dd;
    ls_q_3 <= ls_q_dd;
  end

  // the sum always fits 32 bits, so only the low 32 bits of the step are kept
  logic [16:0]        sum_low_i;
  logic [16:0]        sum_low_q;
  logic [15:0]        kept_high_i;
  logic [15:0]        kept_high_q;
  logic [15:0]        step_high_i;
  logic [15:0]        step_high_q;
  logic signed [31:0] ls_i_4;
  logic signed [31:0] ls_q_4;

  always_ff @(posedge gclk) begin
    sum_low_i <= 17'(kept_i[15:0]) + 17'(step_i[15:0]);
    sum_low_q <= 17'(kept_q[15:0]) + 17'(step_q[15:0]);
    kept_high_i <= kept_i[31:16];
    kept_high_q <= kept_q[31:16];
    step_high_i <= step_i[31:16];
    step_high_q <= step_q[31:16];
    ls_i_4 <= ls_i_3;
    ls_q_4 <= ls_q_3;
  end

  always_ff @(posedge gclk) begin
    est_ai <= {kept_high_i + step_high_i + 16'(sum_low_i[16]), sum_low_i[15:0]};
    est_aq <= {kept_high_q + step_high_q + 16'(sum_low_q[16]), sum_low_q[15:0]};
    est_hi <= ls_i_4;
    est_hq <= ls_q_4;
  end

  assign est_start = start_d[LATENCY];
  assign est_frame = frame_d[LATENCY];
  assign busy = take | (|valid_d);

endmodule
