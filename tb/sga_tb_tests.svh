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
    test_far_predecessors();
    test_boundaries();
  endtask

  // Column slots over long distances, one window each: branches of 200, 127, 128, 129
  // and 254 nodes beside a reference node, so that joins reach back 128 to 255 nodes,
  // with the short structures of the slot review beside them, and 128 live nodes with
  // an unlisted node among them.
  task automatic test_far_predecessors();
    int branches [5] = '{200, 127, 128, 129, 254};
    foreach (branches[b]) begin
      int first_join;
      int a2;
      int b1;
      clear_image();
      if (branches[b] < 254) begin
        void'(add_node(6, 0));
        add_chain(2, 4, 8);
      end
      first_join = add_long_branch(branches[b]);
      if (branches[b] < 254)
        add_chain(2, 3, 6);
      case (b)
        0: begin
          slot_review_structures(a2, b1);
          add_chain(3, 4, 8);
        end
        1: begin
          for (int distance = 13; distance <= 17; distance++)
            void'(add_distance(distance, 1, 2));
          duplicate_structures();
          add_chain(3, 4, 8);
        end
        2: begin
          foreach (past_long_distances[i])
            void'(add_distance_past_long(past_long_distances[i], random_range(2, 4)));
          add_chain(3, 4, 8);
        end
        3: begin
          add_read_burst(6, 1);
          add_chain(3, 4, 8);
        end
        default: ;
      endcase
      load_image_and_wait();
      $display("far predecessors: branch of %0d nodes, join %0d reaches back %0d nodes, %0d nodes, %0d bases, %0d live at most",
               branches[b], first_join, branches[b] + 1, image_nodes, image_bases, peak_live(0, image_nodes - 1));
      far_jobs(first_join, branches[b]);
      structure_jobs(first_join + 1);
      if (b == 0) begin
        send_job(image_job(a2, b1 + 3, ROWS, 1));
        send_job(image_job(b1, b1 + 3, ROWS, 1));
        send_job(image_job(a2 - 2, b1 + 3, ROWS, 1));
        wait_jobs_done();
      end
    end

    // 127 listed nodes, an unlisted one and one more listed node: 128 live at most
    build_wide_image(127, 1, 1);
    load_image_and_wait();
    $display("far predecessors: wide window of %0d nodes, %0d live at most", image_nodes,
             peak_live(0, image_nodes - 1));
    wide_jobs(3);
  endtask

  int past_long_distances [4] = '{2, 3, 7, 16};

  // Jobs across a long branch: crossing from the reference node at given rows, along
  // random paths, from inside the branch and from its first node, so that the reference
  // node lies before the job, and one-base and full-length jobs back to back over
  // different ranges of the branch.
  task automatic far_jobs(int join_node, int branch);
    int reference;
    int lead;
    int tail;
    reference = join_node - branch - 1;
    lead = (reference > 0) ? reference - 1 : 0;
    tail = (join_node + 2 < image_nodes) ? join_node + 2 : image_nodes - 1;
    for (int i = 0; i < 4; i++)
      send_job(boundary_job(join_node, ROWS, random_range(ROWS / 2, ROWS - 2), 0, i % 2, 255));
    send_job(image_job(lead, tail, ROWS, 1));
    send_job(image_job(reference, join_node, ROWS, 0));
    send_job(image_job(reference + branch / 2, tail, ROWS, 1));
    send_job(image_job(reference + 1, tail, ROWS, 1));
    for (int i = 0; i < 3; i++) begin
      send_job(image_job(reference + random_range(1, branch / 2), reference + random_range(branch / 2 + 1, branch),
                         1, 0));
      send_job(image_job(lead + random_range(0, reference - lead), tail, ROWS, 1));
      send_job(image_job(join_node, join_node, 1, 0));
      send_job(image_job(join_node - random_range(1, 20), tail, ROWS, 1));
    end
    wait_jobs_done();
  endtask

  // Jobs over each structure after the given node, from its start and from one node in.
  task automatic structure_jobs(int start);
    int first;
    first = start;
    while (first + 4 < image_nodes) begin
      int last;
      last = range_end(first, random_range(16, 40));
      send_job(image_job(first, last, ROWS, random_range(0, 2)));
      send_job(image_job(first + 1, last, ROWS, 1));
      first = last + 1;
    end
    wait_jobs_done();
  endtask

  // The short cases of the slot review: S (slot 0), A1 on S, A2 on A1 taking its slot,
  // B1 on S taking its slot and J on A2 and B1, crossed from A2 and from B1; one-base
  // and eight-base alleles whose join frees four slots at once; and a join that frees
  // two slots, which the next two nodes take.
  task automatic slot_review_structures(output int a2, output int b1);
    int source;
    int a1;
    source = add_successor(4);
    a1 = add_node(3, 1, source);
    a2 = add_node(3, 1, a1);
    b1 = add_node(3, 1, source);
    void'(add_node(4, 2, a2, b1));
    add_chain(2, 3, 5);
    void'(add_bubble(4, 1, 1, 1, 0));
    add_chain(2, 3, 5);
    void'(add_bubble(4, 8, 8, 4, 0));
    add_chain(1, 3, 5);
    void'(add_bubble(2, 8, 10, 2, 0));
    add_chain(3, 1, 2);
  endtask

  // Predecessors listed twice and four times, and twice each.
  task automatic duplicate_structures();
    int source;
    source = add_successor(5);
    void'(add_node(3, 2, source, source));
    source = add_successor(6);
    void'(add_node(4, 4, source, source, source, source));
    source = add_successor(4);
    void'(add_node(5, 1, source));
    void'(add_node(4, 4, source, source + 1, source, source + 1));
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
    int picks [$];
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

    // Rows 14 down to the second last row by row, where the last row groups merge, first
    // over joins whose three alleles come from the end registers and differ by about the
    // match and mismatch scores, crossed from the allele that matches the query. The
    // last set's larger scores carry H past 64 in the lowest rows, so that a wrong
    // order of the end registers shows in the upper bits as well.
    build_lower_image(joins, picks, 1);
    load_image_and_wait();
    sets[2] = make_config(1, 1, 1, 1);
    sets[3] = make_config(3, 2, 2, 1);
    lower_boundaries(joins, picks, sets, 4, 0);
    $display("boundaries: %0d joins on end registers, %0d nodes, %0d bases", joins.size(), image_nodes,
             image_bases);

    // Then bubbles of unlike alleles, crossed from the oldest allele, which comes from
    // the column store, with a one-base graph gap at the boundary. A large match score
    // against cheap gaps makes that gap the best path.
    build_lower_image(joins, picks, 0);
    load_image_and_wait();
    sets[0] = make_config(4, 4, 1, 1);
    sets[1] = make_config(3, 2, 1, 1);
    sets[2] = make_config(5, 5, 2, 1);
    lower_boundaries(joins, picks, sets, 3, 1);
    $display("boundaries: %0d joins of unlike alleles, %0d nodes, %0d bases", joins.size(), image_nodes,
             image_bases);
  endtask

  task automatic lower_boundaries(int joins [$], int picks [$], score_config_t sets [4], int count, int gap);
    for (int s = 0; s < count; s++) begin
      apply_config(sets[s]);
      for (int row = 14; row <= ROWS - 2; row++)
        for (int i = 0; i < 8; i++) begin
          int pick;
          pick = random_range(0, joins.size() - 1);
          send_job(boundary_job(joins[pick], ROWS, row, picks[pick], gap));
        end
      wait_jobs_done();
    end
  endtask

  task automatic build_lower_image(output int joins [$], output int picks [$], input bit end_registers);
    clear_image();
    void'(add_node(6, 0));
    joins.delete();
    picks.delete();
    while (image_nodes < 200 && image_bases < 1800) begin
      if (end_registers) begin
        picks.push_back(joins.size() % 3);
        joins.push_back(add_end_register_join(picks[picks.size() - 1]));
      end else begin
        picks.push_back(0);
        joins.push_back(add_bubble(random_range(3, 4), 6, 12, random_range(4, 8), 0));
      end
    end
    add_chain(4, 4, 10);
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
    int short_nodes [$];
    graph_t workload;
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

    // Compute reset while the results of one-base to three-base jobs fill the result
    // chain, held long enough for the chain to shift by more than a row group.
    for (int node = 0; node < image_nodes; node++)
      if (node_length(image.table_word[node]) <= 3)
        short_nodes.push_back(node);
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < 40; i++) begin
        int node;
        node = short_nodes[random_range(0, short_nodes.size() - 1)];
        send_job(image_job(node, node, ROWS, 1));
      end
      wait_results(2 + 5 * k);
      compute_reset(13 + 5 * k);
      reload_one_beat(0);
      send_probes(probes);
      wait_jobs_done();
    end

    // Compute reset in the middle of a job over 128 live nodes, with about 80 slots
    // held, then that job and others again.
    workload = save_image();
    build_wide_image(128, 0);
    load_image_and_wait();
    send_job(image_job(0, image_nodes - 1, ROWS, 1));
    while (job_pending.size() != 0 || job_valid)
      @(posedge clk);
    wait_cycles(90);
    compute_reset(8);
    reload_one_beat(0);
    wide_jobs(2);
    restore_image(workload);
    load_image_and_wait();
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
    test_partial_loads();
  endtask

  // Node 90 is last listed by node 120, and a later node takes its slot. A partial load
  // then makes node 150 list node 90 too: first as one word that names node 90 by its
  // old slot, which breaks the slot rules and is aligned by the block's resolution, and
  // then done right, with every node that took the slot meanwhile moved.
  task automatic test_partial_loads();
    int changed;
    clear_image();
    add_chain(170, 1, 2);
    set_preds(120, 2, 119, 90);
    load_image_and_wait();
    for (int i = 0; i < 3; i++)
      send_job(image_job(random_range(80, 90), random_range(150, 160), ROWS, 1));
    wait_jobs_done();

    image.table_word[150][27:25] = 3'd2;
    image.table_word[150][35 +: 7] = 7'(image_slot[90]);
    load_changed_words();
    for (int i = 0; i < 3; i++)
      send_job(image_job(random_range(80, 90), random_range(150, 160), ROWS, 1));
    wait_jobs_done();

    set_preds(150, 2, 149, 90);
    void'(assign_slots());
    changed = 0;
    for (int node = 0; node < image_nodes; node++)
      if (image.table_word[node] !== mirror.table_word[node])
        changed++;
    $display("partial load: node 150 lists node 90, %0d table words rewritten", changed);
    load_changed_words();
    for (int i = 0; i < 3; i++)
      send_job(image_job(random_range(80, 90), random_range(150, 160), ROWS, 1));
    send_job(image_job(91, 160, ROWS, 1));
    wait_jobs_done();
  endtask

  // R6: every bad input between good jobs, and windows that break the slot rules
  task automatic test_errors();
    int zero_node;
    int count_node [3];
    int far_node;
    int zero_count_node;
    int count_zero_node;
    int lone;
    int stuck;
    int counted [8];
    logic [127:0] good [$];
    graph_t refused;

    clear_image();
    add_chain(130, 1, 3);
    far_node = add_node(3, 3, image_nodes - 1, image_nodes - 127, image_nodes - 128);
    void'(add_node(3, 2, far_node - 1, far_node - 129));
    add_chain(8, 2, 4);
    zero_node = add_node(0, 1, image_nodes - 1);
    void'(add_node(3, 1, zero_node - 1));
    void'(add_successor(4));
    for (int i = 0; i < 3; i++) begin
      count_node[i] = add_node(4, 5 + i, image_nodes - 1, image_nodes - 1, image_nodes - 1, image_nodes - 1);
      void'(add_node(3, 1, count_node[i] - 1));
    end
    add_chain(6, 2, 5);
    zero_count_node = add_node(0, 6, image_nodes - 1, image_nodes - 2);
    void'(add_node(3, 1, zero_count_node - 1));
    count_zero_node = add_node(3, 5, image_nodes - 1, image_nodes - 2);
    void'(add_node(0, 1, count_zero_node));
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

    // Predecessors 127, 128 and 129 back are legal, inside and outside the job, and so
    // is a job that reaches back over all of them.
    send_job(image_job(far_node - 128, far_node + 1, ROWS, 2));
    send_job(image_job(far_node - 127, far_node + 1, ROWS, 2));
    send_job(good[7]);
    send_job(image_job(far_node - 129, far_node + 1, ROWS, 2));
    send_job(image_job(far_node - 2, far_node + 1, ROWS, 2));
    send_job(image_job(0, far_node + 1, ROWS, 1));
    wait_jobs_done();
    if (error_results[1] != 3 || error_results[2] != 2 || error_results[3] != 3 || error_results[4] != 3)
      fail("the error codes seen differ from the bad jobs sent");

    // two faults in one job
    counted = error_results;
    send_job(job_word(random_query(), 0, 50, 49, 16'h0600));
    send_job(good[2]);
    send_job(job_word(random_query(), ROWS + 1, zero_node, zero_node + 1, 16'h0601));
    send_job(job_word(random_query(), ROWS, zero_node, zero_node - 1, 16'h0602));
    send_job(job_word(random_query(), ROWS, zero_count_node, zero_count_node + 1, 16'h0603));
    send_job(good[3]);
    send_job(job_word(random_query(), ROWS, count_zero_node - 1, count_zero_node + 1, 16'h0604));
    send_job(job_word(random_query(), ROWS, zero_node, count_node[0], 16'h0605));
    send_job(job_word(random_query(), ROWS, count_node[2], zero_count_node, 16'h0606));
    send_job(good[4]);
    wait_jobs_done();
    if (error_results[1] - counted[1] != 2 || error_results[2] - counted[2] != 1 ||
        error_results[3] - counted[3] != 2 || error_results[4] - counted[4] != 2)
      fail("jobs with two faults did not return the code of the earlier check");

    // Slots that break the window rules are aligned by the block's resolution: a slot
    // that no node of the job holds, the node's own slot, and a predecessor slot that
    // names a node after the listed one. Only the score and place may change.
    counted = error_results;
    bad_slot_words(far_node);
    load_changed_words();
    wait_jobs_done();
    send_job(image_job(far_node - 20, far_node + 9, ROWS, 1));
    send_job(image_job(far_node - 4, far_node + 9, ROWS, 1));
    send_job(good[5]);
    send_job(image_job(far_node - 129, far_node + 9, ROWS, 1));
    wait_jobs_done();
    if (error_results[0] - counted[0] != 4)
      fail("a window that breaks the slot rules changed an error code");

    // no valid window, alone and with a second fault
    compute_reset(8);
    counted = error_results;
    send_job(good[2]);
    send_job(good[3]);
    send_job(job_word(random_query(), 0, 10, 20, 16'h0610));
    send_job(job_word(random_query(), ROWS, 50, 49, 16'h0611));
    send_job(job_word(random_query(), ROWS, zero_node, zero_node + 1, 16'h0612));
    send_job(job_word(random_query(), ROWS, count_node[1], count_node[1], 16'h0613));
    wait_jobs_done();
    if (error_results[1] - counted[1] != 1 || error_results[2] - counted[2] != 1 ||
        error_results[ERROR_WINDOW] - counted[ERROR_WINDOW] != 4)
      fail("jobs without a valid window did not return error 6, or 1 and 2 ahead of it");
    reload_one_beat(0);
    send_job(good[2]);
    send_job(good[3]);
    wait_jobs_done();
    if (error_results[ERROR_WINDOW] - counted[ERROR_WINDOW] != 4)
      fail("jobs after the window reload returned error 6");

    // One-base nodes 0 to 127, each listed once by the joins after node 128, which no
    // node lists. Node 128 would be the 129th live node, so the builder refuses the
    // window and splits it in two.
    build_wide_image(128, 1);
    lone = 128;
    stuck = assign_slots();
    $display("graph builder: %0d live at node %0d, window refused", peak_live(0, image_nodes - 1), stuck);
    if (stuck != lone)
      fail($sformatf("graph builder refused the wide window at node %0d, not %0d", stuck, lone));
    refused = save_image();

    // the split: nodes 0 to 128 alone, where no node is listed, and the rest without node 128
    image_nodes = lone + 1;
    load_image_and_wait();
    send_job(image_job(0, lone, ROWS, 1));
    send_job(image_job(lone, lone, ROWS, 0));
    wait_jobs_done();
    restore_image(refused);
    remove_node(lone);
    $display("graph builder: split off node %0d, %0d live at most", lone, peak_live(0, image_nodes - 1));
    load_image_and_wait();
    wide_jobs(4);

    // The refused window written anyway, with node 128 given slot 0 while node 0 holds
    // it. The joins that list slot 0 then take node 128, which the model resolves alike.
    restore_image(refused);
    counted = error_results;
    stuck = assign_slots(1);
    $display("graph builder: wide window forced, node %0d shares slot %0d with node 0", lone, image_slot[lone]);
    load_words();
    wait_jobs_done();
    wide_jobs(4);
    if (error_results[0] - counted[0] != 4)
      fail("the forced wide window changed an error code");
  endtask

  // Predecessor slots that break the rules, written into a few nodes after the node
  // given. The words are rewritten by hand after the builder has given its slots.
  function automatic void bad_slot_words(int node);
    int unused;
    bit used [SLOTS];
    foreach (used[s])
      used[s] = 0;
    for (int n = 0; n < image_nodes; n++)
      used[image_slot[n]] = 1;
    unused = -1;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (!used[s])
        unused = s;
    if (unused < 0)
      unused = 127;
    image.table_word[node + 2][28 +: 7] = 7'(unused);
    image.table_word[node + 4][27:25] = 3'd2;
    image.table_word[node + 4][35 +: 7] = 7'(image_slot[node + 4]);
    image.table_word[node + 6][27:25] = 3'd2;
    image.table_word[node + 6][35 +: 7] = 7'(image_slot[node + 9]);
  endfunction

  // Wide window: source-free one-base nodes 0 to width - 1, then the given number of
  // unlisted nodes and of further wide nodes, then joins of four over the wide nodes
  // until one is left, and a tail.
  task automatic build_wide_image(int width, int unlisted, int after = 0);
    int ends [$];
    clear_image();
    for (int i = 0; i < width; i++)
      ends.push_back(add_node(1, 0));
    for (int i = 0; i < unlisted; i++)
      void'(add_node(2, 0));
    for (int i = 0; i < after; i++)
      ends.push_back(add_node(1, 0));
    while (ends.size() > 1) begin
      int pick [4];
      int count;
      count = (ends.size() >= 4) ? 4 : ends.size();
      for (int p = 0; p < 4; p++)
        pick[p] = (p < count) ? ends[p] : ends[0];
      for (int p = 0; p < count; p++)
        void'(ends.pop_front());
      ends.push_back(add_node(random_range(1, 3), count, pick[0], pick[1], pick[2], pick[3]));
    end
    add_chain(3, 2, 4);
  endtask

  task automatic wide_jobs(int count);
    for (int i = 0; i < count; i++)
      send_job(image_job(0, image_nodes - 1 - random_range(0, 2), ROWS, random_range(0, 2)));
    wait_jobs_done();
  endtask

  // Removes a node from the image, shifting the later ones down by one.
  function automatic void remove_node(int node);
    for (int n = node; n < image_nodes - 1; n++) begin
      image.table_word[n] = image.table_word[n + 1];
      for (int i = 0; i < 4; i++)
        image_pred[n][i] = (image_pred[n + 1][i] > node) ? image_pred[n + 1][i] - 1 : image_pred[n + 1][i];
    end
    image_nodes--;
  endfunction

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

    // Every node lists the two before it, so a job that starts at node k has node k + 1
    // list node k - 1, which lies before the job while its slot is held by nodes of
    // the job before. One-base and full-length jobs over overlapping ranges follow each
    // other back to back, in both orders.
    clear_image();
    void'(add_node(3, 0));
    void'(add_successor(2));
    while (image_nodes < 120)
      void'(add_node(random_range(2, 3), 2, image_nodes - 1, image_nodes - 2));
    load_image_and_wait();
    send_job(image_job(10, 60, 1, 0));
    send_job(image_job(40, 60, ROWS, 1));
    send_job(image_job(40, 60, ROWS, 1));
    send_job(image_job(10, 60, 1, 0));
    send_job(image_job(40, 60, 1, 0));
    send_job(image_job(10, 60, ROWS, 1));
    for (int i = 0; i < 24; i++) begin
      int first;
      first = random_range(2, 100);
      send_job(image_job(first, first + random_range(0, 15), (i % 2 == 0) ? 1 : ROWS, random_range(0, 2)));
    end
    wait_jobs_done();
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

    // a commit while long jobs are in the array, each job scored with one set
    stream_jobs(8, 50, 70, ROWS);
    wait_results(1);
    stage_config(random_config());
    ring_send(ring_flit(0, OP_COMMIT, 2'd0, 8'h00));
    stream_jobs(4, 24, 40, ROWS);
    wait_config_idle();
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
    int far_join;
    int branch;
    build_workload_image(60);
    branch = random_range(120, 135);
    far_join = add_long_branch(branch);
    add_chain(2, 3, 8);
    for (int i = 0; i < 2; i++)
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
          2: send_job(image_job(far_join - branch - random_range(1, 3), far_join + random_range(0, 2),
                                random_range(1, ROWS), random_range(0, 3)));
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
