// Job queue: a two-entry buffer between the job port and the node sequencer.
// job_ready is a register loaded with what the next cycle will allow, so it
// is high whenever an entry will be free and the configuration unit keeps
// the port open. The reserved upper bits of the job word are not stored.
module sga_job_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // job port
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [127:0] job_data,

  // configuration unit
  input  logic         port_open_next,

  // node sequencer
  output logic         job_avail,
  output logic [127:0] job_word,
  input  logic         job_take,

  // graph loader
  output logic         empty_next
);

  localparam int WORD_BITS = 102;

  logic                 ready_q;
  logic [1:0]           entry_valid;
  logic [1:0]           entry_valid_next;
  logic                 write_select;
  logic                 read_select;
  logic                 push;
  logic                 pop;
  logic [WORD_BITS-1:0] entry0;
  logic [WORD_BITS-1:0] entry1;
  logic                 entry0_enable;
  logic                 entry1_enable;
  logic                 entry0_clk;
  logic                 entry1_clk;

  // port side
  assign job_ready = ready_q & !rst;
  assign push = job_valid & job_ready;
  assign pop = job_take;

  // entry state
  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_select] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_select] = 1'b1;
    end
  end

  assign empty_next = !(|entry_valid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      entry_valid <= 2'b00;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      ready_q <= port_open_next & !(&entry_valid_next);
      entry_valid <= entry_valid_next;
      write_select <= write_select ^ push;
      read_select <= read_select ^ pop;
    end
  end

  // entry storage
  assign entry0_enable = (push & !write_select) | rst;
  assign entry1_enable = (push & write_select) | rst;

  sga_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_enable),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  sga_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_enable),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= job_data[WORD_BITS-1:0];
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= job_data[WORD_BITS-1:0];
  end

  // head entry
  assign job_avail = entry_valid[read_select];
  assign job_word = {{(128 - WORD_BITS){1'b0}}, read_select ? entry1 : entry0};

  // The sequencer takes only a queued job.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!job_take || job_avail);
    end
  end

  // job_data[127:102] is reserved
  logic unused_job_data;
  assign unused_job_data = ^job_data[127:WORD_BITS];

endmodule
