// Entry ECC encoder

module hsf_ecc_encode (
  input  logic [47:0] data,
  output logic [54:0] code
);

  // Hsiao code. Data bits 0 to 34 take the 35 weight-3 columns and bits 35 to
  // 47 take 13 weight-5 columns, chosen so that each check bit covers 24 or 25
  // data bits. Row r below marks the data bits that check bit r covers.
  localparam logic [47:0] ROW_MASK [7] = '{
    48'h1ff800007fff,
    48'h67f801ff801f,
    48'ha9f87e0781e1,
    48'hde3b8e388e22,
    48'hf6cdb2c93244,
    48'hfb56d5525488,
    48'hfda769a46910
  };

  assign code[47:0] = data;

  // form check bits
  for (genvar row = 0; row < 7; row++) begin : g_check
    assign code[48 + row] = ^(data & ROW_MASK[row]);
  end

endmodule
