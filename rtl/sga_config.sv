// Configuration unit: ring node on ring_clk and its compute-domain side
module sga_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // ring ports
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // job control
  input  logic        array_busy,
  input  logic        load_hold,
  output logic        start_hold,
  output logic        port_open_next,

  // working set
  output logic        cfg_load,
  output logic        cfg_stale,
  output logic [3:0]  cfg_match,
  output logic [3:0]  cfg_mismatch,
  output logic [3:0]  cfg_open,
  output logic [3:0]  cfg_extend
);

  logic        config_request;
  logic        config_ack;
  logic        reload_request;
  logic [15:0] committed_set;

  sga_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .config_request (config_request),
    .config_ack     (config_ack),
    .reload_request (reload_request),
    .committed_set  (committed_set)
  );

  sga_config_compute u_compute (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .config_request (config_request),
    .committed_set  (committed_set),
    .config_ack     (config_ack),
    .reload_request (reload_request),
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

endmodule
