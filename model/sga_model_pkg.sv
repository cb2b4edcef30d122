// Untimed reference model of the aligner's results
`timescale 1ns/1ps
package sga_model_pkg;

  localparam int SCORE_MIN = -2048;
  localparam int SCORE_MAX = 2047;
  localparam int GAP_LIMIT = 15;
  localparam int EXACT_GAP = 1 << 20;
  localparam int MAX_ROWS = 32;

  // error codes
  localparam logic [2:0] ERROR_NONE = 3'd0;
  localparam logic [2:0] ERROR_LENGTH = 3'd1;
  localparam logic [2:0] ERROR_RANGE = 3'd2;
  localparam logic [2:0] ERROR_ZERO_NODE = 3'd3;
  localparam logic [2:0] ERROR_PRED_COUNT = 3'd4;
  localparam logic [2:0] ERROR_WINDOW = 3'd6;
  localparam int SLOTS = 128;

  typedef struct packed {
    logic [3:0] match;
    logic [3:0] mismatch;
    logic [3:0] open;
    logic [3:0] extend;
  } score_config_t;

  typedef struct {
    logic [63:0] table_word [256];
    logic [63:0] base_word [256];
    bit          valid;
  } window_t;

  function automatic score_config_t make_config(int match, int mismatch, int open, int extend);
    score_config_t value;
    value.match = 4'(match);
    value.mismatch = 4'(mismatch);
    value.open = 4'(open);
    value.extend = 4'(extend);
    return value;
  endfunction

  function automatic int saturate(int value);
    if (value < SCORE_MIN)
      return SCORE_MIN;
    if (value > SCORE_MAX)
      return SCORE_MAX;
    return value;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // field access
  function automatic int job_length(logic [127:0] job);
    return int'(job[69:64]);
  endfunction

  function automatic int job_first(logic [127:0] job);
    return int'(job[77:70]);
  endfunction

  function automatic int job_last(logic [127:0] job);
    return int'(job[85:78]);
  endfunction

  function automatic logic [15:0] job_tag(logic [127:0] job);
    return job[101:86];
  endfunction

  function automatic int node_address(logic [63:0] word);
    return int'(word[12:0]);
  endfunction

  function automatic int node_length(logic [63:0] word);
    return int'(word[24:13]);
  endfunction

  function automatic int node_pred_count(logic [63:0] word);
    return int'(word[27:25]);
  endfunction

  function automatic int node_pred_slot(logic [63:0] word, int index);
    return int'(word[28 + 7 * index +: 7]);
  endfunction

  function automatic int node_slot(logic [63:0] word);
    return int'(word[62:56]);
  endfunction

  function automatic logic [63:0] pack_result(int score, int node, int offset, logic [2:0] error,
                                              logic [15:0] tag);
    logic [63:0] word;
    word = '0;
    word[11:0] = 12'(score);
    word[19:12] = 8'(node);
    word[32:20] = 13'(offset);
    word[35:33] = error;
    word[51:36] = tag;
    return word;
  endfunction

  // Codes 1, 2 and 6 are checked before any node is read, in that order. Codes 3 and 4
  // then come from the first bad node in index order.
  function automatic logic [2:0] job_error(input window_t win, input logic [127:0] job, input int rows);
    int length;
    int first;
    int last;
    length = job_length(job);
    first = job_first(job);
    last = job_last(job);
    if (length == 0 || length > rows)
      return ERROR_LENGTH;
    if (last < first)
      return ERROR_RANGE;
    if (!win.valid)
      return ERROR_WINDOW;

    // node checks, first bad node decides
    for (int node = first; node <= last; node++) begin
      logic [63:0] word;
      int count;
      word = win.table_word[node];
      count = node_pred_count(word);
      if (node_length(word) == 0)
        return ERROR_ZERO_NODE;
      if (count > 4)
        return ERROR_PRED_COUNT;
    end
    return ERROR_NONE;
  endfunction

  // Scores one job. gap_limit is the saturation of the stored gap state d = H - E, and
  // EXACT_GAP keeps E exact across node boundaries. widest_gap returns the largest
  // H - E read from a predecessor, to show whether a case needs the saturation.
  function automatic logic [63:0] score_job(input window_t win, input logic [127:0] job,
                                            input score_config_t cfg, input int rows,
                                            input int gap_limit, output int widest_gap);
    int last_h [256][MAX_ROWS];
    int last_e [256][MAX_ROWS];
    int prev_h [MAX_ROWS];
    int prev_e [MAX_ROWS];
    int cur_h [MAX_ROWS];
    int cur_e [MAX_ROWS];
    int holder [SLOTS];
    logic [1:0] query [MAX_ROWS];
    int length;
    int first;
    int last;
    int match;
    int mismatch;
    int extend;
    int open_extend;
    int best_score;
    int best_node;
    int best_offset;
    bit have_best;
    logic [2:0] error;

    widest_gap = 0;
    error = job_error(win, job, rows);
    if (error != ERROR_NONE)
      return pack_result(0, 0, 0, error, job_tag(job));

    length = job_length(job);
    first = job_first(job);
    last = job_last(job);
    match = int'(cfg.match);
    mismatch = int'(cfg.mismatch);
    extend = int'(cfg.extend);
    open_extend = int'(cfg.open) + int'(cfg.extend);
    for (int r = 0; r < MAX_ROWS; r++)
      query[r] = job[2 * r +: 2];

    // newest node of the job in each slot
    foreach (holder[i])
      holder[i] = -1;

    have_best = 0;
    best_score = 0;
    best_node = 0;
    best_offset = 0;

    for (int node = first; node <= last; node++) begin
      logic [63:0] word;
      int address;
      int node_bases;
      bit has_pred;
      word = win.table_word[node];
      address = node_address(word);
      node_bases = node_length(word);

      // Entry column from predecessors inside the job. Slot s names the most recent node
      // of the job before this one whose own slot is s, and no such node means that the
      // predecessor lies before the job.
      has_pred = 0;
      for (int i = 0; i < node_pred_count(word); i++) begin
        int pred;
        pred = holder[node_pred_slot(word, i)];
        if (pred >= 0) begin
          for (int r = 0; r < length; r++) begin
            int stored_e;
            widest_gap = max2(widest_gap, last_h[pred][r] - last_e[pred][r]);
            stored_e = last_h[pred][r] - ((last_h[pred][r] - last_e[pred][r] > gap_limit) ?
                                          gap_limit : last_h[pred][r] - last_e[pred][r]);
            if (!has_pred) begin
              prev_h[r] = last_h[pred][r];
              prev_e[r] = stored_e;
            end else begin
              prev_h[r] = max2(prev_h[r], last_h[pred][r]);
              prev_e[r] = max2(prev_e[r], stored_e);
            end
          end
          has_pred = 1;
        end
      end

      // virtual left column
      if (!has_pred) begin
        for (int r = 0; r < length; r++) begin
          prev_h[r] = saturate(-(int'(cfg.open) + (r + 1) * extend));
          prev_e[r] = SCORE_MIN;
        end
      end

      for (int offset = 0; offset < node_bases; offset++) begin
        int base_address;
        logic [1:0] base;
        int h_up;
        int f;
        base_address = (address + offset) % 8192;
        base = win.base_word[base_address / 32][2 * (base_address % 32) +: 2];

        // virtual row above row 0
        h_up = 0;
        f = SCORE_MIN;
        for (int r = 0; r < length; r++) begin
          int diagonal;
          int e;
          int h;
          int s;
          diagonal = (r == 0) ? 0 : prev_h[r - 1];
          s = (query[r] == base) ? match : -mismatch;
          e = max2(saturate(prev_e[r] - extend), saturate(prev_h[r] - open_extend));
          f = max2(saturate(f - extend), saturate(h_up - open_extend));
          h = max2(saturate(diagonal + s), max2(e, f));
          cur_h[r] = h;
          cur_e[r] = e;
          h_up = h;
        end

        // earliest column wins a tie
        if (!have_best || cur_h[length - 1] > best_score) begin
          have_best = 1;
          best_score = cur_h[length - 1];
          best_node = node;
          best_offset = offset;
        end

        for (int r = 0; r < length; r++) begin
          prev_h[r] = cur_h[r];
          prev_e[r] = cur_e[r];
        end
      end

      for (int r = 0; r < length; r++) begin
        last_h[node][r] = prev_h[r];
        last_e[node][r] = prev_e[r];
      end
      holder[node_slot(word)] = node;
    end

    return pack_result(best_score, best_node, best_offset, ERROR_NONE, job_tag(job));
  endfunction

  function automatic logic [63:0] expected_result(input window_t win, input logic [127:0] job,
                                                  input score_config_t cfg, input int rows);
    int widest_gap;
    return score_job(win, job, cfg, rows, GAP_LIMIT, widest_gap);
  endfunction

endpackage
