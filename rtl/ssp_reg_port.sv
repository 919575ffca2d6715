module ssp_reg_port (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_n;
  logic        capture_write;
  logic [7:0]  capture_addr;
  logic [31:0] capture_wdata;
  logic        done_n_sync;
  logic        core_ready;
  logic        take;
  logic        respond;

  logic        request_n_sync;
  logic        done_n;

  // request
  // request and done both travel active low. A core reset then leaves the core side taking the request as
  // already served until it has seen the request low, and the register side drops the request while
  // core_ready is low, so an access that the master saw acknowledged is never performed again.
  assign take = reg_req && request_n && done_n_sync && core_ready;

  // left without reset because a register-port reset must not alter a request the core side has taken
  always_ff @(posedge reg_clk) begin
    if (take) begin
      capture_write <= reg_we;
      capture_addr  <= reg_addr;
      capture_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_n <= 1'b1;
    end else begin
      request_n <= !(core_ready && (take || (!request_n && reg_req)));
    end
  end

  // response
  // access_rdata is held by the register block until the next access and is loaded directly
  assign respond = core_ready && !request_n && !done_n_sync && !reg_ack;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= core_ready && !done_n_sync && (reg_ack || !request_n);
      if (respond) begin
        reg_rdata <= access_rdata;
      end
    end
  end

  // synchronizers into reg_clk
  // core_ready falls with the core reset and rises once its release has passed two reg_clk edges
  ssp_sync u_core_ready_sync (
    .clk   (reg_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  // after a register-port reset the port waits for the core side to finish
  ssp_sync u_done_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (done_n),
    .q     (done_n_sync)
  );

  // core side
  ssp_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_n),
    .q     (request_n_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_n <= 1'b0;
    end else begin
      done_n <= request_n_sync;
    end
  end

  assign access_valid = !request_n_sync && done_n;
  assign access_write = capture_write;
  assign access_addr  = capture_addr;
  assign access_wdata = capture_wdata;

  // capture flops stay still while the core side may use them
  property capture_stable;
    @(posedge core_clk) disable iff (!core_rst_n)
      !request_n_sync && !$past(request_n_sync) |-> $stable({capture_write, capture_addr, capture_wdata});
  endproperty

  assert property (capture_stable);

endmodule
