// Score arithmetic and the words that move through the compute core
package sga_core_pkg;

  localparam logic signed [11:0] SCORE_MIN = 12'sh800;
  localparam logic signed [11:0] SCORE_MAX = 12'sh7ff;

  // one issue cycle, as it moves down the rows
  typedef struct packed {
    logic        first;
    logic        last;
    logic        job_first;
    logic        job_last;
    logic [7:0]  node;
    logic [12:0] offset;
    logic [1:0]  base;
    logic [2:0]  error;
    logic [5:0]  seq;
    logic [6:0]  slot;
  } column_t;

  // predecessor sources of a node's first base, one cycle ahead of its column
  typedef struct packed {
    logic       own;
    logic       previous;
    logic       recent;
    logic [2:0] ends;
    logic       merged;
    logic [3:0] entry;
    logic       boundary;
  } source_t;

  // one predecessor read, as it moves down the merge lanes
  typedef struct packed {
    logic       from_store;
    logic [1:0] end_index;
    logic [6:0] slot;
    logic [1:0] entry;
    logic       init;
    logic [2:0] last_group;
  } read_t;

  // score and place of a job's best, as it moves down the result chain
  typedef struct packed {
    logic [2:0]         error;
    logic [12:0]        offset;
    logic [7:0]         node;
    logic signed [11:0] score;
  } best_t;

  function automatic logic signed [11:0] sub_sat(input logic signed [11:0] value, input logic [4:0] amount);
    logic signed [12:0] wide;
    wide = {value[11], value} - {8'b0, amount};
    return (wide[12] != wide[11]) ? SCORE_MIN : wide[11:0];
  endfunction

  function automatic logic signed [11:0] add_sat(input logic signed [11:0] value, input logic signed [4:0] amount);
    logic signed [12:0] wide;
    wide = {value[11], value} + {{8{amount[4]}}, amount};
    if (wide[12] == wide[11]) begin
      return wide[11:0];
    end
    return wide[12] ? SCORE_MIN : SCORE_MAX;
  endfunction

  // Order of two candidates before saturation, p + plus >= q + minus.
  // Saturation keeps the order, so a select on it is exact without waiting
  // for the subtractions. Only the sign of the sum is used.
  function automatic logic ahead(input logic signed [11:0] p, input logic signed [11:0] q, input logic [4:0] plus,
                                 input logic [4:0] minus);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [13:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    sum = {{2{p[11]}}, p} - {{2{q[11]}}, q} + {9'b0, plus} - {9'b0, minus};
    return !sum[13];
  endfunction

  function automatic logic signed [11:0] max2(input logic signed [11:0] a, input logic signed [11:0] b);
    return (a >= b) ? a : b;
  endfunction

  // Three inputs compare every pair at once, so the select sits one
  // comparator deep.
  function automatic logic signed [11:0] max3(input logic signed [11:0] a, input logic signed [11:0] b,
                                              input logic signed [11:0] c);
    logic a_b;
    logic a_c;
    logic b_c;
    a_b = (a >= b);
    a_c = (a >= c);
    b_c = (b >= c);
    if (a_b && a_c) begin
      return a;
    end
    return b_c ? b : c;
  endfunction

endpackage
