// SEC-DED correction of one 512-bit row, eight words side by side
module trc_row_decode (
  input  logic [511:0] data,
  input  logic [63:0]  check,
  output logic [511:0] data_out,
  output logic [7:0]   uerr,
  output logic         corrected,
  output logic         uncorrectable,
  output logic [2:0]   event_word,
  output logic [7:0]   event_syndrome
);

  logic [7:0] word_corrected;
  logic [7:0] syndrome [8];

  for (genvar w = 0; w < 8; w++) begin : g_word
    trc_secded_dec u_dec (
      .data          (data[64*w +: 64]),
      .check         (check[8*w +: 8]),
      .data_out      (data_out[64*w +: 64]),
      .syndrome      (syndrome[w]),
      .corrected     (word_corrected[w]),
      .uncorrectable (uerr[w])
    );
  end

  assign corrected = |word_corrected;
  assign uncorrectable = |uerr;

  // Lowest word with an event. Every nonzero syndrome is an event, which
  // keeps the column match out of this path.
  always_comb begin
    event_word = 3'd0;
    event_syndrome = syndrome[0];
    for (int w = 7; w >= 0; w--) begin
      if (syndrome[w] != 8'h00) begin
        event_word = 3'(w);
        event_syndrome = syndrome[w];
      end
    end
  end

endmodule
