// Four rows, their merge slice and column store
module sga_row_group
  import sga_core_pkg::*;
#(
  parameter int GROUP = 0,
  parameter int ROWS = 24
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               cfg_load,
  input  logic               cfg_stale,
  input  logic [3:0]         cfg_match,
  input  logic [3:0]         cfg_mismatch,
  input  logic [3:0]         cfg_open,
  input  logic [3:0]         cfg_extend,
  // from the row above the group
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
  input  logic               up_read_valid,
  input  read_t              up_read,
  input  logic               up_result_valid,
  input  best_t              up_result,
  input  logic [6:0]         up_end_slot,
  // to the row below the group
  output logic               down_pass,
  output logic               down_act,
  output column_t            down_column,
  output logic signed [11:0] down_h_next,
  output logic signed [11:0] down_f_next,
  output logic signed [11:0] down_merged_h,
  output logic [2*ROWS-1:0]  down_query,
  output logic [5:0]         down_rows_left,
  output logic               down_early,
  output source_t            down_source,
  output logic               down_read_valid,
  output read_t              down_read,
  output logic               down_result_valid,
  output best_t              down_result,
  output logic [6:0]         down_end_slot
);

  // row chain, index 0 is the row above the group
  logic               chain_pass [5];
  logic               chain_act [5];
  column_t            chain_column [5];
  logic signed [11:0] chain_h_next [5];
  logic signed [11:0] chain_f_next [5];
  logic signed [11:0] chain_merged_h [5];
  logic [2*ROWS-1:0]  chain_query [5];
  logic [5:0]         chain_rows_left [5];
  logic               chain_early [5];
  source_t            chain_source [5];
  logic               chain_result_valid [5];
  best_t              chain_result [5];

  assign chain_pass[0] = up_pass;
  assign chain_act[0] = up_act;
  assign chain_column[0] = up_column;
  assign chain_h_next[0] = up_h_next;
  assign chain_f_next[0] = up_f_next;
  assign chain_merged_h[0] = up_merged_h;
  assign chain_query[0] = up_query;
  assign chain_rows_left[0] = up_rows_left;
  assign chain_early[0] = up_early;
  assign chain_source[0] = up_source;
  assign chain_result_valid[0] = up_result_valid;
  assign chain_result[0] = up_result;

  // merge slice signals
  logic               lane_end_now_vec [4];
  logic [3:0]         lane_end_now;
  logic [23:0]        lane_end_word [4];
  logic [15:0]        lane_col_word [4];
  logic [3:0]         lane_entry_select [4];
  logic signed [11:0] lane_entry_x [4];
  logic signed [11:0] lane_entry_h [4];
  logic [71:0]        lane_end_regs [4];

  logic               node_end [4];
  logic [6:0]         node_slot [4];

  // Group clock gate, above the gates of the rows and merge slice and the
  // column store's clock. It opens on any flag that enters the group, on any
  // busy row or lane, and while the copies of the working set are stale. The
  // leaf enables, the column store's enables and the free registers' next
  // states are functions of exactly these flags, so the group's clock stops
  // only in cycles in which no leaf gate would open, the store neither reads
  // nor writes, and no free register would change. The stale flag, which
  // covers the load flag, stands in for it because the load flag waits on
  // the job count and arrives too late for this gate.
  logic       group_clk;
  logic [3:0] row_busy;
  logic [3:0] row_early_on;
  logic       merge_busy;
  logic       group_enable;

  assign group_enable = rst | cfg_stale | up_pass | up_early | up_read_valid | (|row_busy) | merge_busy;

  sga_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // Results of the jobs above pass through on a clock of their own, so that
  // a result crossing the group below a short job's last row leaves the
  // group's clock stopped.
  logic       result_clk;
  logic [3:0] row_result_busy;

  sga_clock_gate u_group_result_gate (
    .clk         (clk),
    .enable      (rst | up_result_valid | (|row_result_busy)),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_row
    assign lane_end_now[j] = lane_end_now_vec[j];

    sga_row #(
      .ROW  (4 * GROUP + j),
      .ROWS (ROWS)
    ) u_row (
      .clk             (group_clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .cfg_load        (cfg_load),
      .cfg_match       (cfg_match),
      .cfg_mismatch    (cfg_mismatch),
      .cfg_open        (cfg_open),
      .cfg_extend      (cfg_extend),
      .up_pass         (chain_pass[j]),
      .up_act          (chain_act[j]),
      .up_column       (chain_column[j]),
      .up_h_next       (chain_h_next[j]),
      .up_f_next       (chain_f_next[j]),
      .up_merged_h     (chain_merged_h[j]),
      .up_query        (chain_query[j]),
      .up_rows_left    (chain_rows_left[j]),
      .up_early        (chain_early[j]),
      .up_source       (chain_source[j]),
      .entry_x         (lane_entry_x[j]),
      .entry_h         (lane_entry_h[j]),
      .end_regs        (lane_end_regs[j]),
      .end_now         (lane_end_now_vec[j]),
      .end_word        (lane_end_word[j]),
      .col_word        (lane_col_word[j]),
      .entry_select    (lane_entry_select[j]),
      .node_end        (node_end[j]),
      .node_slot       (node_slot[j]),
      .pass            (chain_pass[j + 1]),
      .act             (chain_act[j + 1]),
      .column          (chain_column[j + 1]),
      .h_next          (chain_h_next[j + 1]),
      .f_next          (chain_f_next[j + 1]),
      .merged_h        (chain_merged_h[j + 1]),
      .query           (chain_query[j + 1]),
      .rows_left       (chain_rows_left[j + 1]),
      .early           (chain_early[j + 1]),
      .early_on        (row_early_on[j]),
      .source          (chain_source[j + 1]),
      .result_clk      (result_clk),
      .up_result_valid (chain_result_valid[j]),
      .up_result       (chain_result[j]),
      .result_valid    (chain_result_valid[j + 1]),
      .result          (chain_result[j + 1]),
      .result_busy     (row_result_busy[j]),
      .busy            (row_busy[j])
    );
  end

  assign down_pass = chain_pass[4];
  assign down_act = chain_act[4];
  assign down_column = chain_column[4];
  assign down_h_next = chain_h_next[4];
  assign down_f_next = chain_f_next[4];
  assign down_merged_h = chain_merged_h[4];
  assign down_query = chain_query[4];
  assign down_rows_left = chain_rows_left[4];
  assign down_early = row_early_on[3];
  assign down_source = chain_source[4];
  assign down_result_valid = chain_result_valid[4];
  assign down_result = chain_result[4];

  // merge slice and column store
  logic        store_read;
  logic [6:0]  store_read_addr;
  logic [63:0] store_read_data;
  logic        store_write;
  logic [6:0]  store_write_addr;
  logic [63:0] store_write_data;
  logic        read_out_valid;

  // a read goes on only to groups that hold rows of its job
  assign down_read_valid = read_out_valid & (down_read.last_group != 3'(GROUP));

  // A node's slot reaches row 0 with its columns. Every later group takes it
  // from the group above, whose write of the same node falls in the cycle of
  // this group's first node end, so the rows below row 0 need not carry it.
  logic [6:0] end_slot;

  if (GROUP == 0) begin : g_slot_from_row
    assign end_slot = node_slot[0];
    logic unused_end_slot;
    assign unused_end_slot = ^up_end_slot;
  end else begin : g_slot_from_group
    assign end_slot = up_end_slot;
    logic unused_row_slot;
    assign unused_row_slot = ^node_slot[0];
  end

  assign down_end_slot = store_write_addr;

  sga_merge u_merge (
    .clk               (group_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_load          (cfg_load),
    .cfg_open          (cfg_open),
    .cfg_extend        (cfg_extend),
    .read_in_valid     (up_read_valid),
    .read_in           (up_read),
    .read_out_valid    (read_out_valid),
    .read_out          (down_read),
    .store_read        (store_read),
    .store_read_addr   (store_read_addr),
    .store_read_data   (store_read_data),
    .store_write       (store_write),
    .store_write_addr  (store_write_addr),
    .store_write_data  (store_write_data),
    .first_end         (node_end[0]),
    .first_end_slot    (end_slot),
    .lane_end_now      (lane_end_now),
    .lane_end_word     (lane_end_word),
    .lane_col_word     (lane_col_word),
    .lane_entry_select (lane_entry_select),
    .lane_entry_x      (lane_entry_x),
    .lane_entry_h      (lane_entry_h),
    .lane_end_regs     (lane_end_regs),
    .busy              (merge_busy)
  );

  sga_col_ram u_col_ram (
    .clk          (group_clk),
    .read_enable  (store_read),
    .read_addr    (store_read_addr),
    .read_data    (store_read_data),
    .write_enable (store_write),
    .write_addr   (store_write_addr),
    .write_data   (store_write_data)
  );

endmodule
