`timescale 1ns/1ps

// Self-checking top-level testbench of minv
module minv_tb;

  localparam int SYNC_STAGES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_PACKETS = 64;
  localparam int MAX_IN_BEATS = 8192;
  localparam int MAX_OUT_BEATS = 32768;
  localparam int STALL_CYCLES = 12000;
  localparam int CSR_TIMEOUT_EDGES = 64;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_NOISE_VAR = 8'h04;
  localparam logic [7:0] ADDR_TONE_COUNT = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0c;
  localparam logic [7:0] ADDR_INFO = 8'h10;
  localparam int DEGREE = 4;
  localparam logic [31:0] INFO_VALUE = {16'h0000, 8'h01, 8'(DEGREE)};
  localparam int TONE_COUNT_RESET = 1960;
  localparam int INTERVAL_CYCLES = 44;
  localparam int CHANNEL_CYCLES_LIMIT = 12000;

  localparam logic [3:0] STATUS_SHORT = 4'b0010;
  localparam logic [3:0] STATUS_LONG = 4'b0100;
  localparam logic [3:0] STATUS_CFG_ERR = 4'b1000;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic gram_valid = 1'b0;
  logic gram_ready;
  logic [63:0] gram_data = '0;
  logic gram_sop = 1'b0;
  logic [5:0] gram_exp = '0;
  logic inv_valid;
  logic inv_ready = 1'b0;
  logic [127:0] inv_data;
  logic inv_sop;
  logic inv_eop;
  logic [7:0] inv_exp;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  minv dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .gram_valid (gram_valid),
    .gram_ready (gram_ready),
    .gram_data  (gram_data),
    .gram_sop   (gram_sop),
    .gram_exp   (gram_exp),
    .inv_valid  (inv_valid),
    .inv_ready  (inv_ready),
    .inv_data   (inv_data),
    .inv_sop    (inv_sop),
    .inv_eop    (inv_eop),
    .inv_exp    (inv_exp),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // protocol monitors
  logic checking = 1'b0;
  int gram_errors;
  int inv_errors;
  int csr_errors;

  minv_gram_monitor #(.SYNC_STAGES(SYNC_STAGES)) u_gram_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .enable     (checking),
    .gram_valid (gram_valid),
    .gram_ready (gram_ready),
    .gram_data  (gram_data),
    .gram_sop   (gram_sop),
    .gram_exp   (gram_exp),
    .errors     (gram_errors)
  );

  minv_inv_monitor #(.SYNC_STAGES(SYNC_STAGES)) u_inv_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .enable     (checking),
    .inv_valid  (inv_valid),
    .inv_ready  (inv_ready),
    .inv_data   (inv_data),
    .inv_sop    (inv_sop),
    .inv_eop    (inv_eop),
    .inv_exp    (inv_exp),
    .errors     (inv_errors)
  );

  minv_csr_monitor #(.SYNC_STAGES(SYNC_STAGES)) u_csr_monitor (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .enable    (checking),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .errors    (csr_errors)
  );

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real core_period_ns = 1.0;
  real reg_period_ns = 10.0;
  real reg_phase_ns = 0.3;

  // own generator, so a run repeats whatever seeds $urandom
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return int'(random_next() % 100) < percent;
  endfunction

  function automatic real random_phase();
    return 0.1 + 0.8 * real'(random_next() % 1000) / 1000.0;
  endfunction

  // failures
  int bench_errors = 0;
  int max_errors = 20;

  function automatic int total_errors();
    return bench_errors + gram_errors + inv_errors + csr_errors;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  task automatic fail(input string message);
    bench_errors = bench_errors + 1;
    $display("BENCH FAIL: %t core cycle %0d: %s", $realtime, core_cycle, message);
  endtask

  always @(posedge core_clk) begin
    if (total_errors() >= max_errors) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core_clk period %0.3f ns", core_period_ns);
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A stretched low phase moves reg_clk against core_clk
  real reg_stretch_ns = 0.0;

  initial begin
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
      if (!reg_clk && reg_stretch_ns > 0.0) begin
        #(reg_stretch_ns);
        reg_stretch_ns = 0.0;
      end
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // case files
  logic [31:0] packet_words [0:MAX_PACKETS * 5 - 1];
  logic [63:0] in_words [0:MAX_IN_BEATS * 2 - 1];
  logic [127:0] out_words [0:MAX_OUT_BEATS * 4 - 1];
  logic [31:0] status_words [0:1];

  string case_name = "";
  int packet_count = 0;
  int in_count = 0;
  int out_count = 0;
  logic [3:0] case_status = '0;
  logic packet_load [0:MAX_PACKETS - 1];
  logic [31:0] packet_noise [0:MAX_PACKETS - 1];
  logic [31:0] packet_tones [0:MAX_PACKETS - 1];
  logic [5:0] packet_exp [0:MAX_PACKETS - 1];
  int packet_beats [0:MAX_PACKETS - 1];
  int packet_first_beat [0:MAX_PACKETS - 1];
  int segment_count = 0;
  int segment_first [0:MAX_PACKETS - 1];
  int segment_beats [0:MAX_PACKETS - 1];

  task automatic load_case(input string name);
    string base;
    int beats;
    base = {case_dir, "/", name};
    case_name = name;

    // fill with words no file holds, then count what was read
    for (int i = 0; i < MAX_PACKETS * 5; i++) begin
      packet_words[i] = '1;
    end
    for (int i = 0; i < MAX_IN_BEATS * 2; i++) begin
      in_words[i] = '1;
    end
    for (int i = 0; i < MAX_OUT_BEATS * 4; i++) begin
      out_words[i] = '1;
    end
    status_words[0] = '1;
    status_words[1] = '1;
    $readmemh({base, ".pkt"}, packet_words);
    $readmemh({base, ".in"}, in_words);
    $readmemh({base, ".out"}, out_words);
    $readmemh({base, ".status"}, status_words);

    packet_count = 0;
    while (packet_count < MAX_PACKETS && packet_words[packet_count * 5] <= 1) begin
      packet_count = packet_count + 1;
    end
    in_count = 0;
    while (in_count < MAX_IN_BEATS && in_words[in_count * 2] <= 1) begin
      in_count = in_count + 1;
    end
    out_count = 0;
    while (out_count < MAX_OUT_BEATS && out_words[out_count * 4] <= 1) begin
      out_count = out_count + 1;
    end
    if (packet_count == 0 || in_count == 0 || out_count == 0 || status_words[0] > 32'hf) begin
      fail($sformatf("case %s missing or empty: %0d packets, %0d input beats, %0d output beats",
                     base, packet_count, in_count, out_count));
      finish_run();
    end
    if (packet_count == MAX_PACKETS || in_count == MAX_IN_BEATS || out_count == MAX_OUT_BEATS) begin
      fail($sformatf("case %s larger than the bench holds", base));
      finish_run();
    end
    case_status = status_words[0][3:0];

    beats = 0;
    for (int p = 0; p < packet_count; p++) begin
      packet_load[p] = packet_words[p * 5][0];
      packet_noise[p] = packet_words[p * 5 + 1];
      packet_tones[p] = packet_words[p * 5 + 2];
      packet_exp[p] = packet_words[p * 5 + 3][5:0];
      packet_beats[p] = int'(packet_words[p * 5 + 4]);
      packet_first_beat[p] = beats;
      beats = beats + packet_beats[p];
    end
    if (beats != in_count) begin
      fail($sformatf("case %s: packets list %0d beats, input file holds %0d", name, beats, in_count));
      finish_run();
    end

    // output packets end at each eop
    segment_count = 0;
    beats = 0;
    for (int i = 0; i < out_count; i++) begin
      if (beats == 0) begin
        segment_first[segment_count] = i;
      end
      beats = beats + 1;
      if (out_words[i * 4 + 1][0]) begin
        segment_beats[segment_count] = beats;
        segment_count = segment_count + 1;
        beats = 0;
      end
    end
    $display("case %s: %0d packets, %0d input beats, %0d output beats, status %h",
             name, packet_count, in_count, out_count, case_status);
  endtask

  // expected output beats
  typedef struct {
    logic sop;
    logic eop;
    logic [7:0] exp;
    logic [127:0] data;
    int index;
    string source;
  } beat_t;

  beat_t expect_queue [$];
  longint last_output_cycle = 0;
  realtime eop_times [$];
  int output_beats = 0;

  task automatic expect_beats(input int first, input int count);
    beat_t beat;
    for (int i = first; i < first + count; i++) begin
      beat.sop = out_words[i * 4][0];
      beat.eop = out_words[i * 4 + 1][0];
      beat.exp = out_words[i * 4 + 2][7:0];
      beat.data = out_words[i * 4 + 3];
      beat.index = i;
      beat.source = case_name;
      expect_queue.push_back(beat);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking && inv_valid && inv_ready) begin
      beat_t beat;
      output_beats = output_beats + 1;
      last_output_cycle = core_cycle;
      if (inv_eop) begin
        eop_times.push_back($realtime);
      end
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected output beat sop %b eop %b exp %h data %h",
                       inv_sop, inv_eop, inv_exp, inv_data));
      end else begin
        beat = expect_queue.pop_front();
        if (inv_sop != beat.sop || inv_eop != beat.eop || inv_exp != beat.exp || inv_data != beat.data) begin
          fail($sformatf("%s output beat %0d (tone %0d row %0d): got sop %b eop %b exp %h data %h, expected sop %b eop %b exp %h data %h",
                         beat.source, beat.index, beat.index / 4, beat.index % 4,
                         inv_sop, inv_eop, inv_exp, inv_data, beat.sop, beat.eop, beat.exp, beat.data));
        end
      end
    end
  end

  // equalizer side
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_left = 0;
  logic ready_hold = 1'b0;

  initial begin
    forever begin
      @(posedge core_clk);
      #(core_skew_ns);
      if (!checking || ready_hold) begin
        inv_ready = 1'b0;
      end else if (stall_left > 0) begin
        stall_left = stall_left - 1;
        inv_ready = 1'b0;
      end else if (stall_permille > 0 && int'(random_next() % 1000) < stall_permille) begin
        stall_left = random_range(20, 400);
        inv_ready = 1'b0;
      end else begin
        inv_ready = (ready_percent >= 100) ? 1'b1 : random_percent(ready_percent);
      end
    end
  end

  // Inputs change a fixed skew after the rising edge. Verilator lets an edge
  // resume the bench's processes before the design's flops sample, so a change
  // made right at the edge would race the design.
  real core_skew_ns = 0.2;
  real reg_skew_ns = 2.0;
  realtime core_edge_time = -1.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  task automatic core_step();
    @(posedge core_clk);
    #(core_skew_ns);
  endtask

  task automatic reg_step();
    @(posedge reg_clk);
    #(reg_skew_ns);
  endtask

  task automatic align_core();
    realtime since;
    since = $realtime - core_edge_time;
    if (since < core_skew_ns - 0.001 || since > core_skew_ns + 0.001) begin
      core_step();
    end
  endtask

  // register master; one access at a time
  logic csr_busy = 1'b0;
  logic csr_hold_in_reset = 1'b0;

  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic done);
    int edges;
    int reset_edges;
    logic acknowledged;
    logic [31:0] sampled;
    while (csr_busy) begin
      @(posedge reg_clk);
    end
    csr_busy = 1'b1;
    rdata = '0;
    done = 1'b0;
    reg_step();
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;
    edges = 0;
    reset_edges = 0;
    forever begin
      @(posedge reg_clk);
      acknowledged = csr_ack;
      sampled = csr_rdata;
      #(reg_skew_ns);
      if (acknowledged) begin
        rdata = sampled;
        done = 1'b1;
        break;
      end
      // a reset withdraws the request once it has taken effect, unless the
      // master holds it so that it is served after the reset
      if (!reg_rst_n) begin
        reset_edges = reset_edges + 1;
        if (reset_edges > SYNC_STAGES && !csr_hold_in_reset) begin
          break;
        end
        edges = 0;
      end
      edges = edges + 1;
      if (edges > CSR_TIMEOUT_EDGES) begin
        fail($sformatf("register access to %h never acknowledged", address));
        finish_run();
      end
    end
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    csr_busy = 1'b0;
  endtask

  task automatic csr_write_word(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic done;
    csr_access(1'b1, address, wdata, rdata, done);
    if (!done) begin
      fail($sformatf("write of %h to %h lost to a reset", wdata, address));
    end else begin
      register_written(address, wdata);
    end
  endtask

  task automatic csr_read_word(input logic [7:0] address, output logic [31:0] rdata);
    logic done;
    csr_access(1'b0, address, 32'h0, rdata, done);
    if (!done) begin
      fail($sformatf("read of %h lost to a reset", address));
    end
  endtask

  task automatic csr_expect(input logic [7:0] address, input logic [31:0] expected, input string where);
    logic [31:0] rdata;
    csr_read_word(address, rdata);
    if (rdata != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, rdata, expected));
    end
  endtask

  // what the registers should hold
  logic model_load = 1'b0;
  logic [15:0] model_noise = '0;
  logic [10:0] model_tones = 11'(TONE_COUNT_RESET);
  logic model_cfg_error = 1'b0;

  function automatic logic tone_count_valid(input logic [31:0] value);
    return value >= 32'(8 * (DEGREE + 1)) && value <= 32'd1960 && value[2:0] == 3'b000;
  endfunction

  task automatic register_written(input logic [7:0] address, input logic [31:0] wdata);
    case (address)
      ADDR_CONTROL: model_load = wdata[0];
      ADDR_NOISE_VAR: model_noise = wdata[15:0];
      ADDR_TONE_COUNT: begin
        if (tone_count_valid(wdata)) begin
          model_tones = wdata[10:0];
        end else begin
          model_cfg_error = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  task automatic register_model_reset();
    model_load = 1'b0;
    model_noise = '0;
    model_tones = 11'(TONE_COUNT_RESET);
    model_cfg_error = 1'b0;
  endtask

  task automatic check_registers(input string where);
    csr_expect(ADDR_CONTROL, {31'h0, model_load}, where);
    csr_expect(ADDR_NOISE_VAR, {16'h0, model_noise}, where);
    csr_expect(ADDR_TONE_COUNT, {21'h0, model_tones}, where);
  endtask

  task automatic write_config(input int p, input logic readback);
    csr_write_word(ADDR_CONTROL, {31'h0, packet_load[p]});
    csr_write_word(ADDR_NOISE_VAR, packet_noise[p]);
    csr_write_word(ADDR_TONE_COUNT, packet_tones[p]);
    if (readback) begin
      check_registers($sformatf("%s packet %0d configuration", case_name, p));
    end
  endtask

  // Core events show in a read taken three reg_clk cycles after them, so the
  // bench waits four before it reads. BUSY is expected low.
  task automatic check_status(input logic [3:0] expected, input string where);
    logic [31:0] rdata;
    repeat (4) @(posedge reg_clk);
    csr_read_word(ADDR_STATUS, rdata);
    if (rdata != {28'h0, expected}) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", where, rdata, {28'h0, expected}));
    end
  endtask

  task automatic clear_status(input logic [3:0] bits, input string where);
    csr_write_word(ADDR_STATUS, {28'h0, bits});
    model_cfg_error = model_cfg_error & !bits[3];
  endtask

  task automatic check_and_clear_status(input logic [3:0] expected, input string where);
    check_status(expected, where);
    clear_status(4'hf, where);
    check_status(4'h0, {where, " after clearing"});
  endtask

  // input link
  int gap_percent = 0;
  logic input_abort = 1'b0;
  logic first_accepted = 1'b0;
  realtime first_accept_time = -1.0;
  realtime accept_time = 0.0;
  realtime packet_start_time = 0.0;
  int input_accepts = 0;

  // A taken sop beat starts a configuration pull, which ends when gram_ready
  // returns to 1. A write whose request is taken after that applies to the next packet.
  logic pull_open = 1'b0;

  always @(posedge core_clk) begin
    if (pull_open && gram_ready) begin
      pull_open = 1'b0;
    end
    if (gram_valid && gram_ready && gram_sop) begin
      pull_open = 1'b1;
    end
  end

  // one beat offered until taken; returns at the skew point after the edge
  task automatic offer_beat(input logic sop, input logic [63:0] data, input logic [5:0] exp,
                            output logic accepted);
    gram_valid = 1'b1;
    gram_sop = sop;
    gram_data = data;
    gram_exp = exp;
    accepted = 1'b0;
    while (!accepted && !input_abort) begin
      @(posedge core_clk);
      accepted = gram_ready;
      if (accepted) begin
        accept_time = $realtime;
      end
      if (accepted && first_accept_time < 0.0) begin
        first_accept_time = $realtime;
      end
      #(core_skew_ns);
    end
  endtask

  // Sends one packet's beats. It leaves the last beat pending when aborted.
  task automatic send_packet(input int p, input logic gap_before_first, output logic sent);
    int index;
    sent = 1'b0;
    first_accepted = 1'b0;

    // a beat left pending through a reset keeps its edges
    if (!gram_valid) begin
      align_core();
    end
    for (int b = 0; b < packet_beats[p]; b++) begin
      logic accepted;
      index = packet_first_beat[p] + b;
      while ((b > 0 || gap_before_first) && gap_percent > 0 && random_percent(gap_percent)) begin
        gram_valid = 1'b0;
        core_step();
        if (input_abort) begin
          return;
        end
      end
      offer_beat(in_words[index * 2][0], in_words[index * 2 + 1], packet_exp[p], accepted);
      if (!accepted) begin
        return;
      end
      input_accepts = input_accepts + 1;
      if (b == 0) begin
        first_accepted = 1'b1;
        packet_start_time = accept_time;
      end
    end
    gram_valid = 1'b0;
    sent = 1'b1;
  endtask

  // one beat with no packet open sets STATUS.LONG
  task automatic send_stray_beat();
    logic accepted;
    align_core();
    offer_beat(1'b0, 64'h0123_4567_89ab_cdef, 6'h0, accepted);
    gram_valid = 1'b0;
  endtask

  task automatic wait_drain(input string where);
    last_output_cycle = core_cycle;
    while (expect_queue.size() > 0) begin
      @(posedge core_clk);
      if (core_cycle - last_output_cycle > longint'(STALL_CYCLES)) begin
        fail($sformatf("%s: output stalled with %0d beats missing, next expected %s beat %0d",
                       where, expect_queue.size(), expect_queue[0].source, expect_queue[0].index));
        finish_run();
      end
    end
  endtask

  // BUSY while the first packet is in the block; only the case's own events may show
  task automatic check_busy();
    logic [31:0] rdata;
    logic [31:0] allowed;
    wait (first_accepted);
    wait (!pull_open);
    repeat (4) @(posedge reg_clk);
    csr_read_word(ADDR_STATUS, rdata);
    allowed = {23'h0, 1'b1, 4'h0, case_status | STATUS_CFG_ERR};
    if (!rdata[8] || (rdata & ~allowed) != 32'h0) begin
      fail($sformatf("%s: STATUS reads %h while the first packet is in the block", case_name, rdata));
    end
  endtask

  // Runs every packet of the loaded case. A packet's configuration is written
  // before it, or during the previous packet once that packet's first beat is in.
  task automatic run_case(input int mid_write_percent, input logic readback);
    logic sent;
    logic [3:0] expected;
    first_accept_time = -1.0;
    eop_times.delete();
    expect_beats(0, out_count);
    write_config(0, readback);
    for (int p = 0; p < packet_count; p++) begin
      logic early;
      early = (p + 1 < packet_count) && random_percent(mid_write_percent);
      first_accepted = 1'b0;
      fork
        send_packet(p, 1'b1, sent);
        begin
          if (p == 0 && in_words[0][0]) begin
            check_busy();
          end
          if (early) begin
            wait (first_accepted);
            wait (!pull_open);
            repeat (random_range(0, 4 * packet_beats[p])) core_step();
            $display("%s packet %0d: configuration written while packet %0d is sent", case_name, p + 1, p);
            write_config(p + 1, readback);
          end
        end
      join
      if (!early && p + 1 < packet_count) begin
        write_config(p + 1, readback);
      end
    end
    wait_drain(case_name);
    expected = case_status;
    if (model_cfg_error) begin
      expected = expected | STATUS_CFG_ERR;
    end
    if (expected != case_status) begin
      fail($sformatf("%s: status file gives %h, but the bench wrote an out-of-range TONE_COUNT", case_name, case_status));
    end
    check_and_clear_status(case_status, case_name);
  endtask

  // fixed registers and unmapped addresses
  task automatic check_register_map();
    check_registers("register reset values");
    csr_expect(ADDR_INFO, INFO_VALUE, "INFO");
    csr_expect(8'h14, 32'h0, "unmapped address");
    csr_expect(8'hfc, 32'h0, "unmapped address");
    csr_expect(8'h09, 32'h0, "unaligned address");
    csr_write_word(8'h14, 32'hffff_ffff);
    csr_write_word(8'h01, 32'hffff_ffff);
    csr_write_word(ADDR_INFO, 32'hffff_ffff);
    csr_expect(8'h14, 32'h0, "unmapped address after a write");
    csr_expect(ADDR_INFO, INFO_VALUE, "INFO after a write");
    csr_write_word(ADDR_CONTROL, 32'hffff_fffe);
    csr_write_word(ADDR_NOISE_VAR, 32'habcd_1234);
    check_registers("unlisted bits");
    csr_write_word(ADDR_CONTROL, 32'h0);
    csr_write_word(ADDR_NOISE_VAR, 32'h0);
    check_registers("registers cleared");
    check_status(4'h0, "register map");
  endtask

  // out-of-range TONE_COUNT writes leave the register and set CFG_ERR
  task automatic check_tone_count_range();
    logic [31:0] values [0:5];
    values[0] = 32'd50;
    values[1] = 32'(8 * DEGREE);
    values[2] = 32'd1968;
    values[3] = 32'h0001_0030;
    values[4] = 32'h0;
    values[5] = 32'hffff_fff8;
    for (int i = 0; i < 6; i++) begin
      csr_write_word(ADDR_TONE_COUNT, values[i]);
      check_registers($sformatf("TONE_COUNT write of %h", values[i]));
      check_status(STATUS_CFG_ERR, $sformatf("TONE_COUNT write of %h", values[i]));
      clear_status(STATUS_CFG_ERR, "CFG_ERR");
      check_status(4'h0, "CFG_ERR cleared");
    end
    csr_write_word(ADDR_TONE_COUNT, 32'(8 * (DEGREE + 1)));
    csr_write_word(ADDR_TONE_COUNT, 32'd1960);
    check_registers("TONE_COUNT limits");
    check_status(4'h0, "TONE_COUNT limits");
  endtask

  // workload: three channels back to back, no gaps, no backpressure
  function automatic longint cycles_between(input realtime from, input realtime to);
    return longint'((to - from) / core_period_ns);
  endfunction

  // Back to back, a channel takes one 44-cycle interval per eight tones. We allow one interval
  // more for the window loads at each packet start.
  task automatic test_workload();
    longint channel_cycles;
    longint period;
    longint period_max;
    longint period_limit;
    load_case("workload");
    gap_percent = 0;
    ready_percent = 100;
    stall_permille = 0;
    run_case(100, 1'b0);
    if (eop_times.size() < 1 || first_accept_time < 0.0) begin
      fail("workload: no channel completed");
      return;
    end
    channel_cycles = cycles_between(first_accept_time, eop_times[0]);
    $display("FIGURE channel_cycles %0d", channel_cycles);
    if (channel_cycles > longint'(CHANNEL_CYCLES_LIMIT)) begin
      fail($sformatf("workload: first channel took %0d cycles, limit %0d", channel_cycles, CHANNEL_CYCLES_LIMIT));
    end
    period_max = 0;
    for (int i = 1; i < eop_times.size(); i++) begin
      period = cycles_between(eop_times[i - 1], eop_times[i]);
      period_limit = longint'(packet_tones[i] / 8 + 1) * longint'(INTERVAL_CYCLES);
      $display("channel %0d ends %0d cycles after channel %0d", i, period, i - 1);
      if (period > period_limit) begin
        fail($sformatf("workload: channel %0d took %0d cycles back to back, limit %0d", i, period, period_limit));
      end
      if (period > period_max) begin
        period_max = period;
      end
    end
    if (eop_times.size() > 1) begin
      $display("FIGURE channel_period_cycles %0d", period_max);
    end
  endtask

  // one case with random gaps and backpressure
  task automatic test_random_case(input string name);
    load_case(name);
    gap_percent = random_range(10, 40);
    ready_percent = random_range(55, 90);
    stall_permille = 2;
    $display("gaps %0d%%, ready %0d%%", gap_percent, ready_percent);
    check_register_map();

    // configs changes TONE_COUNT, exponent and loading while the previous packet is sent
    run_case((name == "configs") ? 100 : 50, 1'b1);
    if (name == "malformed") begin
      check_tone_count_range();
      load_case("empty");
      run_case(50, 1'b1);
    end

    // indefinite input, whose inverses have zero or tiny diagonals
    if (name == "clamp") begin
      load_case("indefinite");
      run_case(50, 1'b1);
    end
  endtask

  // ------------------------------------------------------------------
  // resets

  int known_packet = 0;
  logic traffic_stop = 1'b0;
  logic traffic_running = 1'b0;
  logic config_ready = 1'b1;
  logic traffic_in_packet = 1'b0;

  function automatic logic same_config(input int a, input int b);
    return packet_load[a] == packet_load[b] && packet_tones[a] == packet_tones[b]
        && (packet_noise[a] == packet_noise[b] || !packet_load[a]);
  endfunction

  // Background traffic of packets that share the known packet's configuration.
  // A packet starts only while config_ready is set.
  task automatic traffic();
    logic sent;
    int p;
    traffic_running = 1'b1;
    while (!traffic_stop && !input_abort) begin
      p = random_range(0, packet_count - 1);
      if (!same_config(p, known_packet)) begin
        p = known_packet;
      end
      while (!config_ready && !input_abort && !traffic_stop) begin
        @(posedge core_clk);
      end
      if (input_abort || traffic_stop) begin
        break;
      end
      expect_beats(segment_first[p], segment_beats[p]);
      traffic_in_packet = 1'b1;
      send_packet(p, 1'b1, sent);
      traffic_in_packet = 1'b0;
      if (!sent) begin
        break;
      end
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (!traffic_running);
    traffic_stop = 1'b0;
  endtask

  realtime core_release_time = 0.0;

  // Core reset of the given length at a random phase. Pending transfers stay up
  // until the reset takes effect, then the known packet's first beat waits
  // through the reset, so it is offered in the first cycle after it.
  task automatic core_reset_pulse(input int cycles, input logic offer_known);
    real phase_in;
    real phase_out;
    int edges;
    int index;
    phase_in = random_phase() * core_period_ns;
    phase_out = random_phase() * core_period_ns;
    edges = (phase_out >= phase_in) ? cycles : cycles + 1;
    @(posedge core_clk);
    #(phase_in);
    core_rst_n = 1'b0;
    fork
      begin
        repeat (edges) @(posedge core_clk);
        #(phase_out);
      end
      begin
        repeat (SYNC_STAGES + 1) @(posedge core_clk);
        input_abort = 1'b1;
        wait (!traffic_running);
        input_abort = 1'b0;
        align_core();
        if (offer_known) begin
          index = packet_first_beat[known_packet];
          gram_valid = 1'b1;
          gram_sop = in_words[index * 2][0];
          gram_data = in_words[index * 2 + 1];
          gram_exp = packet_exp[known_packet];
        end else begin
          gram_valid = 1'b0;
        end
      end
    join
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    expect_queue.delete();
    ready_hold = 1'b0;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    real phase_in;
    real phase_out;
    int edges;
    phase_in = random_phase() * reg_period_ns;
    phase_out = random_phase() * reg_period_ns;
    edges = (phase_out >= phase_in) ? cycles : cycles + 1;
    @(posedge reg_clk);
    #(phase_in);
    reg_rst_n = 1'b0;
    repeat (edges - 1) @(posedge reg_clk);
    #(phase_out);
    reg_rst_n = 1'b1;
    register_model_reset();
  endtask

  // The known packet after a reset: it must come out whole and right.
  // A beat offered through a core reset is taken at the second edge after the
  // domain leaves reset, which is the fifth after the release.
  task automatic run_known(input logic first_beat_offered, input string where);
    logic sent;
    int edges;
    expect_beats(segment_first[known_packet], segment_beats[known_packet]);
    send_packet(known_packet, !first_beat_offered, sent);
    if (first_beat_offered) begin
      edges = int'($floor((packet_start_time - core_release_time) / core_period_ns)) + 1;
      if (edges != SYNC_STAGES + 2) begin
        fail($sformatf("%s: first beat after the reset taken at edge %0d after the release, not %0d",
                       where, edges, SYNC_STAGES + 2));
      end
    end
    wait_drain(where);
  endtask

  task automatic wait_idle();
    wait_drain("idle");
    repeat (4) @(posedge reg_clk);
  endtask

  task automatic load_reset_case();
    load_case("shortest");
    if (segment_count != packet_count) begin
      fail("shortest: output packets do not match input packets");
      finish_run();
    end
    known_packet = 0;
  endtask

  task automatic write_known_config(input logic even);
    if (even) begin
      csr_write_word(ADDR_CONTROL, {31'h0, !packet_load[known_packet]});
      csr_write_word(ADDR_NOISE_VAR, packet_noise[known_packet] ^ 32'h5a5a);
      csr_write_word(ADDR_TONE_COUNT, (packet_tones[known_packet] == 1960) ? 32'd48 : 32'd1960);
    end
    write_config(known_packet, 1'b1);
  endtask

  // core reset alone in mid-traffic, with transfers pending on each port
  task automatic core_reset_mid_traffic(input int mode, input int iteration);
    string where;
    where = $sformatf("core reset %0d (mode %0d)", iteration, mode);
    fork
      traffic();
    join_none
    wait (traffic_running);
    case (mode)
      0: begin
        // input beat pending
        repeat (random_range(20, 1500)) @(posedge core_clk);
        wait (gram_valid);
      end
      1: begin
        // output beat pending
        repeat (random_range(300, 1500)) @(posedge core_clk);
        ready_hold = 1'b1;
        repeat (random_range(1, 200)) @(posedge core_clk);
      end
      default: begin
        // idle, clock gates closed, a sticky bit set
        stop_traffic();
        wait_idle();
        send_stray_beat();
        check_status(STATUS_LONG, {where, " before the reset"});
      end
    endcase
    core_reset_pulse(RESET_CYCLES + random_range(0, 3) * random_range(0, 1), 1'b1);
    run_known(1'b1, where);
    check_status(4'h0, {where, " after the known packet"});
  endtask

  // Core reset stepped across the configuration pull of a packet start. After
  // a reset the pull waits 64 cycles, so the step then reaches further.
  task automatic core_reset_across_pull(input int step, input logic after_reset);
    logic sent;
    string where;
    where = $sformatf("core reset %0d cycles after a packet start%s", step, after_reset ? " that follows a reset" : "");
    if (after_reset) begin
      core_reset_pulse(RESET_CYCLES, 1'b1);
    end
    fork
      begin
        traffic_running = 1'b1;
        send_packet(known_packet, 1'b0, sent);
        traffic_running = 1'b0;
      end
    join_none
    repeat (step) core_step();
    core_reset_pulse(RESET_CYCLES, 1'b1);
    run_known(1'b1, where);
  endtask

  // reset stepped across a status clear
  task automatic reset_across_clear(input logic core_side, input int step);
    logic [31:0] rdata;
    string where;
    where = $sformatf("%s reset %0d cycles into a status clear", core_side ? "core" : "register", step);
    send_stray_beat();
    check_status(STATUS_LONG, {where, ": event"});
    fork
      begin
        logic [31:0] ignored;
        logic done;
        csr_access(1'b1, ADDR_STATUS, {28'h0, STATUS_LONG}, ignored, done);
      end
      begin
        wait (csr_req);
        repeat (step) @(posedge core_clk);
        if (core_side) begin
          core_reset_pulse(RESET_CYCLES, 1'b0);
        end else begin
          reg_reset_pulse(RESET_CYCLES);
        end
      end
    join
    if (core_side) begin
      check_status(4'h0, {where, ": after"});
    end else begin
      // a clear still in flight is lost to the register reset
      csr_read_word(ADDR_STATUS, rdata);
      if ((rdata & ~{28'h0, STATUS_LONG}) != 32'h0) begin
        fail($sformatf("%s: STATUS reads %h", where, rdata));
      end
      clear_status(STATUS_LONG, where);
      check_status(4'h0, {where, ": after clearing again"});
    end

    // both sides of the clear handshake still work
    send_stray_beat();
    check_status(STATUS_LONG, {where, ": next event"});
    repeat (10) @(posedge reg_clk);
    check_status(STATUS_LONG, {where, ": next event held"});
    clear_status(STATUS_LONG, where);
    check_status(4'h0, {where, ": next clear"});
  endtask

  // W1C rules: 0 leaves a bit, other bits leave it, clears in quick succession merge
  task automatic status_clear_rules();
    send_stray_beat();
    check_status(STATUS_LONG, "stray beat");
    csr_write_word(ADDR_STATUS, 32'h0);
    check_status(STATUS_LONG, "STATUS write of 0");
    csr_write_word(ADDR_STATUS, 32'hffff_fffb);
    check_status(STATUS_LONG, "STATUS write of the other bits");
    csr_write_word(ADDR_STATUS, {28'h0, STATUS_LONG});
    csr_write_word(ADDR_STATUS, {28'h0, STATUS_LONG});
    check_status(4'h0, "two clears in quick succession");
    send_stray_beat();
    check_status(STATUS_LONG, "stray beat after two clears");
    repeat (10) @(posedge reg_clk);
    check_status(STATUS_LONG, "stray beat after two clears, held");
    clear_status(STATUS_LONG, "last clear");
    check_status(4'h0, "last clear");
  endtask

  task automatic test_reset_core();
    int step;
    load_reset_case();
    gap_percent = random_range(5, 30);
    ready_percent = random_range(60, 95);
    stall_permille = 1;
    write_known_config(1'b0);
    run_known(1'b0, "known packet before any reset");
    check_status(4'h0, "known packet");
    status_clear_rules();

    // mid-traffic at several phases
    for (int i = 0; i < 6; i++) begin
      core_reset_mid_traffic(i % 3, i);
    end

    // odd and even numbers of register writes before the reset
    for (int even = 0; even < 2; even++) begin
      write_known_config(even[0]);
      wait_idle();
      core_reset_pulse(RESET_CYCLES, 1'b1);
      run_known(1'b1, $sformatf("core reset after %s writes", (even == 1) ? "even" : "odd"));
    end

    // across the configuration pull
    step = random_range(0, 2);
    while (step < 48) begin
      core_reset_across_pull(step, 1'b0);
      step = step + random_range(2, 4);
    end
    step = random_range(0, 7);
    while (step < 120) begin
      core_reset_across_pull(step, 1'b1);
      step = step + random_range(8, 14);
    end

    // across a status clear
    step = random_range(0, 7);
    while (step < 90) begin
      reset_across_clear(1'b1, step);
      step = step + random_range(6, 10);
    end
    status_clear_collisions();
    load_reset_case();
    write_known_config(1'b0);
    run_known(1'b0, "known packet at the end");
    check_status(4'h0, "end");
  endtask

  // register reset alone in mid-traffic, with a request pending
  task automatic reg_reset_mid_traffic(input int iteration);
    logic [31:0] rdata;
    logic done;
    string where;
    where = $sformatf("register reset %0d", iteration);
    fork
      traffic();
    join_none
    wait (traffic_running);
    repeat (random_range(20, 1000)) core_step();
    wait (traffic_in_packet && first_accepted && !pull_open);
    config_ready = 1'b0;
    if (iteration % 4 < 2) begin
      // request pending when the reset comes, withdrawn once it takes effect
      fork
        csr_access(iteration % 4 == 0, (iteration % 4 == 0) ? ADDR_NOISE_VAR : ADDR_STATUS,
                   32'h0000_1234, rdata, done);
        begin
          wait (csr_req);
          repeat (random_range(0, 2)) @(posedge reg_clk);
          reg_reset_pulse(RESET_CYCLES + random_range(0, 4) * random_range(0, 1));
        end
      join

      // first cycle after the release: reset values
      csr_expect(ADDR_TONE_COUNT, TONE_COUNT_RESET, {where, ": first access"});
    end else begin
      // request raised in reset and held: served after it, against the reset values
      csr_hold_in_reset = 1'b1;
      fork
        reg_reset_pulse(RESET_CYCLES + random_range(0, 4) * random_range(0, 1));
        begin
          repeat (SYNC_STAGES) @(posedge reg_clk);
          if (iteration % 4 == 2) begin
            csr_access(1'b1, ADDR_NOISE_VAR, 32'h0000_4321, rdata, done);
          end else begin
            csr_access(1'b0, ADDR_TONE_COUNT, 32'h0, rdata, done);
          end
        end
      join
      csr_hold_in_reset = 1'b0;
      if (!done) begin
        fail({where, ": request held through the reset was not served"});
      end
      if (iteration % 4 == 2) begin
        register_written(ADDR_NOISE_VAR, 32'h0000_4321);
      end else if (rdata != TONE_COUNT_RESET) begin
        fail($sformatf("%s: held read of TONE_COUNT gives %h", where, rdata));
      end
    end
    check_registers({where, ": reset values"});
    write_known_config(iteration % 2 == 1);
    config_ready = 1'b1;
    repeat (random_range(100, 1500)) @(posedge core_clk);
    stop_traffic();
    wait_idle();
    check_status(4'h0, where);
  endtask

  // Register reset stepped across the configuration pull of a packet whose
  // configuration equals the reset values, so either snapshot gives the same output.
  task automatic test_reset_pull();
    int offsets [0:7];
    logic sent;
    load_case("workload");
    if (segment_count != packet_count || packet_load[0] || packet_tones[0] != TONE_COUNT_RESET) begin
      fail("workload: first packet does not have the reset configuration");
      finish_run();
    end
    known_packet = 0;
    gap_percent = 0;
    ready_percent = 100;
    offsets[0] = -70;
    offsets[1] = -30;
    offsets[2] = -5;
    offsets[3] = 5;
    offsets[4] = 15;
    offsets[5] = 25;
    offsets[6] = 35;
    offsets[7] = 45;
    for (int i = 0; i < 8; i++) begin
      int offset;
      string where;
      offset = offsets[i] + random_range(0, 9);
      where = $sformatf("register reset %0d cycles from a packet start", offset);
      csr_write_word(ADDR_CONTROL, 32'h0);
      csr_write_word(ADDR_NOISE_VAR, 32'(random_range(1, 65535)));
      csr_write_word(ADDR_TONE_COUNT, TONE_COUNT_RESET);
      expect_beats(segment_first[known_packet], segment_beats[known_packet]);
      fork
        begin
          if (offset < 0) begin
            repeat (-offset) core_step();
          end
          send_packet(known_packet, 1'b0, sent);
        end
        begin
          if (offset > 0) begin
            repeat (offset) core_step();
          end
          reg_reset_pulse(RESET_CYCLES + random_range(0, 1));
          check_registers({where, ": reset values"});
        end
      join
      wait_drain(where);
      check_status(4'h0, where);
    end
  endtask

  task automatic test_reset_reg();
    int step;
    logic [31:0] rdata;
    load_reset_case();
    gap_percent = random_range(5, 30);
    ready_percent = random_range(60, 95);
    stall_permille = 1;
    check_register_map();
    write_known_config(1'b0);
    run_known(1'b0, "known packet before any reset");

    // an out-of-range write leaves TONE_COUNT and sets CFG_ERR, which the reset clears
    csr_write_word(ADDR_TONE_COUNT, 32'd50);
    check_registers("after an out-of-range TONE_COUNT");
    check_status(STATUS_CFG_ERR, "out-of-range TONE_COUNT");

    for (int i = 0; i < 8; i++) begin
      reg_reset_mid_traffic(i);
    end

    step = random_range(0, 7);
    while (step < 100) begin
      reset_across_clear(1'b0, step);
      step = step + random_range(6, 10);
    end
    write_known_config(1'b0);
    run_known(1'b0, "known packet at the end");
    check_status(4'h0, "end");
  endtask

  // both resets at their minimum length from random states
  task automatic test_reset_min();
    load_reset_case();
    gap_percent = random_range(5, 30);
    ready_percent = random_range(60, 95);
    stall_permille = 1;
    write_known_config(1'b0);
    for (int i = 0; i < 16; i++) begin
      int offset;
      int kind;
      string where;
      kind = i % 3;
      offset = random_range(-120, 120);
      where = $sformatf("minimum-length %s reset %0d", (kind == 0) ? "core" : (kind == 1) ? "register" : "joint", i);
      fork
        traffic();
      join_none
      wait (traffic_running);
      repeat (random_range(0, 2000)) @(posedge core_clk);
      if (random_percent(30)) begin
        ready_hold = 1'b1;
        repeat (random_range(1, 100)) @(posedge core_clk);
      end
      config_ready = 1'b0;
      case (kind)
        0: core_reset_pulse(RESET_CYCLES, 1'b0);
        1: begin
          wait ((!traffic_in_packet || first_accepted) && !pull_open);
          reg_reset_pulse(RESET_CYCLES);
          ready_hold = 1'b0;
          stop_traffic();
        end
        default: begin
          fork
            begin
              if (offset < 0) begin
                repeat (-offset) @(posedge core_clk);
              end
              core_reset_pulse(RESET_CYCLES, 1'b0);
            end
            begin
              if (offset > 0) begin
                repeat (offset) @(posedge core_clk);
              end
              reg_reset_pulse(RESET_CYCLES);
            end
          join
        end
      endcase
      if (kind == 1) begin
        wait_drain(where);
      end
      write_known_config(i % 2 == 1);
      config_ready = 1'b1;
      run_known(1'b0, where);
      check_status(4'h0, where);
    end
  endtask

  // ------------------------------------------------------------------
  // crossings after a core reset

  localparam int PLAN_REG_EDGES = 9;
  localparam int PULL_CYCLES_MIN = 26;
  localparam int PULL_CYCLES_MAX = 36;
  localparam int PULL_HOLD_OFF_CYCLES = 32;
  localparam int STATUS_POLLS = 8;

  realtime ack_time = -1.0;

  always @(posedge csr_ack) begin
    ack_time = $realtime;
  end

  // time since the last core_clk rising edge at or before t
  function automatic real core_phase(input realtime t);
    real since;
    since = t - core_period_ns / 2.0;
    return since - core_period_ns * $floor(since / core_period_ns + 0.0001);
  endfunction

  function automatic realtime next_core_edge(input realtime t);
    return t - core_phase(t) + core_period_ns;
  endfunction

  task automatic wait_until(input realtime t, input string where);
    if (t < $realtime - 0.0005) begin
      fail($sformatf("%s: planned time %t already past", where, t));
      finish_run();
    end
    #(t - $realtime);
  endtask

  // reg_clk rising edges move to the given fraction of a core cycle after core_clk's
  task automatic set_reg_phase(input real fraction);
    real shift;
    @(posedge reg_clk);
    shift = fraction * core_period_ns - core_phase($realtime);
    if (shift < 0.0) begin
      shift = shift + core_period_ns;
    end
    reg_stretch_ns = shift;
    repeat (2) @(posedge reg_clk);
  endtask

  function automatic real sweep_fraction(input int index);
    return 0.1 + 0.2 * real'(index % 5);
  endfunction

  // gram_ready cycles at 0 after the last taken sop beat, -1 until it returns or when a reset cuts the pull
  logic pull_timing = 1'b0;
  longint pull_start_cycle = 0;
  int pull_cycles = -1;

  always @(posedge core_clk) begin
    if (pull_timing && gram_ready) begin
      pull_timing = 1'b0;
      pull_cycles = int'(core_cycle - pull_start_cycle) - 1;
    end
    if (!core_rst_n) begin
      pull_timing = 1'b0;
    end
    if (gram_valid && gram_ready && gram_sop) begin
      pull_timing = 1'b1;
      pull_start_cycle = core_cycle;
      pull_cycles = -1;
    end
  end

  // pull lengths: from an idle block, after a core reset with the sop beat offered in its first cycle, and later
  localparam int PULL_IDLE = 0;
  localparam int PULL_RESET_FIRST = 1;
  localparam int PULL_RESET_LATER = 2;
  int pull_count [0:2] = '{0, 0, 0};
  int pull_min [0:2] = '{0, 0, 0};
  int pull_max [0:2] = '{0, 0, 0};

  // A sop beat taken at edge take_edge after the core domain leaves reset waits out the hold-off
  // after the reset; take_edge is -1 for a block that has not been reset lately.
  task automatic record_pull(input int kind, input int take_edge, input string where);
    int hold_off;
    hold_off = (take_edge >= 0 && take_edge < PULL_HOLD_OFF_CYCLES) ? PULL_HOLD_OFF_CYCLES - take_edge : 0;
    if (pull_cycles < 0) begin
      fail($sformatf("%s: gram_ready did not return after the sop beat", where));
      return;
    end
    if (pull_cycles < PULL_CYCLES_MIN + hold_off || pull_cycles > PULL_CYCLES_MAX + hold_off) begin
      fail($sformatf("%s: gram_ready stayed 0 for %0d cycles after the sop beat, not %0d to %0d",
                     where, pull_cycles, PULL_CYCLES_MIN + hold_off, PULL_CYCLES_MAX + hold_off));
    end
    if (pull_count[kind] == 0 || pull_cycles < pull_min[kind]) begin
      pull_min[kind] = pull_cycles;
    end
    if (pull_count[kind] == 0 || pull_cycles > pull_max[kind]) begin
      pull_max[kind] = pull_cycles;
    end
    pull_count[kind] = pull_count[kind] + 1;
  endtask

  task automatic print_pulls();
    string names [0:2];
    names = '{"idle", "reset_first", "reset_later"};
    for (int kind = 0; kind < 3; kind++) begin
      if (pull_count[kind] > 0) begin
        $display("%0d pulls %s", pull_count[kind], names[kind]);
        $display("FIGURE pull_%s_min_cycles %0d", names[kind], pull_min[kind]);
        $display("FIGURE pull_%s_max_cycles %0d", names[kind], pull_max[kind]);
      end
    end
  endtask

  // Packet 0's pull is cut by a core reset of the minimum length, delay cycles after its sop
  // beat. A write of packet next's NOISE_VAR or TONE_COUNT is acknowledged less than lead + 1
  // cycles before next's sop beat, which is offered from the first cycle after the reset.
  task automatic reset_pull_write_once(input int next, input int delay, input int lead, input real fraction);
    logic [7:0] address;
    logic [31:0] value;
    realtime ack_planned;
    realtime take_planned;
    realtime reset_edge;
    realtime first_edge;
    real reset_phase;
    logic accepted;
    logic sent;
    string where;
    address = (next == 1) ? ADDR_NOISE_VAR : ADDR_TONE_COUNT;
    value = (next == 1) ? packet_noise[next] : packet_tones[next];
    reset_phase = random_phase() * core_period_ns;
    where = $sformatf("%s acknowledged in the %0d ns before the sop beat, reset %0d cycles into the pull, reg_clk %0.1f ns after core_clk",
                      (next == 1) ? "NOISE_VAR" : "TONE_COUNT", lead + 1, delay, fraction * core_period_ns);

    // plan from a reg_clk edge: the acknowledge, the sop beat after it, the reset before it
    set_reg_phase(fraction);
    @(posedge reg_clk);
    ack_planned = $realtime + PLAN_REG_EDGES * reg_period_ns;
    take_planned = next_core_edge(ack_planned) + lead * core_period_ns;
    reset_edge = take_planned - (RESET_CYCLES + SYNC_STAGES + 2) * core_period_ns;
    first_edge = reset_edge - delay * core_period_ns;
    expect_beats(segment_first[next], segment_beats[next]);
    fork
      begin
        wait_until(first_edge - core_period_ns + core_skew_ns, where);
        gram_valid = 1'b1;
        gram_sop = 1'b1;
        gram_data = in_words[packet_first_beat[0] * 2 + 1];
        gram_exp = packet_exp[0];
        @(posedge core_clk);
        accepted = gram_ready;
        #(core_skew_ns);
        gram_valid = 1'b0;
        if (!accepted) begin
          fail({where, ": first sop beat not taken at once"});
        end

        wait_until(reset_edge + reset_phase, where);
        core_rst_n = 1'b0;
        #(RESET_CYCLES * core_period_ns);
        core_rst_n = 1'b1;
        core_release_time = $realtime;

        // first cycle after the domain leaves reset
        wait_until(reset_edge + (RESET_CYCLES + SYNC_STAGES) * core_period_ns + core_skew_ns, where);
        send_packet(next, 1'b0, sent);
      end
      begin
        // request taken one edge before the planned acknowledge
        wait_until(ack_planned - 2.5 * reg_period_ns, where);
        csr_write_word(address, value);
      end
    join
    if (ack_time < ack_planned - 0.001 || ack_time > ack_planned + 0.001) begin
      fail($sformatf("%s: write acknowledged at %t, planned %t", where, ack_time, ack_planned));
    end
    if (packet_start_time < take_planned - 0.001 || packet_start_time > take_planned + 0.001) begin
      fail($sformatf("%s: sop beat taken at %t, not at the second edge after the reset (%t)",
                     where, packet_start_time, take_planned));
    end
    wait_drain(where);
    record_pull(PULL_RESET_FIRST, 2, where);
    check_status(4'h0, where);
    csr_write_word(address, (next == 1) ? packet_noise[0] : packet_tones[0]);
  endtask

  // Pulls after a core reset, for sop beats offered 0 to 40 cycles after it. Every other reset
  // comes within 30 cycles of the previous sop beat, so it may cut that pull.
  task automatic reset_pull_offsets();
    logic accepted;
    realtime leave_edge;
    realtime take_expected;
    real reset_phase;
    int offset;
    int waited;
    string where;
    for (int i = 0; i < 60; i++) begin
      offset = (i % 3 == 0) ? 0 : random_range(1, 40);
      reset_phase = random_phase() * core_period_ns;
      where = $sformatf("sop beat offered %0d cycles after a core reset", offset);
      @(posedge core_clk);
      #(reset_phase);
      core_rst_n = 1'b0;
      #(RESET_CYCLES * core_period_ns);
      core_rst_n = 1'b1;
      leave_edge = next_core_edge($realtime) + (SYNC_STAGES - 1) * core_period_ns;
      wait_until(leave_edge + offset * core_period_ns + core_skew_ns, where);
      offer_beat(1'b1, in_words[packet_first_beat[0] * 2 + 1], packet_exp[0], accepted);
      gram_valid = 1'b0;
      take_expected = leave_edge + ((offset == 0) ? 2 : offset + 1) * core_period_ns;
      if (accept_time < take_expected - 0.001 || accept_time > take_expected + 0.001) begin
        fail($sformatf("%s: taken at %t, expected %t", where, accept_time, take_expected));
      end
      if (i % 2 == 0) begin
        waited = 0;
        while (pull_cycles < 0 && waited < 500) begin
          core_step();
          waited = waited + 1;
        end
        record_pull((offset == 0) ? PULL_RESET_FIRST : PULL_RESET_LATER, (offset == 0) ? 2 : offset + 1, where);
        set_reg_phase(sweep_fraction(i / 2));
      end else begin
        repeat (random_range(0, 30)) core_step();
      end
    end
    core_reset_pulse(RESET_CYCLES, 1'b1);
  endtask

  // packet 0 from an idle block at several reg_clk phases
  task automatic idle_pulls();
    logic sent;
    for (int i = 0; i < 10; i++) begin
      set_reg_phase(sweep_fraction(i) + 0.1 * real'(i / 5));
      repeat (random_range(0, 9)) core_step();
      expect_beats(segment_first[0], segment_beats[0]);
      send_packet(0, 1'b0, sent);
      wait_drain("idle pull");
      record_pull(PULL_IDLE, -1, "idle pull");
    end
  endtask

  task automatic test_reset_pull_write();
    int iteration;
    load_case("reset_pull_write");
    if (packet_count != 3 || segment_count != 3 || !packet_load[0] || !packet_load[1] || !packet_load[2]
        || packet_noise[1] == packet_noise[0] || packet_noise[2] != packet_noise[0]
        || packet_tones[1] != packet_tones[0] || packet_tones[2] == packet_tones[0]) begin
      fail("reset_pull_write: packets are not one configuration and one change of each register");
      finish_run();
    end
    gap_percent = 0;
    ready_percent = 100;
    stall_permille = 0;
    known_packet = 0;
    write_config(0, 1'b1);
    idle_pulls();

    // resets 8 to 17 cycles into the pull first, then 4 to 7 and 18 to 24
    iteration = 0;
    for (int i = 0; i < 21; i++) begin
      int delay;
      delay = 4 + (i + 4) % 21;
      for (int lead = 0; lead < 3; lead++) begin
        for (int next = 1; next <= 2; next++) begin
          reset_pull_write_once(next, delay, lead, sweep_fraction(iteration));
          iteration = iteration + 1;
        end
      end
    end

    reset_pull_offsets();
    run_known(1'b1, "packet 0 after the pull sweep");
    check_status(4'h0, "end");
    print_pulls();
  endtask

  // reads of STATUS, each with the reg_clk edge at which it took its value
  logic [31:0] poll_values [$];
  realtime poll_times [$];

  task automatic poll_status();
    logic [31:0] rdata;
    csr_read_word(ADDR_STATUS, rdata);
    poll_values.push_back(rdata);
    poll_times.push_back(ack_time);
  endtask

  // A clear of SHORT is cut by a core reset of the minimum length, step cycles after the clear's
  // acknowledge. A stray beat offered from the first cycle after the reset sets LONG, and a clear
  // of LONG is acknowledged slot reg_clk cycles after the earliest edge that follows the beat.
  // STATUS is read back to back throughout.
  task automatic reset_clear_once(input int step, input int slot, input real fraction);
    logic [31:0] rdata;
    logic accepted;
    realtime first_ack;
    realtime second_ack;
    realtime reset_edge;
    realtime entry_time;
    realtime event_planned;
    real reset_phase;
    logic sent;
    int index;
    int edges;
    string where;
    where = $sformatf("core reset %0d cycles after a SHORT clear, LONG clear in slot %0d, reg_clk %0.1f ns after core_clk",
                      step, slot, fraction * core_period_ns);
    reset_phase = random_phase() * core_period_ns;

    // SHORT from the empty case's first packet, which the second one's sop beat ends early
    expect_beats(segment_first[0], segment_beats[0]);
    send_packet(0, 1'b0, sent);
    index = packet_first_beat[1];
    offer_beat(1'b1, in_words[index * 2 + 1], packet_exp[1], accepted);
    gram_valid = 1'b0;
    wait (!pull_open);
    set_reg_phase(fraction);
    csr_read_word(ADDR_STATUS, rdata);
    if ((rdata[3:0] & STATUS_SHORT) == 4'h0) begin
      fail($sformatf("%s: STATUS reads %h after a packet ended early", where, rdata));
    end

    // plan from a reg_clk edge
    @(posedge reg_clk);
    first_ack = $realtime + 3 * reg_period_ns;
    reset_edge = next_core_edge(first_ack) + step * core_period_ns;
    entry_time = reset_edge + SYNC_STAGES * core_period_ns;
    event_planned = reset_edge + (RESET_CYCLES + SYNC_STAGES + 2) * core_period_ns;
    edges = int'($ceil((event_planned - first_ack) / reg_period_ns));
    if (edges < 4) begin
      edges = 4;
    end
    second_ack = first_ack + (edges + slot) * reg_period_ns;
    poll_values.delete();
    poll_times.delete();
    fork
      begin
        wait_until(reset_edge + reset_phase, where);
        core_rst_n = 1'b0;
        #(RESET_CYCLES * core_period_ns);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
        expect_queue.delete();
        wait_until(reset_edge + (RESET_CYCLES + SYNC_STAGES) * core_period_ns + core_skew_ns, where);
        offer_beat(1'b0, 64'h0123_4567_89ab_cdef, 6'h0, accepted);
        gram_valid = 1'b0;
        if (accept_time < event_planned - 0.001 || accept_time > event_planned + 0.001) begin
          fail($sformatf("%s: stray beat taken at %t, not at the second edge after the reset (%t)",
                         where, accept_time, event_planned));
        end
      end
      begin
        wait_until(first_ack - 2.5 * reg_period_ns, where);
        clear_status(STATUS_SHORT, where);
        if (ack_time < first_ack - 0.001 || ack_time > first_ack + 0.001) begin
          fail($sformatf("%s: SHORT clear acknowledged at %t, planned %t", where, ack_time, first_ack));
        end
        while ($realtime + 4.0 * reg_period_ns < second_ack - 2.5 * reg_period_ns) begin
          poll_status();
        end
        wait_until(second_ack - 2.5 * reg_period_ns, where);
        clear_status(STATUS_LONG, where);
        if (ack_time < second_ack - 0.001 || ack_time > second_ack + 0.001) begin
          fail($sformatf("%s: LONG clear acknowledged at %t, planned %t", where, ack_time, second_ack));
        end
        repeat (STATUS_POLLS) poll_status();
      end
    join

    // SHORT stays clear; CLAMP and BUSY are gone three reg_clk cycles after the reset takes
    // effect; LONG reads 0 before the stray beat and from the LONG clear's acknowledge on
    for (int i = 0; i < poll_values.size(); i++) begin
      logic [31:0] allowed;
      allowed = {23'h0, 1'b1, 4'h0, 4'b0101};
      if (poll_times[i] - reg_period_ns >= entry_time + SYNC_STAGES * reg_period_ns) begin
        allowed[8] = 1'b0;
        allowed[0] = 1'b0;
      end
      if (poll_times[i] <= event_planned || poll_times[i] >= second_ack) begin
        allowed[2] = 1'b0;
      end
      if ((poll_values[i] & ~allowed) != 32'h0) begin
        fail($sformatf("%s: STATUS read at %t gives %h (SHORT clear acknowledged at %t, reset from %t, stray beat at %t, LONG clear acknowledged at %t)",
                       where, poll_times[i], poll_values[i], first_ack, entry_time, event_planned, second_ack));
      end
    end
    repeat (10) @(posedge reg_clk);
    check_status(4'h0, where);
  endtask

  task automatic status_clear_collisions();
    int iteration;
    load_case("empty");
    if (packet_count != 2 || segment_count != 2 || packet_beats[0] >= 4 || case_status != (STATUS_SHORT | 4'b0001)) begin
      fail("empty: not one packet ended early by a whole one");
      finish_run();
    end
    write_config(1, 1'b0);
    gap_percent = 0;
    ready_percent = 100;
    stall_permille = 0;
    iteration = 0;
    for (int step = 0; step <= 26; step++) begin
      for (int slot = 0; slot < 3; slot++) begin
        reset_clear_once(step, slot, sweep_fraction(iteration));
        iteration = iteration + 1;
      end
    end
  endtask

  task automatic test_reset_clear();
    status_clear_collisions();
    known_packet = 1;
    run_known(1'b0, "known packet after the clear sweep");
    check_status(4'h0, "end");
  endtask

  // ------------------------------------------------------------------

  longint watchdog_cycles = 2000000;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("test %s, seed %0d, cases in %s", test_name, seed, case_dir);

    // both resets from time zero; monitors start once the resets have acted
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (SYNC_STAGES + 2) @(posedge reg_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(random_phase() * core_period_ns);
    core_rst_n = 1'b1;
    #(random_phase() * reg_period_ns);
    reg_rst_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "configs", "shortest", "malformed", "clamp", "fullscale", "dip": test_random_case(test_name);
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      "reset_pull": test_reset_pull();
      "reset_pull_write": test_reset_pull_write();
      "reset_clear": test_reset_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d expected beats never came", expect_queue.size()));
    end
    $display("%0d output beats checked, %0d input beats sent, %0d core cycles", output_beats, input_accepts, core_cycle);
    finish_run();
  end

  // watchdogs: a cap on the run, and progress on some port
  longint last_activity_cycle = 0;

  always @(posedge core_clk) begin
    if ((gram_valid && gram_ready) || (inv_valid && inv_ready) || csr_ack) begin
      last_activity_cycle = core_cycle;
    end
  end

  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    forever begin
      @(posedge core_clk);
      if (core_cycle > watchdog_cycles) begin
        fail("watchdog: run did not finish");
        finish_run();
      end
      if (core_cycle - last_activity_cycle > longint'(STALL_CYCLES)) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", STALL_CYCLES));
        finish_run();
      end
    end
  end

endmodule
