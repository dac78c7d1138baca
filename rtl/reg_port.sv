// Register port front end in reg_clk and its request/acknowledge crossing into the core.
module reg_port (
  // REGISTER CLOCK SIDE
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_open,      // every slice has left reset
  output logic        access,         // one-cycle register access
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // FRONT END
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        answer;
  logic        answer_sync;
  logic [31:0] answer_data;
  logic [1:0]  settle;
  logic        take;

  sync_2ff u_answer_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (answer),
    .sync_out (answer_sync)
  );

  // After a front-end reset an answer to a dropped request can still be on its way
  // through the synchronizer, so no request is taken for four cycles.
  assign take = reg_req && !request && !reg_ack && !answer_sync && (settle == 2'd3);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
      settle    <= '0;
    end else begin
      if (settle != 2'd3)
        settle <= settle + 2'd1;

      if (take)
        request <= 1'b1;
      else if (request && answer_sync)
        request <= 1'b0;

      if (request && answer_sync) begin
        reg_ack   <= 1'b1;
        reg_rdata <= answer_data;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (take) begin
      request_write <= reg_we;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // CORE SIDE
  logic request_sync;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The request fields are stable from request rise until the answer is seen,
  // so they are sampled here without synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      answer <= 1'b0;
    end else begin
      access <= request_sync && core_open && !access && !answer;
      if (access)
        answer <= 1'b1;
      else if (!request_sync)
        answer <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_sync && !access && !answer) begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
    end
    if (access)
      answer_data <= access_rdata;
  end

endmodule
