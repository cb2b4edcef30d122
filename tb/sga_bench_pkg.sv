// Graph windows, jobs and ring flits for the testbench
`timescale 1ns/1ps
package sga_bench_pkg;

  import sga_model_pkg::*;

  // ring operations and registers
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [1:0] REG_SCORES = 2'd0;
  localparam logic [1:0] REG_GAPS = 2'd1;
  localparam logic [1:0] REG_STATUS = 2'd2;
  localparam logic [1:0] REG_RESERVED = 2'd3;

  // Own generator, so that a seed repeats a run whatever the simulator does to $urandom.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [1:0] random_base();
    return 2'(random_word() >> 7);
  endfunction

  // word packing
  function automatic logic [127:0] job_word(logic [63:0] query, int length, int first, int last,
                                            logic [15:0] tag);
    logic [127:0] word;
    word = '0;
    word[63:0] = query;
    word[69:64] = 6'(length);
    word[77:70] = 8'(first);
    word[85:78] = 8'(last);
    word[101:86] = tag;
    return word;
  endfunction

  function automatic logic [127:0] load_beat(logic [63:0] data, int address, bit to_bases,
                                             bit first_beat, bit last_beat);
    logic [127:0] beat;
    beat = '0;
    beat[63:0] = data;
    beat[71:64] = 8'(address);
    beat[72] = to_bases;
    beat[73] = first_beat;
    beat[74] = last_beat;
    return beat;
  endfunction

  function automatic logic [15:0] ring_flit(int hop, logic [1:0] op, logic [1:0] register,
                                            logic [7:0] data);
    return {4'(hop), op, register, data};
  endfunction

  function automatic logic [63:0] node_word(int address, int length, int count);
    logic [63:0] word;
    word = '0;
    word[12:0] = 13'(address);
    word[24:13] = 12'(length);
    word[27:25] = 3'(count);
    return word;
  endfunction

  // Window under construction. Nodes list their predecessors by index here, and
  // assign_slots turns the indices into slots when the table words are written.
  window_t image;
  int image_nodes;
  int image_bases;
  int image_pred [256][4];
  int image_slot [256];

  function automatic void clear_image();
    for (int i = 0; i < 256; i++) begin
      image.table_word[i] = '0;
      image.base_word[i] = '0;
      image_slot[i] = 0;
      for (int p = 0; p < 4; p++)
        image_pred[i][p] = 0;
    end
    image.valid = 1;
    image_nodes = 0;
    image_bases = 0;
  endfunction

  function automatic int pred_node(int node, int index);
    return image_pred[node][index];
  endfunction

  function automatic int listed_count(int node);
    int count;
    count = node_pred_count(image.table_word[node]);
    return (count > 4) ? 4 : count;
  endfunction

  // last node of the image that lists each node, or -1
  function automatic void find_last_listers(output int last_lister [256]);
    for (int node = 0; node < 256; node++)
      last_lister[node] = -1;
    for (int node = 0; node < image_nodes; node++)
      for (int i = 0; i < listed_count(node); i++)
        if (image_pred[node][i] >= 0 && image_pred[node][i] < node)
          last_lister[image_pred[node][i]] = node;
  endfunction

  // Slots over the whole image, in index order: a node takes the lowest slot that no
  // live node holds at its end. A node is live from its end until its last lister has
  // ended, and one that no node lists is live at its own end alone, so the next node
  // may take its slot. Returns the first node that finds every slot held, or -1 once
  // every table word carries its slots. With force_full set, such a node takes slot 0
  // all the same, to build a window that breaks the rules.
  function automatic int assign_slots(bit force_full = 0);
    int last_lister [256];
    int owner [SLOTS];
    int stuck;
    find_last_listers(last_lister);
    foreach (owner[s])
      owner[s] = -1;
    stuck = -1;

    for (int node = 0; node < image_nodes; node++) begin
      int slot;

      // predecessors whose last lister this is, and an unlisted node just before it
      for (int i = 0; i < listed_count(node); i++) begin
        int pred;
        pred = image_pred[node][i];
        if (pred >= 0 && pred < node && last_lister[pred] == node && owner[image_slot[pred]] == pred)
          owner[image_slot[pred]] = -1;
      end
      if (node > 0 && last_lister[node - 1] < 0 && owner[image_slot[node - 1]] == node - 1)
        owner[image_slot[node - 1]] = -1;

      slot = -1;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (owner[s] < 0)
          slot = s;
      if (slot < 0 && stuck < 0)
        stuck = node;
      if (slot < 0 && !force_full)
        return node;
      if (slot < 0)
        slot = 0;
      owner[slot] = node;
      image_slot[node] = slot;
    end

    for (int node = 0; node < image_nodes; node++)
      write_slots(node);
    return stuck;
  endfunction

  // whole image, to try a variant and return to it
  typedef struct {
    window_t win;
    int nodes;
    int bases;
    int pred [256][4];
    int slot [256];
  } graph_t;

  function automatic graph_t save_image();
    graph_t graph;
    graph.win = image;
    graph.nodes = image_nodes;
    graph.bases = image_bases;
    graph.pred = image_pred;
    graph.slot = image_slot;
    return graph;
  endfunction

  function automatic void restore_image(graph_t graph);
    image = graph.win;
    image_nodes = graph.nodes;
    image_bases = graph.bases;
    image_pred = graph.pred;
    image_slot = graph.slot;
  endfunction

  function automatic void write_slots(int node);
    image.table_word[node][62:56] = 7'(image_slot[node]);
    for (int i = 0; i < 4; i++)
      if (i < listed_count(node) && image_pred[node][i] >= 0 && image_pred[node][i] < node)
        image.table_word[node][28 + 7 * i +: 7] = 7'(image_slot[image_pred[node][i]]);
      else
        image.table_word[node][28 + 7 * i +: 7] = 7'd0;
  endfunction

  // Most live nodes at one node end of a range, by the same count.
  function automatic int peak_live(int first, int last);
    int last_lister [256];
    int live;
    int peak;
    find_last_listers(last_lister);
    live = 0;
    peak = 0;
    for (int node = first; node <= last; node++) begin
      for (int pred = first; pred < node; pred++)
        if (last_lister[pred] == node)
          live--;
      if (node > first && last_lister[node - 1] < 0)
        live--;
      live++;
      if (live > peak)
        peak = live;
    end
    return peak;
  endfunction

  function automatic logic [1:0] image_base(int address);
    return image.base_word[(address % 8192) / 32][2 * (address % 32) +: 2];
  endfunction

  function automatic void set_image_base(int address, logic [1:0] base);
    image.base_word[(address % 8192) / 32][2 * (address % 32) +: 2] = base;
  endfunction

  // Appends a node with random bases; count may exceed the four listed predecessors.
  function automatic int add_node(int length, int count, int pred0 = 0, int pred1 = 0, int pred2 = 0,
                                  int pred3 = 0);
    int node;
    node = image_nodes;
    if (node > 255 || image_bases + length > 8192)
      $error("graph window full at node %0d", node);
    image.table_word[node] = node_word(image_bases, length, count);
    image_pred[node][0] = pred0;
    image_pred[node][1] = pred1;
    image_pred[node][2] = pred2;
    image_pred[node][3] = pred3;
    for (int i = 0; i < length; i++)
      set_image_base(image_bases + i, random_base());
    image_bases += length;
    image_nodes++;
    return node;
  endfunction

  function automatic int add_successor(int length);
    if (image_nodes == 0)
      return add_node(length, 0);
    return add_node(length, 1, image_nodes - 1);
  endfunction

  function automatic void add_chain(int count, int shortest, int longest);
    for (int i = 0; i < count; i++)
      void'(add_successor(random_range(shortest, longest)));
  endfunction

  // Source, then alleles of the given lengths, then a join on every allele end. With
  // skip set the join also takes the source (a deletion), which needs at most three alleles.
  function automatic int add_bubble(int alleles, int shortest, int longest, int join_length,
                                    bit skip);
    int source;
    int ends [4];
    int count;
    source = add_successor(random_range(4, 10));
    for (int a = 0; a < alleles; a++) begin
      int length;
      length = random_range(shortest, longest);
      ends[a] = add_node(length, 1, source);
    end
    count = alleles;
    if (skip && alleles < 4) begin
      ends[alleles] = source;
      count++;
    end
    return add_node(join_length, count, ends[0], ends[(count > 1) ? 1 : 0], ends[(count > 2) ? 2 : 0],
                    ends[(count > 3) ? 3 : 0]);
  endfunction

  // Long alleles where the last one is a single base, so the join follows a one-base
  // node and takes its other predecessors from older node ends.
  function automatic int add_join_after_short(int alleles, int join_length);
    int source;
    int ends [4];
    source = add_successor(10);
    for (int a = 0; a < alleles - 1; a++)
      ends[a] = add_node(random_range(10, 14), 1, source);
    ends[alleles - 1] = add_node(1, 1, source);
    if (alleles == 3)
      return add_node(join_length, 4, source, ends[0], ends[1], ends[2]);
    return add_node(join_length, 4, ends[0], ends[1], ends[2], ends[3]);
  endfunction

  // A node whose second predecessor ended the given number of node ends earlier, with
  // fillers of the given length in between.
  function automatic int add_distance(int distance, int filler_length, int join_length);
    int early;
    early = add_successor(random_range(2, 6));
    for (int i = 1; i < distance; i++)
      void'(add_successor(filler_length));
    if (distance == 1)
      return add_node(join_length, 1, early);
    return add_node(join_length, 2, image_nodes - 1, early);
  endfunction

  // Reference node R, then a branch of one-base nodes off it, each listing the one before,
  // and a join on R and the branch's last node, so the join reaches back branch + 1 nodes.
  function automatic int add_long_branch(int branch);
    int reference;
    reference = add_successor(random_range(6, 10));
    void'(add_node(1, 1, reference));
    for (int i = 1; i < branch; i++)
      void'(add_successor(1));
    return add_node(random_range(6, 10), 2, reference, image_nodes - 1);
  endfunction

  // As add_distance, with a 100-base node as the first filler.
  function automatic int add_distance_past_long(int distance, int join_length);
    int early;
    early = add_successor(random_range(2, 6));
    for (int i = 1; i < distance; i++)
      void'(add_successor((i == 1) ? 100 : 1));
    return add_node(join_length, 2, image_nodes - 1, early);
  endfunction

  function automatic void set_preds(int node, int count, int pred0 = 0, int pred1 = 0, int pred2 = 0,
                                    int pred3 = 0);
    image.table_word[node][27:25] = 3'(count);
    image_pred[node][0] = pred0;
    image_pred[node][1] = pred1;
    image_pred[node][2] = pred2;
    image_pred[node][3] = pred3;
  endfunction

  // Nodes with three or four predecessors each, all old, packed as tightly as the
  // one-base-per-cycle rule allows (length equal to the predecessor count).
  function automatic void add_read_burst(int count, int slack);
    void'(add_successor(random_range(3, 8)));
    for (int i = 0; i < 12; i++)
      void'(add_successor(random_range(1, 3)));
    for (int i = 0; i < count; i++) begin
      int preds;
      int pick [4];
      int node;
      preds = random_range(3, 4);
      node = image_nodes;
      pick[0] = node - 1;
      for (int p = 1; p < preds; p++)
        pick[p] = node - random_range(2, 12);
      void'(add_node(preds + random_range(0, slack), preds, pick[0], pick[1], pick[2],
                     (preds > 3) ? pick[3] : 0));
    end
  endfunction

  // A join whose alleles copy one template, some with one substitution, so that their
  // scores at the join tie or nearly tie. Fillers off the source between and after the
  // alleles move the allele ends over every predecessor source. A packed join has three
  // or four one-base alleles that end two to six cycles before it, in the own and end
  // registers, and is short, so that one query crosses several of them.
  function automatic int add_tie_join(bit packed_ends);
    int source;
    int length;
    int alleles;
    int ends [4];
    int trailing;
    logic [1:0] template [3];
    source = add_successor(packed_ends ? random_range(1, 2) : random_range(2, 6));
    length = packed_ends ? 1 : random_range(1, 3);
    alleles = packed_ends ? random_range(3, 4) : random_range(2, 4);
    for (int i = 0; i < 3; i++)
      template[i] = random_base();
    for (int a = 0; a < alleles; a++) begin
      int fillers;
      int address;
      fillers = packed_ends ? int'(random_range(0, 7) == 0) : random_range(0, 2);
      for (int f = 0; f < fillers; f++)
        void'(add_node(packed_ends ? 1 : random_range(1, 6), 1, source));
      ends[a] = add_node(length, 1, source);
      address = node_address(image.table_word[ends[a]]);
      for (int i = 0; i < length; i++)
        set_image_base(address + i, template[i]);
      if (random_range(0, 1) == 1)
        set_image_base(address + random_range(0, length - 1), random_base());
    end
    if (packed_ends) begin
      trailing = (random_range(0, 2) == 0) ? random_range(1, 4) : 6 - alleles;
      void'(add_node(trailing, 1, source));
    end else begin
      trailing = random_range(0, 3);
      for (int f = 0; f < trailing; f++)
        void'(add_node(random_range(1, 3), 1, source));
    end
    return add_node(packed_ends ? random_range(1, 3) : random_range(4, 8), alleles, ends[0], ends[1],
                    ends[(alleles > 2) ? 2 : 0], ends[(alleles > 3) ? 3 : 0]);
  endfunction

  // Three one-base alleles off a source and a three-base node after them, so that the
  // join takes the alleles from end registers 2, 1 and 0. The picked allele has a base
  // of its own and the other two share another, so that their scores at the join
  // differ by about the match and mismatch scores.
  function automatic int add_end_register_join(int pick);
    int source;
    int ends [3];
    logic [1:0] base;
    logic [1:0] other;
    source = add_successor(random_range(6, 8));
    base = random_base();
    other = base + 2'(random_range(1, 3));
    for (int a = 0; a < 3; a++) begin
      ends[a] = add_node(1, 1, source);
      set_image_base(node_address(image.table_word[ends[a]]), (a == pick) ? base : other);
    end
    void'(add_node(3, 1, source));
    return add_node(random_range(3, 4), 3, ends[0], ends[1], ends[2]);
  endfunction

  // A random successor of a node, or -1.
  function automatic int random_successor(int node);
    int choices [$];
    for (int next = node + 1; next < image_nodes; next++) begin
      for (int i = 0; i < listed_count(next); i++)
        if (pred_node(next, i) == node) begin
          choices.push_back(next);
          break;
        end
    end
    if (choices.size() == 0)
      return -1;
    return choices[random_range(0, choices.size() - 1)];
  endfunction

  // Job that crosses from a predecessor into the join at a row, each given or random.
  // Rows up to the boundary row follow a path that ends with the predecessor, and the
  // rows below follow the join and its successors, skipping the given number or up to
  // two of the join's first bases so that the alignment opens a graph gap at the
  // boundary. The query ends one to three rows below the boundary, so that a wrong
  // merge reaches the result, and the node range covers only the path, reaching back
  // at most the given number of nodes from the join.
  function automatic logic [127:0] boundary_job(int join_node, int rows, int boundary_row = -1, int pick = -1,
                                                int gap = -1, int reach = 40);
    logic [1:0] bases [$];
    logic [63:0] word;
    logic [63:0] query;
    int bound;
    int first;
    int last;
    int row;
    int length;
    int skip;
    int node;
    word = image.table_word[join_node];
    bound = (join_node > reach) ? join_node - reach : 0;
    row = (boundary_row < 0) ? random_range(0, rows - 2) : boundary_row;
    length = row + 2 + random_range(0, 2);
    if (length > rows)
      length = rows;
    node = pred_node(join_node, (pick < 0) ? random_range(0, node_pred_count(word) - 1) : pick);
    first = node;
    while (bases.size() < row + 1) begin
      logic [63:0] back;
      int choices [$];
      back = image.table_word[node];
      first = node;
      for (int i = node_length(back) - 1; i >= 0 && bases.size() < row + 1; i--)
        bases.push_front(image_base(node_address(back) + i));
      for (int i = 0; i < listed_count(node); i++)
        if (pred_node(node, i) >= bound)
          choices.push_back(pred_node(node, i));
      if (choices.size() == 0)
        break;
      node = choices[random_range(0, choices.size() - 1)];
    end
    while (bases.size() < row + 1)
      bases.push_front(random_base());
    first -= random_range(0, 2);
    if (first < bound)
      first = bound;
    skip = (random_range(0, 1) == 0) ? 0 : random_range(1, 2);
    if (gap >= 0)
      skip = gap;
    node = join_node;
    last = join_node;
    while (bases.size() < length && node >= 0) begin
      logic [63:0] ahead_word;
      ahead_word = image.table_word[node];
      for (int i = skip; i < node_length(ahead_word) && bases.size() < length; i++)
        bases.push_back(image_base(node_address(ahead_word) + i));
      last = node;
      skip = 0;
      node = random_successor(node);
    end
    while (bases.size() < 32)
      bases.push_back(random_base());
    query = '0;
    for (int i = 0; i < 32; i++)
      query[2 * i +: 2] = bases[i];
    return job_word(query, length, first, last, 16'(random_word()));
  endfunction

  // Query along a random path that ends at the last node, walking predecessors inside
  // the range, with a few substitutions, one short insertion and one short deletion.
  function automatic logic [63:0] path_query(int first, int last, int edits);
    logic [1:0] path [$];
    logic [1:0] bases [$];
    logic [63:0] query;
    int node;
    node = last;
    while (path.size() < 48) begin
      logic [63:0] word;
      int choices [$];
      word = image.table_word[node];
      for (int i = node_length(word) - 1; i >= 0; i--)
        path.push_front(image_base(node_address(word) + i));
      for (int i = 0; i < listed_count(node); i++)
        if (pred_node(node, i) >= first && pred_node(node, i) < node)
          choices.push_back(pred_node(node, i));
      if (choices.size() == 0)
        break;
      node = choices[random_range(0, choices.size() - 1)];
    end
    while (path.size() < 32)
      path.push_front(random_base());
    for (int i = random_range(0, path.size() - 32); bases.size() < 32 && i < path.size(); i++)
      bases.push_back(path[i]);
    while (bases.size() < 32)
      bases.push_back(random_base());
    for (int e = 0; e < edits; e++) begin
      int where;
      where = random_range(2, 29);
      case (e % 3)
        0: bases[where] = random_base();
        1: bases.insert(where, random_base());
        default: bases.delete(where);
      endcase
    end
    while (bases.size() < 32)
      bases.push_back(random_base());
    query = '0;
    for (int i = 0; i < 32; i++)
      query[2 * i +: 2] = bases[i];
    return query;
  endfunction

  function automatic logic [63:0] random_query();
    logic [63:0] query;
    for (int i = 0; i < 32; i++)
      query[2 * i +: 2] = random_base();
    return query;
  endfunction

  // New bases for the same node table, so that a reload changes every score.
  function automatic void renew_image_bases();
    for (int i = 0; i < image_bases; i++)
      set_image_base(i, random_base());
  endfunction

  // Bases that a job's node range issues, for throughput.
  function automatic int range_bases(window_t win, int first, int last);
    int total;
    total = 0;
    for (int node = first; node <= last; node++)
      total += node_length(win.table_word[node]);
    return total;
  endfunction

  // Last node of a range that starts at first and holds at least the given bases.
  function automatic int range_end(int first, int bases);
    int total;
    int node;
    total = 0;
    node = first;
    while (1) begin
      total += node_length(image.table_word[node]);
      if (total >= bases || node + 1 >= image_nodes)
        return node;
      node++;
    end
  endfunction

endpackage
