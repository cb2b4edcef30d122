// Compute-domain side of the configuration handshake. The synchronised
// request copies the committed set into the shadow, and if the request is
// still high three cycles later the shadow is marked full and acknowledged.
// A copy whose request falls earlier is dropped. A full shadow closes the job
// port and becomes the working set once the array has no job left.
module sga_config_compute (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // handshake with the ring domain
  input  logic        config_request,
  input  logic [15:0] committed_set,
  output logic        config_ack,
  output logic        reload_request,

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

  logic        request_sync;
  logic        checking;
  logic [1:0]  check_count;
  logic        ack;
  logic        shadow_full;
  logic        shadow_settled;
  logic        working_valid;
  logic        reload;
  logic        copy;
  logic        confirm;
  logic        discard;
  logic        apply;
  logic        shadow_enable;
  logic        working_enable;
  logic        shadow_clk;
  logic        working_clk;
  logic [15:0] shadow;
  logic [15:0] working;

  sga_sync u_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (request_sync)
  );

  // handshake steps
  assign copy = request_sync & !checking & !ack & !shadow_full;
  assign confirm = checking & request_sync & (check_count == 2'd2);
  assign discard = checking & !request_sync;

  // The shadow waits one cycle after filling before it is applied, so that
  // array_busy has risen for a job taken in the cycle the port closed.
  assign apply = shadow_full & shadow_settled & !array_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
      check_count <= 2'd0;
      ack <= 1'b0;
      shadow_full <= 1'b0;
      shadow_settled <= 1'b0;
      working_valid <= 1'b0;
      reload <= 1'b1;
    end else begin
      if (copy) begin
        checking <= 1'b1;
      end else if (confirm || discard) begin
        checking <= 1'b0;
      end
      if (copy) begin
        check_count <= 2'd0;
      end else if (checking) begin
        check_count <= check_count + 2'd1;
      end
      if (confirm) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
      if (confirm) begin
        shadow_full <= 1'b1;
      end else if (apply) begin
        shadow_full <= 1'b0;
      end
      shadow_settled <= shadow_full & !apply;
      if (apply) begin
        working_valid <= 1'b1;
      end
      if (confirm) begin
        reload <= 1'b0;
      end
    end
  end

  // shadow and working set
  assign shadow_enable = copy | rst;
  assign working_enable = apply | rst;

  sga_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  sga_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (working_enable),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  // committed_set is held by the ring while the request is high
  always_ff @(posedge shadow_clk) begin
    shadow <= committed_set;
  end

  always_ff @(posedge working_clk) begin
    working <= shadow;
  end

  // The array's copies of the working set load only after it changes, and
  // wait for the array to empty, so that an idle array doesn't reload them in
  // every cycle.
  logic copies_stale;

  always_ff @(posedge clk) begin
    if (rst) begin
      copies_stale <= 1'b1;
    end else begin
      copies_stale <= apply | (copies_stale & array_busy);
    end
  end

  assign cfg_load = copies_stale & !array_busy;
  assign cfg_stale = copies_stale;

  // job control
  assign start_hold = load_hold | shadow_full | !working_valid;
  assign port_open_next = (working_valid | apply) & !confirm & !(shadow_full & !apply);

  assign config_ack = ack;
  assign reload_request = reload;

  assign cfg_match = working[3:0];
  assign cfg_mismatch = working[7:4];
  assign cfg_open = working[11:8];
  assign cfg_extend = working[15:12];

endmodule
