// Ring node of the configuration ring, on ring_clk. Each flit is registered
// once, forwarded with its hop count reduced or, when addressed here, acted
// on. A commit moves the staged set into the committed set and raises the
// request of a four-phase handshake into the compute domain. The committed
// set is held while the request or the synchronised acknowledge is high, and
// a commit in that time waits as pending with its own copy of the values.
module sga_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // ring ports
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // handshake with the compute domain
  output logic        config_request,
  input  logic        config_ack,
  input  logic        reload_request,
  output logic [15:0] committed_set
);

  // {extend, open, mismatch, match}, registers 1 and 0 side by side
  localparam logic [15:0] DEFAULT_SET = 16'h2442;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  logic [3:0]  hop;
  logic [1:0]  operation;
  logic [1:0]  register_index;
  logic [7:0]  value;
  logic        here;
  logic        write_here;
  logic        read_here;
  logic        commit_here;
  logic        commit_accepted;
  logic        gap_too_long;
  logic [7:0]  read_value;
  logic        out_valid_next;
  logic [15:0] out_data_next;
  logic        out_enable;
  logic        out_clk;
  logic        out_valid_q;
  logic [7:0]  staged_low;
  logic [7:0]  staged_high;
  logic [15:0] staged;
  logic [15:0] committed;
  logic [15:0] pending_set;
  logic        pending;
  logic        refused;
  logic        request;
  logic        ack_sync;
  logic        reload_sync;
  logic        busy;
  logic        launch;
  logic        capture;
  logic        staged_low_enable;
  logic        staged_high_enable;
  logic        committed_enable;
  logic        pending_enable;
  logic        staged_low_clk;
  logic        staged_high_clk;
  logic        committed_clk;
  logic        pending_clk;

  // flit decode
  assign hop = ring_in_data[15:12];
  assign operation = ring_in_data[11:10];
  assign register_index = ring_in_data[9:8];
  assign value = ring_in_data[7:0];
  assign here = ring_in_valid & (hop == 4'd0);
  assign write_here = here & (operation == OP_WRITE);
  assign read_here = here & (operation == OP_READ);
  assign commit_here = here & (operation == OP_COMMIT);

  // refuse open + extend above 15
  assign gap_too_long = ({1'b0, staged[11:8]} + {1'b0, staged[15:12]}) > 5'd15;
  assign commit_accepted = commit_here & !gap_too_long;

  // register read
  always_comb begin
    case (register_index)
      2'd0: read_value = staged[7:0];
      2'd1: read_value = staged[15:8];
      2'd2: read_value = {5'b0, refused, pending, busy};
      default: read_value = 8'h00;
    endcase
  end

  // next flit
  assign out_valid_next = ring_in_valid & !write_here & !commit_here;

  always_comb begin
    if (read_here) begin
      out_data_next = {4'd0, OP_RESPONSE, register_index, read_value};
    end else if (operation == OP_RESPONSE || hop == 4'd0) begin
      out_data_next = ring_in_data;
    end else begin
      out_data_next = {hop - 4'd1, ring_in_data[11:0]};
    end
  end

  // flit register
  assign out_enable = ring_in_valid | out_valid_q | ring_rst;

  sga_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_next;
    end
  end

  always_ff @(posedge out_clk) begin
    ring_out_data <= out_data_next;
  end

  // Mask the flit while the ring reset is asserted, since the register clears
  // only at the next ring_clk edge.
  assign ring_out_valid = out_valid_q & !ring_rst;

  // staged set
  assign staged_low_enable = (write_here & (register_index == 2'd0)) | ring_rst;
  assign staged_high_enable = (write_here & (register_index == 2'd1)) | ring_rst;

  sga_clock_gate u_staged_low_gate (
    .clk         (ring_clk),
    .enable      (staged_low_enable),
    .test_enable (scan_en),
    .gated_clk   (staged_low_clk)
  );

  sga_clock_gate u_staged_high_gate (
    .clk         (ring_clk),
    .enable      (staged_high_enable),
    .test_enable (scan_en),
    .gated_clk   (staged_high_clk)
  );

  always_ff @(posedge staged_low_clk) begin
    if (ring_rst) begin
      staged_low <= DEFAULT_SET[7:0];
    end else begin
      staged_low <= value;
    end
  end

  always_ff @(posedge staged_high_clk) begin
    if (ring_rst) begin
      staged_high <= DEFAULT_SET[15:8];
    end else begin
      staged_high <= value;
    end
  end

  assign staged = {staged_high, staged_low};

  // handshake synchronisers
  sga_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (config_ack),
    .data_out (ack_sync)
  );

  sga_sync u_reload_sync (
    .clk      (ring_clk),
    .data_in  (reload_request),
    .data_out (reload_sync)
  );

  // commit and handshake control
  assign busy = request | ack_sync;
  assign launch = !busy & (pending | commit_accepted | reload_sync);
  assign capture = commit_accepted & (busy | pending);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
      if (capture) begin
        pending <= 1'b1;
      end else if (launch) begin
        pending <= 1'b0;
      end
      if (commit_here) begin
        refused <= gap_too_long;
      end
    end
  end

  // committed set, changed only while the handshake is idle
  assign committed_enable = (launch & (pending | commit_accepted)) | ring_rst;

  sga_clock_gate u_committed_gate (
    .clk         (ring_clk),
    .enable      (committed_enable),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (ring_rst) begin
      committed <= DEFAULT_SET;
    end else if (pending) begin
      committed <= pending_set;
    end else begin
      committed <= staged;
    end
  end

  // pending commit values
  assign pending_enable = capture | ring_rst;

  sga_clock_gate u_pending_gate (
    .clk         (ring_clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_set <= staged;
  end

  assign config_request = request;
  assign committed_set = committed;

endmodule
