// Processing element: the one-cycle loop of one query row. The own H and E
// registers give two saturated terms (E - extend, H - open - extend), the
// copies of row r-1 give the two F terms, and the input stage gives X and DX,
// the larger of X and the diagonal term. Rather than chaining a maximum for
// E, F and H, every pair of candidates is ordered at once straight from the
// registers, with the constants folded into one three-input sum, and E, F and
// H are picked one-hot from the saturated terms. The registered own-term mask
// removes the own terms when the immediately preceding node is not a
// predecessor.
module sga_pe
  import sga_core_pkg::*;
(
  input  logic               clk_compute,
  input  logic signed [11:0] up_h,
  input  logic signed [11:0] up_f,
  input  logic signed [11:0] merge_x,
  input  logic signed [11:0] merge_dx,
  input  logic               own_enable,
  input  logic [3:0]         open,
  input  logic [3:0]         extend,
  input  logic [4:0]         open_extend,
  output logic signed [11:0] h,
  output logic signed [11:0] e,
  output logic signed [11:0] own_e,
  output logic signed [11:0] own_h,
  output logic               own_order,
  output logic signed [11:0] h_next,
  output logic signed [11:0] f_next
);

  logic [4:0] open_wide;
  logic [4:0] extend_wide;

  assign open_wide = {1'b0, open};
  assign extend_wide = {1'b0, extend};

  // saturated candidates
  logic signed [11:0] up_f_term;
  logic signed [11:0] up_h_term;

  assign own_e = sub_sat(e, extend_wide);
  assign own_h = sub_sat(h, open_extend);
  assign up_f_term = sub_sat(up_f, extend_wide);
  assign up_h_term = sub_sat(up_h, open_extend);

  // pairwise order, the first named candidate ahead on a tie
  logic e_h;
  logic e_x;
  logic h_x;
  logic e_dx;
  logic e_upf;
  logic e_uph;
  logic h_dx;
  logic h_upf;
  logic h_uph;
  logic dx_upf;
  logic dx_uph;
  logic upf_uph;

  assign e_h = ahead(e, h, open_wide, 5'd0);
  assign e_x = ahead(e, merge_x, 5'd0, extend_wide);
  assign h_x = ahead(h, merge_x, 5'd0, open_extend);
  assign e_dx = ahead(e, merge_dx, 5'd0, extend_wide);
  assign e_upf = ahead(e, up_f, 5'd0, 5'd0);
  assign e_uph = ahead(e, up_h, open_wide, 5'd0);
  assign h_dx = ahead(h, merge_dx, 5'd0, open_extend);
  assign h_upf = ahead(h, up_f, 5'd0, open_wide);
  assign h_uph = ahead(h, up_h, 5'd0, 5'd0);
  assign dx_upf = ahead(merge_dx, up_f, extend_wide, 5'd0);
  assign dx_uph = ahead(merge_dx, up_h, open_extend, 5'd0);
  assign upf_uph = ahead(up_f, up_h, open_wide, 5'd0);

  // E: own terms or X
  logic               pick_e_e;
  logic               pick_e_h;
  logic               pick_e_x;
  logic signed [11:0] e_next;

  assign pick_e_e = own_enable & e_h & e_x;
  assign pick_e_h = own_enable & !e_h & h_x;
  assign pick_e_x = !(pick_e_e | pick_e_h);
  assign e_next = ({12{pick_e_e}} & own_e) | ({12{pick_e_h}} & own_h) | ({12{pick_e_x}} & merge_x);

  // H: own terms, DX or F
  logic pick_h_e;
  logic pick_h_h;
  logic pick_h_dx;
  logic pick_h_upf;
  logic pick_h_uph;

  assign pick_h_e = own_enable & e_h & e_dx & e_upf & e_uph;
  assign pick_h_h = own_enable & !e_h & h_dx & h_upf & h_uph;
  assign pick_h_dx = (!own_enable | (!e_dx & !h_dx)) & dx_upf & dx_uph;
  assign pick_h_upf = (!own_enable | (!e_upf & !h_upf)) & !dx_upf & upf_uph;
  assign pick_h_uph = !(pick_h_e | pick_h_h | pick_h_dx | pick_h_upf);

  assign h_next = ({12{pick_h_e}} & own_e) | ({12{pick_h_h}} & own_h) | ({12{pick_h_dx}} & merge_dx)
                | ({12{pick_h_upf}} & up_f_term) | ({12{pick_h_uph}} & up_h_term);

  // F for the row below
  assign f_next = upf_uph ? up_f_term : up_h_term;
  assign own_order = e_h;

  always_ff @(posedge clk_compute) begin
    h <= h_next;
    e <= e_next;
  end

endmodule
