// Entry ECC correction

module hsf_ecc_correct (
  input  logic [54:0] code,
  input  logic [6:0]  syndrome,
  output logic [47:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Syndrome of a single error in data bit i. These are the columns of the
  // encoder's rows: all weight-3 patterns, then 13 weight-5 patterns.
  localparam logic [6:0] COLUMN [48] = '{
    7'b0000111,
    7'b0001011,
    7'b0010011,
    7'b0100011,
    7'b1000011,
    7'b0001101,
    7'b0010101,
    7'b0100101,
    7'b1000101,
    7'b0011001,
    7'b0101001,
    7'b1001001,
    7'b0110001,
    7'b1010001,
    7'b1100001,
    7'b0001110,
    7'b0010110,
    7'b0100110,
    7'b1000110,
    7'b0011010,
    7'b0101010,
    7'b1001010,
    7'b0110010,
    7'b1010010,
    7'b1100010,
    7'b0011100,
    7'b0101100,
    7'b1001100,
    7'b0110100,
    7'b1010100,
    7'b1100100,
    7'b0111000,
    7'b1011000,
    7'b1101000,
    7'b1110000,
    7'b0011111,
    7'b0101111,
    7'b1001111,
    7'b0110111,
    7'b1010111,
    7'b1100111,
    7'b0111011,
    7'b1011011,
    7'b1101101,
    7'b1111001,
    7'b1110110,
    7'b1111010,
    7'b1111100
  };

  logic [47:0] flip;
  logic        check_error;
  logic        data_error;

  // locate a single data-bit error
  for (genvar i = 0; i < 48; i++) begin : g_bit
    assign flip[i] = (syndrome == COLUMN[i]);
  end

  // detect a single check-bit error
  assign check_error = (syndrome == 7'b0000001)
                     | (syndrome == 7'b0000010)
                     | (syndrome == 7'b0000100)
                     | (syndrome == 7'b0001000)
                     | (syndrome == 7'b0010000)
                     | (syndrome == 7'b0100000)
                     | (syndrome == 7'b1000000);

  assign data_error = |flip;

  assign data = code[47:0] ^ flip;

  // An even-weight syndrome and an unused odd-weight one both mean at least
  // two errors, so anything nonzero that matches no column is uncorrectable.
  assign corrected = data_error | check_error;
  assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
