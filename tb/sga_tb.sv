// Self-checking top-level testbench of sga
`timescale 1ns/1ps

`ifndef SGA_ROWS
`define SGA_ROWS 24
`endif

module sga_tb;

  import sga_model_pkg::*;
  import sga_bench_pkg::*;

  // row count of the level under test, as the RTL takes it
  localparam int ROWS = `SGA_ROWS;
  localparam int RESET_ACTS = 4;
  localparam real RING_HALF_NS = 5.0;
  localparam int STALL_LIMIT = 20000;
  localparam int ERROR_LIMIT = 10;

  // clocks and resets
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // ports
  logic job_valid = 1'b0;
  logic job_ready;
  logic [127:0] job_data = '0;
  logic graph_valid = 1'b0;
  logic graph_ready;
  logic [127:0] graph_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [63:0] result_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  sga dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .graph_valid(graph_valid),
    .graph_ready(graph_ready),
    .graph_data(graph_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int unsigned seed;
  int error_count;
  longint unsigned cycle;
  longint unsigned ring_cycle;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off a compute edge and keeps no integer relation to it.
  initial begin
    ring_clk = 0;
    #3.37;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // driver queues and knobs
  logic [127:0] job_pending [$];
  logic [127:0] beat_pending [$];
  logic [16:0] flit_pending [$];
  bit hold_ports;
  int job_gap_percent;
  int beat_gap_percent;
  int result_stall_percent;
  int result_stall_burst;

  // expected results
  typedef struct {
    logic [127:0] job;
    int window_id;
    logic [255:0] configs;
    int history_count;
    longint unsigned cycle;
  } expected_t;

  expected_t expected [$];
  window_t windows [$];
  window_t mirror;
  bit load_open;
  int current_window;

  // working sets
  score_config_t history [$];
  bit history_commit [$];
  logic [255:0] work_mask;
  logic [255:0] reload_mask;
  int config_floor;

  // ring-side knowledge
  score_config_t staged;
  int latest_entry;
  int latest_commit;
  bit handshake_exact;
  bit ring_idle_known;
  bit refused_known;
  bit refused_value;
  bit config_settled;
  longint unsigned last_commit_edge;
  int commit_count;
  realtime commit_time;
  int response_count;
  logic [15:0] response_data;
  int refused_seen;
  int pending_seen;
  int busy_after_commit;

  // monitor state
  bit armed;
  bit ring_armed;
  int reset_low_edges;
  int reset_high_edges;
  int ring_low_edges;
  int ring_high_edges;
  bit result_stalled;
  logic [63:0] stalled_data;
  longint unsigned last_progress;
  int results_checked;
  int error_results [8];
  int same_cycle_starts;
  int beats_taken;
  int beats_discarded;
  int jobs_taken;
  longint unsigned transfer_log [$];
  longint unsigned result_log [$];
  realtime transfer_time_log [$];
  realtime result_time_log [$];
  int widest_gap_seen;
  int gap_sensitive_cases;
  bit compare_exact_gap;
  bit trace;

  function automatic score_config_t default_config();
    return make_config(2, 4, 4, 2);
  endfunction

  function automatic logic [255:0] entry_bit(int index);
    logic [255:0] value;
    value = '0;
    value[index] = 1'b1;
    return value;
  endfunction

  // Window in force for jobs that transfer now, or -1 while a load is open.
  function automatic int window_for_job();
    if (load_open)
      return -1;
    return current_window;
  endfunction

  function automatic void snapshot_window();
    windows.push_back(mirror);
    current_window = windows.size() - 1;
  endfunction

  function automatic void flush_compute();
    expected.delete();
    load_open = 0;
    mirror.valid = 0;
    snapshot_window();
    work_mask = reload_mask;
    config_floor = 0;
    result_stalled = 0;
  endfunction

  function automatic void take_beat(logic [127:0] beat);
    int address;
    beats_taken++;
    if (trace)
      $display("%0.3f ns: beat %h", $realtime, beat[74:0]);
    address = int'(beat[71:64]);
    if (!load_open && !beat[73]) begin
      beats_discarded++;
      return;
    end
    if (beat[72])
      mirror.base_word[address] = beat[63:0];
    else
      mirror.table_word[address] = beat[63:0];
    if (!load_open) begin
      load_open = 1;
      mirror.valid = 0;
    end
    if (beat[74]) begin
      load_open = 0;
      mirror.valid = 1;
      snapshot_window();
      foreach (expected[i])
        if (expected[i].window_id < 0)
          expected[i].window_id = current_window;
    end
  endfunction

  function automatic void take_job(logic [127:0] job);
    expected_t entry;
    entry.job = job;
    entry.window_id = window_for_job();
    entry.configs = work_mask;
    entry.history_count = history.size();
    entry.cycle = cycle;
    expected.push_back(entry);
    transfer_log.push_back(cycle);
    transfer_time_log.push_back($realtime);
    jobs_taken++;
    if (trace)
      $display("%0.3f ns: job %h window %0d, %0d sets, %0d queued", $realtime, job[101:0], entry.window_id,
               $countones(entry.configs), expected.size());
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%h (score %0d node %0d offset %0d error %0d tag %h)", word,
                     $signed(word[11:0]), word[19:12], word[32:20], word[35:33], word[51:36]);
  endfunction

  // Compares one result with every working set that the job may have used, lowest
  // first, and never below the set that an earlier job used.
  function automatic void check_result(expected_t entry, logic [63:0] actual);
    window_t win;
    logic [255:0] allowed;
    logic [63:0] first_expected;
    logic [2:0] error;
    bit have_first;
    if (entry.window_id < 0) begin
      fail($sformatf("result %s for a job that waits on an open load", describe(actual)));
      return;
    end
    win = windows[entry.window_id];
    error = job_error(win, entry.job, ROWS);
    if (error != ERROR_NONE) begin
      first_expected = pack_result(0, 0, 0, error, job_tag(entry.job));
      if (actual !== first_expected)
        fail($sformatf("job %h: expected %s, got %s", entry.job[101:0], describe(first_expected),
                       describe(actual)));
      error_results[error]++;
      results_checked++;
      return;
    end
    allowed = entry.configs;
    for (int i = entry.history_count; i < history.size(); i++)
      if (history_commit[i])
        allowed[i] = 1'b1;
    have_first = 0;
    first_expected = '0;
    for (int i = 0; i < history.size() && i < 256; i++) begin
      logic [63:0] candidate;
      if (!allowed[i] || i < config_floor)
        continue;
      candidate = expected_result(win, entry.job, history[i], ROWS);
      if (!have_first) begin
        first_expected = candidate;
        have_first = 1;
      end
      if (candidate === actual) begin
        config_floor = i;
        results_checked++;
        error_results[0]++;
        if (compare_exact_gap)
          check_gap_state(win, entry.job, history[i]);
        return;
      end
    end
    fail($sformatf("job %h (first %0d last %0d length %0d, %0d sets from %0d): expected %s, got %s",
                   entry.job[101:0], job_first(entry.job), job_last(entry.job), job_length(entry.job),
                   $countones(allowed), config_floor, describe(first_expected), describe(actual)));
  endfunction

  // The saturated gap state must give the exact result, and a narrower one must not
  // always do so, or the case shows nothing.
  function automatic void check_gap_state(window_t win, logic [127:0] job, score_config_t cfg);
    logic [63:0] saturated;
    logic [63:0] exact;
    logic [63:0] narrow;
    int widest;
    int unused;
    saturated = score_job(win, job, cfg, ROWS, GAP_LIMIT, widest);
    exact = score_job(win, job, cfg, ROWS, EXACT_GAP, unused);
    narrow = score_job(win, job, cfg, ROWS, 3, unused);
    if (saturated !== exact)
      fail($sformatf("model: gap state saturated at 15 gives %s, exact gives %s", describe(saturated),
                     describe(exact)));
    if (narrow !== exact)
      gap_sensitive_cases++;
    if (widest > widest_gap_seen)
      widest_gap_seen = widest;
  endfunction

  // compute-side monitor and drivers
  always @(posedge clk) begin : compute_side
    cycle++;
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_high_edges++;
      reset_low_edges = 0;
    end

    if (!rst_n && reset_low_edges == RESET_ACTS) begin
      if (trace)
        $display("%0.3f ns: compute reset acts", $realtime);
      armed = 1;
      flush_compute();
    end

    if (armed) begin
      // closed ports in reset
      if (!rst_n && reset_low_edges >= RESET_ACTS) begin
        if (job_ready !== 1'b0)
          fail("job_ready is not low in compute reset");
        if (graph_ready !== 1'b0)
          fail("graph_ready is not low in compute reset");
        if (result_valid !== 1'b0)
          fail("result_valid is not low in compute reset");
      end
      if (rst_n && reset_high_edges <= 2) begin
        if (job_ready !== 1'b0)
          fail("job_ready is high while the reset synchroniser still holds the logic");
        if (graph_ready !== 1'b0)
          fail("graph_ready is high while the reset synchroniser still holds the logic");
      end

      // graph beat before job: a job in the same cycle as a first beat waits for the load
      if (graph_valid && graph_ready) begin
        if (rst_n) begin
          if (!load_open && graph_data[73] && job_valid && job_ready)
            same_cycle_starts++;
          take_beat(graph_data);
        end
      end
      if (job_valid && job_ready) begin
        if (rst_n)
          take_job(job_data);
      end

      // results
      if (result_stalled && rst_n) begin
        if (result_valid !== 1'b1 || result_data !== stalled_data)
          fail($sformatf("result changed while stalled: held %s, now valid %b %s", describe(stalled_data),
                         result_valid, describe(result_data)));
      end
      if (result_valid === 1'b1 && result_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result %s", describe(result_data)));
        end else begin
          expected_t entry;
          if (trace)
            $display("%0.3f ns: result %s", $realtime, describe(result_data));
          entry = expected.pop_front();
          check_result(entry, result_data);
        end
        result_log.push_back(cycle);
        result_time_log.push_back($realtime);
        last_progress = cycle;
      end
      result_stalled = (result_valid === 1'b1) && !result_ready && rst_n;
      stalled_data = result_data;

      // stall watchdog
      if (expected.size() == 0)
        last_progress = cycle;
      else if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no result for %0d cycles with %0d jobs outstanding", STALL_LIMIT, expected.size()));
        $display("BENCH FAIL (watchdog)");
        $finish;
      end
    end

    // job driver
    if (job_valid && job_ready)
      void'(job_pending.pop_front());
    if (hold_ports)
      job_valid <= 1'b0;
    else if (!job_valid || job_ready) begin
      if (job_pending.size() > 0 && (job_gap_percent == 0 || random_range(0, 99) >= job_gap_percent)) begin
        job_valid <= 1'b1;
        job_data <= job_pending[0];
      end else
        job_valid <= 1'b0;
    end

    // graph driver
    if (graph_valid && graph_ready)
      void'(beat_pending.pop_front());
    if (hold_ports)
      graph_valid <= 1'b0;
    else if (!graph_valid || graph_ready) begin
      if (beat_pending.size() > 0 && (beat_gap_percent == 0 || random_range(0, 99) >= beat_gap_percent)) begin
        graph_valid <= 1'b1;
        graph_data <= beat_pending[0];
      end else
        graph_valid <= 1'b0;
    end

    // result backpressure
    if (result_stall_burst > 0) begin
      result_stall_burst--;
      result_ready <= 1'b0;
    end else
      result_ready <= (result_stall_percent == 0) || (random_range(0, 99) >= result_stall_percent);
  end

  // ring-side monitor and driver
  bit ring_expect_known;
  bit ring_expect_valid;
  logic [15:0] ring_expect_data;
  logic [15:0] ring_expect_mask;
  bit ring_expect_status;
  longint unsigned ring_expect_read_edge;

  function automatic logic [7:0] staged_value(logic [1:0] register);
    case (register)
      REG_SCORES: return {staged.mismatch, staged.match};
      REG_GAPS: return {staged.extend, staged.open};
      default: return 8'h00;
    endcase
  endfunction

  function automatic void ring_reset_effects();
    staged = default_config();
    history.push_back(default_config());
    history_commit.push_back(0);
    latest_entry = history.size() - 1;
    reload_mask = entry_bit(latest_entry);
    handshake_exact = 0;
    ring_idle_known = 0;
    refused_known = 1;
    refused_value = 0;
    config_settled = 0;
  endfunction

  function automatic void ring_commit();
    if (int'(staged.open) + int'(staged.extend) > 15) begin
      refused_known = 1;
      refused_value = 1;
      return;
    end
    refused_known = 1;
    refused_value = 0;
    history.push_back(staged);
    history_commit.push_back(1);
    latest_entry = history.size() - 1;
    latest_commit = latest_entry;
    work_mask[latest_entry] = 1'b1;
    if (ring_idle_known)
      reload_mask = entry_bit(latest_entry);
    else
      reload_mask[latest_entry] = 1'b1;
    handshake_exact = 1;
    ring_idle_known = 0;
    config_settled = 0;
    last_commit_edge = ring_cycle;
    commit_count++;
    commit_time = $realtime;
  endfunction

  // A status read taken two or more edges after the last commit that shows neither busy
  // nor pending proves that every handshake started before it has finished.
  function automatic void ring_status_seen(logic [7:0] status, longint unsigned read_edge);
    if (status[2])
      refused_seen++;
    if (status[1])
      pending_seen++;
    if (read_edge == last_commit_edge + 1 && commit_count > 0 && status[0])
      busy_after_commit++;
    if (status[1:0] == 2'b00 && read_edge >= last_commit_edge + 2) begin
      if (trace && !config_settled)
        $display("%0.3f ns: handshake idle %0d ring edges after the last commit", $realtime,
                 read_edge - last_commit_edge);
      if (handshake_exact)
        work_mask = entry_bit(latest_commit);
      reload_mask = entry_bit(latest_entry);
      ring_idle_known = 1;
      config_settled = 1;
    end
  endfunction

  always @(posedge ring_clk) begin : ring_side
    logic [15:0] flit;
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
      ring_low_edges = 0;
    end

    // output of the flit taken at the last edge
    if (ring_armed && ring_expect_known) begin
      if (ring_expect_valid) begin
        if (ring_out_valid !== 1'b1 || ((ring_out_data ^ ring_expect_data) & ring_expect_mask) != 0)
          fail($sformatf("ring out: expected %h (mask %h), got valid %b data %h", ring_expect_data,
                         ring_expect_mask, ring_out_valid, ring_out_data));
        else if (ring_expect_data[11:10] == OP_RESPONSE && ring_expect_data[15:12] == 0 &&
                 ring_expect_read_edge != 0) begin
          response_data = ring_out_data;
          response_count++;
          if (ring_expect_status)
            ring_status_seen(ring_out_data[7:0], ring_expect_read_edge);
        end
      end else if (ring_out_valid !== 1'b0)
        fail($sformatf("ring out: expected an empty slot, got %h", ring_out_data));
    end

    // expectation for the flit sampled now
    ring_expect_known = 0;
    ring_expect_valid = 0;
    ring_expect_mask = 16'hffff;
    ring_expect_status = 0;
    ring_expect_read_edge = 0;
    flit = ring_in_data;
    if (!ring_rst_n) begin
      if (ring_low_edges == 1)
        ring_reset_effects();
      if (ring_low_edges >= RESET_ACTS - 1) begin
        ring_armed = 1;
        ring_expect_known = 1;
      end
    end else if (ring_high_edges <= 2) begin
      // dropped edges after the ring reset
      ring_expect_known = 1;
    end else begin
      ring_expect_known = 1;
      if (ring_in_valid) begin
        if (flit[11:10] == OP_RESPONSE) begin
          ring_expect_valid = 1;
          ring_expect_data = flit;
        end else if (flit[15:12] != 0) begin
          ring_expect_valid = 1;
          ring_expect_data = {flit[15:12] - 4'd1, flit[11:0]};
        end else begin
          case (flit[11:10])
            OP_WRITE: begin
              if (flit[9:8] == REG_SCORES) begin
                staged.match = flit[3:0];
                staged.mismatch = flit[7:4];
              end else if (flit[9:8] == REG_GAPS) begin
                staged.open = flit[3:0];
                staged.extend = flit[7:4];
              end
            end
            OP_COMMIT:
              ring_commit();
            default: begin
              ring_expect_valid = 1;
              ring_expect_read_edge = ring_cycle;
              ring_expect_data = {4'd0, OP_RESPONSE, flit[9:8], staged_value(flit[9:8])};
              if (flit[9:8] == REG_STATUS) begin
                ring_expect_status = 1;
                ring_expect_mask = refused_known ? 16'hfffc : 16'hfff8;
                ring_expect_data[2] = refused_value;
              end
            end
          endcase
        end
      end
    end

    // driver
    if (flit_pending.size() > 0) begin
      logic [16:0] entry;
      entry = flit_pending.pop_front();
      ring_in_valid <= entry[16];
      ring_in_data <= entry[15:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

  // small helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_jobs_done();
    while (job_pending.size() != 0 || beat_pending.size() != 0 || expected.size() != 0 || job_valid ||
           graph_valid)
      @(posedge clk);
    @(posedge clk);
  endtask

  task automatic send_job(logic [127:0] job);
    job_pending.push_back(job);
  endtask

  task automatic ring_send(logic [15:0] flit);
    flit_pending.push_back({1'b1, flit});
  endtask

  task automatic ring_gap(int count);
    repeat (count) flit_pending.push_back('0);
  endtask

  task automatic ring_drain();
    while (flit_pending.size() != 0)
      @(posedge ring_clk);
    wait_ring_cycles(3);
  endtask

  task automatic ring_read(logic [1:0] register, output logic [7:0] value);
    int previous;
    int limit;
    previous = response_count;
    limit = flit_pending.size() + 8;
    ring_send(ring_flit(0, OP_READ, register, 8'h00));
    while (response_count == previous) begin
      @(posedge ring_clk);
      limit--;
      if (limit == 0) begin
        fail($sformatf("no ring response to a read of register %0d", register));
        break;
      end
    end
    value = response_data[7:0];
  endtask

  task automatic stage_config(score_config_t cfg);
    ring_send(ring_flit(0, OP_WRITE, REG_SCORES, {cfg.mismatch, cfg.match}));
    ring_send(ring_flit(0, OP_WRITE, REG_GAPS, {cfg.extend, cfg.open}));
  endtask

  task automatic wait_config_idle();
    logic [7:0] status;
    int polls;
    polls = 0;
    ring_drain();
    while (!config_settled) begin
      ring_read(REG_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("configuration handshake never finished");
        return;
      end
    end
  endtask

  task automatic apply_config(score_config_t cfg);
    stage_config(cfg);
    ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    wait_config_idle();
  endtask

  function automatic score_config_t random_config();
    score_config_t cfg;
    int open;
    do begin
      open = random_range(0, 12);
      cfg = make_config(random_range(1, 15), random_range(1, 15), open, random_range(1, 15 - open));
    end while (history.size() > 0 && cfg == history[history.size() - 1]);
    return cfg;
  endfunction

  // Loads the image: table words with their slots, then base words, first and last flags
  // on the ends.
  task automatic load_image();
    int stuck;
    stuck = assign_slots();
    if (stuck >= 0)
      fail($sformatf("graph builder: no free slot at node %0d, the window must be split", stuck));
    load_words();
  endtask

  // the image's words as they stand, slots included
  task automatic load_words();
    int words;
    int total;
    int index;
    words = (image_bases + 31) / 32;
    if (words == 0)
      words = 1;
    total = image_nodes + words;
    index = 0;
    for (int node = 0; node < image_nodes; node++) begin
      beat_pending.push_back(load_beat(image.table_word[node], node, 0, index == 0, index == total - 1));
      index++;
    end
    for (int word = 0; word < words; word++) begin
      beat_pending.push_back(load_beat(image.base_word[word], word, 1, index == 0, index == total - 1));
      index++;
    end
  endtask

  // A partial load of the table words that differ from the loaded window.
  task automatic load_changed_words();
    int changed [$];
    for (int node = 0; node < image_nodes; node++)
      if (image.table_word[node] !== mirror.table_word[node])
        changed.push_back(node);
    foreach (changed[i])
      beat_pending.push_back(load_beat(image.table_word[changed[i]], changed[i], 0, i == 0,
                                       i == changed.size() - 1));
    if (trace)
      $display("%0.3f ns: partial load of %0d table words", $realtime, changed.size());
  endtask

  task automatic load_image_and_wait();
    load_image();
    while (beat_pending.size() != 0 || graph_valid)
      @(posedge clk);
    wait_cycles(2);
  endtask

  // A one-beat window that rewrites a table word with its own value, so the window turns
  // valid again with the memories as they are.
  task automatic reload_one_beat(int node);
    beat_pending.push_back(load_beat(mirror.table_word[node], node, 0, 1, 1));
  endtask

  // Pulses shorter than RESET_ACTS edges are not used, so every pulse surely acts.
  task automatic compute_reset(int low_cycles);
    if (low_cycles < RESET_ACTS + 2)
      low_cycles = RESET_ACTS + 2;
    @(negedge clk);
    hold_ports = 1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 0;
    job_pending.delete();
    beat_pending.delete();
    wait_cycles(low_cycles);
    @(negedge clk);
    rst_n = 1;
    hold_ports = 0;
  endtask

  task automatic ring_reset(int low_cycles);
    if (low_cycles < RESET_ACTS)
      low_cycles = RESET_ACTS;
    ring_rst_n = 0;
    wait_ring_cycles(low_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1;
    wait_ring_cycles(3);
  endtask

  // jobs over the image
  function automatic logic [127:0] image_job(int first, int last, int length, int edits);
    return job_word(path_query(first, last, edits), length, first, last, 16'(random_word()));
  endfunction

  function automatic logic [127:0] random_image_job(int shortest, int longest, int length);
    int first;
    int last;
    first = random_range(0, image_nodes - 2);
    last = range_end(first, random_range(shortest, longest));
    return image_job(first, last, length, random_range(1, 4));
  endfunction

  // Measures bases per cycle at the ports. An isolated copy of the first job gives the
  // fixed latency F = (result cycle - transfer cycle) - its bases, which is the cycles from
  // a job's transfer to its first base plus those from its last base to its result, less
  // one. The stream then issues its bases in (last result - first transfer) - F cycles.
  task automatic measure_stream(logic [127:0] jobs [$], string label, bit figures, output real rate);
    longint unsigned calibration;
    longint signed fixed_latency;
    longint unsigned span;
    longint unsigned base_cycles;
    int total_bases;
    int first_bases;
    realtime start_ns;
    realtime end_ns;

    first_bases = range_bases(mirror, job_first(jobs[0]), job_last(jobs[0]));
    transfer_log.delete();
    result_log.delete();
    send_job(jobs[0]);
    wait_jobs_done();
    calibration = result_log[0] - transfer_log[0];
    fixed_latency = longint'(calibration) - first_bases;
    wait_cycles(20);

    total_bases = 0;
    foreach (jobs[i])
      total_bases += range_bases(mirror, job_first(jobs[i]), job_last(jobs[i]));
    transfer_log.delete();
    result_log.delete();
    transfer_time_log.delete();
    result_time_log.delete();
    foreach (jobs[i])
      send_job(jobs[i]);
    wait_jobs_done();
    span = result_log[result_log.size() - 1] - transfer_log[0];
    base_cycles = span - 64'(fixed_latency);
    rate = real'(total_bases) / real'(base_cycles);
    start_ns = transfer_time_log[0];
    end_ns = result_time_log[result_time_log.size() - 1];
    $display("%s: %0d jobs, %0d bases, span %0d cycles, fixed latency %0d (isolated job %0d cycles for %0d bases), %0d base cycles, %f bases per cycle",
             label, jobs.size(), total_bases, span, fixed_latency, calibration, first_bases, base_cycles, rate);
    if (figures) begin
      $display("FIGURE cycles %0d", span);
      $display("FIGURE window_start_ns %0.3f", start_ns);
      $display("FIGURE window_end_ns %0.3f", end_ns);
    end
  endtask

  // power-up
  task automatic bring_up();
    wait_ring_cycles(5);
    @(negedge ring_clk);
    ring_rst_n = 1;
    wait_cycles(7);
    @(negedge clk);
    rst_n = 1;
    wait_ring_cycles(3);
  endtask

  `include "sga_tb_tests.svh"

  initial begin
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    hold_ports = 0;
    job_gap_percent = 0;
    beat_gap_percent = 0;
    result_stall_percent = 0;
    result_stall_burst = 0;
    error_count = 0;
    cycle = 0;
    ring_cycle = 0;
    armed = 0;
    ring_armed = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    result_stalled = 0;
    last_progress = 0;
    results_checked = 0;
    same_cycle_starts = 0;
    beats_taken = 0;
    beats_discarded = 0;
    jobs_taken = 0;
    widest_gap_seen = 0;
    gap_sensitive_cases = 0;
    compare_exact_gap = 0;
    foreach (error_results[i])
      error_results[i] = 0;
    ring_expect_known = 0;
    response_count = 0;
    refused_seen = 0;
    pending_seen = 0;
    busy_after_commit = 0;
    commit_count = 0;
    last_commit_edge = 0;
    config_floor = 0;
    load_open = 0;
    for (int i = 0; i < 256; i++) begin
      mirror.table_word[i] = '0;
      mirror.base_word[i] = '0;
    end
    mirror.valid = 0;
    snapshot_window();

    // After power-up the ring holds the defaults and the compute side reloads them.
    history.push_back(default_config());
    history_commit.push_back(1);
    staged = default_config();
    latest_entry = 0;
    latest_commit = 0;
    work_mask = entry_bit(0);
    reload_mask = entry_bit(0);
    handshake_exact = 1;
    ring_idle_known = 0;
    refused_known = 0;
    refused_value = 0;
    config_settled = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    bring_up();
    run_test(test_name);
    wait_jobs_done();
    wait_cycles(50);

    $display("checked %0d results (errors by code: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d), %0d jobs, %0d beats (%0d discarded)",
             results_checked, error_results[0], error_results[1], error_results[2], error_results[3],
             error_results[4], error_results[5], error_results[6], error_results[7], jobs_taken, beats_taken,
             beats_discarded);
    if (expected.size() != 0)
      fail($sformatf("%0d results missing at the end", expected.size()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // run watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL (run watchdog at %0.3f ns)", $realtime);
    $finish;
  end

endmodule
