// SEC-DED (72,64) Hsiao decoder of one word: corrects one flipped bit, flags two
module trc_secded_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] data_out,
  output logic [7:0]  syndrome,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same matrix as trc_secded_enc, one entry per check bit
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

  logic [63:0] flip;
  logic        data_error;
  logic        check_error;

  // syndrome
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      syndrome[i] = check[i] ^ (^(data & CHECK_MASK[i]));
    end
  end

  // data bit whose column matches
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      flip[j] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (syndrome[i] != CHECK_MASK[i][j]) begin
          flip[j] = 1'b0;
        end
      end
    end
  end

  // check bit whose column matches
  always_comb begin
    check_error = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (syndrome == 8'(1 << i)) begin
        check_error = 1'b1;
      end
    end
  end

  // classify
  assign data_error = |flip;
  assign data_out = data ^ flip;
  assign corrected = data_error || check_error;
  assign uncorrectable = (syndrome != 8'h00) && !corrected;

endmodule
