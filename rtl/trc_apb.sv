// APB slave in the pclk domain. Each access is passed to the registers in the
// core domain by a four-phase request and acknowledge handshake, so it always
// has wait states. The slave also watches the core reset: an access that
// starts during it, or that it strikes before the access ends, fails.
module trc_apb (
  input  logic        pclk,
  input  logic        prst_n,

  // APB slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // request toward the core domain, held while apb_req is high
  output logic        apb_req,
  output logic [11:0] apb_req_addr,
  output logic        apb_req_write,
  output logic [31:0] apb_req_wdata,

  // answer from the core domain, held while apb_ack is high
  input  logic        apb_ack,
  input  logic [31:0] apb_ack_rdata,
  input  logic        apb_ack_err,

  // core reset indication and its echo
  input  logic        core_in_reset,
  output logic        core_reset_seen
);

  typedef enum logic [2:0] {
    STATE_IDLE = 3'd0,
    STATE_REQUEST = 3'd1,
    STATE_RELEASE = 3'd2,
    STATE_FINISH = 3'd3,
    STATE_DONE = 3'd4
  } state_t;

  state_t      state;
  logic        ready;
  logic        slave_error;
  logic [1:0]  request_age;
  logic        error;
  logic [31:0] read_data;
  logic        ack_seen;
  logic        core_reset;

  trc_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (apb_ack),
    .q     (ack_seen)
  );

  // During an APB reset the echo reads 1, so that the core side is not held
  // in reset by a slave that cannot answer.
  trc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (core_in_reset),
    .q     (core_reset)
  );

  assign core_reset_seen = core_reset;

  // access sequence
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      state <= STATE_IDLE;
      apb_req <= 1'b0;
      request_age <= 2'd0;
      error <= 1'b0;
      ready <= 1'b0;
      slave_error <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          ready <= 1'b0;
          slave_error <= 1'b0;
          if (apb_psel && !ack_seen) begin
            state <= STATE_REQUEST;
            apb_req <= 1'b1;
            request_age <= 2'd0;
            error <= 1'b0;
          end
        end
        STATE_REQUEST: begin
          if (request_age != 2'd2) begin
            request_age <= request_age + 2'd1;
          end
          if (ack_seen) begin
            state <= STATE_RELEASE;
            apb_req <= 1'b0;
            error <= apb_ack_err;
          end else if (core_reset && request_age == 2'd2) begin
            state <= STATE_RELEASE;
            apb_req <= 1'b0;
            error <= 1'b1;
          end
        end
        STATE_RELEASE: begin
          if (core_reset) begin
            error <= 1'b1;
          end
          if (!ack_seen) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (core_reset) begin
            error <= 1'b1;
          end
          if (apb_penable) begin
            state <= STATE_DONE;
            ready <= 1'b1;
            slave_error <= error || core_reset;
          end
        end
        default: begin
          state <= STATE_IDLE;
          ready <= 1'b0;
          slave_error <= 1'b0;
        end
      endcase
    end
  end

  // The reset gates the outputs, so no access completes at the edge at which
  // the synchronized reset first acts.
  assign apb_pready = ready && prst_n;
  assign apb_pslverr = slave_error && prst_n;

  // request held stable while apb_req is high
  always_ff @(posedge pclk) begin
    if (state == STATE_IDLE && apb_psel && !ack_seen) begin
      apb_req_addr <= apb_paddr;
      apb_req_write <= apb_pwrite;
      apb_req_wdata <= apb_pwdata;
    end
  end

  // read data, taken while the acknowledge holds it
  always_ff @(posedge pclk) begin
    if (state == STATE_REQUEST && ack_seen) begin
      read_data <= apb_ack_rdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      apb_prdata <= 32'd0;
    end else if (state == STATE_FINISH && apb_penable && !error && !core_reset && !apb_req_write) begin
      apb_prdata <= read_data;
    end else begin
      apb_prdata <= 32'd0;
    end
  end

endmodule
