// Check bits of one 512-bit row, with poisoned words and error injection
module trc_row_encode (
  input  logic [511:0] data,
  input  logic [7:0]   poison,
  input  logic         inject,
  input  logic         inject_double,
  input  logic [2:0]   inject_word,
  input  logic [6:0]   inject_bit0,
  input  logic [6:0]   inject_bit1,
  output logic [511:0] data_out,
  output logic [63:0]  check
);

  // A poisoned word gets check bits that decode as a double error.
  localparam logic [7:0] POISON_PATTERN = 8'h03;

  logic [7:0] clean_check [8];

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic [71:0] codeword;
    logic [71:0] flip;

    trc_secded_enc u_enc (
      .data  (data[64*w +: 64]),
      .check (clean_check[w])
    );

    assign codeword[63:0] = data[64*w +: 64];
    assign codeword[71:64] = clean_check[w] ^ (poison[w] ? POISON_PATTERN : 8'h00);

    // injected flips, bits 72 to 127 select nothing
    always_comb begin
      flip = '0;
      if (inject && inject_word == 3'(w)) begin
        for (int b = 0; b < 72; b++) begin
          if (inject_bit0 == 7'(b)) begin
            flip[b] = 1'b1;
          end
          if (inject_double && inject_bit1 == 7'(b)) begin
            flip[b] = !flip[b];
          end
        end
      end
    end

    assign data_out[64*w +: 64] = codeword[63:0] ^ flip[63:0];
    assign check[8*w +: 8] = codeword[71:64] ^ flip[71:64];
  end

endmodule
