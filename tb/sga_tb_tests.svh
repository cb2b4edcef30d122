// Runs of the testbench, selected by +test=NAME

  // windows
  task automatic build_workload_image(int node_limit = 190);
    clear_image();
    add_chain(3, 4, 12);
    while (image_nodes < node_limit && image_bases < 1500) begin
      case (random_range(0, 9))
        0, 1, 2: add_chain(random_range(2, 5), 3, 16);
        3, 4, 5: void'(add_bubble(random_range(2, 4), 1, 1, random_range(4, 10), 0));
        6: void'(add_bubble(random_range(3, 4), 8, 16, random_range(8, 14), 0));
        7: void'(add_bubble(2, 6, 12, random_range(6, 12), 1));
        8: void'(add_join_after_short(random_range(3, 4), random_range(4, 12)));
        default: void'(add_distance(random_range(1, 12), random_range(1, 2), random_range(2, 4)));
      endcase
    end
  endtask

  task automatic build_short_image();
    clear_image();
    while (image_nodes < 150) begin
      if (random_range(0, 4) == 0)
        void'(add_bubble(random_range(2, 4), 1, 1, 4, 0));
      else
        add_chain(random_range(1, 4), 1, 3);
    end
  endtask

  task automatic stream_jobs(int count, int shortest, int longest, int length);
    for (int i = 0; i < count; i++)
      send_job(random_image_job(shortest, longest, length));
  endtask

  task automatic wait_results(int count);
    int target;
    target = results_checked + count;
    while (results_checked < target && (expected.size() != 0 || job_pending.size() != 0))
      @(posedge clk);
  endtask

  // sustained, quarter and idle loads
  task automatic build_stream(int length, output logic [127:0] jobs [$]);
    jobs.delete();
    for (int i = 0; i < 48; i++)
      jobs.push_back(random_image_job(28, 44, length));
  endtask

  task automatic test_load(int length, string label);
    logic [127:0] jobs [$];
    real rate;
    build_workload_image();
    apply_config(make_config(3, 5, 6, 1));
    load_image_and_wait();
    build_stream(length, jobs);
    measure_stream(jobs, label, 1, rate);
    if (length == ROWS)
      $display("FIGURE bases_per_cycle %0.4f", rate);
  endtask

  task automatic test_idle();
    logic [127:0] jobs [$];
    realtime start_ns;
    build_workload_image();
    apply_config(make_config(3, 5, 6, 1));
    load_image_and_wait();
    wait_cycles(20);
    start_ns = $realtime;
    wait_cycles(1800);
    $display("idle: 1800 cycles with the configuration and window loaded and no jobs");
    $display("FIGURE cycles 1800");
    $display("FIGURE window_start_ns %0.3f", start_ns);
    $display("FIGURE window_end_ns %0.3f", $realtime);
  endtask

  // R1: joins with old predecessors, every distance, read-port pile-ups, over two
  // windows since the cases need more than 256 nodes
  int structure_starts [$];
  int structure_ends [$];

  task automatic begin_structure();
    structure_starts.push_back(image_nodes);
  endtask

  task automatic end_structure();
    structure_ends.push_back(image_nodes - 1);
  endtask

  task automatic build_predecessor_image(int part);
    int source;
    int x1;
    int x2;
    clear_image();
    structure_starts.delete();
    structure_ends.delete();
    void'(add_node(6, 0));
    if (part == 0) begin
      // long bubbles of three and four alleles
      for (int i = 0; i < 2; i++) begin
        begin_structure();
        void'(add_bubble(3, 8, 16, 12, i));
        end_structure();
        begin_structure();
        void'(add_bubble(4, 8, 16, (i == 0) ? 8 : 4, 0));
        end_structure();
      end

      // the reviewed case: A 10, X1 12, X2 12, J 12 on A, X1 and X2
      begin_structure();
      source = add_successor(10);
      x1 = add_node(12, 1, source);
      x2 = add_node(12, 1, source);
      void'(add_node(12, 3, source, x1, x2));
      end_structure();

      // joins right after a one-base node
      for (int alleles = 3; alleles <= 4; alleles++)
        for (int join_length = 4; join_length <= 12; join_length += 8) begin
          begin_structure();
          void'(add_join_after_short(alleles, join_length));
          end_structure();
        end

      // every distance from 1 to 12 node ends, one-base fillers
      for (int distance = 1; distance <= 12; distance++) begin
        begin_structure();
        void'(add_distance(distance, 1, 2));
        end_structure();
      end
    end else begin
      // distances over two-base fillers
      for (int distance = 1; distance <= 8; distance++) begin
        begin_structure();
        void'(add_distance(distance, 2, 2));
        end_structure();
      end

      // bursts of nodes with several old predecessors
      for (int slack = 0; slack <= 1; slack++) begin
        begin_structure();
        add_read_burst(16, slack);
        end_structure();
      end

      // runs of one-base-allele bubbles
      begin_structure();
      for (int i = 0; i < 6; i++)
        void'(add_bubble(2 + i % 3, 1, 1, 2 + i % 3, 0));
      end_structure();
    end
    add_chain(6, 4, 10);
  endtask

  task automatic test_predecessors();
    logic [127:0] jobs [$];
    real rate;
    real bases;
    real base_cycles;
    bases = 0.0;
    base_cycles = 0.0;
    apply_config(make_config(2, 3, 5, 1));
    for (int part = 0; part < 2; part++) begin
      build_predecessor_image(part);
      load_image_and_wait();
      jobs.delete();
      foreach (structure_starts[i]) begin
        int last;
        last = range_end(structure_starts[i], 24);
        if (last < structure_ends[i])
          last = structure_ends[i];
        jobs.push_back(image_job(structure_starts[i], last, ROWS, random_range(1, 4)));
      end
      $display("predecessors, window %0d: %0d nodes, %0d bases, %0d structures", part, image_nodes, image_bases,
               structure_starts.size());
      measure_stream(jobs, $sformatf("predecessors %0d", part), 0, rate);
      foreach (jobs[i])
        bases += real'(range_bases(mirror, job_first(jobs[i]), job_last(jobs[i])));
      base_cycles += real'(range_bases_total(jobs)) / rate;
    end
    rate = bases / base_cycles;
    $display("FIGURE predecessor_bases_per_cycle %0.4f", rate);
    if (rate < 0.99)
      fail($sformatf("predecessor streams ran at %f bases per cycle, below 0.99", rate));
    test_boundaries();
  endtask

  // Joins crossed at every row from every predecessor source, with tied and nearly tied
  // alleles and graph gaps that open at the boundary. Small match and mismatch scores
  // make the near ties differ by one or two.
  task automatic build_boundary_image(output int joins [$]);
    clear_image();
    void'(add_node(6, 0));
    joins.delete();
    while (image_nodes < 235 && image_bases < 1800)
      joins.push_back(add_tie_join(random_range(0, 1) == 0));
    add_chain(4, 4, 10);
  endtask

  task automatic test_boundaries();
    int joins [$];
    score_config_t sets [4];
    build_boundary_image(joins);
    load_image_and_wait();
    sets[0] = make_config(1, 1, 2, 1);
    sets[1] = make_config(1, 0, 1, 1);
    sets[2] = make_config(2, 0, 2, 1);
    sets[3] = random_config();
    foreach (sets[s]) begin
      apply_config(sets[s]);
      for (int i = 0; i < 300; i++)
        send_job(boundary_job(joins[random_range(1, joins.size() - 1)], ROWS));
      wait_jobs_done();
    end
    $display("boundaries: %0d joins, %0d nodes, %0d bases", joins.size(), image_nodes, image_bases);
  endtask

  function automatic int range_bases_total(logic [127:0] jobs [$]);
    int total;
    total = 0;
    foreach (jobs[i])
      total += range_bases(mirror, job_first(jobs[i]), job_last(jobs[i]));
    return total;
  endfunction

  // R3, R4: each reset alone, in traffic, in staging and at every phase of a commit
  task automatic send_probes(logic [127:0] probes [$]);
    foreach (probes[i])
      send_job(probes[i]);
  endtask

  task automatic test_resets();
    logic [127:0] probes [$];
    score_config_t cfg;
    logic [7:0] value;
    int previous;
    real delay_ns;

    build_workload_image();
    load_image_and_wait();
    apply_config(random_config());
    for (int i = 0; i < 3; i++)
      probes.push_back(random_image_job(30, 44, ROWS));

    // compute reset in mid-traffic, then the window is invalid but the memories are kept
    stream_jobs(14, 20, 40, ROWS);
    wait_results(4);
    compute_reset(8);
    send_probes(probes);
    wait_jobs_done();
    if (error_results[ERROR_WINDOW] < 3)
      fail("jobs after a compute reset did not return error 6");
    reload_one_beat(0);
    send_probes(probes);
    wait_jobs_done();

    // compute reset between the two staging writes
    cfg = random_config();
    ring_send(ring_flit(0, OP_WRITE, REG_SCORES, {cfg.mismatch, cfg.match}));
    ring_drain();
    stream_jobs(10, 20, 40, ROWS);
    wait_results(2);
    compute_reset(8);
    reload_one_beat(0);
    send_probes(probes);
    wait_jobs_done();
    ring_send(ring_flit(0, OP_WRITE, REG_GAPS, {cfg.extend, cfg.open}));
    ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    wait_config_idle();
    send_probes(probes);
    wait_jobs_done();

    // ring reset in mid-traffic keeps the working set, then a compute reset reloads defaults
    stream_jobs(16, 20, 40, ROWS);
    wait_results(3);
    #(3.1);
    ring_reset(4);
    ring_read(REG_SCORES, value);
    ring_read(REG_GAPS, value);
    send_probes(probes);
    wait_jobs_done();
    compute_reset(8);
    reload_one_beat(0);
    send_probes(probes);
    wait_jobs_done();
    apply_config(random_config());

    // ring reset at every phase of a commit handshake
    for (int k = 0; k < 16; k++) begin
      previous = commit_count;
      cfg = random_config();
      stage_config(cfg);
      ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
      stream_jobs(4, 16, 30, ROWS);
      while (commit_count <= previous)
        @(posedge clk);
      delay_ns = 0.37 + 5.3 * k - ($realtime - commit_time);
      if (delay_ns > 0.0)
        #(delay_ns);
      ring_reset(4);
      send_probes(probes);
      wait_jobs_done();
      apply_config(random_config());
      send_probes(probes);
      wait_jobs_done();
    end

    // compute reset at every phase of a commit handshake
    for (int k = 0; k < 16; k++) begin
      previous = commit_count;
      cfg = random_config();
      stage_config(cfg);
      ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
      stream_jobs(4, 16, 30, ROWS);
      while (commit_count <= previous)
        @(posedge clk);
      delay_ns = 1.41 + 5.3 * k - ($realtime - commit_time);
      if (delay_ns > 0.0)
        #(delay_ns);
      hold_ports = 1;
      rst_n = 0;
      job_pending.delete();
      beat_pending.delete();
      wait_cycles(8);
      @(negedge clk);
      rst_n = 1;
      hold_ports = 0;
      reload_one_beat(0);
      send_probes(probes);
      wait_jobs_done();
      wait_config_idle();
      send_probes(probes);
      wait_jobs_done();
    end
  endtask

  // R5: loads against jobs, and a compute reset inside a load
  task automatic test_loads();
    logic [127:0] job;
    int target;

    clear_image();
    add_chain(40, 2, 8);
    void'(add_bubble(3, 1, 1, 4, 0));
    add_chain(20, 2, 8);
    apply_config(make_config(2, 3, 4, 1));
    load_image_and_wait();
    stream_jobs(6, 20, 40, ROWS);
    wait_jobs_done();

    // a job and a first beat in the same cycle, the load going first
    for (int i = 0; i < 4; i++) begin
      wait_cycles(4 + i);
      renew_image_bases();
      job = random_image_job(20, 40, ROWS);
      @(negedge clk);
      send_job(job);
      load_image();
      wait_jobs_done();
    end
    if (same_cycle_starts == 0)
      fail("no job and first beat ever transferred in one cycle");

    // jobs arriving while a load is open
    renew_image_bases();
    beat_gap_percent = 50;
    target = beats_taken + 12;
    load_image();
    while (beats_taken < target)
      @(posedge clk);
    stream_jobs(5, 10, 30, ROWS);
    wait_jobs_done();
    beat_gap_percent = 0;

    // jobs queued ahead of a first beat use the old window
    renew_image_bases();
    stream_jobs(3, 30, 40, ROWS);
    @(negedge clk);
    @(negedge clk);
    load_image();
    stream_jobs(3, 20, 30, ROWS);
    wait_jobs_done();

    // stray beats while no load is open are discarded
    target = beats_discarded + 2;
    beat_pending.push_back(load_beat(64'hffff_ffff_ffff_ffff, 3, 0, 0, 0));
    beat_pending.push_back(load_beat(64'h0123_4567_89ab_cdef, 0, 1, 0, 1));
    stream_jobs(6, 20, 40, ROWS);
    wait_jobs_done();
    if (beats_discarded < target)
      fail("stray beats were not taken and discarded");

    // a first flag inside an open load is an ordinary beat
    renew_image_bases();
    load_image();
    beat_pending[5][73] = 1'b1;
    stream_jobs(4, 20, 40, ROWS);
    wait_jobs_done();

    // compute reset during a load: invalid window, error 6, stray beats dropped
    renew_image_bases();
    beat_gap_percent = 30;
    target = beats_taken + 20;
    load_image();
    while (beats_taken < target)
      @(posedge clk);
    compute_reset(8);
    beat_gap_percent = 0;
    stream_jobs(3, 20, 40, ROWS);
    wait_jobs_done();
    target = beats_discarded + 3;
    beat_pending.push_back(load_beat(64'h0, 1, 0, 0, 0));
    beat_pending.push_back(load_beat(64'hdead_beef_dead_beef, 2, 1, 0, 0));
    beat_pending.push_back(load_beat(mirror.table_word[0], 0, 0, 0, 1));
    while (beat_pending.size() != 0)
      @(posedge clk);
    stream_jobs(3, 20, 40, ROWS);
    wait_jobs_done();
    if (beats_discarded < target)
      fail("stray beats after a compute reset were not taken and discarded");
    if (error_results[ERROR_WINDOW] < 6)
      fail("jobs after a compute reset inside a load did not return error 6");
    load_image();
    stream_jobs(6, 20, 40, ROWS);
    wait_jobs_done();
  endtask

  // R6: every bad input between good jobs
  task automatic test_errors();
    int zero_node;
    int count_node [3];
    int self_node;
    int ahead_node;
    int far_node;
    int edge_node;
    int zero_count_node;
    int count_ahead_node;
    int counted [8];
    logic [127:0] good [$];

    clear_image();
    add_chain(130, 1, 3);
    edge_node = add_node(3, 2, image_nodes - 1, image_nodes - 127);
    void'(add_successor(3));
    far_node = add_node(3, 2, image_nodes - 1, image_nodes - 128);
    void'(add_node(3, 1, far_node - 1));
    add_chain(8, 2, 4);
    zero_node = add_node(0, 1, image_nodes - 1);
    void'(add_node(3, 1, zero_node - 1));
    void'(add_successor(4));
    for (int i = 0; i < 3; i++) begin
      count_node[i] = add_node(4, 5 + i, image_nodes - 1, image_nodes - 1, image_nodes - 1, image_nodes - 1);
      void'(add_node(3, 1, count_node[i] - 1));
    end
    self_node = add_node(3, 1, image_nodes);
    void'(add_node(3, 1, self_node - 1));
    ahead_node = add_node(3, 2, image_nodes - 1, image_nodes + 1);
    void'(add_successor(3));
    add_chain(6, 2, 5);
    zero_count_node = add_node(0, 6, image_nodes - 1, image_nodes);
    void'(add_node(3, 1, zero_count_node - 1));
    count_ahead_node = add_node(3, 5, image_nodes - 1, image_nodes + 1);
    void'(add_successor(3));

    apply_config(make_config(2, 4, 4, 2));
    load_image_and_wait();
    for (int i = 0; i < 8; i++) begin
      int first;
      first = random_range(60, 110);
      good.push_back(image_job(first, range_end(first, 30), ROWS, 2));
    end

    // query length, node range
    send_job(good[0]);
    send_job(job_word(random_query(), 0, 10, 20, 16'h0100));
    send_job(good[1]);
    send_job(job_word(random_query(), ROWS + 1, 10, 20, 16'h0101));
    send_job(good[2]);
    send_job(job_word(random_query(), 63, 10, 20, 16'h0102));
    send_job(job_word(random_query(), 16, 50, 49, 16'h0200));
    send_job(good[3]);
    send_job(job_word(random_query(), 16, 255, 0, 16'h0201));
    send_job(good[4]);

    // zero-length node first, inside and last
    send_job(job_word(random_query(), ROWS, zero_node, zero_node + 2, 16'h0300));
    send_job(good[5]);
    send_job(job_word(random_query(), ROWS, zero_node - 6, zero_node + 1, 16'h0301));
    send_job(job_word(random_query(), ROWS, zero_node - 3, zero_node, 16'h0302));
    send_job(good[6]);

    // five to seven predecessors
    for (int i = 0; i < 3; i++) begin
      send_job(job_word(random_query(), ROWS, count_node[i] - 2, count_node[i] + 1, 16'h0400 + 16'(i)));
      send_job(good[i]);
    end

    // a predecessor on or after its node, and one 128 back
    send_job(job_word(random_query(), ROWS, self_node - 1, self_node + 1, 16'h0500));
    send_job(good[7]);
    send_job(job_word(random_query(), ROWS, ahead_node, ahead_node + 1, 16'h0501));
    send_job(job_word(random_query(), ROWS, far_node - 1, far_node + 1, 16'h0502));
    send_job(good[0]);
    send_job(job_word(random_query(), ROWS, far_node - 128, far_node, 16'h0503));
    send_job(good[1]);

    // a predecessor exactly 127 back is legal, inside and outside the job
    send_job(image_job(edge_node - 127, edge_node + 1, ROWS, 2));
    send_job(image_job(edge_node - 2, edge_node + 1, ROWS, 2));
    wait_jobs_done();
    if (error_results[1] != 3 || error_results[2] != 2 || error_results[3] != 3 || error_results[4] != 3 ||
        error_results[5] != 4)
      fail("the error codes seen differ from the bad jobs sent");

    // two faults in one job
    counted = error_results;
    send_job(job_word(random_query(), 0, 50, 49, 16'h0600));
    send_job(good[2]);
    send_job(job_word(random_query(), ROWS + 1, zero_node, zero_node + 1, 16'h0601));
    send_job(job_word(random_query(), ROWS, zero_node, zero_node - 1, 16'h0602));
    send_job(job_word(random_query(), ROWS, zero_count_node, zero_count_node + 1, 16'h0603));
    send_job(good[3]);
    send_job(job_word(random_query(), ROWS, count_ahead_node - 1, count_ahead_node + 1, 16'h0604));
    send_job(job_word(random_query(), ROWS, ahead_node, zero_count_node, 16'h0605));
    send_job(job_word(random_query(), ROWS, zero_node, self_node + 1, 16'h0606));
    send_job(job_word(random_query(), ROWS, count_node[0], ahead_node, 16'h0607));
    send_job(good[4]);
    wait_jobs_done();
    if (error_results[1] - counted[1] != 2 || error_results[2] - counted[2] != 1 ||
        error_results[3] - counted[3] != 2 || error_results[4] - counted[4] != 2 ||
        error_results[5] - counted[5] != 1)
      fail("jobs with two faults did not return the code of the earlier check");

    // no valid window, alone and with a second fault
    compute_reset(8);
    counted = error_results;
    send_job(good[2]);
    send_job(good[3]);
    send_job(job_word(random_query(), 0, 10, 20, 16'h0610));
    send_job(job_word(random_query(), ROWS, 50, 49, 16'h0611));
    send_job(job_word(random_query(), ROWS, zero_node, zero_node + 1, 16'h0612));
    send_job(job_word(random_query(), ROWS, count_ahead_node, count_ahead_node, 16'h0613));
    send_job(job_word(random_query(), ROWS, self_node, self_node, 16'h0614));
    wait_jobs_done();
    if (error_results[1] - counted[1] != 1 || error_results[2] - counted[2] != 1 ||
        error_results[ERROR_WINDOW] - counted[ERROR_WINDOW] != 5)
      fail("jobs without a valid window did not return error 6, or 1 and 2 ahead of it");
    reload_one_beat(0);
    send_job(good[2]);
    send_job(good[3]);
    wait_jobs_done();
    if (error_results[ERROR_WINDOW] - counted[ERROR_WINDOW] != 5)
      fail("jobs after the window reload returned error 6");
  endtask

  // R12: mixed query lengths over windows of one to seven bases, with backpressure
  task automatic test_mixed();
    logic [127:0] short_jobs [$];
    real rate;
    build_short_image();
    apply_config(make_config(3, 2, 3, 1));
    load_image_and_wait();
    result_stall_percent = 40;
    for (int block = 0; block < 6; block++) begin
      for (int i = 0; i < 30; i++) begin
        int length;
        case (random_range(0, 3))
          0: length = 8;
          1: length = random_range(1, ROWS);
          default: length = ROWS;
        endcase
        send_job(random_image_job(1, 7, length));
      end
      if (block % 2 == 1)
        for (int i = 0; i < 3; i++)
          send_job(random_image_job(30, 40, ROWS));
      wait_cycles(random_range(20, 60));
      result_stall_burst = random_range(30, 80);
      if (block == 3)
        result_stall_percent = 0;
      wait_results(20);
    end
    result_stall_percent = 70;
    wait_jobs_done();

    // sustained short windows, result_ready held high
    result_stall_percent = 0;
    result_stall_burst = 0;
    build_short_stream(short_jobs);
    measure_stream(short_jobs, "short windows", 0, rate);
    $display("FIGURE short_bases_per_cycle %0.4f", rate);
    if (rate < 0.99)
      fail($sformatf("short windows ran at %0.4f bases per cycle, below 0.99", rate));
  endtask

  // Jobs over one to seven bases each. Every node of the short image has no more
  // predecessors than bases, so each job should cost exactly its bases.
  task automatic build_short_stream(output logic [127:0] jobs [$]);
    jobs.delete();
    while (jobs.size() < 160) begin
      int first;
      int last;
      int bases;
      int limit;
      int length;
      first = random_range(0, image_nodes - 1);
      limit = random_range(1, 7);
      bases = node_length(image.table_word[first]);
      if (bases > limit)
        continue;
      last = first;
      while (last + 1 < image_nodes && bases + node_length(image.table_word[last + 1]) <= limit) begin
        last++;
        bases += node_length(image.table_word[last]);
      end
      length = (random_range(0, 1) == 0) ? ROWS : random_range(1, ROWS);
      jobs.push_back(image_job(first, last, length, random_range(0, 2)));
    end
  endtask

  // R13: the first accesses after each reset
  task automatic test_first_access();
    logic [7:0] value;
    logic [127:0] job;

    clear_image();
    add_chain(30, 2, 6);
    apply_config(make_config(3, 3, 3, 2));
    load_image_and_wait();

    // ring flits at the first, second and third edges after ring_rst_n rises
    for (int variant = 0; variant < 4; variant++) begin
      ring_rst_n = 0;
      wait_ring_cycles(4);
      @(negedge ring_clk);
      case (variant)
        0: begin
          ring_send(ring_flit(0, OP_WRITE, REG_SCORES, 8'h77));
          ring_send(ring_flit(0, OP_WRITE, REG_GAPS, 8'h55));
          ring_send(ring_flit(0, OP_READ, REG_SCORES, 8'h00));
        end
        1: begin
          ring_gap(2);
          ring_send(ring_flit(0, OP_WRITE, REG_SCORES, 8'h9a));
          ring_send(ring_flit(0, OP_READ, REG_SCORES, 8'h00));
        end
        2: begin
          ring_send(ring_flit(0, OP_READ, REG_GAPS, 8'h00));
          ring_send(ring_flit(0, OP_READ, REG_SCORES, 8'h00));
          ring_send(ring_flit(0, OP_READ, REG_GAPS, 8'h00));
        end
        default: begin
          ring_send(ring_flit(2, OP_WRITE, REG_SCORES, 8'h11));
          ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
          ring_send(ring_flit(3, OP_READ, REG_GAPS, 8'h22));
          ring_send(ring_flit(0, OP_RESPONSE, REG_STATUS, 8'h33));
        end
      endcase
      @(negedge ring_clk);
      ring_rst_n = 1;
      ring_drain();
      ring_read(REG_SCORES, value);
      ring_read(REG_GAPS, value);
    end

    // job and load beat offered from the first compute cycle after rst_n rises, or
    // throughout the reset (variant 2)
    for (int variant = 0; variant < 4; variant++) begin
      @(negedge clk);
      hold_ports = 1;
      wait_cycles(4);
      @(negedge clk);
      rst_n = 0;
      wait_cycles(6);
      job = random_image_job(10, 30, ROWS);
      @(negedge clk);
      if (variant != 1)
        reload_one_beat(variant);
      if (variant != 3)
        send_job(job);
      if (variant == 2)
        hold_ports = 0;
      wait_cycles(3);
      @(negedge clk);
      hold_ports = 0;
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1;
      wait_jobs_done();
      send_job(job);
      wait_jobs_done();
    end

    // a stray beat in the first cycle is discarded
    @(negedge clk);
    hold_ports = 1;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(6);
    beat_pending.push_back(load_beat(64'h0, 0, 0, 0, 0));
    @(negedge clk);
    hold_ports = 0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    while (beat_pending.size() != 0)
      @(posedge clk);
    reload_one_beat(1);
    stream_jobs(3, 10, 30, ROWS);
    wait_jobs_done();
  endtask

  // configuration ring, limits and the gap state
  task automatic test_config();
    logic [127:0] hand_job;
    logic [7:0] value;
    score_config_t cfg [4];
    int start;

    clear_image();
    void'(add_node(4, 0));
    for (int i = 0; i < 4; i++)
      set_image_base(i, 2'(i));
    void'(add_node(8, 0));
    for (int i = 0; i < 3; i++) begin
      void'(add_bubble(3, 10, 16, 12, 1));
      void'(add_distance(12, 1, 4));
      add_read_burst(6, 1);
    end
    add_chain(10, 3, 12);
    load_image_and_wait();

    // Worked by hand with the reset values: query CG against node ACGT scores 4 at offset 2.
    hand_job = job_word(64'h9, 2, 0, 0, 16'h00c9);
    if (expected_result(image, hand_job, default_config(), ROWS) !== pack_result(4, 0, 2, ERROR_NONE, 16'h00c9))
      fail($sformatf("model gives %s for the hand-worked case", describe(expected_result(image, hand_job,
                                                                                         default_config(), ROWS))));
    send_job(hand_job);
    wait_jobs_done();

    // status, reserved register, forwarding
    ring_read(REG_STATUS, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("status %h after power-up is not idle", value));
    ring_read(REG_RESERVED, value);
    ring_send(ring_flit(0, OP_WRITE, REG_RESERVED, 8'hff));
    ring_send(ring_flit(0, OP_WRITE, REG_STATUS, 8'hff));
    ring_read(REG_RESERVED, value);
    ring_read(REG_STATUS, value);
    for (int hop = 0; hop < 16; hop++)
      for (int op = 0; op < 4; op++)
        if (hop != 0 || op == 3)
          ring_send(ring_flit(hop, 2'(op), 2'(hop % 4), 8'(hop * 16 + op)));
    ring_drain();
    ring_read(REG_SCORES, value);
    ring_read(REG_GAPS, value);

    // busy right after a commit
    start = busy_after_commit;
    stage_config(make_config(5, 4, 3, 2));
    ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    ring_read(REG_STATUS, value);
    if (busy_after_commit == start)
      fail("status read right after a commit does not show busy");
    wait_config_idle();
    stream_jobs(4, 24, 40, ROWS);
    wait_jobs_done();

    // a second commit during the handshake
    cfg[0] = random_config();
    cfg[1] = random_config();
    stage_config(cfg[0]);
    ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    ring_send(ring_flit(0, OP_WRITE, REG_SCORES, {cfg[1].mismatch, cfg[1].match}));
    ring_send(ring_flit(0, OP_WRITE, REG_GAPS, {cfg[1].extend, cfg[1].open}));
    ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    stream_jobs(6, 24, 40, ROWS);
    ring_read(REG_STATUS, value);
    if (value[1] != 1'b1)
      fail($sformatf("status %h after a commit during a handshake does not show it pending", value));
    wait_config_idle();
    stream_jobs(4, 24, 40, ROWS);
    wait_jobs_done();

    // three commits in a row, then a write that is staged only
    for (int i = 0; i < 4; i++)
      cfg[i] = random_config();
    for (int i = 0; i < 3; i++) begin
      stage_config(cfg[i]);
      ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    end
    stage_config(cfg[3]);
    stream_jobs(6, 24, 40, ROWS);
    wait_config_idle();
    ring_read(REG_SCORES, value);
    ring_read(REG_GAPS, value);
    stream_jobs(4, 24, 40, ROWS);
    wait_jobs_done();

    // a refused commit leaves the committed set
    start = refused_seen;
    ring_send(ring_flit(0, OP_WRITE, REG_GAPS, 8'h6a));
    ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    ring_gap(8);
    ring_read(REG_STATUS, value);
    if (refused_seen == start)
      fail("a commit with open + extend = 16 was not refused");
    ring_read(REG_GAPS, value);
    stream_jobs(4, 24, 40, ROWS);
    wait_jobs_done();
    ring_send(ring_flit(0, OP_WRITE, REG_GAPS, 8'h5a));
    ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    wait_config_idle();
    ring_read(REG_STATUS, value);
    stream_jobs(4, 24, 40, ROWS);
    wait_jobs_done();

    // limits of the scoring values, with the gap state compared against exact E
    compare_exact_gap = 1;
    apply_config(make_config(15, 15, 0, 15));
    stream_jobs(8, 30, 60, ROWS);
    send_job(job_word(path_query(0, range_end(0, 40), 0), ROWS, 0, range_end(0, 40), 16'h0f0f));
    wait_jobs_done();
    apply_config(make_config(15, 15, 15, 0));
    stream_jobs(8, 30, 60, ROWS);
    wait_jobs_done();
    apply_config(make_config(0, 0, 0, 0));
    stream_jobs(4, 30, 60, ROWS);
    wait_jobs_done();
    apply_config(make_config(1, 15, 14, 1));
    stream_jobs(8, 30, 60, ROWS);
    wait_jobs_done();
    apply_config(make_config(6, 2, 13, 2));
    stream_jobs(8, 30, 60, ROWS);
    wait_jobs_done();
    compare_exact_gap = 0;
    $display("gap state: widest H - E read across a node boundary %0d, %0d results that a limit of 3 would change, all exact at 15",
             widest_gap_seen, gap_sensitive_cases);
    if (widest_gap_seen <= GAP_LIMIT || gap_sensitive_cases == 0)
      fail("the gap-state cases do not reach the saturation");
  endtask

  // random traffic with commits, reloads and resets
  task automatic test_random();
    int event_kind;
    build_workload_image(150);
    for (int i = 0; i < 4; i++)
      add_read_burst(4, 1);
    load_image_and_wait();
    apply_config(random_config());
    for (int phase = 0; phase < 8; phase++) begin
      job_gap_percent = random_range(0, 30);
      result_stall_percent = random_range(0, 50);
      for (int i = 0; i < 20; i++) begin
        case (random_range(0, 19))
          0: send_job(job_word(random_query(), random_range(0, 1) ? 0 : random_range(ROWS + 1, 63), 5, 9,
                               16'(random_word())));
          1: send_job(job_word(random_query(), ROWS, 9, 5, 16'(random_word())));
          default: send_job(random_image_job(1, 50, random_range(1, ROWS)));
        endcase
      end
      wait_results(random_range(2, 12));
      event_kind = random_range(0, 4);
      if (trace)
        $display("%0.3f ns: phase %0d, event %0d", $realtime, phase, event_kind);
      case (event_kind)
        0: begin
          stage_config(random_config());
          ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
        end
        1: begin
          renew_image_bases();
          load_image();
        end
        2: begin
          #(random_range(0, 9999) / 1000.0);
          ring_reset(random_range(4, 6));
          apply_config(random_config());
        end
        3: begin
          compute_reset(random_range(6, 12));
          reload_one_beat(random_range(0, 10));
        end
        default: stream_jobs(6, 20, 40, ROWS);
      endcase
    end
    wait_jobs_done();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_load(ROWS, "workload");
      "quarter": test_load(8, "quarter");
      "idle": test_idle();
      "predecessors": test_predecessors();
      "resets": test_resets();
      "loads": test_loads();
      "errors": test_errors();
      "mixed": test_mixed();
      "first_access": test_first_access();
      "config": test_config();
      "random": test_random();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
