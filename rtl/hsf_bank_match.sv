// Bank match stage (R3)

module hsf_bank_match
  import hsf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 r3_valid,
  input  bank_request_t                        r3_request,
  input  logic [WAYS-1:0][CODE_W-1:0]          r3_code,
  input  logic [WAYS-1:0][6:0]                 r3_syndrome,
  input  logic                                 r3_poisoned,

  // newest words of the set from the write buffer
  input  logic [MACROS-1:0]                    forward_valid,
  input  logic [MACROS-1:0][WORD_USED-1:0]     forward_word,
  input  logic [MACROS-1:0][1:0]               forward_uncorrectable,
  input  logic [MACROS-1:0][1:0]               forward_live,
  input  logic [MACROS-1:0][1:0]               forward_hit,
  input  logic [MACROS-1:0][1:0][1:0]          forward_home,

  // victim table search
  input  logic                                 vt_hit,
  input  logic [AGENTS-1:0]                    vt_presence,

  // R4 stage
  output logic                                 r4_valid,
  output bank_request_t                        r4_request,
  output logic [WAYS-1:0][CODE_W-1:0]          r4_code,
  output logic [WAYS-1:0]                      r4_uncorrectable,
  output logic [WAYS-1:0]                      r4_live,
  output logic [WAYS-1:0]                      r4_hit,
  output logic [WAYS-1:0][1:0]                 r4_home,
  output logic [MACROS-1:0]                    r4_corrected,
  output logic                                 r4_vt_hit,
  output logic [AGENTS-1:0]                    r4_vt_presence,
  output logic                                 r4_poisoned
);

  logic [WAYS-1:0][ENTRY_W-1:0] data;
  logic [WAYS-1:0]              corrected;
  logic [WAYS-1:0]              uncorrectable;
  logic [WAYS-1:0][CODE_W-1:0]  read_code;
  logic [WAYS-1:0][CODE_W-1:0]  code;
  logic [WAYS-1:0]              way_uncorrectable;
  logic [WAYS-1:0]              live;
  logic [WAYS-1:0]              read_live;
  logic [WAYS-1:0]              read_hit;
  logic [WAYS-1:0]              hit;
  logic [WAYS-1:0][1:0]         home;
  logic [MACROS-1:0]            word_corrected;
  logic [TAG_W-1:0]             tag;
  logic                         gclk;

  // exactly one bit set
  function automatic logic single_bit(input logic [6:0] value);
    logic seen;
    logic many;
    seen = 1'b0;
    many = 1'b0;
    for (int i = 0; i < 7; i++) begin
      many = many | (seen & value[i]);
      seen = seen | value[i];
    end
    return seen & ~many;
  endfunction

  assign tag = r3_request.addr[ADDR_W-1:SET_W];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [6:0] check;

    hsf_ecc_correct u_correct (
      .code         (r3_code[w]),
      .syndrome     (r3_syndrome[w]),
      .data         (data[w]),
      .corrected    (corrected[w]),
      .uncorrectable(uncorrectable[w])
    );

    // Repair a single check-bit error too, so that R4 can store the code of
    // an unchanged entry without encoding it again.
    assign check = r3_code[w][CODE_W-1:ENTRY_W] ^ (single_bit(r3_syndrome[w]) ? r3_syndrome[w] : 7'd0);

    // keep the stored bits of an uncorrectable entry
    assign read_code[w] = uncorrectable[w] ? r3_code[w] : {check, data[w]};

    // take the write buffer's word in place of the macro's
    assign code[w] = forward_valid[w / 2] ? forward_word[w / 2][CODE_W * (w % 2) +: CODE_W] : read_code[w];
    assign way_uncorrectable[w] = forward_valid[w / 2] ? forward_uncorrectable[w / 2][w % 2] : uncorrectable[w];

    // compare tags; the write buffer compares its own
    assign read_live[w] = (read_code[w][ENTRY_W-1:ENTRY_W-2] != ST_INVALID) & ~uncorrectable[w];
    assign read_hit[w] = read_live[w] & (read_code[w][TAG_W-1:0] == tag);
    assign live[w] = forward_valid[w / 2] ? forward_live[w / 2][w % 2] : read_live[w];
    assign hit[w] = forward_valid[w / 2] ? forward_hit[w / 2][w % 2] : read_hit[w];

    // Home class of the entry, for sweeps and exports at R4. The write
    // buffer gives its words' classes, so the forwarding select comes last.
    assign home[w] = forward_valid[w / 2] ? forward_home[w / 2][w % 2] : home4({read_code[w][TAG_W-1:0], {SET_W{1'b0}}});
  end

  // count a correction only where the macro's word is used
  for (genvar j = 0; j < MACROS; j++) begin : g_word
    assign word_corrected[j] = ~forward_valid[j] & (corrected[2 * j] | corrected[2 * j + 1]);
  end

  // R4 stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  hsf_clock_gate u_gate (
    .clk    (clk),
    .enable (r3_valid),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  always_ff @(posedge gclk) begin
    r4_request <= r3_request;
    r4_code <= code;
    r4_uncorrectable <= way_uncorrectable;
    r4_live <= live;
    r4_hit <= hit;
    r4_home <= home;
    r4_corrected <= word_corrected;
    r4_vt_hit <= vt_hit;
    r4_vt_presence <= vt_presence;
    r4_poisoned <= r3_poisoned;
  end

endmodule
