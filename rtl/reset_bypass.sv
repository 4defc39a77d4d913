// Scan-mode select between the raw reset and a synchronized one, built from fixed cells.
module reset_bypass (
  input  logic scan_mode,
  input  logic test_reset_n,        // raw reset pin, taken in scan mode
  input  logic functional_reset_n,  // synchronized reset, taken otherwise
  output logic reset_n
);

  logic functional_select;

  // Kit cells, not an expression: synthesis adds the consensus term
  // test_reset_n & functional_reset_n to a plain mux, which gives the raw
  // reset a path to functional logic in every mode.
  INVx1_ASAP7_75t_L u_invert (
    .A(scan_mode),
    .Y(functional_select)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1(scan_mode),
    .A2(test_reset_n),
    .B1(functional_select),
    .B2(functional_reset_n),
    .Y(reset_n)
  );

endmodule
