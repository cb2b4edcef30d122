// Graph loader: takes load beats, registers each one and writes it into the
// node table or the base memory in the next cycle. It owns both memory ports
// and passes the sequencer's reads through when no write is due. A window's
// first beat is taken only when no job is queued or issuing, and from then
// until the last beat is written load_hold keeps every job from starting, so
// loader writes and sequencer reads never meet.
module sga_graph_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // graph-load port
  input  logic         graph_valid,
  output logic         graph_ready,
  input  logic [127:0] graph_data,

  // job queue and node sequencer
  input  logic         queue_empty_next,
  input  logic         job_take,
  input  logic         seq_busy,
  output logic         load_hold,
  output logic         window_valid,

  // sequencer reads
  input  logic         table_read,
  input  logic [7:0]   table_addr,
  input  logic         base_read,
  input  logic [7:0]   base_addr,

  // node table port
  output logic         table_enable,
  output logic         table_write_enable,
  output logic [7:0]   table_ram_addr,
  output logic [63:0]  table_write_data,

  // base memory port
  output logic         base_enable,
  output logic         base_write_enable,
  output logic [7:0]   base_ram_addr,
  output logic [63:0]  base_write_data
);

  logic        ready_q;
  logic        in_load;
  logic        in_load_next;
  logic        write_pending;
  logic        window_valid_q;
  logic        accept;
  logic        beat_first;
  logic        beat_last_in;
  logic        opening;
  logic        keep;
  logic        idle_next;
  logic        beat_enable;
  logic        beat_clk;
  logic [63:0] beat_word;
  logic [7:0]  beat_addr;
  logic        beat_target;
  logic        beat_last;
  logic        table_write;
  logic        base_write;

  // beat decode
  assign graph_ready = ready_q & !rst;
  assign accept = graph_valid & graph_ready;
  assign beat_first = graph_data[73];
  assign beat_last_in = graph_data[74];
  assign opening = accept & beat_first;
  assign keep = opening | (accept & in_load);
  assign in_load_next = (in_load | opening) & !(keep & beat_last_in);

  // A first beat needs an empty queue and an idle sequencer in its own cycle,
  // so the registered ready looks at both one cycle ahead.
  assign idle_next = queue_empty_next & !job_take & !seq_busy;

  // load state
  // The window is marked valid when its last beat is written. It is not
  // cleared by a first beat, because no job can start while a load is open.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      in_load <= 1'b0;
      write_pending <= 1'b0;
      window_valid_q <= 1'b0;
    end else begin
      ready_q <= in_load_next | idle_next;
      in_load <= in_load_next;
      write_pending <= keep;
      if (write_pending && beat_last) begin
        window_valid_q <= 1'b1;
      end
    end
  end

  assign load_hold = in_load | write_pending;
  assign window_valid = window_valid_q;

  // beat register
  assign beat_enable = keep | rst;

  sga_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_word <= graph_data[63:0];
    beat_addr <= graph_data[71:64];
    beat_target <= graph_data[72];
    beat_last <= beat_last_in;
  end

  // memory ports, loader write before sequencer read
  assign table_write = write_pending & !beat_target;
  assign base_write = write_pending & beat_target;

  assign table_enable = table_write | table_read;
  assign table_write_enable = table_write;
  assign table_ram_addr = write_pending ? beat_addr : table_addr;
  assign table_write_data = beat_word;

  assign base_enable = base_write | base_read;
  assign base_write_enable = base_write;
  assign base_ram_addr = write_pending ? beat_addr : base_addr;
  assign base_write_data = beat_word;

  // A loader write and a sequencer read never share a cycle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_pending && (table_read || base_read)));
    end
  end

  // graph_data[127:75] is reserved
  logic unused_graph_data;
  assign unused_graph_data = ^graph_data[127:75];

endmodule
