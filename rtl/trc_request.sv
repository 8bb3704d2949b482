// Request register and hit check for whole tile operations.
// Each operand's slot is decoded and the tag name at that slot is selected
// before the request register, with a bypass for a tag written at the same
// edge. After the register only the name compares, the slot state picked by
// the registered one-hot slot and the final AND remain, because rsp_hit
// leaves the block with most of its cycle taken by the issue queue.
module trc_request
  import trc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // request from the issue queue
  input  logic                              req_valid,
  output logic                              req_ready,
  input  logic [NAME_W-1:0]                 req_a_name,
  input  logic [SLOT_W-1:0]                 req_a_slot,
  input  logic [ROW_W-1:0]                  req_a_row,
  input  logic [NAME_W-1:0]                 req_b_name,
  input  logic [SLOT_W-1:0]                 req_b_slot,
  input  logic [ROW_W-1:0]                  req_b_row,
  input  logic [NAME_W-1:0]                 req_c_name,
  input  logic [SLOT_W-1:0]                 req_c_slot,
  input  logic [ROW_W-1:0]                  req_c_row,
  input  logic [NAME_W-1:0]                 req_w_name,
  input  logic [SLOT_W-1:0]                 req_w_slot,
  input  logic [ROW_W-1:0]                  req_w_row,

  // hit or replay
  output logic                              rsp_valid,
  output logic                              rsp_hit,

  // accepted operation to the scheduler
  input  logic                              sched_ready,
  output logic                              acc_valid,
  output logic [SLOT_W-1:0]                 acc_a_slot,
  output logic [ROW_W-1:0]                  acc_a_row,
  output logic [SLOT_W-1:0]                 acc_b_slot,
  output logic [ROW_W-1:0]                  acc_b_row,
  output logic [SLOT_W-1:0]                 acc_c_slot,
  output logic [ROW_W-1:0]                  acc_c_row,
  output logic [SLOT_W-1:0]                 acc_w_slot,
  output logic [ROW_W-1:0]                  acc_w_row,

  // tag state from the tags
  input  logic [NUM_SLOTS-1:0][NAME_W-1:0]  tag_name,
  input  logic                              tag_write_valid,
  input  logic [SLOT_W-1:0]                 tag_write_slot,
  input  logic [NAME_W-1:0]                 tag_write_name,
  input  logic [NUM_SLOTS-1:0]              slot_read_ok,
  input  logic [NUM_SLOTS-1:0]              slot_write_ok
);

  // Operand index 3 is the result tile, which has no write-outstanding check.
  localparam int OPERANDS = 4;
  localparam int RESULT = 3;

  logic [OPERANDS-1:0][NAME_W-1:0] in_name;
  logic [OPERANDS-1:0][SLOT_W-1:0] in_slot;
  logic [OPERANDS-1:0][ROW_W-1:0] in_row;
  logic [OPERANDS-1:0][NUM_SLOTS-1:0] in_slot_onehot;
  logic [OPERANDS-1:0][NAME_W-1:0] in_tag_name;

  logic transfer;
  logic valid_q;
  logic [OPERANDS-1:0][NAME_W-1:0] name_q;
  logic [OPERANDS-1:0][NAME_W-1:0] tag_name_q;
  logic [OPERANDS-1:0][NUM_SLOTS-1:0] slot_onehot_q;
  logic [OPERANDS-1:0][SLOT_W-1:0] slot_q;
  logic [OPERANDS-1:0][ROW_W-1:0] row_q;

  logic [OPERANDS-1:0] name_match;
  logic [OPERANDS-1:0] state_ok;
  logic hit;

  // operand view of the pins
  assign in_name[0] = req_a_name;
  assign in_name[1] = req_b_name;
  assign in_name[2] = req_c_name;
  assign in_name[RESULT] = req_w_name;
  assign in_slot[0] = req_a_slot;
  assign in_slot[1] = req_b_slot;
  assign in_slot[2] = req_c_slot;
  assign in_slot[RESULT] = req_w_slot;
  assign in_row[0] = req_a_row;
  assign in_row[1] = req_b_row;
  assign in_row[2] = req_c_row;
  assign in_row[RESULT] = req_w_row;

  // slot decode and tag-name select
  always_comb begin
    for (int operand = 0; operand < OPERANDS; operand++) begin
      in_slot_onehot[operand] = NUM_SLOTS'(1) << in_slot[operand];
      if (tag_write_valid && tag_write_slot == in_slot[operand]) begin
        in_tag_name[operand] = tag_write_name;
      end else begin
        in_tag_name[operand] = tag_name[in_slot[operand]];
      end
    end
  end

  // request register
  assign transfer = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= transfer;
    end
  end

  // The operand fields load every cycle because they matter only with valid_q.
  always_ff @(posedge clk) begin
    name_q <= in_name;
    tag_name_q <= in_tag_name;
    slot_onehot_q <= in_slot_onehot;
    slot_q <= in_slot;
    row_q <= in_row;
  end

  // hit check
  always_comb begin
    for (int operand = 0; operand < OPERANDS; operand++) begin
      name_match[operand] = name_q[operand] == tag_name_q[operand];
      if (operand == RESULT) begin
        state_ok[operand] = |(slot_onehot_q[operand] & slot_write_ok);
      end else begin
        state_ok[operand] = |(slot_onehot_q[operand] & slot_read_ok);
      end
    end
  end

  assign hit = &(name_match & state_ok);

  // outputs
  // The synchronized reset gates the valid and ready outputs so that they
  // are low in the first cycle of a reset, before the registers have
  // cleared. rsp_hit stays off the reset net, since it counts only with
  // rsp_valid and everything behind acc_valid is in reset at that edge.
  assign req_ready = sched_ready && rst_n;
  assign rsp_valid = valid_q && rst_n;
  assign rsp_hit = valid_q && hit;
  assign acc_valid = rsp_hit;
  assign acc_a_slot = slot_q[0];
  assign acc_a_row = row_q[0];
  assign acc_b_slot = slot_q[1];
  assign acc_b_row = row_q[1];
  assign acc_c_slot = slot_q[2];
  assign acc_c_row = row_q[2];
  assign acc_w_slot = slot_q[RESULT];
  assign acc_w_row = row_q[RESULT];

endmodule
