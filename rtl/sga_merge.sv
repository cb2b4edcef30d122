// Merge slice of one row group. Predecessor reads arrive one per cycle in the
// sequencer's order and walk down the four lanes with the wavefront. Each
// lane takes its part of a column-store word, or one of its row's end
// registers, and keeps the running maximum in one of four entries, picked by
// the node's due cycle modulo four, until its row's input stage takes it. The
// slice also collects the four rows' last columns, one cycle apart, into one
// column-store word and keeps each row's four most recent node ends, the
// newest three of which its row also merges directly. Each lane keeps its own
// copy of the gap costs.
module sga_merge
  import sga_core_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               cfg_load,
  input  logic [3:0]         cfg_open,
  input  logic [3:0]         cfg_extend,
  // predecessor reads
  input  logic               read_in_valid,
  input  read_t              read_in,
  output logic               read_out_valid,
  output read_t              read_out,
  // column store
  output logic               store_read,
  output logic [6:0]         store_read_addr,
  input  logic [63:0]        store_read_data,
  output logic               store_write,
  output logic [6:0]         store_write_addr,
  output logic [63:0]        store_write_data,
  // rows
  input  logic               first_end,
  input  logic [6:0]         first_end_slot,
  input  logic [3:0]         lane_end_now,
  input  logic [23:0]        lane_end_word [4],
  input  logic [15:0]        lane_col_word [4],
  input  logic [3:0]         lane_entry_select [4],
  output logic signed [11:0] lane_entry_x [4],
  output logic signed [11:0] lane_entry_h [4],
  output logic [71:0]        lane_end_regs [4],
  // state that can open a gate or change a free register
  output logic               busy
);

  // read commands, one lane per cycle
  logic       lane_valid [4];
  read_t      lane_read [4];
  logic       lane_clk [4];
  logic       lane_from_store [4];
  logic [1:0] lane_end_index [4];
  logic [1:0] lane_entry [4];
  logic       lane_init [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int j = 0; j < 4; j++) begin
        lane_valid[j] <= 1'b0;
      end
    end else begin
      lane_valid[0] <= read_in_valid;
      for (int j = 1; j < 4; j++) begin
        lane_valid[j] <= lane_valid[j - 1];
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_command
    logic  previous_valid;
    read_t previous_read;
    if (j == 0) begin : g_head
      assign previous_valid = read_in_valid;
      assign previous_read = read_in;
    end else begin : g_body
      assign previous_valid = lane_valid[j - 1];
      assign previous_read = lane_read[j - 1];
    end
    sga_clock_gate u_gate (
      .clk         (clk),
      .enable      (previous_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[j])
    );
    read_t read_q;
    always_ff @(posedge lane_clk[j]) begin
      read_q <= previous_read;
    end
    assign lane_read[j] = read_q;
    assign lane_from_store[j] = read_q.from_store;
    assign lane_end_index[j] = read_q.end_index;
    assign lane_entry[j] = read_q.entry;
    assign lane_init[j] = read_q.init;
  end

  assign read_out_valid = lane_valid[3];
  assign read_out = lane_read[3];
  assign store_read = read_in_valid & read_in.from_store;
  assign store_read_addr = read_in.slot;

  // read word deskew, lane j sees its part j cycles after lane 0
  logic [47:0] skew_1;
  logic [31:0] skew_2;
  logic [15:0] skew_3;
  logic        skew_clk [3];
  logic [15:0] lane_word [4];

  for (genvar j = 0; j < 3; j++) begin : g_skew_gate
    sga_clock_gate u_gate (
      .clk         (clk),
      .enable      ((lane_valid[j] & lane_from_store[j]) | rst),
      .test_enable (scan_en),
      .gated_clk   (skew_clk[j])
    );
  end

  always_ff @(posedge skew_clk[0]) begin
    skew_1 <= store_read_data[63:16];
  end

  always_ff @(posedge skew_clk[1]) begin
    skew_2 <= skew_1[47:16];
  end

  always_ff @(posedge skew_clk[2]) begin
    skew_3 <= skew_2[31:16];
  end

  assign lane_word[0] = store_read_data[15:0];
  assign lane_word[1] = skew_1[15:0];
  assign lane_word[2] = skew_2[15:0];
  assign lane_word[3] = skew_3;

  // lanes
  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [3:0]         open;
    logic [3:0]         extend;
    logic [4:0]         open_extend;
    logic               cfg_clk;
    logic [23:0]        end_q [4];
    logic [23:0]        end_pick;
    logic signed [11:0] store_h;
    logic signed [11:0] store_x;
    logic signed [11:0] value_x;
    logic signed [11:0] value_h;
    logic signed [11:0] entry_x [4];
    logic signed [11:0] entry_h [4];
    logic               end_clk;

    // gap costs, loaded while the array is empty
    sga_clock_gate u_cfg_gate (
      .clk         (clk),
      .enable      (cfg_load | rst),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      open <= cfg_open;
      extend <= cfg_extend;
      open_extend <= {1'b0, cfg_open} + {1'b0, cfg_extend};
    end

    // Stored word back to X. With E read as H - d, E - extend beats
    // H - open - extend exactly when d <= open, so X is H less the smaller of
    // d + extend and open + extend. Comparing d with open picks the same term
    // without waiting for the sum.
    logic [4:0] store_gap;
    logic [4:0] store_cost;

    assign store_h = lane_word[j][11:0];

    assign store_gap = {1'b0, lane_word[j][15:12]} + {1'b0, extend};
    assign store_cost = (lane_word[j][15:12] < open) ? store_gap : open_extend;
    assign store_x = sub_sat(store_h, store_cost);

    // end registers, shifted at each node end of this row
    sga_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (lane_end_now[j] | rst),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
      end_q[0] <= lane_end_word[j];
      for (int i = 1; i < 4; i++) begin
        end_q[i] <= end_q[i - 1];
      end
    end

    assign lane_end_regs[j] = {end_q[2], end_q[1], end_q[0]};
    assign end_pick = end_q[lane_end_index[j]];
    assign value_x = lane_from_store[j] ? store_x : end_pick[23:12];
    assign value_h = lane_from_store[j] ? store_h : end_pick[11:0];

    // four entries, one per due cycle modulo four, sharing one maximum
    logic signed [11:0] held_x;
    logic signed [11:0] held_h;
    logic               keep_x;
    logic               keep_h;
    logic signed [11:0] merged_x;
    logic signed [11:0] merged_h;

    assign held_x = entry_x[lane_entry[j]];
    assign held_h = entry_h[lane_entry[j]];

    // the held X is ordered against the read before its subtraction
    logic signed [11:0] order_base;
    logic [4:0]         order_cost;

    assign order_base = lane_from_store[j] ? store_h : end_pick[23:12];
    assign order_cost = lane_from_store[j] ? store_cost : 5'd0;
    assign keep_x = !lane_init[j] & ahead(held_x, order_base, order_cost, 5'd0);
    assign keep_h = !lane_init[j] & (held_h >= value_h);
    assign merged_x = keep_x ? held_x : value_x;
    assign merged_h = keep_h ? held_h : value_h;

    for (genvar i = 0; i < 4; i++) begin : g_entry
      logic               entry_clk;
      logic signed [11:0] x_q;
      logic signed [11:0] h_q;
      sga_clock_gate u_gate (
        .clk         (clk),
        .enable      ((lane_valid[j] & (lane_entry[j] == 2'(i))) | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );
      always_ff @(posedge entry_clk) begin
        x_q <= merged_x;
        h_q <= merged_h;
      end
      assign entry_x[i] = x_q;
      assign entry_h[i] = h_q;
    end

    // the row's registered one-hot select
    logic signed [11:0] select_x;
    logic signed [11:0] select_h;

    always_comb begin
      select_x = '0;
      select_h = '0;
      for (int i = 0; i < 4; i++) begin
        select_x = select_x | ({12{lane_entry_select[j][i]}} & entry_x[i]);
        select_h = select_h | ({12{lane_entry_select[j][i]}} & entry_h[i]);
      end
    end

    assign lane_entry_x[j] = select_x;
    assign lane_entry_h[j] = select_h;
  end

  // last columns into one word, written four cycles after row 0's end
  logic       write_valid [4];
  logic [6:0] write_slot [4];
  logic       slot_clk [4];
  logic [15:0] col_q [3];
  logic       col_clk [3];
  logic [15:0] skew_0a;
  logic [15:0] skew_0b;
  logic [15:0] skew_1a;
  logic       deskew_clk [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++) begin
        write_valid[k] <= 1'b0;
      end
    end else begin
      write_valid[0] <= first_end;
      for (int k = 1; k < 4; k++) begin
        write_valid[k] <= write_valid[k - 1];
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_write_slot
    logic       previous_valid;
    logic [6:0] previous_slot;
    if (k == 0) begin : g_head
      assign previous_valid = first_end;
      assign previous_slot = first_end_slot;
    end else begin : g_body
      assign previous_valid = write_valid[k - 1];
      assign previous_slot = write_slot[k - 1];
    end
    sga_clock_gate u_gate (
      .clk         (clk),
      .enable      (previous_valid | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );
    logic [6:0] slot_q;
    always_ff @(posedge slot_clk[k]) begin
      slot_q <= previous_slot;
    end
    assign write_slot[k] = slot_q;
  end

  for (genvar j = 0; j < 3; j++) begin : g_col
    sga_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_end_now[j] | rst),
      .test_enable (scan_en),
      .gated_clk   (col_clk[j])
    );
    logic [15:0] word_q;
    always_ff @(posedge col_clk[j]) begin
      word_q <= lane_col_word[j];
    end
    assign col_q[j] = word_q;
  end

  for (genvar k = 0; k < 2; k++) begin : g_deskew_gate
    sga_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid[k + 1] | rst),
      .test_enable (scan_en),
      .gated_clk   (deskew_clk[k])
    );
  end

  always_ff @(posedge deskew_clk[0]) begin
    skew_0a <= col_q[0];
  end

  always_ff @(posedge deskew_clk[1]) begin
    skew_0b <= skew_0a;
    skew_1a <= col_q[1];
  end

  assign busy = lane_valid[0] | lane_valid[1] | lane_valid[2] | lane_valid[3] |
                write_valid[0] | write_valid[1] | write_valid[2] | write_valid[3];

  assign store_write = write_valid[3];
  assign store_write_addr = write_slot[3];
  assign store_write_data = {lane_col_word[3], col_q[2], skew_1a, skew_0b};

endmodule
