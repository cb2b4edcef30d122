// One query row: its PE, the input stage that prepares the next column, the
// row's share of the job, its copy of the scoring values, and the result
// tracker. The predecessor sources of a node's first base arrive one cycle
// ahead of its column, so the row merges those that ended three to six cycles
// before the node two cycles early and the rest in the input stage, one
// cycle before the PE. When this row is the job's last, it keeps the job's
// best and, after the job's last column, starts the result down the result
// chain, which runs on its group's result clock.
module sga_row
  import sga_core_pkg::*;
#(
  parameter int ROW = 0,
  parameter int ROWS = 24
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  // working set, loaded while the array is empty
  input  logic               cfg_load,
  input  logic [3:0]         cfg_match,
  input  logic [3:0]         cfg_mismatch,
  input  logic [3:0]         cfg_open,
  input  logic [3:0]         cfg_extend,
  // column entering this row
  input  logic               up_pass,
  input  logic               up_act,
  input  column_t            up_column,
  input  logic signed [11:0] up_h_next,
  input  logic signed [11:0] up_f_next,
  input  logic signed [11:0] up_merged_h,
  input  logic [2*ROWS-1:0]  up_query,
  input  logic [5:0]         up_rows_left,
  input  logic               up_early,
  input  source_t            up_source,
  // merge slice
  input  logic signed [11:0] entry_x,
  input  logic signed [11:0] entry_h,
  input  logic [71:0]        end_regs,
  output logic               end_now,
  output logic [23:0]        end_word,
  output logic [15:0]        col_word,
  output logic [3:0]         entry_select,
  output logic               node_end,
  output logic [6:0]         node_slot,
  // to the next row
  output logic               pass,
  output logic               act,
  output column_t            column,
  output logic signed [11:0] h_next,
  output logic signed [11:0] f_next,
  output logic signed [11:0] merged_h,
  output logic [2*ROWS-1:0]  query,
  output logic [5:0]         rows_left,
  output logic               early,
  output logic               early_on,
  output source_t            source,
  // result chain
  input  logic               result_clk,
  input  logic               up_result_valid,
  input  best_t              up_result,
  output logic               result_valid,
  output best_t              result,
  output logic               result_busy,
  // state that can open a gate or change a free register
  output logic               busy
);

  logic               live;
  logic               own_early;
  logic               pass_next;
  logic               last_row;
  logic               input_clk;
  logic               job_clk;
  logic               compute_clk;
  logic               track_clk;
  logic               best_clk;
  logic               result_load_clk;
  logic signed [11:0] copy_h;
  logic signed [11:0] copy_f;
  logic signed [11:0] diag;
  logic signed [11:0] merge_x;
  logic               own_enable;
  logic signed [11:0] h;
  logic signed [11:0] e;
  logic signed [11:0] own_e;
  logic signed [11:0] own_h;
  logic               own_order;
  logic signed [11:0] own_x;

  // control, ungated
  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      act <= 1'b0;
      pass <= 1'b0;
      end_now <= 1'b0;
      own_early <= 1'b0;
    end else begin
      live <= up_pass;
      act <= up_pass & up_act;
      pass <= pass_next;
      end_now <= act & column.last;
      own_early <= up_early;
    end
  end

  assign pass_next = up_pass & (up_column.job_first ? (up_rows_left >= 6'd3) : (rows_left >= 6'd2));

  assign early = own_early;

  // The early flag leaves the group only with a column that goes on, so the
  // groups below a job's last row stay still.
  assign early_on = own_early & pass_next;

  // clock gates
  logic cfg_clk;
  logic early_clk;

  sga_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load | rst),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  sga_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (up_early | rst),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  sga_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (up_pass | rst),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  sga_clock_gate u_job_gate (
    .clk         (clk),
    .enable      ((up_pass & up_column.job_first) | rst),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  sga_clock_gate u_compute_gate (
    .clk         (clk),
    .enable      (act | rst),
    .test_enable (scan_en),
    .gated_clk   (compute_clk)
  );

  // Each row keeps its own copy of the scoring values, so that none of them
  // fans out beyond the row. They change only while no job is in the array.
  logic [3:0]         match;
  logic [3:0]         mismatch;
  logic [3:0]         open;
  logic [3:0]         extend;
  logic [4:0]         open_extend;
  logic signed [11:0] boundary_h;
  logic signed [11:0] boundary_x;
  logic [11:0]        depth;

  // virtual left column of this row
  assign depth = 12'(cfg_open) + 12'(ROW + 1) * 12'(cfg_extend);

  always_ff @(posedge cfg_clk) begin
    match <= cfg_match;
    mismatch <= cfg_mismatch;
    open <= cfg_open;
    extend <= cfg_extend;
    open_extend <= {1'b0, cfg_open} + {1'b0, cfg_extend};
    boundary_h <= -depth;
    boundary_x <= -depth - 12'(cfg_open) - 12'(cfg_extend);
  end

  // Sources of a first base, two cycles before the PE. Predecessors that
  // ended four to six cycles before the node come from end registers 0 to 2,
  // and one that ended three cycles before is still in the own registers.
  logic signed [11:0] ends_x [3];
  logic signed [11:0] ends_h [3];
  logic signed [11:0] recent_x;
  logic signed [11:0] recent_h;
  logic signed [11:0] partial_x;
  logic signed [11:0] partial_h;
  logic               has_old;

  for (genvar i = 0; i < 3; i++) begin : g_end_source
    assign ends_x[i] = up_source.ends[i] ? end_regs[24 * i + 12 +: 12] : SCORE_MIN;
    assign ends_h[i] = up_source.ends[i] ? end_regs[24 * i +: 12] : SCORE_MIN;
  end

  assign own_x = own_order ? own_e : own_h;
  assign recent_x = up_source.recent ? own_x : SCORE_MIN;
  assign recent_h = up_source.recent ? h : SCORE_MIN;

  always_ff @(posedge early_clk) begin
    source <= up_source;
    partial_x <= max2(max3(ends_x[0], ends_x[1], ends_x[2]), recent_x);
    partial_h <= max2(max3(ends_h[0], ends_h[1], ends_h[2]), recent_h);
    has_old <= up_source.boundary | up_source.merged | up_source.previous | up_source.recent | (|up_source.ends);
  end

  // match score for the incoming column
  logic [1:0]         query_base;
  logic signed [4:0]  score;
  logic signed [11:0] diag_own;
  logic signed [11:0] diag_old;
  logic signed [11:0] diag_in;
  logic               old_ahead;
  logic               take_old;

  assign query_base = up_query[1:0];
  assign score = (query_base == up_column.base) ? {1'b0, match} : -{1'b0, mismatch};
  assign diag_own = add_sat(copy_h, score);
  assign diag_old = add_sat(up_merged_h, score);

  // Both sums are formed while the registers are compared, since adding s
  // keeps their order.
  assign old_ahead = (up_merged_h > copy_h);
  assign take_old = own_early & has_old & (!source.own | old_ahead);
  assign diag_in = take_old ? diag_old : diag_own;

  // X of the older predecessors. The stored terms go through a maximum tree,
  // and the own terms, which come last, are ordered against that result
  // before their subtraction. The boundary excludes every other source, so it
  // takes the place of the stored terms.
  logic               use_previous;
  logic               use_entry;
  logic               use_boundary;
  logic signed [11:0] stored_x;
  logic signed [11:0] stored_h;
  logic signed [11:0] other_x;
  logic signed [11:0] other_h;
  logic               take_e;
  logic               take_h;
  logic signed [11:0] x_in;
  logic signed [11:0] h_in;

  assign use_previous = own_early & source.previous;
  assign use_entry = own_early & source.merged;
  assign use_boundary = own_early & source.boundary;

  assign stored_x = max2(own_early ? partial_x : SCORE_MIN, use_entry ? entry_x : SCORE_MIN);
  assign stored_h = max2(own_early ? partial_h : SCORE_MIN, use_entry ? entry_h : SCORE_MIN);
  assign other_x = use_boundary ? boundary_x : stored_x;
  assign other_h = use_boundary ? boundary_h : stored_h;

  assign take_e = use_previous & own_order & ahead(e, other_x, 5'd0, {1'b0, extend});
  assign take_h = use_previous & !own_order & ahead(h, other_x, 5'd0, open_extend);
  assign x_in = take_e ? own_e : (take_h ? own_h : other_x);
  assign h_in = max2(use_previous ? h : SCORE_MIN, other_h);

  // input stage registers
  always_ff @(posedge input_clk) begin
    diag <= diag_in;
    merge_x <= x_in;
    own_enable <= !own_early | source.own;
    merged_h <= h_in;
    column <= up_column;
  end

  // Row 0 reads the virtual row above, so its copies are constants.
  if (ROW == 0) begin : g_top_row
    assign copy_h = '0;
    assign copy_f = SCORE_MIN;
    logic unused_up;
    assign unused_up = ^{up_h_next, up_f_next};
  end else begin : g_inner_row
    always_ff @(posedge input_clk) begin
      copy_h <= up_h_next;
      copy_f <= up_f_next;
    end
  end

  // the job's share of this row
  always_ff @(posedge job_clk) begin
    rows_left <= up_rows_left - 6'd1;
  end

  if (ROW < ROWS - 1) begin : g_query
    logic [2*(ROWS-ROW-1)-1:0] query_rest;
    always_ff @(posedge job_clk) begin
      query_rest <= up_query[2*(ROWS-ROW)-1:2];
    end
    assign query = {{(2 * (ROW + 1)){1'b0}}, query_rest};
  end else begin : g_no_query
    assign query = '0;
  end

  if (ROW > 0) begin : g_unused_query
    logic unused_query;
    assign unused_query = ^up_query[2*ROWS-1:2*(ROWS-ROW)];
  end

  // processing element
  sga_pe u_pe (
    .clk_compute (compute_clk),
    .up_h        (copy_h),
    .up_f        (copy_f),
    .diag        (diag),
    .merge_x     (merge_x),
    .own_enable  (own_enable),
    .open        (open),
    .extend      (extend),
    .open_extend (open_extend),
    .h           (h),
    .e           (e),
    .own_e       (own_e),
    .own_h       (own_h),
    .own_order   (own_order),
    .h_next      (h_next),
    .f_next      (f_next)
  );

  // to the merge slice
  assign entry_select = source.entry;
  assign node_end = act & column.last;
  assign node_slot = column.slot;

  // last column into the column store and the end registers
  logic [12:0] gap_state;

  assign gap_state = {h[11], h} - {e[11], e};
  assign col_word = {(gap_state > 13'd15) ? 4'd15 : gap_state[3:0], h};
  assign end_word = {own_x, h};

  // best of the job in its last row
  logic               cand_valid;
  logic               cand_act;
  logic               cand_job_first;
  logic               cand_job_last;
  logic [7:0]         cand_node;
  logic [12:0]        cand_offset;
  logic [2:0]         cand_error;
  logic signed [11:0] best_score;
  logic [7:0]         best_node;
  logic [12:0]        best_offset;
  logic signed [11:0] final_score;
  logic [7:0]         final_node;
  logic [12:0]        final_offset;
  logic               better;
  logic               emit;

  assign last_row = (rows_left == 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= live & last_row;
    end
  end

  sga_clock_gate u_track_gate (
    .clk         (clk),
    .enable      ((live & last_row) | rst),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk) begin
    cand_act <= act;
    cand_job_first <= column.job_first;
    cand_job_last <= column.job_last;
    cand_node <= column.node;
    cand_offset <= column.offset;
    cand_error <= column.error;
  end

  // a later column replaces the best only when strictly greater
  assign better = cand_act & (cand_job_first | (h > best_score));
  assign final_score = better ? h : best_score;
  assign final_node = better ? cand_node : best_node;
  assign final_offset = better ? cand_offset : best_offset;
  assign emit = cand_valid & cand_job_last;

  sga_clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((cand_valid & cand_act) | rst),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_score <= final_score;
    best_node <= final_node;
    best_offset <= final_offset;
  end

  // result chain, one row per cycle behind the wavefront
  always_ff @(posedge result_clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= emit | up_result_valid;
    end
  end

  sga_clock_gate u_result_gate (
    .clk         (result_clk),
    .enable      (emit | up_result_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (result_load_clk)
  );

  best_t result_in;

  assign result_in.error = emit ? cand_error : up_result.error;
  assign result_in.offset = !emit ? up_result.offset : ((cand_error != 3'd0) ? '0 : final_offset);
  assign result_in.node = !emit ? up_result.node : ((cand_error != 3'd0) ? '0 : final_node);
  assign result_in.score = !emit ? up_result.score : ((cand_error != 3'd0) ? '0 : final_score);

  always_ff @(posedge result_load_clk) begin
    result <= result_in;
  end

  assign result_busy = emit | result_valid;

  // With every input flag low and busy low, no gate of the row opens and no
  // free register changes, so the group may stop the row's clock.
  assign busy = live | act | pass | end_now | own_early | cand_valid;

endmodule
