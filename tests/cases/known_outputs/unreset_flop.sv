// Stand-in top whose eng_a_uerr comes from a flop without a reset
module trc (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic req_ready,
  output logic rsp_valid,
  output logic rsp_hit,
  output logic dsp_ready,
  output logic dsp_rsp_valid,
  output logic l2_req_valid,
  output logic l2_fill_ready,
  output logic l2_spill_valid,
  output logic l2_spill_last,
  output logic l2_spill_err,
  output logic eng_a_valid,
  output logic eng_a_uerr,
  output logic eng_b_valid,
  output logic eng_b_uerr,
  output logic eng_c_valid,
  output logic eng_c_uerr,
  output logic eng_res_ready,
  output logic apb_pready,
  output logic apb_pslverr
);

  logic ready_q;
  logic uerr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    uerr_q <= uerr_q;
  end

  assign req_ready = ready_q;
  assign rsp_valid = 1'b0;
  assign rsp_hit = 1'b0;
  assign dsp_ready = ready_q;
  assign dsp_rsp_valid = 1'b0;
  assign l2_req_valid = 1'b0;
  assign l2_fill_ready = ready_q;
  assign l2_spill_valid = 1'b0;
  assign l2_spill_last = 1'b0;
  assign l2_spill_err = 1'b0;
  assign eng_a_valid = 1'b0;
  assign eng_a_uerr = uerr_q;
  assign eng_b_valid = 1'b0;
  assign eng_b_uerr = 1'b0;
  assign eng_c_valid = 1'b0;
  assign eng_c_uerr = 1'b0;
  assign eng_res_ready = ready_q;
  assign apb_pready = presetn;
  assign apb_pslverr = 1'b0;

endmodule
