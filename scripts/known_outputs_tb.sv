// Control outputs after reset, in four states, for the RTL and the netlist alike
`timescale 1ns/1ps

module known_outputs_tb;
  localparam real CLK_NS = 0.9;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 60.0;
  localparam int CHECK_CYCLES = 300;
  localparam int CONTROLS = 19;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  // idle inputs, every bit known
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic req_valid = 1'b0;
  logic [9:0] req_a_name = '0;
  logic [5:0] req_a_slot = '0;
  logic [3:0] req_a_row = '0;
  logic [9:0] req_b_name = '0;
  logic [5:0] req_b_slot = '0;
  logic [3:0] req_b_row = '0;
  logic [9:0] req_c_name = '0;
  logic [5:0] req_c_slot = '0;
  logic [3:0] req_c_row = '0;
  logic [9:0] req_w_name = '0;
  logic [5:0] req_w_slot = '0;
  logic [3:0] req_w_row = '0;
  logic dsp_valid = 1'b0;
  logic [9:0] dsp_name = '0;
  logic dsp_rel_valid = 1'b0;
  logic [5:0] dsp_rel_slot = '0;
  logic l2_req_ready = 1'b0;
  logic l2_fill_valid = 1'b0;
  logic [511:0] l2_fill_data = '0;
  logic l2_fill_err = 1'b0;
  logic l2_spill_ready = 1'b0;
  logic eng_res_valid = 1'b0;
  logic [511:0] eng_res_data = '0;
  logic eng_res_err = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // outputs
  wire [16:0] scan_out;
  wire req_ready;
  wire rsp_valid;
  wire rsp_hit;
  wire dsp_ready;
  wire dsp_rsp_valid;
  wire [5:0] dsp_rsp_slot;
  wire l2_req_valid;
  wire [41:0] l2_req_addr;
  wire l2_fill_ready;
  wire l2_spill_valid;
  wire [41:0] l2_spill_addr;
  wire [511:0] l2_spill_data;
  wire l2_spill_last;
  wire l2_spill_err;
  wire eng_a_valid;
  wire [3:0] eng_a_row;
  wire [511:0] eng_a_data;
  wire eng_a_uerr;
  wire eng_b_valid;
  wire [3:0] eng_b_row;
  wire [511:0] eng_b_data;
  wire eng_b_uerr;
  wire eng_c_valid;
  wire [3:0] eng_c_row;
  wire [511:0] eng_c_data;
  wire eng_c_uerr;
  wire eng_res_ready;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  trc dut (.*);

  // every 1-bit output, the ready and valid signals among them
  wire [CONTROLS-1:0] control = {
    req_ready, rsp_valid, rsp_hit, dsp_ready, dsp_rsp_valid,
    l2_req_valid, l2_fill_ready, l2_spill_valid, l2_spill_last, l2_spill_err,
    eng_a_valid, eng_a_uerr, eng_b_valid, eng_b_uerr, eng_c_valid, eng_c_uerr,
    eng_res_ready, apb_pready, apb_pslverr
  };
  string names [CONTROLS] = '{
    "req_ready", "rsp_valid", "rsp_hit", "dsp_ready", "dsp_rsp_valid",
    "l2_req_valid", "l2_fill_ready", "l2_spill_valid", "l2_spill_last", "l2_spill_err",
    "eng_a_valid", "eng_a_uerr", "eng_b_valid", "eng_b_uerr", "eng_c_valid", "eng_c_uerr",
    "eng_res_ready", "apb_pready", "apb_pslverr"
  };

  int unknown [CONTROLS];
  real first_unknown_ns [CONTROLS];
  int failed;

  // Both resets span several cycles of their clocks and are released away
  // from either clock's edge. Outputs are sampled at the falling edge of clk
  // from the release on.
  initial begin
    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first_unknown_ns[index] = -1.0;
    end
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        // The vector lists the outputs from its top bit down.
        if ($isunknown(control[CONTROLS - 1 - index])) begin
          if (unknown[index] == 0) begin
            first_unknown_ns[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
    for (int index = 0; index < CONTROLS; index++) begin
      $display("output %s unknown %0d of %0d samples first %0.1f ns",
               names[index], unknown[index], CHECK_CYCLES, first_unknown_ns[index]);
      failed += unknown[index] != 0;
    end
    if (failed != 0) begin
      $error("%0d control outputs were unknown after reset", failed);
      $display("KNOWN OUTPUTS FAIL");
    end else begin
      $display("KNOWN OUTPUTS PASS");
    end
    $finish;
  end
endmodule
