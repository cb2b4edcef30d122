// Compute core: node sequencer, ROWS / 4 row groups and the result path. A
// job is started only against a free result entry, and its result leaves the
// last row in job order, so the core needs no reordering.
module sga_core
  import sga_core_pkg::*;
#(
  parameter int ROWS = 24,
  parameter int RESULT_DEPTH = ROWS + 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_avail,
  input  logic [127:0] job_word,
  output logic         job_take,
  input  logic         start_hold,
  input  logic         window_valid,
  output logic         seq_busy,
  output logic         array_busy,
  input  logic         cfg_load,
  input  logic         cfg_stale,
  input  logic [3:0]   cfg_match,
  input  logic [3:0]   cfg_mismatch,
  input  logic [3:0]   cfg_open,
  input  logic [3:0]   cfg_extend,
  output logic         table_read,
  output logic [7:0]   table_addr,
  input  logic [63:0]  table_data,
  output logic         base_read,
  output logic [7:0]   base_addr,
  input  logic [63:0]  base_data,
  input  logic         result_release,
  output logic         result_valid,
  output logic [63:0]  result_word
);

  localparam int GROUPS = ROWS / 4;
  localparam int TAG_BITS = $clog2(RESULT_DEPTH);

  // result credits and jobs in the array
  logic [6:0] credit;
  logic [6:0] in_array;
  logic       credit_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 7'(RESULT_DEPTH);
      in_array <= '0;
    end else begin
      credit <= credit - 7'(job_take) + 7'(result_release);
      in_array <= in_array + 7'(job_take) - 7'(result_valid);
    end
  end

  assign credit_ok = (credit != 7'd0);
  assign array_busy = (in_array != 7'd0);

  // sequencer
  logic              issue_pass;
  logic              issue_act;
  column_t           issue_column;
  logic [2*ROWS-1:0] issue_query;
  logic [5:0]        issue_rows_left;
  logic              issue_early;
  source_t           issue_source;
  logic              read_valid;
  read_t             read_cmd;

  sga_node_seq #(
    .ROWS (ROWS)
  ) u_seq (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .job_avail       (job_avail),
    .job_word        (job_word),
    .job_take        (job_take),
    .start_hold      (start_hold),
    .window_valid    (window_valid),
    .credit_ok       (credit_ok),
    .seq_busy        (seq_busy),
    .table_read      (table_read),
    .table_addr      (table_addr),
    .table_data      (table_data),
    .base_read       (base_read),
    .base_addr       (base_addr),
    .base_data       (base_data),
    .issue_pass      (issue_pass),
    .issue_act       (issue_act),
    .issue_column    (issue_column),
    .issue_query     (issue_query),
    .issue_rows_left (issue_rows_left),
    .issue_early     (issue_early),
    .issue_source    (issue_source),
    .read_valid      (read_valid),
    .read_cmd        (read_cmd)
  );

  // row groups, index 0 is the sequencer
  logic               chain_pass [GROUPS + 1];
  logic               chain_act [GROUPS + 1];
  column_t            chain_column [GROUPS + 1];
  logic signed [11:0] chain_h_next [GROUPS + 1];
  logic signed [11:0] chain_f_next [GROUPS + 1];
  logic signed [11:0] chain_merged_h [GROUPS + 1];
  logic [2*ROWS-1:0]  chain_query [GROUPS + 1];
  logic [5:0]         chain_rows_left [GROUPS + 1];
  logic               chain_early [GROUPS + 1];
  source_t            chain_source [GROUPS + 1];
  logic               chain_read_valid [GROUPS + 1];
  read_t              chain_read [GROUPS + 1];
  logic               chain_result_valid [GROUPS + 1];
  best_t              chain_result [GROUPS + 1];
  logic [6:0]         chain_end_slot [GROUPS + 1];

  // the virtual row above row 0
  assign chain_pass[0] = issue_pass;
  assign chain_act[0] = issue_act;
  assign chain_column[0] = issue_column;
  assign chain_h_next[0] = '0;
  assign chain_f_next[0] = SCORE_MIN;
  assign chain_merged_h[0] = '0;
  assign chain_query[0] = issue_query;
  assign chain_rows_left[0] = issue_rows_left;
  assign chain_early[0] = issue_early;
  assign chain_source[0] = issue_source;
  assign chain_read_valid[0] = read_valid;
  assign chain_read[0] = read_cmd;
  assign chain_result_valid[0] = 1'b0;
  assign chain_result[0] = '0;
  assign chain_end_slot[0] = '0;

  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    sga_row_group #(
      .GROUP (k),
      .ROWS  (ROWS)
    ) u_group (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .cfg_load          (cfg_load),
      .cfg_stale         (cfg_stale),
      .cfg_match         (cfg_match),
      .cfg_mismatch      (cfg_mismatch),
      .cfg_open          (cfg_open),
      .cfg_extend        (cfg_extend),
      .up_pass           (chain_pass[k]),
      .up_act            (chain_act[k]),
      .up_column         (chain_column[k]),
      .up_h_next         (chain_h_next[k]),
      .up_f_next         (chain_f_next[k]),
      .up_merged_h       (chain_merged_h[k]),
      .up_query          (chain_query[k]),
      .up_rows_left      (chain_rows_left[k]),
      .up_early          (chain_early[k]),
      .up_source         (chain_source[k]),
      .up_read_valid     (chain_read_valid[k]),
      .up_read           (chain_read[k]),
      .up_result_valid   (chain_result_valid[k]),
      .up_result         (chain_result[k]),
      .up_end_slot       (chain_end_slot[k]),
      .down_pass         (chain_pass[k + 1]),
      .down_act          (chain_act[k + 1]),
      .down_column       (chain_column[k + 1]),
      .down_h_next       (chain_h_next[k + 1]),
      .down_f_next       (chain_f_next[k + 1]),
      .down_merged_h     (chain_merged_h[k + 1]),
      .down_query        (chain_query[k + 1]),
      .down_rows_left    (chain_rows_left[k + 1]),
      .down_early        (chain_early[k + 1]),
      .down_source       (chain_source[k + 1]),
      .down_read_valid   (chain_read_valid[k + 1]),
      .down_read         (chain_read[k + 1]),
      .down_result_valid (chain_result_valid[k + 1]),
      .down_result       (chain_result[k + 1]),
      .down_end_slot     (chain_end_slot[k + 1])
    );
  end

  // tags wait here in job order for their results
  logic [15:0]         tag_q [RESULT_DEPTH];
  logic [TAG_BITS-1:0] tag_write;
  logic [TAG_BITS-1:0] tag_read;

  logic tag_bank_clk;

  sga_clock_gate u_tag_bank_gate (
    .clk         (clk),
    .enable      (job_take | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_bank_clk)
  );

  for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_tag
    logic entry_clk;
    sga_clock_gate u_gate (
      .clk         (tag_bank_clk),
      .enable      ((job_take & (tag_write == TAG_BITS'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    logic [15:0] tag;
    always_ff @(posedge entry_clk) begin
      tag <= job_word[101:86];
    end
    assign tag_q[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= '0;
      tag_read <= '0;
    end else begin
      if (job_take) begin
        tag_write <= (tag_write == TAG_BITS'(RESULT_DEPTH - 1)) ? '0 : tag_write + 1'b1;
      end
      if (result_valid) begin
        tag_read <= (tag_read == TAG_BITS'(RESULT_DEPTH - 1)) ? '0 : tag_read + 1'b1;
      end
    end
  end

  // result word
  best_t last_result;

  // nothing is offered while the core is in reset
  assign result_valid = chain_result_valid[GROUPS] & !rst;
  assign last_result = chain_result[GROUPS];
  assign result_word = {12'b0, tag_q[tag_read], last_result.error, last_result.offset, last_result.node,
                        last_result.score};

  // the array's bottom edge
  logic unused;
  assign unused = ^{chain_pass[GROUPS], chain_act[GROUPS], chain_column[GROUPS], chain_h_next[GROUPS],
                    chain_f_next[GROUPS], chain_merged_h[GROUPS], chain_query[GROUPS],
                    chain_rows_left[GROUPS], chain_early[GROUPS], chain_source[GROUPS],
                    chain_read_valid[GROUPS], chain_read[GROUPS], chain_end_slot[GROUPS]};

endmodule
