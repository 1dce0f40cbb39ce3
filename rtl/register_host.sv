// Host side of the register port: pin registers, request holding registers and the four-phase handshake.
// In idle the holding registers follow the pins; from the cycle that the request is raised towards the
// core they stay frozen until the core acknowledge has been seen low again. After a reset the
// acknowledge synchronizer is flushed and the core acknowledge must be seen low before a new request.
module register_host (
  input  logic        host_clk,
  input  logic        host_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        hold_write,
  output logic [11:2] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_synced,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    SETTLE0,
    SETTLE1,
    WAIT_LOW,
    IDLE,
    REQUEST,
    ACKED
  } host_state_t;

  host_state_t state;
  logic        req_q;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // Holding registers double as pin registers and have no reset
  always_ff @(posedge host_clk) begin
    if (state == IDLE) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr[11:2];
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge host_clk) begin
    if (state == REQUEST && ack_synced) begin
      reg_rdata <= core_rdata;
    end
  end

  // Handshake
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state <= SETTLE0;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        SETTLE0: state <= SETTLE1;
        SETTLE1: state <= WAIT_LOW;
        WAIT_LOW: begin
          if (!ack_synced) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_q) begin
            state <= REQUEST;
            req_level <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_synced) begin
            state <= ACKED;
            req_level <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        ACKED: begin
          if (!req_q && !ack_synced) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: state <= SETTLE0;
      endcase
    end
  end

endmodule
