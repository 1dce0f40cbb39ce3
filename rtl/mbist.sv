// March C- controller for every RAM at once, through the collars' broadcast bus.
// The run covers a solid and a checkerboard background on port A, then both again on port B,
// which only the two-port macros take part in. The bus registers here drive the macros' BIST
// pins directly. BIST_EN is raised and dropped only with every memory enable low for two cycles
// on each side, and the result is taken once the collars' last compare has settled.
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
  localparam logic [2:0] ENTER_CYCLES = 3'd7;

  // Cycles from BIST_EN falling to busy falling
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;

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
  logic [2:0] wait_count;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] addr;
  logic       checkerboard;
  logic       port_b_pass;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic is_read;
  logic is_gap;
  logic value;
  logic two_ops;
  logic descending;
  logic last_addr;
  logic last_op;

  // The last element leaves an idle cycle after each read, so that no read ever follows a read.
  // A collar then finds a mismatch before its next read and keeps the failing address without
  // a pipeline of its own.
  assign two_ops = element != 3'd0;
  assign descending = element == 3'd3 || element == 3'd4;
  assign is_read = element != 3'd0 && !second_op;
  assign is_gap = element == LAST_ELEMENT && second_op;
  assign value = is_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign last_addr = descending ? addr == 8'd0 : addr == 8'd255;
  assign last_op = !two_ops || second_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= 3'd0;
      element <= 3'd0;
      second_op <= 1'b0;
      addr <= 8'd0;
      checkerboard <= 1'b0;
      port_b_pass <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_wdata_bit <= 1'b0;
      bist_checker <= 1'b0;
      bist_port_b <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            wait_count <= ENTER_CYCLES;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            bist_clear <= 1'b1;
            checkerboard <= 1'b0;
            port_b_pass <= 1'b0;
          end
        end
        ENTER: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase <= SETUP;
            bist_en <= 1'b1;
          end
        end
        SETUP: begin
          // One more quiet cycle after BIST_EN rises
          phase <= RUN;
          element <= 3'd0;
          second_op <= 1'b0;
          addr <= 8'd0;
        end
        RUN: begin
          bist_men <= !is_gap;
          bist_wen <= !is_read && !is_gap;
          bist_ren <= is_read;
          bist_addr <= addr;
          bist_wdata_bit <= value;
          bist_compare <= is_read;
          bist_checker <= checkerboard;
          bist_port_b <= port_b_pass;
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
                wait_count <= 3'd2;
              end
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase <= DRAIN;
            wait_count <= DRAIN_CYCLES;
            bist_en <= 1'b0;
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            phase <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= |collar_fail;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

endmodule
