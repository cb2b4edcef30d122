// Manihiki-SGA gap-fill aligner, top level

// row count of the level: 24 for sga, 32 for sga32
`ifndef SGA_ROWS
`define SGA_ROWS 24
`endif

module sga (
  // compute clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // job port
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [127:0] job_data,

  // graph-load port
  input  logic         graph_valid,
  output logic         graph_ready,
  input  logic [127:0] graph_data,

  // result port
  output logic         result_valid,
  input  logic         result_ready,
  output logic [63:0]  result_data,

  // configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // scan, chains stitched after synthesis
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int ROWS = `SGA_ROWS;

  // A result entry is held from the job's start until the cycle after its
  // result leaves the port. With back-to-back one-base jobs that is about
  // ROWS cycles down the array plus the sequencer, merge and result pipeline.
  localparam int RESULT_DEPTH = ROWS + 16;

  logic         rst;
  logic         ring_rst;
  logic         job_avail;
  logic [127:0] job_word;
  logic         job_take;
  logic         queue_empty_next;
  logic         port_open_next;
  logic         start_hold;
  logic         load_hold;
  logic         window_valid;
  logic         seq_busy;
  logic         array_busy;
  logic         cfg_load;
  logic         cfg_stale;
  logic [3:0]   cfg_match;
  logic [3:0]   cfg_mismatch;
  logic [3:0]   cfg_open;
  logic [3:0]   cfg_extend;
  logic         table_read;
  logic [7:0]   table_addr;
  logic [63:0]  table_data;
  logic         base_read;
  logic [7:0]   base_addr;
  logic [63:0]  base_data;
  logic         table_enable;
  logic         table_write_enable;
  logic [7:0]   table_ram_addr;
  logic [63:0]  table_write_data;
  logic         base_enable;
  logic         base_write_enable;
  logic [7:0]   base_ram_addr;
  logic [63:0]  base_write_data;
  logic         result_release;
  logic         core_result_valid;
  logic [63:0]  core_result_word;

  // resets
  sga_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  sga_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .rst   (ring_rst)
  );

  // job port
  sga_job_queue u_job_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_data       (job_data),
    .port_open_next (port_open_next),
    .job_avail      (job_avail),
    .job_word       (job_word),
    .job_take       (job_take),
    .empty_next     (queue_empty_next)
  );

  // graph-load port and memory ports
  sga_graph_loader u_graph_loader (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .graph_valid        (graph_valid),
    .graph_ready        (graph_ready),
    .graph_data         (graph_data),
    .queue_empty_next   (queue_empty_next),
    .job_take           (job_take),
    .seq_busy           (seq_busy),
    .load_hold          (load_hold),
    .window_valid       (window_valid),
    .table_read         (table_read),
    .table_addr         (table_addr),
    .base_read          (base_read),
    .base_addr          (base_addr),
    .table_enable       (table_enable),
    .table_write_enable (table_write_enable),
    .table_ram_addr     (table_ram_addr),
    .table_write_data   (table_write_data),
    .base_enable        (base_enable),
    .base_write_enable  (base_write_enable),
    .base_ram_addr      (base_ram_addr),
    .base_write_data    (base_write_data)
  );

  sga_table_ram u_node_table (
    .clk          (clk),
    .enable       (table_enable),
    .write_enable (table_write_enable),
    .addr         (table_ram_addr),
    .write_data   (table_write_data),
    .read_data    (table_data)
  );

  sga_table_ram u_base_mem (
    .clk          (clk),
    .enable       (base_enable),
    .write_enable (base_write_enable),
    .addr         (base_ram_addr),
    .write_data   (base_write_data),
    .read_data    (base_data)
  );

  // configuration ring
  sga_config u_config (
    .clk            (clk),
    .rst            (rst),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .array_busy     (array_busy),
    .load_hold      (load_hold),
    .start_hold     (start_hold),
    .port_open_next (port_open_next),
    .cfg_load       (cfg_load),
    .cfg_stale      (cfg_stale),
    .cfg_match      (cfg_match),
    .cfg_mismatch   (cfg_mismatch),
    .cfg_open       (cfg_open),
    .cfg_extend     (cfg_extend)
  );

  // sequencer, merge unit and PE array
  sga_core #(
    .ROWS         (ROWS),
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_array (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .job_avail      (job_avail),
    .job_word       (job_word),
    .job_take       (job_take),
    .start_hold     (start_hold),
    .window_valid   (window_valid),
    .seq_busy       (seq_busy),
    .array_busy     (array_busy),
    .cfg_load       (cfg_load),
    .cfg_stale      (cfg_stale),
    .cfg_match      (cfg_match),
    .cfg_mismatch   (cfg_mismatch),
    .cfg_open       (cfg_open),
    .cfg_extend     (cfg_extend),
    .table_read     (table_read),
    .table_addr     (table_addr),
    .table_data     (table_data),
    .base_read      (base_read),
    .base_addr      (base_addr),
    .base_data      (base_data),
    .result_release (result_release),
    .result_valid   (core_result_valid),
    .result_word    (core_result_word)
  );

  // result port
  sga_result_unit #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_result_unit (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .core_valid     (core_result_valid),
    .core_word      (core_result_word),
    .result_release (result_release),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data)
  );

  // The chains are stitched by the flow, which drives scan_out.
  assign scan_out = '0;

  // scan_mode and scan_in are used only by the inserted chains
  logic unused_scan;
  assign unused_scan = scan_mode ^ (^scan_in);

endmodule
