// MBIST collar of one macro: data expansion, compare and result.
// The controller's bus drives the macro's BIST pins directly, and the collar only expands the
// data bit into the background. In the cycle after a read the bus still carries that read's
// address and port with the data bit inverted, so the raw macro output is compared against the
// complement of the background on the bus. The failing address and port are loaded at every
// compare and frozen by the fail flags, which the next compare, two cycles later, sees set.
// They are valid only with a fail flag.
module mbist_collar #(
  parameter int WIDTH = 64,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_men,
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

  // Compare: every even bit must read !even_bit and every odd bit !odd_bit. The macro output
  // comes late in the cycle, so it is reduced in groups of 16 neighbouring bits, each into a
  // sticky flag of its own: only a short local reduction lies between a data pin and a
  // register, and no wire gathers the whole word. A two-port macro picks its port per group.
  localparam int GROUP = 16;
  localparam int GROUPS = WIDTH / GROUP;

  function automatic logic wrong(input logic [GROUP-1:0] data, input logic even_value, input logic odd_value);
    logic [GROUP/2-1:0] even_bits;
    logic [GROUP/2-1:0] odd_bits;
    for (int k = 0; k < GROUP / 2; k++) begin
      even_bits[k] = data[2 * k];
      odd_bits[k] = data[2 * k + 1];
    end
    return (even_value ? |even_bits : !(&even_bits)) || (odd_value ? |odd_bits : !(&odd_bits));
  endfunction

  logic              check;
  logic [GROUPS-1:0] mismatch;
  logic [GROUPS-1:0] group_fail;

  assign check = bist_compare && (TWO_PORT || !bist_port_b);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    if (TWO_PORT) begin : g_both
      assign mismatch[g] = bist_port_b ? wrong(dout_b[g * GROUP +: GROUP], even_bit, odd_bit)
                                       : wrong(dout_a[g * GROUP +: GROUP], even_bit, odd_bit);
    end else begin : g_a
      assign mismatch[g] = wrong(dout_a[g * GROUP +: GROUP], even_bit, odd_bit);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_fail[g] <= 1'b0;
      end else if (bist_clear) begin
        group_fail[g] <= 1'b0;
      end else if (check && mismatch[g]) begin
        group_fail[g] <= 1'b1;
      end
    end
  end

  // Result
  assign fail = |group_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_addr <= 8'd0;
    end else if (check && !fail) begin
      fail_addr <= bist_addr;
    end
  end

  if (TWO_PORT) begin : g_fail_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_port_b <= 1'b0;
      end else if (check && !fail) begin
        fail_port_b <= bist_port_b;
      end
    end
  end else begin : g_fail_port_a
    assign fail_port_b = 1'b0;
  end

endmodule
