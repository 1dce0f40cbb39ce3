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

  phase_t     phase_next;
  logic [2:0] element_next;
  logic       second_op_next;
  logic [7:0] addr_next;
  logic       checkerboard_next;
  logic       port_b_pass_next;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic two_ops;
  logic descending;
  logic last_addr;
  logic last_op;

  assign two_ops = element != 3'd0;
  assign descending = element == 3'd3 || element == 3'd4;
  assign last_addr = descending ? addr == 8'd0 : addr == 8'd255;
  assign last_op = !two_ops || second_op;

  // Sequence. Outside RUN the address register counts the cycles of each phase; no macro is
  // enabled then, so the value on the bus does nothing.
  always_comb begin
    phase_next = phase;
    element_next = element;
    second_op_next = second_op;
    addr_next = addr;
    checkerboard_next = checkerboard;
    port_b_pass_next = port_b_pass;
    case (phase)
      IDLE: begin
        if (start) begin
          phase_next = ENTER;
          addr_next = ENTER_CYCLES;
        end
      end
      ENTER: begin
        addr_next = addr - 8'd1;
        if (addr == 8'd1) begin
          phase_next = SETUP;
          addr_next = SETUP_CYCLES;
          element_next = 3'd0;
          second_op_next = 1'b0;
          checkerboard_next = 1'b0;
          port_b_pass_next = 1'b0;
        end
      end
      SETUP: begin
        addr_next = addr - 8'd1;
        if (addr == 8'd1) begin
          phase_next = RUN;
          addr_next = 8'd0;
        end
      end
      RUN: begin
        if (!last_op) begin
          second_op_next = 1'b1;
        end else begin
          second_op_next = 1'b0;
          if (!last_addr) begin
            addr_next = descending ? addr - 8'd1 : addr + 8'd1;
          end else if (element != LAST_ELEMENT) begin
            element_next = element + 3'd1;
            addr_next = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else begin
            element_next = 3'd0;
            addr_next = 8'd0;
            if (!checkerboard) begin
              checkerboard_next = 1'b1;
            end else if (!port_b_pass) begin
              checkerboard_next = 1'b0;
              port_b_pass_next = 1'b1;
            end else begin
              phase_next = LEAVE;
              addr_next = 8'd1;
            end
          end
        end
      end
      LEAVE: begin
        addr_next = addr - 8'd1;
        if (addr == 8'd1) begin
          phase_next = DRAIN;
          addr_next = DRAIN_CYCLES;
        end
      end
      DRAIN: begin
        addr_next = addr - 8'd1;
        if (addr == 8'd1) begin
          phase_next = IDLE;
        end
      end
      default: phase_next = IDLE;
    endcase
  end

  // Every read is followed by a write of the complement to the same word, and the last element
  // puts an idle cycle of the same form after each read. In the cycle after a read the bus
  // therefore carries that read's address, port and background with the data bit inverted,
  // which is what the collars compare against. The data bit and the compare strobe reach every
  // collar's compare, so they come from registers loaded from the next state.
  logic is_read;
  logic is_gap;
  logic read_next;
  logic expected_next;

  assign is_read = element != 3'd0 && !second_op;
  assign is_gap = element == LAST_ELEMENT && second_op;
  assign read_next = element_next != 3'd0 && !second_op_next;
  assign expected_next = element_next == 3'd2 || element_next == 3'd4;

  assign bist_men = phase == RUN && !is_gap;
  assign bist_wen = phase == RUN && !is_read && !is_gap;
  assign bist_ren = phase == RUN && is_read;
  assign bist_addr = addr;
  assign bist_checker = checkerboard;
  assign bist_port_b = port_b_pass;
  assign bist_clear = phase == SETUP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'd0;
      checkerboard <= 1'b0;
      port_b_pass <= 1'b0;
      busy <= 1'b0;
      bist_en <= 1'b0;
      bist_wdata_bit <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      phase <= phase_next;
      element <= element_next;
      second_op <= second_op_next;
      addr <= addr_next;
      checkerboard <= checkerboard_next;
      port_b_pass <= port_b_pass_next;
      busy <= phase_next != IDLE;
      bist_en <= phase_next == SETUP || phase_next == RUN || phase_next == LEAVE;
      bist_wdata_bit <= element_next != 3'd0 && (read_next ? expected_next : !expected_next);
      bist_compare <= phase_next == RUN && second_op_next;
    end
  end

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (phase == IDLE && start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (phase == DRAIN && addr == 8'd1) begin
      done <= 1'b1;
      fail <= |collar_fail;
    end
  end

endmodule
