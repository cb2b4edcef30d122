// Processing element: the one-cycle loop of one query row. The own H and E
// registers give two saturated terms (E - extend, H - open - extend), the
// copies of row r-1 give the two F terms, and the input stage gives the
// diagonal term and X. Rather than chaining a maximum for E, one for F and one
// for H, every pair of candidates is ordered at once straight from the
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
  input  logic signed [11:0] diag,
  input  logic signed [11:0] merge_x,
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
  logic e_diag;
  logic e_x;
  logic e_upf;
  logic e_uph;
  logic h_diag;
  logic h_x;
  logic h_upf;
  logic h_uph;
  logic diag_x;
  logic diag_upf;
  logic diag_uph;
  logic x_upf;
  logic x_uph;
  logic upf_uph;

  assign e_h = ahead(e, h, open_wide, 5'd0);
  assign e_diag = ahead(e, diag, 5'd0, extend_wide);
  assign e_x = ahead(e, merge_x, 5'd0, extend_wide);
  assign e_upf = ahead(e, up_f, 5'd0, 5'd0);
  assign e_uph = ahead(e, up_h, open_wide, 5'd0);
  assign h_diag = ahead(h, diag, 5'd0, open_extend);
  assign h_x = ahead(h, merge_x, 5'd0, open_extend);
  assign h_upf = ahead(h, up_f, 5'd0, open_wide);
  assign h_uph = ahead(h, up_h, 5'd0, 5'd0);
  assign diag_x = (diag >= merge_x);
  assign diag_upf = ahead(diag, up_f, extend_wide, 5'd0);
  assign diag_uph = ahead(diag, up_h, open_extend, 5'd0);
  assign x_upf = ahead(merge_x, up_f, extend_wide, 5'd0);
  assign x_uph = ahead(merge_x, up_h, open_extend, 5'd0);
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

  // H: own terms, diagonal, X or F
  logic pick_h_e;
  logic pick_h_h;
  logic pick_h_diag;
  logic pick_h_x;
  logic pick_h_upf;
  logic pick_h_uph;

  assign pick_h_e = own_enable & e_h & e_diag & e_x & e_upf & e_uph;
  assign pick_h_h = own_enable & !e_h & h_diag & h_x & h_upf & h_uph;
  assign pick_h_diag = (!own_enable | (!e_diag & !h_diag)) & diag_x & diag_upf & diag_uph;
  assign pick_h_x = (!own_enable | (!e_x & !h_x)) & !diag_x & x_upf & x_uph;
  assign pick_h_upf = (!own_enable | (!e_upf & !h_upf)) & !diag_upf & !x_upf & upf_uph;
  assign pick_h_uph = !(pick_h_e | pick_h_h | pick_h_diag | pick_h_x | pick_h_upf);

  assign h_next = ({12{pick_h_e}} & own_e) | ({12{pick_h_h}} & own_h) | ({12{pick_h_diag}} & diag)
                | ({12{pick_h_x}} & merge_x) | ({12{pick_h_upf}} & up_f_term) | ({12{pick_h_uph}} & up_h_term);

  // F for the row below
  assign f_next = upf_uph ? up_f_term : up_h_term;
  assign own_order = e_h;

  always_ff @(posedge clk_compute) begin
    h <= h_next;
    e <= e_next;
  end

endmodule
