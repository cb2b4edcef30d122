// Result unit: buffers the array's results and drives the result port. The
// port is driven from a head register, and the other RESULT_DEPTH - 1 entries
// form a circular buffer behind it, bypassed when the buffer is empty. The
// core starts a job only against a free entry, so the buffer never
// overflows, and result_release returns the entry in the cycle after its
// result leaves. The zero upper bits of the result word are not stored.
module sga_result_unit #(
  parameter int RESULT_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // array side
  input  logic        core_valid,
  input  logic [63:0] core_word,
  output logic        result_release,

  // result port
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data
);

  localparam int WORD_BITS = 52;
  localparam int BODY_DEPTH = RESULT_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BODY_DEPTH);
  localparam int COUNT_BITS = $clog2(BODY_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_POINTER = POINTER_BITS'(BODY_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(BODY_DEPTH);

  logic                    head_valid;
  logic [WORD_BITS-1:0]    head_word;
  logic [WORD_BITS-1:0]    body [BODY_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    release_q;
  logic                    pop;
  logic                    head_free;
  logic                    body_empty;
  logic                    from_body;
  logic                    bypass;
  logic                    body_write;
  logic                    head_enable;
  logic                    head_clk;
  logic [BODY_DEPTH-1:0]   body_enable;
  logic [BODY_DEPTH-1:0]   body_clk;

  // head and buffer moves
  assign pop = result_valid & result_ready;
  assign head_free = !head_valid | pop;
  assign body_empty = (count == '0);
  assign from_body = head_free & !body_empty;
  assign bypass = head_free & body_empty;
  assign body_write = core_valid & !bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      release_q <= 1'b0;
    end else begin
      head_valid <= !head_free | !body_empty | core_valid;
      if (from_body) begin
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
      end
      if (body_write) begin
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(body_write) - COUNT_BITS'(from_body);
      release_q <= pop;
    end
  end

  // head register
  assign head_enable = (head_free & (core_valid | !body_empty)) | rst;

  sga_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The head loads only when free, so result_ready stays out of the data select.
  always_ff @(posedge head_clk) begin
    head_word <= body_empty ? core_word[WORD_BITS-1:0] : body[read_pointer];
  end

  // buffer entries, one clock gate each below a gate for the whole buffer
  logic bank_clk;

  sga_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (body_write | rst),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  for (genvar i = 0; i < BODY_DEPTH; i++) begin : g_entry
    assign body_enable[i] = (body_write & (write_pointer == POINTER_BITS'(i))) | rst;

    sga_clock_gate u_gate (
      .clk         (bank_clk),
      .enable      (body_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (body_clk[i])
    );

    logic [WORD_BITS-1:0] entry;

    always_ff @(posedge body_clk[i]) begin
      entry <= core_word[WORD_BITS-1:0];
    end

    assign body[i] = entry;
  end

  // result port
  assign result_valid = head_valid & !rst;
  assign result_data = {{(64 - WORD_BITS){1'b0}}, head_word};
  assign result_release = release_q;

  // Credits keep the buffer from overflowing.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(body_write && !from_body && count == FULL_COUNT));
    end
  end

  // core_word[63:52] is zero by the result word layout
  logic unused_core_word;
  assign unused_core_word = ^core_word[63:WORD_BITS];

endmodule
