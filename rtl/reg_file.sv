// Configuration and status registers of the engine in the core clock domain.
module reg_file (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // CONTROL AND CONFIGURATION
  output logic        ctrl_start,        // CTRL bit 0 written with 1
  output logic        ctrl_abort,        // CTRL bit 1 written with 1
  output logic [10:0] rows,
  output logic [13:0] cols,
  output logic [63:0] code_count,
  output logic [63:0] code_symbol,

  // STATUS EVENTS
  input  logic        status_start,
  input  logic        status_reject,
  input  logic        status_done,
  input  logic        status_abort,
  input  logic        status_error,
  input  logic [2:0]  status_cause,
  input  logic        mac_update,
  input  logic [31:0] mac_value,

  // WEIGHT STREAM
  input  logic        stream_valid       // w_tvalid: a weight beat is offered
);

  localparam logic [7:0] CTRL           = 8'd0;
  localparam logic [7:0] STATUS         = 8'd1;
  localparam logic [7:0] ROWS           = 8'd2;
  localparam logic [7:0] COLS           = 8'd3;
  localparam logic [7:0] CODE_COUNT_LO  = 8'd4;
  localparam logic [7:0] CODE_COUNT_HI  = 8'd5;
  localparam logic [7:0] CODE_SYMBOL_LO = 8'd6;
  localparam logic [7:0] CODE_SYMBOL_HI = 8'd7;
  localparam logic [7:0] MAC_CYCLES     = 8'd8;
  localparam logic [7:0] STREAM_WAIT    = 8'd9;

  logic       busy;
  logic       done;
  logic       error;
  logic       aborted;
  logic [2:0] cause;
  logic [31:0] mac_cycles;
  logic        stream_waiting;
  logic [31:0] stream_wait;
  logic       write;

  assign write = access && access_write;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_start  <= 1'b0;
      ctrl_abort  <= 1'b0;
      rows        <= '0;
      cols        <= '0;
      code_count  <= '0;
      code_symbol <= '0;
    end else begin
      ctrl_start <= write && (access_addr == CTRL) && access_wdata[0];
      ctrl_abort <= write && (access_addr == CTRL) && access_wdata[1];
      if (write) begin
        case (access_addr)
          ROWS:           rows               <= access_wdata[10:0];
          COLS:           cols               <= access_wdata[13:0];
          CODE_COUNT_LO:  code_count[31:0]   <= access_wdata;
          CODE_COUNT_HI:  code_count[63:32]  <= access_wdata;
          CODE_SYMBOL_LO: code_symbol[31:0]  <= access_wdata;
          CODE_SYMBOL_HI: code_symbol[63:32] <= access_wdata;
          default: ;
        endcase
      end
    end
  end

  // STATUS
  // CAUSE keeps the first error since the last accepted START.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      error      <= 1'b0;
      aborted    <= 1'b0;
      cause      <= '0;
      mac_cycles <= '0;
    end else begin
      if (status_start) begin
        busy       <= 1'b1;
        done       <= 1'b0;
        error      <= 1'b0;
        aborted    <= 1'b0;
        cause      <= '0;
        mac_cycles <= '0;
      end else if (status_reject) begin
        done  <= 1'b0;
        error <= 1'b1;
        if (!error)
          cause <= status_cause;
      end else if (status_done) begin
        busy <= 1'b0;
        done <= 1'b1;
      end else if (status_abort) begin
        busy    <= 1'b0;
        aborted <= 1'b1;
      end else if (status_error) begin
        busy  <= 1'b0;
        error <= 1'b1;
        if (!error)
          cause <= status_cause;
      end

      if (mac_update && !status_start)
        mac_cycles <= mac_value;
    end
  end

  // STREAM WAIT
  // w_tvalid arrives late in the cycle and far from here, so it is taken into
  // a register of its own beside its port, with BUSY delayed to match, and a
  // waiting cycle is counted one cycle later. An accepted START clears the
  // count, even when the last cycle of the job before is still on its way.
  // The count is kept in bytes with registered all-ones flags, so that no
  // carry runs through more than one byte in a cycle, and stops at all ones.
  logic            stream_offered;
  logic            busy_before;
  logic [3:0][7:0] wait_bytes;
  logic [3:0]      wait_full;
  logic [3:0]      wait_carry;     // every lower byte is all ones
  logic            wait_advance;

  assign stream_waiting = busy_before && !stream_offered;
  assign wait_carry     = {&wait_full[2:0], &wait_full[1:0], wait_full[0], 1'b1};
  assign wait_advance   = stream_waiting && !(&wait_full);
  assign stream_wait    = wait_bytes;

  always_ff @(posedge clk)
    stream_offered <= stream_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_before <= 1'b0;
    else
      busy_before <= busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || status_start) begin
      wait_bytes <= '0;
      wait_full  <= '0;
    end else if (wait_advance) begin
      for (int index = 0; index < 4; index++) begin
        if (wait_carry[index]) begin
          wait_bytes[index] <= wait_bytes[index] + 8'd1;
          wait_full[index]  <= (wait_bytes[index] == 8'hfe);
        end
      end
    end
  end

  // READ
  always_comb begin
    case (access_addr)
      STATUS:         access_rdata = {21'd0, cause, 4'd0, aborted, error, done, busy};
      ROWS:           access_rdata = {21'd0, rows};
      COLS:           access_rdata = {18'd0, cols};
      CODE_COUNT_LO:  access_rdata = code_count[31:0];
      CODE_COUNT_HI:  access_rdata = code_count[63:32];
      CODE_SYMBOL_LO: access_rdata = code_symbol[31:0];
      CODE_SYMBOL_HI: access_rdata = code_symbol[63:32];
      MAC_CYCLES:     access_rdata = mac_cycles;
      STREAM_WAIT:    access_rdata = stream_wait;
      default:        access_rdata = '0;
    endcase
  end

endmodule
