// MBIST collar of one macro: data expansion, compare and result.
// The controller's registers drive the macro's BIST pins directly, so the collar only expands
// the data bit into the background and remembers what the last read should return. The macro
// output is compared in the cycle after the read. The failing address and port are loaded with
// every read and frozen by the fail flag, which the controller's order of operations sets
// before the next read. They are valid only with the fail flag.
module mbist_collar #(
  parameter int WIDTH = 64,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_men,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wdata_bit,
  input  logic             bist_checker,
  input  logic             bist_port_b,
  input  logic             bist_compare,
  input  logic             bist_clear,

  output logic             macro_men_a,
  output logic             macro_men_b,
  output logic [WIDTH-1:0] macro_din,
  input  logic [WIDTH-1:0] dout_a,
  input  logic [WIDTH-1:0] dout_b,

  output logic             fail,
  output logic [7:0]       fail_addr,
  output logic             fail_port_b
);

  // A one-port macro sits out the port B pass
  assign macro_men_a = bist_men && !bist_port_b;
  assign macro_men_b = bist_men && bist_port_b && TWO_PORT;

  // Checkerboard: bit k of word a is the value inverted where k + a is odd
  logic even_bit;
  logic odd_bit;

  assign even_bit = bist_wdata_bit ^ (bist_checker && bist_addr[0]);
  assign odd_bit = bist_wdata_bit ^ (bist_checker && !bist_addr[0]);

  always_comb begin
    for (int k = 0; k < WIDTH; k++) begin
      macro_din[k] = k[0] ? odd_bit : even_bit;
    end
  end

  // Expected word of the read in flight
  logic read_now;
  logic check_q;
  logic even_q;
  logic odd_q;
  logic port_b_q;

  assign read_now = bist_compare && bist_ren && (TWO_PORT ? bist_men : macro_men_a);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      even_q <= 1'b0;
      odd_q <= 1'b0;
    end else begin
      check_q <= read_now;
      even_q <= even_bit;
      odd_q <= odd_bit;
    end
  end

  if (TWO_PORT) begin : g_port_b
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_b_q <= 1'b0;
      end else begin
        port_b_q <= bist_port_b;
      end
    end
  end else begin : g_port_a
    assign port_b_q = 1'b0;
  end

  // Compare: every even bit must equal even_q and every odd bit odd_q
  logic [WIDTH-1:0]   read_data;
  logic [WIDTH/2-1:0] even_bits;
  logic [WIDTH/2-1:0] odd_bits;
  logic               even_wrong;
  logic               odd_wrong;
  logic               mismatch;

  assign read_data = port_b_q ? dout_b : dout_a;

  always_comb begin
    for (int k = 0; k < WIDTH / 2; k++) begin
      even_bits[k] = read_data[2 * k];
      odd_bits[k] = read_data[2 * k + 1];
    end
  end

  assign even_wrong = even_q ? !(&even_bits) : |even_bits;
  assign odd_wrong = odd_q ? !(&odd_bits) : |odd_bits;
  assign mismatch = check_q && (even_wrong || odd_wrong);

  // Result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_addr <= 8'd0;
    end else if (read_now && !fail) begin
      fail_addr <= bist_addr;
    end
  end

  if (TWO_PORT) begin : g_fail_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_port_b <= 1'b0;
      end else if (read_now && !fail) begin
        fail_port_b <= bist_port_b;
      end
    end
  end else begin : g_fail_port_a
    assign fail_port_b = 1'b0;
  end

endmodule
