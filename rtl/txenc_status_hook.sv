// Reserved STATUS bit of one line, held for a metal-only change
// The bit reads a tie cell through its own read-mux cell, and its
// write-one-to-clear decode is built but unread. Synthesis and layout keep the
// three cells, so that the later change only rewires them to a spare flop.

module txenc_status_hook (
  input  logic read_select,
  input  logic read_other,
  output logic read_value,
  input  logic write_select,
  input  logic write_data,
  output logic clear_n
);

  logic flag;

  (* keep *)
  sg13g2_tielo u_tie (
    .L_LO (flag)
  );

  // Read-mux input, ORed into the read data bit
  (* keep *)
  sg13g2_a21o_1 u_read (
    .A1 (read_select),
    .A2 (flag),
    .B1 (read_other),
    .X  (read_value)
  );

  // Write-one-to-clear decode, active low
  (* keep *)
  sg13g2_nand2_1 u_clear (
    .A (write_select),
    .B (write_data),
    .Y (clear_n)
  );

endmodule
