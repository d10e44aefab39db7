// ABC sees every input arriving at time zero and buries a reset deep in the
// data cone, where a reset that arrives late from the top's distribution
// register fails. Each reset is therefore made a kit gate here, which ABC
// cannot restructure. The flop keeps the register's name.

(* techmap_celltype = "$_SDFF_PN0_ $_SDFF_PN1_ $_SDFF_PP0_ $_SDFF_PP1_" *)
module otl_map_sdff (C, D, R, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C;
  input D;
  input R;
  output Q;

  wire gated;

  otl_map_reset_gate #(
    .RESET_LOW (_TECHMAP_CELLTYPE_[23:16] == "N"),
    .VALUE     (_TECHMAP_CELLTYPE_[15:8] == "1")
  ) reset_gate (
    .R (R),
    .D (D),
    .Y (gated)
  );

  \$_DFF_P_ _TECHMAP_REPLACE_ (
    .C (C),
    .D (gated),
    .Q (Q)
  );
endmodule

// Reset over enable: the enable selects the data, the reset follows.
(* techmap_celltype = "$_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PN0N_ $_SDFFE_PN1N_ $_SDFFE_PP0N_ $_SDFFE_PP1N_" *)
module otl_map_sdffe (C, D, R, E, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C;
  input D;
  input R;
  input E;
  output Q;

  wire next;
  wire gated;

  generate
    if (_TECHMAP_CELLTYPE_[15:8] == "P") begin : g_enable_high
      \$_MUX_ hold_mux (.A(Q), .B(D), .S(E), .Y(next));
    end else begin : g_enable_low
      \$_MUX_ hold_mux (.A(D), .B(Q), .S(E), .Y(next));
    end
  endgenerate

  otl_map_reset_gate #(
    .RESET_LOW (_TECHMAP_CELLTYPE_[31:24] == "N"),
    .VALUE     (_TECHMAP_CELLTYPE_[23:16] == "1")
  ) reset_gate (
    .R (R),
    .D (next),
    .Y (gated)
  );

  \$_DFF_P_ _TECHMAP_REPLACE_ (
    .C (C),
    .D (gated),
    .Q (Q)
  );
endmodule

// Enable over reset: the reset acts only in enabled cycles.
(* techmap_celltype = "$_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PP0P_ $_SDFFCE_PP1P_ $_SDFFCE_PN0N_ $_SDFFCE_PN1N_ $_SDFFCE_PP0N_ $_SDFFCE_PP1N_" *)
module otl_map_sdffce (C, D, R, E, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C;
  input D;
  input R;
  input E;
  output Q;

  wire gated;

  otl_map_reset_gate #(
    .RESET_LOW (_TECHMAP_CELLTYPE_[31:24] == "N"),
    .VALUE     (_TECHMAP_CELLTYPE_[23:16] == "1")
  ) reset_gate (
    .R (R),
    .D (D),
    .Y (gated)
  );

  generate
    if (_TECHMAP_CELLTYPE_[15:8] == "P") begin : g_enable_high
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .E(E), .Q(Q));
    end else begin : g_enable_low
      \$_DFFE_PN_ _TECHMAP_REPLACE_ (.C(C), .D(gated), .E(E), .Q(Q));
    end
  endgenerate
endmodule

module otl_map_reset_gate (R, D, Y);
  parameter RESET_LOW = 1;
  parameter VALUE = 0;
  input R;
  input D;
  output Y;

  wire D_n;

  generate
    if (VALUE == 0 && RESET_LOW) begin : g_clear_low
      AND2x2_ASAP7_75t_L u_gate (.A(R), .B(D), .Y(Y));
    end else if (VALUE == 0) begin : g_clear_high
      \$_NOT_ u_invert (.A(D), .Y(D_n));
      NOR2x1_ASAP7_75t_L u_gate (.A(R), .B(D_n), .Y(Y));
    end else if (RESET_LOW) begin : g_set_low
      \$_NOT_ u_invert (.A(D), .Y(D_n));
      NAND2x1_ASAP7_75t_L u_gate (.A(R), .B(D_n), .Y(Y));
    end else begin : g_set_high
      OR2x2_ASAP7_75t_L u_gate (.A(R), .B(D), .Y(Y));
    end
  endgenerate
endmodule
