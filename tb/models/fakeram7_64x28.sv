// Simulation model of the fakeram7_64x28 macro: single port, plain write, read on ce_in with we_in low
module fakeram7_64x28 (
  output logic [27:0]    rd_out,
  input  logic [5:0]     addr_in,
  input  logic           we_in,
  input  logic [27:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [27:0] memory [64];

  // rd_out keeps its value until the next read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
