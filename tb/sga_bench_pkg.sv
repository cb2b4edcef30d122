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

  function automatic logic [63:0] node_word(int address, int length, int count, int pred0, int pred1,
                                            int pred2, int pred3);
    logic [63:0] word;
    word = '0;
    word[12:0] = 13'(address);
    word[25:13] = 13'(length);
    word[28:26] = 3'(count);
    word[36:29] = 8'(pred0);
    word[44:37] = 8'(pred1);
    word[52:45] = 8'(pred2);
    word[60:53] = 8'(pred3);
    return word;
  endfunction

  // window under construction
  window_t image;
  int image_nodes;
  int image_bases;

  function automatic void clear_image();
    for (int i = 0; i < 256; i++) begin
      image.table_word[i] = '0;
      image.base_word[i] = '0;
    end
    image.valid = 1;
    image_nodes = 0;
    image_bases = 0;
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
    image.table_word[node] = node_word(image_bases, length, count, pred0, pred1, pred2, pred3);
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
      for (int i = 0; i < node_pred_count(word) && i < 4; i++)
        if (node_pred(word, i) >= first && node_pred(word, i) < node)
          choices.push_back(node_pred(word, i));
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
