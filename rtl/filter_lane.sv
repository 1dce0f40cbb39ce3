// Filter lane: covariance bank, its read and write ports, and the lane multiplier.
// Every input from the filter control arrives in a register here and the product
// leaves from the multiplier's output register. A covariance element read for the
// covariance pass is held beside the multiplier and written back with the rounded
// product subtracted, five cycles after its read; a dx word is written back the same
// way with the product added. Time update terms are summed in a wide register and
// the element is written once, saturated, after its last term.
module filter_lane (
  input  logic               clk,
  input  logic               rst_n,

  // Read request, one cycle ahead of the operands
  input  logic               read_in,
  input  logic [6:0]         read_address_in,

  // Operands and command
  input  logic               operand_valid_in,
  input  logic signed [31:0] a_in,
  input  logic signed [32:0] b_in,
  input  logic               a_from_ram_in,
  input  logic               ram_zero_in,
  input  logic               write_back_in,
  input  logic               write_add_in,
  input  logic               term_in,
  input  logic               term_first_in,
  input  logic               term_last_in,
  input  logic               term_shift_in,

  output logic signed [63:0] product,

  // Register window
  input  logic               win_valid_in,
  input  logic               win_write_in,
  input  logic [7:0]         win_addr_in,
  input  logic [31:0]        win_wdata_in,
  output logic [31:0]        win_rdata,
  output logic               win_done,

  // MBIST broadcast and collar result
  input  logic               bist_en,
  input  logic               bist_men,
  input  logic               bist_wen,
  input  logic               bist_ren,
  input  logic [7:0]         bist_addr,
  input  logic               bist_wdata_bit,
  input  logic               bist_checker,
  input  logic               bist_port_b,
  input  logic               bist_compare,
  input  logic               bist_clear,
  output logic               bist_fail,
  output logic [7:0]         bist_fail_addr,
  output logic               bist_fail_port_b
);

  localparam int TERM_WIDTH = 50;

  // Port A address register at the macro
  logic       read_q;
  logic [6:0] read_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_address_q <= '0;
    end else begin
      read_q <= read_in;
      if (read_in) begin
        read_address_q <= read_address_in;
      end
    end
  end

  // Window command register
  logic       win_read_q;
  logic       win_write_q;
  logic [7:0] win_addr_q;
  logic [31:0] win_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_read_q <= 1'b0;
      win_write_q <= 1'b0;
    end else begin
      win_read_q <= win_valid_in && !win_write_in;
      win_write_q <= win_valid_in && win_write_in;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid_in) begin
      win_addr_q <= win_addr_in;
      win_wdata_q <= win_wdata_in;
    end
  end

  // Read data register, and its copies that wait for the product
  logic [31:0] a_dout;
  logic        data_capture_q;
  logic        win_capture_q;
  logic [31:0] data_q;
  logic [31:0] held_q [2];
  logic [6:0]  address_q [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_capture_q <= 1'b0;
      win_capture_q <= 1'b0;
    end else begin
      data_capture_q <= read_q || win_read_q;
      win_capture_q <= win_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_capture_q) begin
      data_q <= a_dout;
    end
    address_q[0] <= read_address_q;
    address_q[1] <= address_q[0];
    address_q[2] <= address_q[1];
    address_q[3] <= address_q[2];
  end

  assign win_rdata = data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_done <= 1'b0;
    end else begin
      win_done <= win_capture_q || win_write_q;
    end
  end

  logic               ram_zero_q;

  // A dx word not yet written in this epoch reads as zero. A RAM operand goes
  // straight from the macro output into the multiplicand register, so that no
  // select sits in front of the partial products.
  logic signed [31:0] ram_read;
  logic signed [31:0] ram_value;

  assign ram_read = ram_zero_in ? '0 : signed'(a_dout);
  assign ram_value = ram_zero_q ? '0 : signed'(data_q);

  // Operand registers: the first multiplier stage
  logic signed [31:0] a_q;
  logic signed [32:0] b_q;
  logic [2:0]         write_back_q;
  logic [2:0]         write_add_q;
  logic [2:0]         term_q;
  logic [2:0]         term_first_q;
  logic [2:0]         term_last_q;
  logic [2:0]         term_shift_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_q <= '0;
      term_q <= '0;
    end else begin
      write_back_q <= {write_back_q[1:0], operand_valid_in && write_back_in};
      term_q <= {term_q[1:0], operand_valid_in && term_in};
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid_in) begin
      a_q <= a_from_ram_in ? ram_read : a_in;
      b_q <= b_in;
      ram_zero_q <= ram_zero_in;
    end
    write_add_q <= {write_add_q[1:0], write_add_in};
    term_first_q <= {term_first_q[1:0], term_first_in};
    term_last_q <= {term_last_q[1:0], term_last_in};
    term_shift_q <= {term_shift_q[1:0], term_shift_in};
  end


  always_ff @(posedge clk) begin
    held_q[0] <= ram_value;
    held_q[1] <= held_q[0];
  end

  lane_multiplier u_multiplier (
    .clk     (clk),
    .a       (a_q),
    .b       (b_q),
    .product (product)
  );

  // Products in Q8.24 are rounded by the bit below the cut, which comes in as a carry
  logic signed [39:0] truncated;
  logic               round_up;

  assign truncated = 40'(product >>> 24);
  assign round_up = product[23];

  // Covariance pass: element minus the rounded product; dx plus it; saturated
  logic signed [42:0] difference;
  logic [31:0]        difference_saturated;

  assign difference = write_add_q[2] ? 43'(signed'(held_q[1])) + 43'(truncated) + 43'(round_up)
                                     : 43'(signed'(held_q[1])) - 43'(truncated) - 43'(round_up);
  assign difference_saturated = saturate_43(difference);

  function automatic logic [31:0] saturate_43(logic signed [42:0] value);
    if (value > 43'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (value < -43'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // Time update: the terms of one element are summed, the first being the element itself.
  // The noise term m q is the only unshifted one and is never negative. Only its low 48 bits
  // join the sum, and a larger one is flagged instead, off the adder's path. Since the other
  // terms stay within 2^40, such a term saturates the element whatever they are.
  logic signed [TERM_WIDTH-1:0] term;
  logic signed [TERM_WIDTH-1:0] term_sum_q;
  logic signed [TERM_WIDTH-1:0] term_total;
  logic [6:0]                   term_address_q;
  logic [31:0]                  term_saturated;
  logic                         noise_over;
  logic                         term_over;
  logic                         term_over_q;

  assign noise_over = !term_shift_q[2] && product[63:48] != '0;
  assign term_over = noise_over || (term_over_q && !term_first_q[2]);
  assign term = term_shift_q[2] ? TERM_WIDTH'(truncated) : TERM_WIDTH'(product[47:0]);
  assign term_total = (term_first_q[2] ? '0 : term_sum_q) + term + TERM_WIDTH'(term_shift_q[2] && round_up);
  assign term_saturated = term_over ? 32'h7FFF_FFFF : saturate_term(term_total);

  function automatic logic [31:0] saturate_term(logic signed [TERM_WIDTH-1:0] value);
    if (value > TERM_WIDTH'(32'sh7FFF_FFFF)) begin
      return 32'h7FFF_FFFF;
    end else if (value < -TERM_WIDTH'(33'sh0_8000_0000)) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (term_q[2]) begin
      term_sum_q <= term_total;
      term_over_q <= term_over;
      if (term_first_q[2]) begin
        term_address_q <= address_q[3];
      end
    end
  end

  // Port B write register at the macro
  logic        write_q;
  logic [6:0]  write_address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_back_q[2] || (term_q[2] && term_last_q[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_back_q[2]) begin
      write_address_q <= address_q[3];
      write_data_q <= difference_saturated;
    end else if (term_q[2] && term_last_q[2]) begin
      write_address_q <= term_first_q[2] ? address_q[3] : term_address_q;
      write_data_q <= term_saturated;
    end
  end

  // Covariance RAM
  sram_2p_256x32 u_cov_ram (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_men       (read_q),
    .a_ren       (read_q),
    .a_addr      ({1'b0, read_address_q}),
    .a_dout      (a_dout),
    .b_men       (write_q),
    .b_wen       (write_q),
    .b_addr      ({1'b0, write_address_q}),
    .b_din       (write_data_q),
    .b_bm        ('1),
    .win_sel     (win_read_q || win_write_q),
    .win_wen     (win_write_q),
    .win_ren     (win_read_q),
    .win_addr    (win_addr_q),
    .win_wdata   ({32'd0, win_wdata_q}),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata_bit (bist_wdata_bit),
    .bist_checker (bist_checker),
    .bist_port_b (bist_port_b),
    .bist_compare (bist_compare),
    .bist_clear  (bist_clear),
    .fail        (bist_fail),
    .fail_addr   (bist_fail_addr),
    .fail_port_b (bist_fail_port_b)
  );

endmodule
