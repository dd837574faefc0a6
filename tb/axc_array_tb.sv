`timescale 1ns/1ps

module axc_array_tb;

  // must equal PRED_LAGS of the design. The ring run reads COEF on both sides
  // of the last lag and fails when the two differ.
  localparam int LAGS = 2;
  localparam int PORTS = 12;
  localparam int HIST = LAGS + 5;
  localparam int MAX_LOG = 16384;

  localparam int SRC_REAL = 0;
  localparam int SRC_DRIVE = 1;
  localparam int SRC_FULLSCALE = 2;
  localparam int SRC_ALIGN = 3;
  localparam int SRC_VECTOR = 4;

  localparam int MODE_OFF = 0;
  localparam int MODE_FULL = 1;
  localparam int MODE_LINE = 2;
  localparam int MODE_RANDOM = 3;

  localparam int ADDR_ERR_CONFIG = 8'h04;
  localparam int ADDR_CTL_SLOT = 8'h05;

  localparam realtime RING_PERIOD = 5.0;
  localparam int READY_CYCLES = 16;

  real period = 1.0;
  string test_name = "";
  int seed = 1;
  int max_cycles = 20000;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic scan_en = 0;
  logic [16:0] ring_in = 0;
  wire [16:0] ring_out;
  logic [575:0] smp_data = 0;
  logic [11:0] smp_valid = 0;
  logic [11:0] trn_done = 0;
  logic [11:0] trn_restart = 0;
  wire [191:0] dec_level;
  wire [479:0] dec_soft;
  wire [11:0] dec_valid;
  logic [143:0] host_in = 0;
  wire [143:0] host_out;
  logic [8:0] scan_in = 0;
  wire [8:0] scan_out;

  axc_array dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n), .scan_en(scan_en),
    .ring_in(ring_in), .ring_out(ring_out),
    .smp_data(smp_data), .smp_valid(smp_valid),
    .trn_done(trn_done), .trn_restart(trn_restart),
    .dec_level(dec_level), .dec_soft(dec_soft), .dec_valid(dec_valid),
    .host_in(host_in), .host_out(host_out),
    .scan_in(scan_in), .scan_out(scan_out));

  // verdict

  bit failed = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s", reason);
    end
    $finish;
  endfunction

  // xorshift streams for stimulus and scenario

  int unsigned stim_state = 32'h1234_5678;
  int unsigned plan_state = 32'h9e37_79b9;

  function automatic int unsigned stim_next();
    stim_state ^= stim_state << 13;
    stim_state ^= stim_state >> 17;
    stim_state ^= stim_state << 5;
    return stim_state;
  endfunction

  function automatic int stim_range(input int low, input int high);
    return low + int'(stim_next() % $unsigned(high - low + 1));
  endfunction

  function automatic int unsigned plan_next();
    plan_state ^= plan_state << 13;
    plan_state ^= plan_state >> 17;
    plan_state ^= plan_state << 5;
    return plan_state;
  endfunction

  function automatic int plan_range(input int low, input int high);
    return low + int'(plan_next() % $unsigned(high - low + 1));
  endfunction

  function automatic int floor_div(input int a, input int b);
    int quotient = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) quotient -= 1;
    return quotient;
  endfunction

  // reference model of the tiles

  int acc [PORTS][4][4][LAGS];
  int noise_hist [PORTS][4][HIST];
  bit sign_hist [PORTS][4][3];
  int err_sum [PORTS][4];
  int err_count [PORTS];
  int err_result [PORTS][4];
  int err_window [PORTS];

  int cov_acc_high = 0;
  int cov_acc_low = 0;
  int cov_noise_high = 0;
  int cov_noise_low = 0;
  int cov_sample_max = 0;
  int cov_sample_min = 0;
  int cov_shift_round [16];
  int slot_s_min = 99;
  int slot_s_max = -1;
  int windows_done [8];

  function automatic int predict(input int p, input int q);
    int sum = 0;
    for (int j = 0; j < 4; j++)
      for (int l = 0; l < LAGS; l++)
        sum += (acc[p][q][j][l] >>> 7) * noise_hist[p][j][l + 1];
    return sum >>> 6;
  endfunction

  function automatic void process_symbol(input int p, input logic [47:0] sample, input logic [7:0] slot,
                                         output logic [15:0] level, output logic [39:0] wrapped);
    int noise_new [4];
    bit sign_new [4];
    int squares [4];
    int shift = int'(slot[3:0]);

    for (int q = 0; q < 4; q++) begin
      int x, pred, y, w, m, e, u, n5;
      x = int'($signed(sample[12*q +: 12]));
      pred = predict(p, q);
      y = x - pred;
      w = y & 1023;
      if (w >= 512) w -= 1024;
      m = w >>> 6;
      e = (y & 63) - 32;
      u = y - (y & 63) + 32;
      n5 = x - u;
      if (n5 > 63) begin n5 = 63; cov_noise_high++; end
      if (n5 < -64) begin n5 = -64; cov_noise_low++; end
      if (x == 2047) cov_sample_max++;
      if (x == -2048) cov_sample_min++;
      level[4*q +: 4] = m[3:0];
      wrapped[10*q +: 10] = w[9:0];
      noise_new[q] = n5 >>> 1;
      sign_new[q] = (e >= 0);
      squares[q] = e * e;
    end

    // update from symbol k-3 with the slot of symbol k
    if (slot[4]) begin
      if (shift < slot_s_min) slot_s_min = shift;
      if (shift > slot_s_max) slot_s_max = shift;
      for (int q = 0; q < 4; q++)
        for (int j = 0; j < 4; j++)
          for (int l = 0; l < LAGS; l++) begin
            int old_noise = noise_hist[p][j][l + 4];
            int delta = (old_noise * 1024) >>> shift;
            int sum;
            if (old_noise < 0 && ((old_noise * 1024) % (1 << shift)) != 0) cov_shift_round[shift]++;
            if (!sign_hist[p][q][2]) delta = -delta;
            sum = acc[p][q][j][l] + delta;
            if (sum > 32767) begin sum = 32767; cov_acc_high++; end
            if (sum < -32768) begin sum = -32768; cov_acc_low++; end
            acc[p][q][j][l] = sum;
          end
    end

    for (int q = 0; q < 4; q++) begin
      for (int i = HIST - 1; i > 0; i--) noise_hist[p][q][i] = noise_hist[p][q][i - 1];
      noise_hist[p][q][0] = noise_new[q];
      sign_hist[p][q][2] = sign_hist[p][q][1];
      sign_hist[p][q][1] = sign_hist[p][q][0];
      sign_hist[p][q][0] = sign_new[q];
    end

    for (int q = 0; q < 4; q++) err_sum[p][q] += squares[q];
    err_count[p]++;
    if (err_count[p] == (1 << (6 + err_window[p]))) begin
      windows_done[err_window[p]]++;
      for (int q = 0; q < 4; q++) begin
        err_result[p][q] = err_sum[p][q] >> (6 + err_window[p]);
        err_sum[p][q] = 0;
      end
      err_count[p] = 0;
    end
  endfunction

  function automatic void restart_window(input int p, input int window);
    err_window[p] = window & 7;
    err_count[p] = 0;
    for (int q = 0; q < 4; q++) err_sum[p][q] = 0;
  endfunction

  // reference model of the control path on clk

  localparam int SEQ_IDLE = 0;
  localparam int SEQ_TRAINING = 1;
  localparam int SEQ_TRACKING = 2;

  int seq_state [PORTS];
  int seq_shift [PORTS];
  int seq_timer [PORTS];
  logic [11:0] trn_done_reg = 0;
  logic [11:0] trn_restart_reg = 0;
  logic [7:0] slot_stage [PORTS];
  logic [7:0] ctl_source [PORTS];
  logic [7:0] ctl_reg [PORTS][PORTS];

  function automatic logic [7:0] seq_slot(input int p);
    if (seq_state[p] == SEQ_IDLE) return 8'h06;
    return 8'h10 | 8'(seq_shift[p]);
  endfunction

  function automatic void control_edge();
    logic [7:0] stage_next [PORTS];
    logic [7:0] source_next [PORTS];
    logic [7:0] ctl_next [PORTS][PORTS];

    for (int p = 0; p < PORTS; p++) stage_next[p] = seq_slot(p);
    for (int p = 0; p < PORTS; p++) source_next[p] = slot_stage[p];
    for (int m = 0; m < PORTS; m++) ctl_next[0][m] = ctl_source[m];
    for (int i = 1; i < PORTS; i++)
      for (int m = 0; m < PORTS; m++) ctl_next[i][m] = ctl_reg[i - 1][(m + 1) % PORTS];

    for (int p = 0; p < PORTS; p++) begin
      if (trn_restart_reg[p]) begin
        seq_state[p] = SEQ_TRAINING;
        seq_shift[p] = 6;
        seq_timer[p] = 0;
      end else if (trn_done_reg[p] && seq_state[p] != SEQ_IDLE) begin
        seq_state[p] = SEQ_TRACKING;
        seq_timer[p] = 0;
      end else if (seq_state[p] == SEQ_TRACKING && seq_shift[p] < 12) begin
        if (seq_timer[p] == 1023) begin
          seq_shift[p]++;
          seq_timer[p] = 0;
        end else begin
          seq_timer[p]++;
        end
      end
    end

    slot_stage = stage_next;
    ctl_source = source_next;
    ctl_reg = ctl_next;
  endfunction

  // expected decisions

  typedef struct packed {
    int due;
    logic [15:0] level;
    logic [39:0] wrapped;
    bit from_file;
    logic [15:0] file_level;
    logic [39:0] file_wrapped;
  } expect_t;

  // a fixed ring buffer, because push_back on a queue inside an unpacked array
  // is lost in Verilator 5.046
  expect_t expect_buf [PORTS][8];
  int expect_head [PORTS];
  int expect_count [PORTS];
  logic [15:0] held_level [PORTS];
  logic [39:0] held_wrapped [PORTS];

  // everything the local core reset clears

  function automatic void model_reset();
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < 4; q++) begin
        for (int j = 0; j < 4; j++)
          for (int l = 0; l < LAGS; l++) acc[p][q][j][l] = 0;
        for (int i = 0; i < HIST; i++) noise_hist[p][q][i] = 0;
        for (int i = 0; i < 3; i++) sign_hist[p][q][i] = 0;
        err_sum[p][q] = 0;
        err_result[p][q] = 0;
      end
      err_count[p] = 0;
      err_window[p] = 4;
      seq_state[p] = SEQ_IDLE;
      seq_shift[p] = 6;
      seq_timer[p] = 0;
      slot_stage[p] = 0;
      ctl_source[p] = 0;
      for (int m = 0; m < PORTS; m++) ctl_reg[p][m] = 0;
      expect_head[p] = 0;
      expect_count[p] = 0;
      held_level[p] = 0;
      held_wrapped[p] = 0;
    end
    trn_done_reg = 0;
    trn_restart_reg = 0;
  endfunction

  function automatic logic [15:0] model_register(input int tile, input int address);
    if (address < 4) return 16'(err_result[tile][address]);
    if (address == ADDR_ERR_CONFIG) return 16'(err_window[tile]);
    if (address == ADDR_CTL_SLOT) return {8'h00, ctl_reg[tile][0]};
    if (address >= 8'h80) begin
      int q = (address - 8'h80) >> 5;
      int j = (address >> 3) & 3;
      int m = address & 7;
      if (m < LAGS) return 16'(acc[tile][q][j][m]);
    end
    return 16'h0000;
  endfunction

  // stimulus plan

  int cyc = 0;
  realtime cycle_start = 0;
  int mode [PORTS];
  int source [PORTS];
  int quota [PORTS];
  int start_cycle [PORTS];
  int line_phase [PORTS];
  int skip_cycle [PORTS];
  logic [3:0] positive_pairs [PORTS];
  int burst_left [PORTS];
  bit in_burst [PORTS];
  logic [11:0] sched_restart [int];
  logic [11:0] sched_done [int];
  logic [11:0] sched_force [int];
  bit sched_rst [int];
  bit random_training = 0;

  int xtalk [PORTS][4][4];

  bit measuring = 0;
  int measure_start = 0;
  bit dec_log [PORTS][MAX_LOG];
  int last_sample [PORTS];

  // vectors of the Python reference model
  localparam int VEC_MAX = 4096;
  logic [127:0] vec_line [VEC_MAX];
  logic [127:0] vec_extremes [VEC_MAX];
  logic [127:0] vec_truncation [VEC_MAX];
  logic [127:0] vec_mem [3][VEC_MAX];
  int vec_count [3];
  int vec_file_of [PORTS];
  int vec_next [PORTS];

  // values on the pins in the current cycle
  bit pin_rst = 0;
  logic [11:0] pin_valid = 0;
  logic [47:0] pin_data [PORTS];
  logic [11:0] pin_done = 0;
  logic [11:0] pin_restart = 0;
  int pin_vector [PORTS];

  logic [143:0] host_hist [32];
  int host_first = 1;

  function automatic int make_sample(input int pred, input int residual);
    int base = pred + residual + 32;
    int low = floor_div(-2048 - base + 63, 64);
    int high = floor_div(2047 - base, 64);
    int pick = stim_range(0, 7);
    if (pick == 0) return base + 64 * low;
    if (pick == 1) return base + 64 * high;
    return base + 64 * stim_range(low, high);
  endfunction

  function automatic logic [47:0] gen_sample(input int p);
    logic [47:0] data;
    for (int q = 0; q < 4; q++) begin
      int x = 0;
      case (source[p])
        SRC_REAL: begin
          int v = (xtalk[p][q][1] * 5 + xtalk[p][(q + 1) % 4][2] * 3) / 10 + stim_range(-12, 12);
          int level = 2 * stim_range(-8, 7) + 1;
          int wraps = stim_range(0, 7);
          if (v > 48) v = 48;
          if (v < -48) v = -48;
          x = 32 * level + v + (wraps == 0 ? -1024 : wraps == 1 ? 1024 : 0);
          if (x > 2047) x = 2047;
          if (x < -2048) x = -2048;
          for (int i = 3; i > 0; i--) xtalk[p][q][i] = xtalk[p][q][i - 1];
          xtalk[p][q][0] = v;
        end
        SRC_DRIVE:
          x = make_sample(predict(p, q), positive_pairs[p][q] ? 31 : -32);
        SRC_FULLSCALE: begin
          int pick = stim_range(0, 5);
          x = pick == 0 ? -2048 : pick == 1 ? 2047 : pick == 2 ? -2047 : pick == 3 ? 2046 : stim_range(-2048, 2047);
        end
        SRC_ALIGN: begin
          int target = stim_range(8, 30) * (stim_range(0, 1) ? 1 : -1);
          int pred = predict(p, q);
          int residual = target - pred;
          if (residual > 31) residual = 31;
          if (residual < -32) residual = -32;
          x = make_sample(pred, residual);
        end
        default: x = 0;
      endcase
      data[12*q +: 12] = 12'(x);
    end
    return data;
  endfunction

  function automatic void drive_cycle();
    logic [11:0] restart_now = 0;
    logic [11:0] done_now = 0;
    logic [11:0] force_now = 0;

    if (sched_rst.exists(cyc)) rst_n = sched_rst[cyc];
    pin_rst = rst_n;

    if (sched_restart.exists(cyc)) restart_now = sched_restart[cyc];
    if (sched_done.exists(cyc)) done_now = sched_done[cyc];
    if (sched_force.exists(cyc)) force_now = sched_force[cyc];
    if (random_training)
      for (int p = 0; p < PORTS; p++) begin
        int pick = stim_range(0, 3999);
        if (pick < 2) restart_now[p] = 1;
        else if (pick < 10) done_now[p] = 1;
        else if (pick == 10) begin restart_now[p] = 1; done_now[p] = 1; end
      end
    trn_restart = restart_now;
    trn_done = done_now;
    pin_restart = restart_now;
    pin_done = done_now;

    for (int p = 0; p < PORTS; p++) begin
      bit valid = 0;
      if (cyc >= start_cycle[p])
        case (mode[p])
          MODE_FULL: valid = 1;
          MODE_LINE: valid = ((cyc + line_phase[p]) % 5) != 0;
          MODE_RANDOM: begin
            if (burst_left[p] == 0) begin
              in_burst[p] = !in_burst[p];
              burst_left[p] = in_burst[p] ? stim_range(1, 40) : stim_range(1, 9);
            end
            burst_left[p]--;
            valid = in_burst[p];
          end
          default: valid = 0;
        endcase
      if (force_now[p] && mode[p] != MODE_OFF) valid = 1;
      if (skip_cycle[p] == cyc) valid = 0;
      if (quota[p] == 0) valid = 0;
      if (source[p] == SRC_VECTOR && vec_next[p] >= vec_count[vec_file_of[p]]) valid = 0;
      if (valid && quota[p] > 0) quota[p]--;

      pin_vector[p] = -1;
      if (valid && source[p] == SRC_VECTOR) begin
        pin_vector[p] = vec_next[p];
        pin_data[p] = vec_mem[vec_file_of[p]][vec_next[p]][103:56];
        vec_next[p]++;
      end else if (valid) begin
        pin_data[p] = gen_sample(p);
      end else begin
        pin_data[p] = {stim_next(), 16'(stim_next())};
      end
      pin_valid[p] = valid;
      smp_data[48*p +: 48] = pin_data[p];
      if (valid) last_sample[p] = cyc;
    end
    smp_valid = pin_valid;

    host_in = {stim_next(), stim_next(), stim_next(), stim_next(), 16'(stim_next())};
    host_hist[cyc % 32] = host_in;
  endfunction

  // model step at every rising edge of clk

  bit reset_sync1 = 0;
  bit reset_sync2 = 0;
  int last_reset_cycle = 0;
  int last_not_ready = 0;
  int checked = 0;

  // values a ring read in flight may return
  bit read_collect = 0;
  int read_tile = 0;
  int read_address = 0;
  logic [15:0] read_candidates [$];
  int read_issue_cycle = 0;

  function automatic bit model_ready();
    return pin_rst && reset_sync2 && (cyc - last_reset_cycle >= 16);
  endfunction

  // called before and after every model step, because the model applies an
  // LMS update one cycle ahead of the design
  function automatic void collect_candidate();
    logic [15:0] value;
    if (!read_collect || !model_ready()) return;
    value = model_register(read_tile, read_address);
    foreach (read_candidates[i]) if (read_candidates[i] == value) return;
    read_candidates.push_back(value);
  endfunction

  function automatic void model_edge();
    bit reset_edge = !pin_rst || !reset_sync2;

    collect_candidate();
    if (!pin_rst) begin
      reset_sync1 = 0;
      reset_sync2 = 0;
    end else begin
      reset_sync2 = reset_sync1;
      reset_sync1 = 1;
    end
    if (reset_edge) begin
      model_reset();
      last_reset_cycle = cyc;
      last_not_ready = cyc;
      return;
    end

    control_edge();
    trn_done_reg = pin_done;
    trn_restart_reg = pin_restart;

    for (int p = 0; p < PORTS; p++)
      if (pin_valid[p]) begin
        expect_t entry;
        logic [15:0] level;
        logic [39:0] wrapped;
        process_symbol(p, pin_data[p], ctl_reg[p][0], level, wrapped);
        entry.due = cyc + 4;
        entry.level = level;
        entry.wrapped = wrapped;
        entry.from_file = pin_vector[p] >= 0;
        entry.file_level = 0;
        entry.file_wrapped = 0;
        if (entry.from_file) begin
          entry.file_level = vec_mem[vec_file_of[p]][pin_vector[p]][55:40];
          entry.file_wrapped = vec_mem[vec_file_of[p]][pin_vector[p]][39:0];
        end
        expect_buf[p][(expect_head[p] + expect_count[p]) % 8] = entry;
        expect_count[p]++;
      end

    collect_candidate();
    if (!model_ready()) last_not_ready = cyc;
  endfunction

  // output checks in the second half of every cycle

  bit lenient = 0;
  int lenient_mismatches = 0;
  string first_mismatch = "";

  function automatic void check_cycle();
    for (int p = 0; p < PORTS; p++) begin
      logic valid = dec_valid[p];
      logic [15:0] level = dec_level[16*p +: 16];
      logic [39:0] wrapped = dec_soft[40*p +: 40];
      expect_t entry = expect_buf[p][expect_head[p]];
      if (expect_count[p] > 0 && entry.due < cyc)
        fail($sformatf("cycle %0d port %0d: model lost a decision due in cycle %0d", cyc, p, entry.due));
      if (expect_count[p] > 0 && entry.due == cyc) begin
        expect_head[p] = (expect_head[p] + 1) % 8;
        expect_count[p]--;
        if (valid !== 1'b1)
          fail($sformatf("cycle %0d port %0d: dec_valid %b, expected a decision (level %h wrapped %h)",
                         cyc, p, valid, entry.level, entry.wrapped));
        if (entry.from_file && (entry.level != entry.file_level || entry.wrapped != entry.file_wrapped))
          fail($sformatf("cycle %0d port %0d: bench model and vector file disagree: model level %h wrapped %h, file level %h wrapped %h, design level %h wrapped %h",
                         cyc, p, entry.level, entry.wrapped, entry.file_level, entry.file_wrapped, level, wrapped));
        if ((level !== entry.level || wrapped !== entry.wrapped) && lenient) begin
          if (lenient_mismatches == 0)
            first_mismatch = $sformatf("cycle %0d port %0d: decision mismatch: expected level %h wrapped %h, got level %h wrapped %h",
                                       cyc, p, entry.level, entry.wrapped, level, wrapped);
          lenient_mismatches++;
        end else if (level !== entry.level || wrapped !== entry.wrapped)
          fail($sformatf("cycle %0d port %0d: decision mismatch: expected level %h wrapped %h, got level %h wrapped %h",
                         cyc, p, entry.level, entry.wrapped, level, wrapped));
        held_level[p] = level;
        held_wrapped[p] = wrapped;
        checked++;
      end else begin
        if (valid !== 1'b0)
          fail($sformatf("cycle %0d port %0d: unexpected dec_valid %b (level %h wrapped %h)", cyc, p, valid, level, wrapped));
        if (level !== held_level[p] || wrapped !== held_wrapped[p])
          fail($sformatf("cycle %0d port %0d: decision outputs changed without dec_valid: expected level %h wrapped %h, got level %h wrapped %h",
                         cyc, p, held_level[p], held_wrapped[p], level, wrapped));
      end
      if (measuring && cyc - measure_start < MAX_LOG) dec_log[p][cyc - measure_start] = (valid === 1'b1);
    end

    if (cyc - 12 >= host_first && host_out !== host_hist[(cyc - 12) % 32])
      fail($sformatf("cycle %0d: host_out %h, expected host_in of cycle %0d %h",
                     cyc, host_out, cyc - 12, host_hist[(cyc - 12) % 32]));
  endfunction

  // inputs change 0.2 period after the edge and outputs are sampled at 0.75,
  // which leaves room for hold and output delays in gate-level runs
  task automatic clk_loop();
    forever begin
      @(posedge clk);
      cyc++;
      cycle_start = $realtime;
      if (cyc > max_cycles) fail($sformatf("watchdog: cycle %0d reached", cyc));
      model_edge();
      #(period * 0.2);
      drive_cycle();
      #(period * 0.55);
      check_cycle();
    end
  endtask

  // ring side

  int ring_cycle = 0;
  realtime ring_edge_time = 0;
  int ring_epoch = 0;
  bit ring_resetting = 0;
  int ring_reset_fall = 0;
  int ring_expect = 0;
  logic [32:0] reply_q [$];
  int ring_accesses = 0;
  bit expect_overrun = 0;
  bit ring_unchecked = 0;
  int max_ring_latency = 0;
  int reply_bound = 600;
  int alt_window [PORTS];

  task automatic ring_monitor();
    bit have_header = 0;
    logic [16:0] header = 0;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      ring_edge_time = $realtime;
      #4;
      if (ring_resetting) begin
        have_header = 0;
        if (ring_cycle > ring_reset_fall && ring_out[16] !== 1'b0)
          fail($sformatf("ring cycle %0d: ring_out %h is not idle during the ring reset", ring_cycle, ring_out));
      end else if (have_header) begin
        have_header = 0;
        if (ring_expect == 0)
          fail($sformatf("ring cycle %0d: unexpected reply %h %h", ring_cycle, header, ring_out));
        ring_expect--;
        reply_q.push_back({header[15:0], ring_out});
      end else if (ring_out[16]) begin
        if (!ring_out[15]) fail($sformatf("ring cycle %0d: request header %h on ring_out", ring_cycle, ring_out));
        header = ring_out;
        have_header = 1;
      end
    end
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  // call 1 ns after a rising edge of ring_clk. It returns 1 ns into the first
  // ring cycle with the local ring reset released.
  task automatic ring_reset_pulse(input int low_cycles);
    ring_rst_n = 0;
    ring_resetting = 1;
    ring_reset_fall = ring_cycle;
    ring_epoch++;
    ring_expect = 0;
    reply_q.delete();
    read_collect = 0;
    ring_in = 0;
    ring_wait(low_cycles);
    ring_rst_n = 1;
    ring_wait(2);
    ring_resetting = 0;
  endtask

  task automatic ring_send_word(input logic [16:0] word, input bit now);
    if (!now) begin
      @(posedge ring_clk);
      #1;
    end
    ring_in = word;
  endtask

  // got stays 0 only when a ring reset cancels the access
  task automatic ring_access(input int hops, input bit write, input int address, input int data,
                             input bit now, output bit got, output int status, output logic [15:0] value);
    int epoch = ring_epoch;
    logic [7:0] addr8 = 8'(address);
    int waited = 0;
    logic [32:0] reply;
    int reply_status, reply_hops, reply_address;
    bit reply_overrun;

    got = 0;
    status = -1;
    value = 0;
    read_tile = hops;
    read_address = address;
    read_candidates.delete();
    read_issue_cycle = cyc;
    read_collect = !write && hops < PORTS;
    collect_candidate();
    ring_expect = 1;
    ring_accesses++;

    ring_send_word({1'b1, 1'b0, 4'(hops), write, 2'b00, 8'(address)}, now);
    ring_send_word({1'b0, 16'(data)}, 0);
    ring_send_word(17'h0, 0);

    while (reply_q.size() == 0 && ring_epoch == epoch) begin
      @(posedge ring_clk);
      waited++;
      if (waited > reply_bound)
        fail($sformatf("ring: no reply from tile %0d address %02h after %0d ring cycles", hops, addr8, waited));
    end
    if (ring_epoch != epoch) return;
    read_collect = 0;
    if (waited > max_ring_latency) max_ring_latency = waited;

    reply = reply_q.pop_front();
    got = 1;
    reply_status = int'(reply[31:30]);
    reply_overrun = reply[29];
    reply_hops = int'(reply[28:25]);
    reply_address = int'(reply[24:17]);
    value = reply[15:0];
    status = reply_status;

    if (!reply[32] || reply_hops != (hops & 15) || reply_address != address)
      fail($sformatf("ring: reply header %h does not match request hops %0d address %02h", reply[32:17], hops, addr8));
    if (reply_overrun != expect_overrun)
      fail($sformatf("ring: reply to tile %0d address %02h has overrun %0d, expected %0d",
                     hops, addr8, reply_overrun, expect_overrun));
    if (hops >= PORTS) begin
      if (reply_status != 2 || value != 0)
        fail($sformatf("ring: tile %0d address %02h: status %0d data %h, expected status 2 data 0",
                       hops, addr8, reply_status, value));
      return;
    end
    // the node sees ready through a synchronizer, so status 1 is accepted up to
    // 40 cycles after the core was last not ready
    if (reply_status == 1) begin
      if (last_not_ready < read_issue_cycle - 40)
        fail($sformatf("ring: tile %0d address %02h: status 1 while the core was ready (request at cycle %0d)",
                       hops, addr8, read_issue_cycle));
      if (value != 0) fail($sformatf("ring: tile %0d address %02h: status 1 with data %h", hops, addr8, value));
      return;
    end
    if (reply_status != 0)
      fail($sformatf("ring: tile %0d address %02h: status %0d", hops, addr8, reply_status));

    if (write) begin
      if (value != 16'(data))
        fail($sformatf("ring: write of %h to tile %0d address %02h answered with data %h", 16'(data), hops, addr8, value));
      if (address == ADDR_ERR_CONFIG) restart_window(hops, data);
      return;
    end

    if (ring_unchecked) return;
    // a write cut off by a ring reset may or may not have been served
    if (address == ADDR_ERR_CONFIG && alt_window[hops] >= 0) begin
      if (value == 16'(alt_window[hops])) err_window[hops] = alt_window[hops];
      else read_candidates.push_back(16'(err_window[hops]));
      read_candidates.push_back(16'(alt_window[hops]));
      alt_window[hops] = -1;
    end
    foreach (read_candidates[i]) if (read_candidates[i] == value) return;
    if (read_candidates.size() == 0)
      fail($sformatf("ring: tile %0d address %02h: status 0 with data %h while the core cannot have been ready",
                     hops, addr8, value));
    fail($sformatf("ring: tile %0d address %02h read %h, expected %h%s (request at cycle %0d, reply at %0d)%s",
                   hops, addr8, value, read_candidates[0], read_candidates.size() > 1 ? " or another value held during the access" : "",
                   read_issue_cycle, cyc,
                   address >= 8'h80 && ((address & 7) == LAGS - 1 || (address & 7) == LAGS) ?
                     $sformatf("; a mismatch at this lag also appears when PRED_LAGS of the design differs from the bench LAGS %0d", LAGS) : ""));
  endtask

  task automatic ring_read(input int tile, input int address);
    bit got;
    int status;
    logic [15:0] value;
    ring_access(tile, 0, address, plan_range(0, 65535), 0, got, status, value);
    if (!got) fail("ring: read cancelled without a ring reset");
    if (tile < PORTS && status != 0 && last_not_ready < read_issue_cycle - 40)
      fail($sformatf("ring: tile %0d address %h: status %0d", tile, address, status));
  endtask

  task automatic ring_write(input int tile, input int address, input int data);
    bit got;
    int status;
    logic [15:0] value;
    ring_access(tile, 1, address, data, 0, got, status, value);
    if (!got) fail("ring: write cancelled without a ring reset");
  endtask

  function automatic int coef_address(input int q, input int j, input int m);
    return 8'h80 + 32 * q + 8 * j + m;
  endfunction

  // scenario helpers

  task automatic tick();
    @(posedge clk);
    #(period * 0.1);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  task automatic traffic(input logic [11:0] ports, input int traffic_mode, input int traffic_source, input int count);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        mode[p] = traffic_mode;
        source[p] = traffic_source;
        quota[p] = count;
        start_cycle[p] = cyc;
        in_burst[p] = 0;
        burst_left[p] = 0;
      end
  endtask

  function automatic bit traffic_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (mode[p] != MODE_OFF && quota[p] != 0) begin
        if (source[p] != SRC_VECTOR || vec_next[p] < vec_count[vec_file_of[p]]) return 1;
      end
      if (expect_count[p] > 0) return 1;
    end
    return 0;
  endfunction

  task automatic drain();
    while (traffic_busy()) tick();
    for (int p = 0; p < PORTS; p++) mode[p] = MODE_OFF;
    ticks(6);
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) quota[p] = 0;
    drain();
  endtask

  task automatic restart(input logic [11:0] ports);
    sched_restart[cyc + 1] = ports;
  endtask

  task automatic done(input logic [11:0] ports);
    sched_done[cyc + 1] = ports;
  endtask

  // returns the cycle in which rst_n rises
  task automatic core_reset(input int low_cycles, output int rise);
    sched_rst[cyc + 1] = 0;
    sched_rst[cyc + 1 + low_cycles] = 1;
    rise = cyc + 1 + low_cycles;
  endtask

  // requests timed against a core reset. A header on ring_in in ring cycle r
  // reaches node i in cycle r + 2 + i, and the synchronized ready that the node
  // samples with the data word is the ready seen at the rising edge of ring_clk
  // that starts cycle r + 2 + i.

  function automatic realtime ring_edge_of(input int count);
    return ring_edge_time + RING_PERIOD * (count - ring_cycle);
  endfunction

  // call 1 ns after a rising edge of ring_clk
  task automatic ring_access_at(input int header_cycle, input int tile, input int address,
                                output int status, output logic [15:0] value);
    bit got;
    while (ring_cycle < header_cycle) begin
      @(posedge ring_clk);
      #1;
    end
    ring_access(tile, 0, address, 0, 1, got, status, value);
    if (!got) fail("ring: read cancelled without a ring reset");
  endtask

  // the local reset ends between lead and lead + 1 clk periods before the
  // ring edge at which the node samples ready for the request
  task automatic read_after_reset(input int tile, input int address, input int lead, output int rise,
                                  output int status, output logic [15:0] value);
    int header_cycle;
    int end_cycle;
    @(posedge ring_clk);
    #1;
    header_cycle = ring_cycle + 6;
    end_cycle = cyc - 1 + int'($ceil((ring_edge_of(header_cycle + 2 + tile) - cycle_start) / period - lead));
    rise = end_cycle - 2;
    if (rise - 4 <= cyc + 1) fail("read_after_reset: reset planned too late");
    sched_rst[rise - 4] = 0;
    sched_rst[rise] = 1;
    sched_force[rise + 2] = 12'hFFF;
    sched_restart[rise + 6] = 12'hFFF;
    ring_access_at(header_cycle, tile, address, status, value);
  endtask

  // rst_n falls in the first clk cycle after the ring edge at which the node
  // samples ready for the request, or one ring cycle later, so the node raises
  // its request on a ready that is already low at the core
  task automatic read_into_reset(input int tile, input int address, input int delay, output int rise,
                                 output int status, output logic [15:0] value);
    int header_cycle;
    int fall;
    @(posedge ring_clk);
    #1;
    header_cycle = ring_cycle + 4;
    fall = cyc + 1 + int'($floor((ring_edge_of(header_cycle + 2 + tile + delay) - cycle_start) / period));
    rise = fall + 6;
    if (fall <= cyc + 1) fail("read_into_reset: reset planned too late");
    sched_rst[fall] = 0;
    sched_rst[rise] = 1;
    sched_force[rise + 2] = 12'hFFF;
    sched_restart[rise + 6] = 12'hFFF;
    ring_access_at(header_cycle, tile, address, status, value);
  endtask

  task automatic start_of_run();
    for (int p = 0; p < PORTS; p++) begin
      mode[p] = MODE_OFF;
      source[p] = SRC_REAL;
      quota[p] = 0;
      start_cycle[p] = 0;
      line_phase[p] = p % 5;
      skip_cycle[p] = -1;
      positive_pairs[p] = 4'b0011;
      vec_file_of[p] = 0;
      vec_next[p] = 0;
      last_sample[p] = 0;
      alt_window[p] = -1;
      pin_data[p] = 0;
      pin_vector[p] = -1;
      for (int q = 0; q < 4; q++) for (int i = 0; i < 4; i++) xtalk[p][q][i] = 0;
    end
    for (int i = 0; i < 16; i++) cov_shift_round[i] = 0;
    model_reset();
    sched_rst[8] = 1;
    fork
      begin
        #(period * 0.1);
        rst_n = 0;
      end
      begin
        #0.1;
        ring_rst_n = 0;
        ring_resetting = 1;
        ring_reset_fall = 0;
        @(posedge ring_clk);
        #1;
        ring_wait(3);
        ring_rst_n = 1;
        ring_wait(2);
        ring_resetting = 0;
      end
    join
    while (cyc < 60) tick();
  endtask

  // symbols per 1000 cycles

  function automatic int symbols_per_kcycle();
    int fewest = 1 << 30;
    for (int p = 0; p < PORTS; p++) begin
      int first = -1;
      int last = last_sample[p] + 5 - measure_start;
      int count = 0;
      for (int i = 0; i < MAX_LOG && first < 0; i++) if (dec_log[p][i]) first = i;
      if (first < 0 || last >= MAX_LOG || last - first + 1 < 1000) begin
        fail($sformatf("port %0d: measured span from %0d to %0d is shorter than 1000 cycles", p, first, last));
        return 0;
      end
      for (int i = first; i < first + 1000; i++) count += dec_log[p][i];
      if (count < fewest) fewest = count;
      for (int i = first + 1000; i <= last; i++) begin
        count += dec_log[p][i];
        count -= dec_log[p][i - 1000];
        if (count < fewest) fewest = count;
      end
    end
    return fewest;
  endfunction

  // runs

  task automatic run_workload(input bit bubble);
    int figure;
    max_cycles = 3200;
    start_of_run();
    restart(12'hFFF);
    ticks(24);
    measuring = 1;
    measure_start = cyc + 1;
    if (bubble) skip_cycle[5] = cyc + 1200;
    traffic(12'hFFF, MODE_FULL, SRC_REAL, 2600);
    for (int p = 0; p < PORTS; p++) start_cycle[p] = cyc + 1;
    drain();
    figure = symbols_per_kcycle();
    if (bubble) begin
      $display("FIGURE bubble_symbols_per_kcycle %0d", figure);
      if (figure != 999) fail($sformatf("one bubble should give 999 symbols per 1000 cycles, measured %0d", figure));
    end else begin
      $display("FIGURE symbols_per_kcycle %0d", figure);
    end
  endtask

  task automatic run_line();
    int last_done;
    max_cycles = 7600;
    start_of_run();
    restart(12'hFFF);
    ticks(10);
    traffic(12'hFFF, MODE_LINE, SRC_REAL, -1);
    for (int p = 0; p < PORTS; p++) sched_done[cyc + 20 + 3 * p] = 12'(1 << p);
    last_done = cyc + 20 + 3 * (PORTS - 1);
    ticks(40);
    ring_read(0, ADDR_CTL_SLOT);
    ring_read(11, ADDR_CTL_SLOT);
    while (cyc < last_done + 6144 + 3 + 12 + 150) tick();
    stop_traffic();
    ring_read(0, ADDR_CTL_SLOT);
    ring_read(11, ADDR_CTL_SLOT);
    ring_read(3, coef_address(1, 2, 0));
    ring_read(7, coef_address(3, 0, LAGS - 1));
    ring_read(11, coef_address(0, 3, 1));
    if (slot_s_min != 6 || slot_s_max != 12)
      fail($sformatf("line run used s from %0d to %0d, expected 6 to 12", slot_s_min, slot_s_max));
    $display("line: s from %0d to %0d seen by adapting symbols", slot_s_min, slot_s_max);
  endtask

  task automatic run_gaps();
    int tiles [3];
    max_cycles = 5200;
    start_of_run();
    for (int i = 0; i < 3; i++) tiles[i] = plan_range(0, PORTS - 1);
    ring_write(tiles[0], ADDR_ERR_CONFIG, 16'hFFF8);
    ring_write(tiles[1], ADDR_ERR_CONFIG, 16'h0001);
    restart(12'hFFF);
    ticks(5);
    random_training = 1;
    traffic(12'hFFF, MODE_RANDOM, SRC_REAL, -1);
    ticks(2600);
    random_training = 0;
    stop_traffic();
    for (int q = 0; q < 4; q++) ring_read(tiles[0], q);
    ring_read(tiles[1], plan_range(0, 3));
    for (int i = 0; i < 3; i++) begin
      ring_read(tiles[i], coef_address(plan_range(0, 3), plan_range(0, 3), plan_range(0, LAGS - 1)));
      ring_read(tiles[i], ADDR_CTL_SLOT);
    end
    ring_read(tiles[1], ADDR_ERR_CONFIG);
  endtask

  task automatic run_core_reset();
    int rise;
    int offsets [6] = '{2, 5, 9, 14, 20, 28};
    int lengths [6] = '{2, 2, 3, 2, 2, 20};
    max_cycles = 16000;
    start_of_run();
    for (int p = 0; p < PORTS; p++) line_phase[p] = 0;
    restart(12'hFFF);
    ticks(4);
    traffic(12'hFFF, MODE_LINE, SRC_REAL, -1);
    ticks(200);

    for (int phase = 0; phase < 6; phase++) begin
      int tile = (phase * 5 + 2) % PORTS;
      int address = phase % 2 ? coef_address(phase % 4, (phase + 1) % 4, phase % LAGS) : ADDR_CTL_SLOT;
      fork
        begin
          bit got;
          int status;
          logic [15:0] value;
          ring_access(tile, 0, address, 0, 0, got, status, value);
          if (!got) fail("core_reset: read cancelled without a ring reset");
          $display("core_reset: rst_n low %0d ring cycles into a read of tile %0d address %02h: status %0d data %h",
                   offsets[phase], tile, 8'(address), status, value);
        end
        begin
          ring_wait(offsets[phase]);
          tick();
          while ((cyc + 1) % 5 != phase % 5) tick();
          core_reset(lengths[phase], rise);
          sched_force[rise + 2] = 12'hFFF;
          sched_restart[rise + 6] = 12'hFFF;
        end
      join
      while (cyc < rise + 200) tick();
    end

    // read in the first ring cycle after the local reset ends
    core_reset(2, rise);
    sched_force[rise + 2] = 12'hFFF;
    sched_restart[rise + 6] = 12'hFFF;
    while (cyc < rise + 2) tick();
    @(posedge ring_clk);
    #1;
    begin
      bit got;
      int status;
      logic [15:0] value;
      ring_access(0, 0, ADDR_ERR_CONFIG, 0, 1, got, status, value);
      $display("core_reset: read right after the reset: status %0d data %h", status, value);
    end
    ticks(60);

    // every tile, because each tile has its own node and core
    for (int tile = 0; tile < PORTS; tile++) begin
      int status;
      logic [15:0] value;

      // ready falls while the node waits for the acknowledge
      ring_read(tile, ADDR_ERR_CONFIG);
      read_into_reset(tile, ADDR_CTL_SLOT, tile % 2, rise, status, value);
      $display("core_reset: ready falls %0d ring cycles after tile %0d sampled it for a read: status %0d data %h",
               tile % 2, tile, status, value);
      if (status != 1)
        fail($sformatf("core_reset: tile %0d answered status %0d with data %h, expected status 1 because ready fell before the core could serve the request",
                       tile, status, value));
      while (cyc < rise + 60) tick();

      // ready after the local reset ends
      for (int i = 0; i < 2; i++) begin
        int lead = i == 0 ? READY_CYCLES - 3 + tile % 2 : READY_CYCLES + 7;
        if (i == 1) ring_read(tile, ADDR_CTL_SLOT);
        read_after_reset(tile, ADDR_ERR_CONFIG, lead, rise, status, value);
        $display("core_reset: local reset ended %0d clk cycles before tile %0d sampled ready: status %0d data %h",
                 lead, tile, status, value);
        if (lead < READY_CYCLES && status != 1)
          fail($sformatf("core_reset: tile %0d answered status %0d although ready was low when the node sampled it",
                         tile, status));
        if (lead >= READY_CYCLES && status != 0)
          fail($sformatf("core_reset: tile %0d answered status %0d although ready was high when the node sampled it",
                         tile, status));
        while (cyc < rise + 60) tick();
      end
    end
    ring_read(4, ADDR_ERR_CONFIG);
    ring_read(9, coef_address(2, 2, 0));
    stop_traffic();
    ring_read(2, coef_address(1, 0, LAGS - 1));
    ring_read(9, ADDR_CTL_SLOT);
  endtask

  // ring_rst_n falls while the node of the tile holds its request high, and
  // the next request enters in the first ring cycle after the reset. A node
  // that kept its handshake state would miss that request, and the reply it
  // still sends for the cut access would be taken for the new one.
  task automatic cut_handshake(input int tile);
    bit write = tile % 2;
    int address = write ? 8'h40 : ADDR_CTL_SLOT;
    @(posedge ring_clk);
    #1;
    fork
      begin
        bit got;
        int status;
        logic [15:0] value;
        ring_access(tile, write, address, 16'hA5C0 | tile, 1, got, status, value);
        if (got)
          fail($sformatf("ring_reset: tile %0d answered an access cut by the ring reset with status %0d", tile, status));
      end
      begin
        bit got;
        int status;
        logic [15:0] value;
        int start;

        // request raised at the end of cycle 3 + tile after the header
        ring_wait(4 + tile);
        ring_reset_pulse(2);
        start = ring_cycle;
        reply_bound = 20 + 2 * tile + int'($ceil(8 * period / RING_PERIOD));
        ring_access(tile, 0, ADDR_ERR_CONFIG, 0, 1, got, status, value);
        reply_bound = 600;
        if (!got || status != 0)
          fail($sformatf("ring_reset: tile %0d answered the request after a ring reset that cut its handshake with status %0d",
                         tile, status));
        $display("ring_reset: handshake of tile %0d cut, next request answered after %0d ring cycles with %h",
                 tile, ring_cycle - start, value);
      end
    join
  endtask

  task automatic run_ring_reset();
    int offsets [6] = '{3, 7, 12, 18, 25, 35};
    max_cycles = 9000;
    start_of_run();
    restart(12'hFFF);
    ticks(4);
    traffic(12'hFFF, MODE_RANDOM, SRC_REAL, -1);
    ticks(150);

    for (int i = 0; i < 6; i++) begin
      int tile = (i * 7 + 1) % PORTS;
      bit write = i % 2;
      int address = write ? ADDR_ERR_CONFIG : (i == 2 ? ADDR_CTL_SLOT : coef_address(i % 4, 1, 0));
      int data = (i & 7) | 16'h0100;
      int old_window = err_window[tile];
      bit got;
      int status;
      logic [15:0] value;
      fork
        begin
          ring_access(tile, write, address, data, 0, got, status, value);
          if (write && !got) alt_window[tile] = data & 7;
          if (got)
            $display("ring_reset: ring_rst_n low %0d ring cycles into an access (write %0d) of tile %0d address %02h: reply status %0d",
                     offsets[i], write, tile, 8'(address), status);
          else
            $display("ring_reset: ring_rst_n low %0d ring cycles into an access (write %0d) of tile %0d address %02h: no reply",
                     offsets[i], write, tile, 8'(address));
        end
        begin
          ring_wait(offsets[i]);
          ring_reset_pulse(3 + i % 3);
          begin
            bit got2;
            int status2;
            logic [15:0] value2;
            ring_access(tile, 0, ADDR_ERR_CONFIG, 0, 1, got2, status2, value2);
            if (!got2 || status2 != 0)
              fail($sformatf("ring_reset: first access after the ring reset: status %0d", status2));
            $display("ring_reset: ERR_CONFIG of tile %0d reads %h after the ring reset", tile, value2);
          end
        end
      join
      ring_read((tile + 3) % PORTS, coef_address(0, 0, 0));
      ticks(20);
    end

    // every tile, because each tile has its own node
    for (int tile = 0; tile < PORTS; tile++) begin
      cut_handshake(tile);
      ticks(20);
    end

    // a request during the ring reset is ignored
    @(posedge ring_clk);
    #1;
    fork
      ring_reset_pulse(8);
      begin
        ring_wait(2);
        ring_send_word({1'b1, 1'b0, 4'd6, 1'b1, 2'b00, 8'(ADDR_ERR_CONFIG)}, 1);
        ring_send_word({1'b0, 16'h0007}, 0);
        ring_send_word(17'h0, 0);
      end
    join
    ring_wait(150);
    ring_read(6, ADDR_ERR_CONFIG);

    stop_traffic();
    ring_read(5, coef_address(2, 3, LAGS - 1));
    ring_write(5, ADDR_ERR_CONFIG, 16'h0002);
    ring_read(5, ADDR_ERR_CONFIG);
  endtask

  task automatic run_ring();
    logic [11:0] all = 12'hFFF;
    int rise;
    max_cycles = 32000;
    start_of_run();

    // lag count, checked before decision mismatches count
    lenient = 1;
    restart(12'h001);
    ticks(20);
    traffic(12'h001, MODE_FULL, SRC_ALIGN, 40);
    drain();
    ring_unchecked = 1;
    for (int j = 0; j < 2; j++) begin
      bit got;
      int status;
      logic [15:0] value;
      ring_access(0, 0, coef_address(j, j, LAGS - 1), 0, 0, got, status, value);
      if (value != 16'(acc[0][j][j][LAGS - 1]))
        fail($sformatf("COEF of tile 0 at m = %0d reads %h, expected %h: the design may have fewer lags than the bench (LAGS %0d)",
                       LAGS - 1, value, 16'(acc[0][j][j][LAGS - 1]), LAGS));
      if (LAGS < 8) begin
        ring_access(0, 0, coef_address(j, j, LAGS), 0, 0, got, status, value);
        if (value != 0)
          fail($sformatf("COEF of tile 0 at m = %0d reads %h, expected 0: the design has more lags than the bench (LAGS %0d)",
                         LAGS, value, LAGS));
      end
    end
    ring_unchecked = 0;
    lenient = 0;
    if (lenient_mismatches > 0) fail(first_mismatch);
    core_reset(3, rise);
    while (cyc < rise + 60) tick();

    for (int t = 0; t < PORTS; t++) begin
      ring_write(t, ADDR_ERR_CONFIG, 16'hA5A0 | (t % 4));
      if (t % 4 == 0) ring_read(t, ADDR_CTL_SLOT);
    end
    restart(all);
    ticks(24);
    traffic(all, MODE_FULL, SRC_REAL, 1100);
    drain();

    for (int t = 0; t < PORTS; t++) begin
      ring_read(t, ADDR_ERR_CONFIG);
      ring_read(t, t % 4);
      ring_read(t, coef_address(t % 4, (t + 1) % 4, t % LAGS));
      ring_read(t, coef_address((t + 2) % 4, t % 4, (t + 1) % LAGS));
      ring_read(t, coef_address((t + 1) % 4, (t + 3) % 4, (t + 2) % LAGS));
      if (t % 3 == 0) ring_read(t, ADDR_CTL_SLOT);
    end
    for (int q = 0; q < 4; q++) ring_read(11, q);

    for (int m = LAGS - 1; m < 8; m++) ring_read(0, coef_address(m % 4, 3 - m % 4, m));

    // unmapped addresses and read-only registers
    ring_read(2, 8'h06);
    ring_read(2, 8'h7F);
    ring_write(2, 8'h40, 16'h1234);
    ring_read(2, 8'h40);
    ring_write(4, 8'h01, 16'hFFFF);
    ring_write(4, ADDR_CTL_SLOT, 16'h00FF);
    ring_write(4, coef_address(0, 1, 0), 16'h5555);
    ring_read(4, 8'h01);
    ring_read(4, ADDR_CTL_SLOT);
    ring_read(4, coef_address(0, 1, 0));

    // tiles that do not exist
    for (int t = PORTS; t < 16; t++) ring_read(t, t == 13 ? ADDR_ERR_CONFIG : 8'h81);
    ring_write(15, ADDR_ERR_CONFIG, 16'h0003);

    // a second request before the reply is dropped
    begin
      logic [32:0] reply;
      int waited = 0;
      ring_expect = 1;
      fork
        ring_read(9, ADDR_ERR_CONFIG);
        begin
          expect_overrun = 1;
          ring_wait(5);
          ring_send_word({1'b1, 1'b0, 4'd3, 1'b0, 2'b00, 8'(ADDR_CTL_SLOT)}, 0);
          ring_send_word(17'h0, 0);
        end
      join
      expect_overrun = 0;
      ring_wait(200);
      ring_read(3, ADDR_CTL_SLOT);
    end

    // window restart by an ERR_CONFIG write
    traffic(12'h002, MODE_FULL, SRC_REAL, 100);
    drain();
    if (err_count[1] == 0) fail("window restart check needs a window in progress on tile 1");
    ring_write(1, ADDR_ERR_CONFIG, 16'h0000);
    for (int q = 0; q < 2; q++) ring_read(1, q);
    traffic(12'h002, MODE_FULL, SRC_REAL, 64);
    drain();
    for (int q = 0; q < 4; q++) ring_read(1, q);
    ring_read(1, ADDR_ERR_CONFIG);

    // windows of 2048, 4096 and 8192 symbols
    for (int t = 5; t < 8; t++) ring_write(t, ADDR_ERR_CONFIG, 16'h7FF8 | t);
    for (int segment = 0; segment < 4; segment++) begin
      traffic(12'h0E0, MODE_FULL, SRC_REAL, 2060);
      drain();
      for (int q = 0; q < 4; q++) ring_read(5, q);
      if (segment % 2 == 1) for (int q = 0; q < 4; q++) ring_read(6, q);
    end
    for (int q = 0; q < 4; q++) ring_read(7, q);
    for (int t = 5; t < 8; t++) ring_read(t, ADDR_ERR_CONFIG);
    for (int w = 5; w < 8; w++)
      if (windows_done[w] == 0) fail($sformatf("no window of code %0d completed", w));
    $display("ring: windows completed with codes 5 to 7: %0d %0d %0d", windows_done[5], windows_done[6], windows_done[7]);
  endtask

  task automatic run_transport();
    int event_cycle;
    max_cycles = 7000;
    start_of_run();
    ring_read(0, ADDR_CTL_SLOT);
    ring_read(11, ADDR_CTL_SLOT);

    // adapt rises exactly at symbol 8 of every port
    event_cycle = cyc + 40;
    sched_restart[event_cycle] = 12'hFFF;
    traffic(12'hFFF, MODE_FULL, SRC_ALIGN, 12);
    for (int p = 0; p < PORTS; p++) start_cycle[p] = event_cycle - 4 + p;
    drain();
    for (int p = 0; p < PORTS; p++) begin
      ring_read(p, coef_address(p % 4, (p + 1) % 4, 0));
      if (p % 3 == 0) ring_read(p, coef_address((p + 2) % 4, p % 4, LAGS - 1));
    end

    // first step of s
    done(12'h108);
    event_cycle = cyc + 1;
    while (cyc < event_cycle + 1024 + 3 + 12) tick();
    ring_read(3, ADDR_CTL_SLOT);
    ring_read(8, ADDR_CTL_SLOT);
    ring_read(5, ADDR_CTL_SLOT);

    // restart with done, and done alone in tracking
    sched_restart[cyc + 1] = 12'h008;
    sched_done[cyc + 1] = 12'h108;
    event_cycle = cyc + 1;
    ticks(40);
    ring_read(3, ADDR_CTL_SLOT);
    while (cyc < event_cycle + 700) tick();
    ring_read(8, ADDR_CTL_SLOT);
    while (cyc < event_cycle + 1024 + 3 + 12) tick();
    ring_read(8, ADDR_CTL_SLOT);
    ring_read(3, ADDR_CTL_SLOT);
  endtask

  task automatic run_extremes();
    max_cycles = 8200;
    start_of_run();
    for (int p = 0; p < 8; p++) positive_pairs[p] = p < 2 ? 4'b1111 : p < 4 ? 4'b0011 : p < 6 ? 4'b0101 : 4'b1001;
    restart(12'hFFF);
    ticks(3);
    done(12'hFFF);
    ticks(20);

    // s = 6 in the first 1024 cycles of tracking
    traffic(12'h0FF, MODE_FULL, SRC_DRIVE, 360);
    traffic(12'hF00, MODE_FULL, SRC_FULLSCALE, 360);
    drain();
    for (int p = 0; p < 8; p++) positive_pairs[p] = ~positive_pairs[p];
    traffic(12'h0FF, MODE_FULL, SRC_DRIVE, 500);
    traffic(12'hF00, MODE_FULL, SRC_FULLSCALE, 500);
    drain();
    if (slot_s_max != 6) fail($sformatf("extremes: s reached %0d before the s = 6 phase ended", slot_s_max));
    ring_read(0, coef_address(0, 0, 0));
    ring_read(2, coef_address(0, 3, 1));

    // s = 12
    while (cyc < 3 + 6144 + 40 + 12) tick();
    traffic(12'h0FF, MODE_FULL, SRC_DRIVE, 200);
    traffic(12'hF00, MODE_FULL, SRC_FULLSCALE, 200);
    drain();
    ring_read(4, coef_address(1, 2, LAGS - 1));
    ring_read(11, coef_address(3, 0, 0));

    $display("extremes: accumulator saturation %0d high %0d low, noise saturation %0d high %0d low, samples %0d at +64 - 2^-5 %0d at -64, negative noise rounded %0d at s 6 and %0d at s 12, s from %0d to %0d",
             cov_acc_high, cov_acc_low, cov_noise_high, cov_noise_low, cov_sample_max, cov_sample_min,
             cov_shift_round[6], cov_shift_round[12], slot_s_min, slot_s_max);
    if (cov_acc_high == 0 || cov_acc_low == 0 || cov_noise_high == 0 || cov_noise_low == 0 ||
        cov_sample_max == 0 || cov_sample_min == 0 || cov_shift_round[12] == 0 || slot_s_min != 6 || slot_s_max != 12)
      fail("extremes: a corner was not reached");
  endtask

  task automatic run_vectors();
    string names [3] = '{"tests/cases/model_line.vec", "tests/cases/model_extremes.vec", "tests/cases/model_truncation.vec"};
    max_cycles = 4800;
    if (LAGS != 2) fail($sformatf("vector files are for PRED_LAGS 2, the bench has %0d", LAGS));
    for (int i = 0; i < VEC_MAX; i++) begin
      vec_line[i] = {1'b1, 127'h0};
      vec_extremes[i] = {1'b1, 127'h0};
      vec_truncation[i] = {1'b1, 127'h0};
    end
    $readmemh(names[0], vec_line);
    $readmemh(names[1], vec_extremes);
    $readmemh(names[2], vec_truncation);
    for (int i = 0; i < VEC_MAX; i++) begin
      vec_mem[0][i] = vec_line[i];
      vec_mem[1][i] = vec_extremes[i];
      vec_mem[2][i] = vec_truncation[i];
    end
    for (int f = 0; f < 3; f++) begin
      vec_count[f] = 0;
      while (vec_count[f] < VEC_MAX && vec_mem[f][vec_count[f]][127:104] == 0) vec_count[f]++;
      if (vec_count[f] == 0) fail($sformatf("no vectors read from %s", names[f]));
      if (vec_count[f] < VEC_MAX && vec_mem[f][vec_count[f]] != {1'b1, 127'h0})
        fail($sformatf("%s: entry %0d is wider than 26 hex digits", names[f], vec_count[f]));
      $display("vectors: %0d symbols in %s", vec_count[f], names[f]);
    end
    start_of_run();
    for (int p = 0; p < PORTS; p++) vec_file_of[p] = p % 3;
    restart(12'hFFF);
    ticks(24);
    for (int p = 0; p < PORTS; p++) begin
      traffic(12'(1 << p), p < 6 ? MODE_FULL : MODE_RANDOM, SRC_VECTOR, -1);
    end
    drain();
    for (int p = 0; p < PORTS; p++)
      if (vec_next[p] != vec_count[vec_file_of[p]]) fail($sformatf("vectors: port %0d fed %0d symbols", p, vec_next[p]));
    ring_read(0, coef_address(0, 1, 2));
    ring_read(4, coef_address(3, 3, 0));
  endtask

  // main

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    stim_state = 32'h1234_5678 ^ (32'(seed) * 32'h9E37_79B1);
    plan_state = 32'h0BAD_5EED ^ (32'(seed) * 32'h85EB_CA6B);
    if (stim_state == 0) stim_state = 1;
    if (plan_state == 0) plan_state = 1;

    fork
      forever begin
        #(period / 2.0) clk = 1;
        #(period / 2.0) clk = 0;
      end
      begin
        // odd start offset keeps ring_clk edges off the clk edges
        #1.37;
        forever begin
          ring_clk = 1;
          #(RING_PERIOD / 2.0) ring_clk = 0;
          #(RING_PERIOD / 2.0);
        end
      end
      clk_loop();
      ring_monitor();
    join_none

    case (test_name)
      "workload": run_workload(0);
      "bubble": run_workload(1);
      "line": run_line();
      "gaps": run_gaps();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "transport": run_transport();
      "extremes": run_extremes();
      "vectors": run_vectors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ticks(10);
    if (ring_expect != 0 || reply_q.size() != 0) fail("ring: reply count does not match the requests");
    $display("%s: %0d decisions checked, %0d ring accesses (longest reply wait %0d ring cycles), %0d cycles",
             test_name, checked, ring_accesses, max_ring_latency, cyc);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
