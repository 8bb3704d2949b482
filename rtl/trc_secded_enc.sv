// SEC-DED (72,64) Hsiao encoder of one word
module trc_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // We derived this parity-check matrix for the project. Data columns 0 to 55
  // are the 56 sets of three check bits in lexicographic order, columns 56 to
  // 63 are 8'h1F rotated left by 0 to 7, so every column has odd weight and
  // every row has 26 data ones. Entry i holds the data bits of check bit i.
  localparam logic [63:0] CHECK_MASK [8] = '{
    64'hF1000000001FFFFF,
    64'hE300000FFFE0003F,
    64'hC7003FF003E007C1,
    64'h8F0FC0F03C207842,
    64'h1F71C711C4438884,
    64'h3EB65926488C9108,
    64'h7CDAAA4A91152210,
    64'hF8ED348D221A4420
  };

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(data & CHECK_MASK[i]);
    end
  end

endmodule
