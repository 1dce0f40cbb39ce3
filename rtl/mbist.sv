// March C- controller for every RAM at once, through the collars' broadcast bus.
// The run covers a solid and a checkerboard background on port A, then both again on port B,
// which only the two-port macros take part in. The state registers describe the operation on
// the bus, which drives the macros' BIST pins directly. BIST_EN is raised and dropped only with
// every memory enable low for two cycles on each side.
module mbist
  import attitude_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [NUM_MACROS-1:0] collar_fail,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,

  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [7:0]            bist_addr,
  output logic                  bist_wdata_bit,
  output logic                  bist_checker,
  output logic                  bist_port_b,
  output logic                  bist_compare,
  output logic                  bist_clear
);

  // Cycles with busy high before BIST_EN, so that the owners drop MEN and their gates open
  localparam logic [7:0] ENTER_CYCLES = 8'd7;

  // Quiet cycles between BIST_EN rising and the first operation
  localparam logic [7:0] SETUP_CYCLES = 8'd2;

  // Cycles from BIST_EN falling to busy falling
  localparam logic [7:0] DRAIN_CYCLES = 8'd5;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETUP,
    RUN,
    LEAVE,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] addr;
  logic       checkerboard;
  logic       port_b_pass;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic is_read;
  logic is_gap;
  logic expected;
  logic two_ops;
  logic descending;
  logic last_addr;
  logic last_op;

  // Every read is followed by a write of the complement to the same word, and the last
  // element puts an idle cycle of the same form after each read. In the cycle after a read
  // the bus therefore carries that read's address, port and background with the data bit
  // inverted, which is what the collars compare against.
  assign two_ops = element != 3'd0;
  assign descending = element == 3'd3 || element == 3'd4;
  assign is_read = element != 3'd0 && !second_op;
  assign is_gap = element == LAST_ELEMENT && second_op;
  assign expected = element == 3'd2 || element == 3'd4;
  assign last_addr = descending ? addr == 8'd0 : addr == 8'd255;
  assign last_op = !two_ops || second_op;

  // Bus
  assign busy = phase != IDLE;
  assign bist_men = phase == RUN && !is_gap;
  assign bist_wen = phase == RUN && !is_read && !is_gap;
  assign bist_ren = phase == RUN && is_read;
  assign bist_addr = addr;
  assign bist_wdata_bit = element != 3'd0 && (is_read ? expected : !expected);
  assign bist_checker = checkerboard;
  assign bist_port_b = port_b_pass;
  assign bist_compare = phase == RUN && second_op;
  assign bist_clear = phase == SETUP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'd0;
      checkerboard <= 1'b0;
      port_b_pass <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      // Outside RUN the address register counts the cycles of each phase; no macro is
      // enabled then, so the value on the bus does nothing.
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            addr <= ENTER_CYCLES;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
        ENTER: begin
          addr <= addr - 8'd1;
          if (addr == 8'd1) begin
            phase <= SETUP;
            addr <= SETUP_CYCLES;
            bist_en <= 1'b1;
            element <= 3'd0;
            second_op <= 1'b0;
            checkerboard <= 1'b0;
            port_b_pass <= 1'b0;
          end
        end
        SETUP: begin
          addr <= addr - 8'd1;
          if (addr == 8'd1) begin
            phase <= RUN;
            addr <= 8'd0;
          end
        end
        RUN: begin
          if (!last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_addr) begin
              addr <= descending ? addr - 8'd1 : addr + 8'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= element + 3'd1;
              addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else begin
              element <= 3'd0;
              addr <= 8'd0;
              if (!checkerboard) begin
                checkerboard <= 1'b1;
              end else if (!port_b_pass) begin
                checkerboard <= 1'b0;
                port_b_pass <= 1'b1;
              end else begin
                phase <= LEAVE;
                addr <= 8'd1;
              end
            end
          end
        end
        LEAVE: begin
          addr <= addr - 8'd1;
          if (addr == 8'd1) begin
            phase <= DRAIN;
            addr <= DRAIN_CYCLES;
            bist_en <= 1'b0;
          end
        end
        DRAIN: begin
          addr <= addr - 8'd1;
          if (addr == 8'd1) begin
            phase <= IDLE;
            done <= 1'b1;
            fail <= |collar_fail;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

endmodule
