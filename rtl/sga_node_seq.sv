// Node sequencer. It takes jobs, reads and checks their nodes, and turns each
// node into its issue cycles: one base per cycle, then bubbles when the node
// has more predecessors than bases. The schedule is made eight cycles before
// a column reaches row 0, so that every predecessor read can be placed,
// earliest deadline first, in the six to three cycles before its node is due.
// Columns wait in a seven-stage line, during which their base is fetched, and
// enter row 0 with their job's query. The line moves only a few bits per
// column, and what a node shares is written once into a small node table.
module sga_node_seq
  import sga_core_pkg::*;
#(
  parameter int ROWS = 24
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  // jobs
  input  logic              job_avail,
  input  logic [127:0]      job_word,
  output logic              job_take,
  input  logic              start_hold,
  input  logic              window_valid,
  input  logic              credit_ok,
  output logic              seq_busy,
  // memories
  output logic              table_read,
  output logic [7:0]        table_addr,
  input  logic [63:0]       table_data,
  output logic              base_read,
  output logic [7:0]        base_addr,
  input  logic [63:0]       base_data,
  // row 0
  output logic              issue_pass,
  output logic              issue_act,
  output column_t           issue_column,
  output logic [2*ROWS-1:0] issue_query,
  output logic [5:0]        issue_rows_left,
  output logic              issue_early,
  output source_t           issue_source,
  // predecessor reads for group 0
  output logic              read_valid,
  output read_t             read_cmd
);

  localparam int NODE_DEPTH = 4;
  localparam int JOB_DEPTH = 11;
  localparam int LINE = 7;

  typedef struct packed {
    logic [2:0]      error;
    logic [7:0]      node;
    logic            first;
    logic            last;
    logic [12:0]     addr;
    logic [12:0]     length;
    logic [1:0]      bubbles;
    logic [3:0]      in_job;
    logic [15:0]     distance;
    logic [27:0]     pred_slot;
    logic [6:0]      slot;
    logic [2:0]      last_group;
  } node_t;

  typedef struct packed {
    logic [5:0] seq;
    logic       old;
    logic [6:0] slot;
    logic [1:0] entry;
    logic       init;
    logic [2:0] last_group;
  } pending_t;

  typedef struct packed {
    logic [2*ROWS-1:0] query;
    logic [5:0]        rows_left;
  } job_t;

  // job take and node-table reads

  logic       fetch_open;
  logic [7:0] fetch_node;
  logic [7:0] fetch_last;
  logic       fetch_clk;
  logic [2:0] node_count;
  logic       decode_valid;
  logic       node_room;
  logic [3:0] job_count;
  logic       job_room;
  logic [5:0] job_length;
  logic [7:0] job_first_node;
  logic [7:0] job_last_node;
  logic [2:0] job_error;
  logic [2:0] job_last_group;
  logic       slot_valid;
  logic       slot_last;

  assign node_room = ({1'b0, node_count} + {3'b0, decode_valid}) < 4'(NODE_DEPTH);
  assign job_room = job_count < 4'(JOB_DEPTH);
  assign job_length = job_word[69:64];
  assign job_first_node = job_word[77:70];
  assign job_last_node = job_word[85:78];

  // reads stop after the row group of the job's last row
  assign job_last_group = 3'((job_length - 6'd1) >> 2);

  // first fault in code order
  always_comb begin
    if (job_length == 6'd0 || job_length > 6'(ROWS)) begin
      job_error = 3'd1;
    end else if (job_last_node < job_first_node) begin
      job_error = 3'd2;
    end else if (!window_valid) begin
      job_error = 3'd6;
    end else begin
      job_error = 3'd0;
    end
  end

  assign job_take = !rst & node_room & !fetch_open & job_avail & !start_hold & credit_ok & job_room;
  assign slot_valid = node_room & (fetch_open | job_take);
  assign slot_last = fetch_open ? (fetch_node == fetch_last) : ((job_error != 3'd0) | (job_first_node == job_last_node));
  assign table_read = slot_valid & (fetch_open | (job_error == 3'd0));
  assign table_addr = fetch_open ? fetch_node : job_first_node;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_open <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      if (slot_valid) begin
        fetch_open <= !slot_last;
      end
      decode_valid <= slot_valid;
    end
  end

  sga_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (slot_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  logic [7:0] decode_node;
  logic       decode_first;
  logic       decode_last;
  logic [2:0] decode_error;
  logic [2:0] fetch_last_group;
  logic [2:0] decode_last_group;

  always_ff @(posedge fetch_clk) begin
    fetch_node <= table_addr + 8'd1;
    if (!fetch_open) begin
      fetch_last <= job_last_node;
      fetch_last_group <= job_last_group;
    end
    decode_last_group <= fetch_open ? fetch_last_group : job_last_group;
    decode_node <= table_addr;
    decode_first <= !fetch_open;
    decode_last <= slot_last;
    decode_error <= fetch_open ? 3'd0 : job_error;
  end

  // node decode and checks

  node_t       decoded;
  logic [12:0] node_length;
  logic [2:0]  node_preds;
  logic [6:0]  node_slot;
  logic [3:0]  listed;
  logic [3:0]  in_job;
  logic [2:0]  in_job_count;
  logic [2:0]  decode_fault;
  logic [15:0] decoded_distance;

  assign node_length = {1'b0, table_data[24:13]};
  assign node_preds = table_data[27:25];
  assign node_slot = table_data[62:56];

  // Own slots of the last 15 nodes, and every slot the job has written. A
  // predecessor is inside the job when the job has written its slot, and
  // then the newest match among the last 15 is its distance in node ends,
  // with no match meaning 16 or more (distance 0 here). Entries left from
  // the previous job are older than every node of this one, so they need no
  // valid bits.
  localparam int HISTORY = 15;

  logic [6:0]   history_slot [HISTORY];
  logic [127:0] written;
  logic         history_clk;

  for (genvar i = 0; i < 4; i++) begin : g_pred
    logic [6:0]         slot;
    logic [HISTORY-1:0] hit;
    logic [3:0]         distance;
    assign slot = table_data[28 + 7 * i +: 7];
    for (genvar k = 0; k < HISTORY; k++) begin : g_hit
      assign hit[k] = (history_slot[k] == slot);
    end
    always_comb begin
      distance = '0;
      for (int k = HISTORY - 1; k >= 0; k--) begin
        if (hit[k]) begin
          distance = 4'(k + 1);
        end
      end
    end
    assign listed[i] = (node_preds > 3'(i));
    assign in_job[i] = listed[i] & !decode_first & written[slot];
    assign decoded_distance[4 * i +: 4] = distance;
  end

  sga_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (decode_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= (decode_first ? 128'd0 : written) | (128'd1 << node_slot);
    end
    history_slot[0] <= node_slot;
    for (int k = 1; k < HISTORY; k++) begin
      history_slot[k] <= history_slot[k - 1];
    end
  end

  assign in_job_count = 3'(in_job[0]) + 3'(in_job[1]) + 3'(in_job[2]) + 3'(in_job[3]);

  always_comb begin
    if (decode_error != 3'd0) begin
      decode_fault = decode_error;
    end else if (node_length == 13'd0) begin
      decode_fault = 3'd3;
    end else if (node_preds > 3'd4) begin
      decode_fault = 3'd4;
    end else begin
      decode_fault = 3'd0;
    end
  end

  assign decoded.error = decode_fault;
  assign decoded.distance = decoded_distance;
  assign decoded.node = decode_node;
  assign decoded.first = decode_first;
  assign decoded.last = decode_last;
  assign decoded.addr = table_data[12:0];
  assign decoded.length = node_length;
  assign decoded.in_job = in_job;
  assign decoded.pred_slot = table_data[55:28];
  assign decoded.slot = node_slot;
  assign decoded.last_group = decode_last_group;
  // a node of one base with four predecessors is followed by three bubbles
  assign decoded.bubbles = ({10'b0, in_job_count} > node_length) ? 2'(in_job_count - node_length[2:0]) : 2'd0;

  // node queue
  node_t      node_q [NODE_DEPTH];
  logic [1:0] node_write;
  logic [1:0] node_read;
  logic       node_pop;
  node_t      head;
  logic       head_valid;

  for (genvar i = 0; i < NODE_DEPTH; i++) begin : g_node_entry
    logic entry_clk;
    sga_clock_gate u_gate (
      .clk         (clk),
      .enable      ((decode_valid & (node_write == 2'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    node_t entry;
    always_ff @(posedge entry_clk) begin
      entry <= decoded;
    end
    assign node_q[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      node_write <= '0;
      node_read <= '0;
      node_count <= '0;
    end else begin
      node_write <= node_write + 2'(decode_valid);
      node_read <= node_read + 2'(node_pop);
      node_count <= node_count + 3'(decode_valid) - 3'(node_pop);
    end
  end

  assign head = node_q[node_read];
  assign head_valid = (node_count != 3'd0);

  // schedule: one issue cycle per clock, eight cycles before row 0

  logic        sched_busy;
  logic        sched_skip;
  node_t       current;
  logic [1:0]  bubbles_left;
  logic        trailing;
  logic [12:0] offset;
  logic [12:0] base_address;
  logic [5:0]  current_seq;
  logic [5:0]  seq_count;
  logic [1:0]  now;
  logic [3:0]  age [6];
  logic        sched_clk;
  logic        step_clk;

  logic is_token;
  logic is_bubble;
  logic is_base;
  logic is_first;
  logic is_last;
  logic is_done;
  logic node_fault;
  logic skip_now;
  logic discard;
  logic load;

  assign is_token = sched_busy & (current.error != 3'd0);
  assign is_base = sched_busy & !is_token & !trailing;
  assign is_bubble = sched_busy & !is_token & trailing;
  assign is_first = is_base & (offset == 13'd0);
  assign is_last = is_base & (offset == current.length - 13'd1);
  assign is_done = is_token | (is_last & (bubbles_left == 2'd0)) | (is_bubble & (bubbles_left == 2'd1));

  // after a bad node the rest of its job is dropped
  assign node_fault = is_token & (current.error >= 3'd3) & (current.error <= 3'd5);
  assign skip_now = sched_skip | (node_fault & !current.last);
  assign discard = skip_now & head_valid & !head.first;
  assign load = head_valid & !discard & (!sched_busy | is_done);
  assign node_pop = load | discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      sched_busy <= 1'b0;
      sched_skip <= 1'b0;
      seq_count <= '0;
      now <= '0;
    end else begin
      sched_busy <= load | (sched_busy & !is_done);
      sched_skip <= skip_now & !load;
      if (load && head.error == 3'd0) begin
        seq_count <= seq_count + 6'd1;
      end
      now <= now + 2'd1;
    end
  end

  sga_clock_gate u_sched_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (sched_clk)
  );

  always_ff @(posedge sched_clk) begin
    current <= head;
    current_seq <= seq_count;
  end

  sga_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (load | is_bubble | is_base | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (load) begin
      bubbles_left <= head.bubbles;
      trailing <= 1'b0;
      offset <= '0;
      base_address <= head.addr;
    end else if (is_bubble) begin
      bubbles_left <= bubbles_left - 2'd1;
    end else begin
      trailing <= is_last;
      offset <= offset + 13'd1;
      base_address <= base_address + 13'd1;
    end
  end

  // cycles since each of the last six nodes ended
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 6; k++) begin
        age[k] <= 4'd15;
      end
    end else if (is_last) begin
      age[0] <= 4'd1;
      for (int k = 1; k < 6; k++) begin
        age[k] <= (age[k - 1] == 4'd15) ? 4'd15 : age[k - 1] + 4'd1;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        age[k] <= (age[k] == 4'd15) ? 4'd15 : age[k] + 4'd1;
      end
    end
  end

  // Each predecessor's source follows from how long before the node's first
  // base it ended: one cycle is the PE's own registers, two cycles the own
  // registers one cycle early, three cycles the own registers two cycles
  // early, four to six cycles an end register two cycles early, and seven or
  // more a read in the merge slice.
  logic [3:0] pred_own;
  logic [3:0] pred_previous;
  logic [3:0] pred_recent;
  logic [3:0] pred_early;
  logic [3:0] pred_read;
  logic [1:0] pred_index [4];
  logic [2:0] end_early;

  for (genvar i = 0; i < 4; i++) begin : g_source
    logic [3:0] distance;
    logic [3:0] delta;
    logic [1:0] later;
    assign distance = current.distance[4 * i +: 4];
    assign delta = (distance != 4'd0 && distance <= 4'd6) ? age[distance[2:0] - 3'd1] : 4'd15;
    // nodes after this predecessor that end too late for end register 0 two cycles early
    assign later = 2'(age[0] <= 4'd3) + 2'((distance >= 4'd3) & (age[1] <= 4'd3))
                 + 2'((distance >= 4'd4) & (age[2] <= 4'd3));
    assign pred_own[i] = current.in_job[i] & (distance == 4'd1);
    assign pred_previous[i] = current.in_job[i] & (distance != 4'd1) & (delta == 4'd2);
    assign pred_recent[i] = current.in_job[i] & (distance != 4'd1) & (delta == 4'd3);
    assign pred_early[i] = current.in_job[i] & (distance != 4'd1) & (delta >= 4'd4) & (delta <= 4'd6);
    assign pred_read[i] = current.in_job[i] & (distance != 4'd1) & (delta >= 4'd7);
    assign pred_index[i] = 2'(distance - 4'd1 - 4'(later));
  end

  always_comb begin
    end_early = '0;
    for (int i = 0; i < 4; i++) begin
      if (pred_early[i]) begin
        end_early[pred_index[i]] = 1'b1;
      end
    end
  end

  // column leaving the schedule
  logic    emit_live;
  logic    emit_act;
  logic    node_start;
  source_t emit_source;

  assign emit_live = is_token | is_base;
  assign emit_act = is_base;
  assign node_start = is_token | is_first;

  always_comb begin
    emit_source = '0;
    if (is_first) begin
      emit_source.own = |pred_own;
      emit_source.previous = |pred_previous;
      emit_source.recent = |pred_recent;
      emit_source.ends = end_early;
      emit_source.merged = |pred_read;
      emit_source.entry = 4'b0001 << now;
      emit_source.boundary = (current.in_job == 4'd0);
    end
  end

  // predecessor reads, earliest deadline first

  localparam int READ_DEPTH = 16;

  pending_t    pending [READ_DEPTH];
  logic [3:0]  pending_write;
  logic [3:0]  pending_read;
  logic [4:0]  pending_count;
  logic [2:0]  push_count;
  logic [1:0]  push_position [4];
  logic [3:0]  push;

  pending_t    pred_pending [4];

  for (genvar i = 0; i < 4; i++) begin : g_pred_pending
    logic [3:0] distance;
    assign distance = current.distance[4 * i +: 4];
    assign pred_pending[i] = {current_seq - 6'(distance), distance == 4'd0, current.pred_slot[7 * i +: 7], now,
                              push_position[i] == 2'd0, current.last_group};
  end

  assign push = is_first ? pred_read : 4'd0;
  assign push_position[0] = 2'd0;
  assign push_position[1] = 2'(push[0]);
  assign push_position[2] = 2'(push[0]) + 2'(push[1]);
  assign push_position[3] = 2'(push[0]) + 2'(push[1]) + 2'(push[2]);
  assign push_count = 3'(push[0]) + 3'(push[1]) + 3'(push[2]) + 3'(push[3]);

  logic pending_bank_clk;

  sga_clock_gate u_pending_bank_gate (
    .clk         (clk),
    .enable      ((|push) | rst),
    .test_enable (scan_en),
    .gated_clk   (pending_bank_clk)
  );

  for (genvar e = 0; e < READ_DEPTH; e++) begin : g_pending
    logic     hit [4];
    logic     write;
    pending_t value;
    logic     entry_clk;
    for (genvar i = 0; i < 4; i++) begin : g_hit
      assign hit[i] = push[i] & ((pending_write + 4'(push_position[i])) == 4'(e));
    end
    assign write = hit[0] | hit[1] | hit[2] | hit[3];
    always_comb begin
      value = '0;
      for (int i = 0; i < 4; i++) begin
        if (hit[i]) begin
          value = pred_pending[i];
        end
      end
    end
    sga_clock_gate u_gate (
      .clk         (pending_bank_clk),
      .enable      (write | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    pending_t entry;
    always_ff @(posedge entry_clk) begin
      entry <= value;
    end
    assign pending[e] = entry;
  end

  logic     pending_valid;
  pending_t pending_head;

  assign pending_valid = (pending_count != 5'd0);
  assign pending_head = pending[pending_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
    end else begin
      pending_write <= pending_write + 4'(push_count);
      pending_read <= pending_read + 4'(pending_valid);
      pending_count <= pending_count + 5'(push_count) - 5'(pending_valid);
    end
  end

  // Node ends seen by row 0, as sequence numbers: ended[0] covers columns
  // scheduled eight or more cycles ago, ended[4] twelve or more. A read in
  // the next cycle finds a node of twelve or more in the column store and a
  // younger one in the end registers.
  logic [5:0] ended [5];
  logic [5:0] store_age;
  logic [5:0] end_age;
  logic       read_clk;

  assign store_age = ended[4] - pending_head.seq;
  assign end_age = ended[0] - pending_head.seq;

  // only the sign of one age and the low bits of the other are needed
  logic unused_age;
  assign unused_age = ^{store_age[4:0], end_age[5:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pending_valid;
    end
  end

  sga_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (pending_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_cmd.from_store <= pending_head.old | !store_age[5];
    read_cmd.end_index <= end_age[1:0];
    read_cmd.slot <= pending_head.slot;
    read_cmd.entry <= pending_head.entry;
    read_cmd.init <= pending_head.init;
    read_cmd.last_group <= pending_head.last_group;
  end

  // issue line with base fetch

  // What a node shares is written once, at its first column, into an entry
  // of the node table. Eight entries cover the seven stages and the column
  // being emitted, so an entry is never rewritten while a column of its node
  // is still in the line.
  localparam int LINE_NODES = 8;

  typedef struct packed {
    logic [7:0]  node;
    logic [2:0]  error;
    logic [5:0]  seq;
    logic        job_first;
    logic        job_last;
    logic [12:0] addr;
    logic [6:0]  slot;
    source_t     source;
  } line_node_t;

  line_node_t  line_node [LINE_NODES];
  line_node_t  node_in;
  logic [2:0]  node_index;
  logic [2:0]  emit_index;

  assign node_in.node = current.node;
  assign node_in.error = is_token ? current.error : 3'd0;
  assign node_in.seq = current_seq;
  assign node_in.job_first = current.first;
  assign node_in.job_last = current.last;
  assign node_in.addr = base_address;
  assign node_in.slot = current.slot;
  assign node_in.source = emit_source;

  assign emit_index = node_start ? node_index + 3'd1 : node_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_index <= '0;
    end else begin
      node_index <= emit_index;
    end
  end

  logic line_node_bank_clk;

  sga_clock_gate u_line_node_bank_gate (
    .clk         (clk),
    .enable      (node_start | rst),
    .test_enable (scan_en),
    .gated_clk   (line_node_bank_clk)
  );

  for (genvar i = 0; i < LINE_NODES; i++) begin : g_line_node
    logic entry_clk;
    sga_clock_gate u_gate (
      .clk         (line_node_bank_clk),
      .enable      ((node_start & (emit_index == 3'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    line_node_t entry;
    always_ff @(posedge entry_clk) begin
      entry <= node_in;
    end
    assign line_node[i] = entry;
  end

  // per-column bits
  logic        line_live [LINE];
  logic        line_act [LINE];
  logic        line_first [LINE];
  logic        line_last [LINE];
  logic [2:0]  line_index [LINE];
  logic        line_clk [LINE];
  logic        line_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LINE; k++) begin
        line_live[k] <= 1'b0;
        line_act[k] <= 1'b0;
      end
    end else begin
      line_live[0] <= emit_live;
      line_act[0] <= emit_act;
      for (int k = 1; k < LINE; k++) begin
        line_live[k] <= line_live[k - 1];
        line_act[k] <= line_act[k - 1];
      end
    end
  end

  for (genvar k = 0; k < LINE; k++) begin : g_line
    logic previous_live;
    if (k == 0) begin : g_head
      assign previous_live = emit_live;
    end else begin : g_body
      assign previous_live = line_live[k - 1];
    end
    sga_clock_gate u_gate (
      .clk         (clk),
      .enable      (previous_live | rst),
      .test_enable (scan_en),
      .gated_clk   (line_clk[k])
    );
    logic       first_q;
    logic       last_q;
    logic [2:0] index_q;
    if (k == 0) begin : g_load
      always_ff @(posedge line_clk[k]) begin
        first_q <= is_first;
        last_q <= is_last;
        index_q <= emit_index;
      end
    end else begin : g_move
      always_ff @(posedge line_clk[k]) begin
        first_q <= line_first[k - 1];
        last_q <= line_last[k - 1];
        index_q <= line_index[k - 1];
      end
    end
    assign line_first[k] = first_q;
    assign line_last[k] = last_q;
    assign line_index[k] = index_q;
  end

  // A node's bases leave the schedule on consecutive cycles, so the base
  // address of stage 4 and the offset of stage 6 count on from the node's
  // first column.
  logic        fetch_head;
  logic        out_head;
  logic [12:0] fetch_address;
  logic [4:0]  select_address;
  logic [12:0] out_offset;
  logic [1:0]  out_base;

  assign fetch_head = line_first[3] | (line_live[3] & !line_act[3]);
  assign out_head = line_first[LINE - 2] | (line_live[LINE - 2] & !line_act[LINE - 2]);

  line_node_t fetch_entry;

  assign fetch_entry = line_node[line_index[3]];

  always_ff @(posedge line_clk[4]) begin
    fetch_address <= fetch_head ? fetch_entry.addr : fetch_address + 13'd1;
  end

  always_ff @(posedge line_clk[5]) begin
    select_address <= fetch_address[4:0];
  end

  // base word of stage 4, read only when it changes
  logic [7:0]  word_tag;
  logic        word_tag_valid;
  logic        word_fresh;
  logic [63:0] word_buffer;
  logic [63:0] word_now;
  logic [1:0]  line_base;
  logic        tag_clk;
  logic        buffer_clk;

  assign base_addr = fetch_address[12:5];
  assign base_read = line_act[4] & (!word_tag_valid | (word_tag != base_addr));

  // The loader writes the base memory only while the sequencer is idle, so
  // the tag is dropped whenever it is.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_tag_valid <= 1'b0;
      word_fresh <= 1'b0;
    end else begin
      word_tag_valid <= seq_busy & (word_tag_valid | base_read);
      word_fresh <= base_read;
    end
  end

  sga_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (base_read | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    word_tag <= base_addr;
  end

  sga_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (word_fresh | rst),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    word_buffer <= base_data;
  end

  assign word_now = word_fresh ? base_data : word_buffer;
  assign line_base = word_now[{select_address, 1'b0} +: 2];

  always_ff @(posedge line_clk[LINE - 1]) begin
    out_offset <= out_head ? 13'd0 : out_offset + 13'd1;
    out_base <= line_base;
  end

  // Row 0 takes the sources and the node's fields from registers, loaded
  // from the table one stage early and only at a node's first column or
  // token, so that no table select sits in front of row 0.
  line_node_t source_node;
  line_node_t head_node;
  source_t    source_q;
  line_node_t out_node;
  logic       source_clk;
  logic       out_node_clk;

  assign source_node = line_node[line_index[LINE - 3]];
  assign head_node = line_node[line_index[LINE - 2]];

  sga_clock_gate u_source_gate (
    .clk         (clk),
    .enable      ((line_act[LINE - 3] & line_first[LINE - 3]) | rst),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_q <= source_node.source;
  end

  sga_clock_gate u_out_node_gate (
    .clk         (clk),
    .enable      (out_head | rst),
    .test_enable (scan_en),
    .gated_clk   (out_node_clk)
  );

  always_ff @(posedge out_node_clk) begin
    out_node <= head_node;
  end

  // column into row 0
  logic    out_token;
  column_t out_column;

  assign out_token = line_live[LINE - 1] & !line_act[LINE - 1];

  always_comb begin
    out_column.first = line_first[LINE - 1];
    out_column.last = line_last[LINE - 1];
    out_column.job_first = out_node.job_first & (out_token | line_first[LINE - 1]);
    out_column.job_last = out_token | (out_node.job_last & line_last[LINE - 1]);
    out_column.node = out_node.node;
    out_column.offset = out_offset;
    out_column.base = out_base;
    out_column.error = out_node.error;
    out_column.seq = out_node.seq;
    out_column.slot = out_node.slot;
  end

  logic unused_line;
  assign unused_line = ^{fetch_entry.node, fetch_entry.error, fetch_entry.seq, fetch_entry.job_first, fetch_entry.job_last,
                         fetch_entry.slot, fetch_entry.source, source_node.node, source_node.error, source_node.seq,
                         source_node.job_first, source_node.job_last, source_node.addr, source_node.slot,
                         out_node.addr, out_node.source};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 5; k++) begin
        ended[k] <= 6'h3f;
      end
    end else begin
      if (issue_act && issue_column.last) begin
        ended[0] <= issue_column.seq;
      end
      for (int k = 1; k < 5; k++) begin
        ended[k] <= ended[k - 1];
      end
    end
  end

  // jobs from take to row 0

  job_t       job_q [JOB_DEPTH];
  logic [3:0] job_write;
  logic [3:0] job_read;
  logic       job_pop;
  job_t       job_in;
  job_t       job_head;

  assign job_in.query = job_word[2*ROWS-1:0];
  assign job_in.rows_left = (job_error != 3'd0) ? 6'd2 : job_length + 6'd1;
  assign job_pop = issue_pass & issue_column.job_last;

  logic job_bank_clk;

  sga_clock_gate u_job_bank_gate (
    .clk         (clk),
    .enable      (job_take | rst),
    .test_enable (scan_en),
    .gated_clk   (job_bank_clk)
  );

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_job_entry
    logic entry_clk;
    sga_clock_gate u_gate (
      .clk         (job_bank_clk),
      .enable      ((job_take & (job_write == 4'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );
    job_t entry;
    always_ff @(posedge entry_clk) begin
      entry <= job_in;
    end
    assign job_q[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
    end else begin
      if (job_take) begin
        job_write <= (job_write == 4'(JOB_DEPTH - 1)) ? 4'd0 : job_write + 4'd1;
      end
      if (job_pop) begin
        job_read <= (job_read == 4'(JOB_DEPTH - 1)) ? 4'd0 : job_read + 4'd1;
      end
      job_count <= job_count + 4'(job_take) - 4'(job_pop);
    end
  end

  // sources of a first base reach row 0 one cycle ahead of its column
  assign issue_early = line_act[LINE - 2] & line_first[LINE - 2];
  assign issue_source = source_q;

  assign issue_pass = line_live[LINE - 1];
  assign issue_act = line_act[LINE - 1];
  assign issue_column = out_column;
  assign job_head = job_q[job_read];
  assign issue_query = job_head.query;
  assign issue_rows_left = job_head.rows_left;

  assign seq_busy = fetch_open | decode_valid | (node_count != 3'd0) | sched_busy | line_any;

  always_comb begin
    line_any = 1'b0;
    for (int k = 0; k < LINE; k++) begin
      line_any = line_any | line_live[k];
    end
  end

  if (ROWS < 32) begin : g_short_query
    logic unused_query;
    assign unused_query = ^job_word[63:2*ROWS];
  end

  // reserved job bits and table bits
  logic unused;
  assign unused = ^{job_word[127:86], table_data[63], current.addr, current.bubbles};

endmodule
