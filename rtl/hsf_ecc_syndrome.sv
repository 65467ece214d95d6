// Entry ECC syndrome

module hsf_ecc_syndrome (
  input  logic [54:0] code,
  output logic [6:0]  syndrome
);

  logic [54:0] recomputed;

  // recompute check bits from the stored data
  hsf_ecc_encode u_encode (
    .data(code[47:0]),
    .code(recomputed)
  );

  assign syndrome = recomputed[54:48] ^ code[54:48];

endmodule
