// Covariance banks and the static operation lists of the filter lanes
package filter_pkg;

  // Lane operations
  typedef enum logic [3:0] {
    OP_NONE,
    OP_PHT,
    OP_S,
    OP_NU,
    OP_DX,
    OP_K,
    OP_P,
    OP_NEWTON,
    OP_DT,
    OP_DT2,
    OP_X,
    OP_CORRECT,
    OP_TU_ONE,
    OP_TU_DT,
    OP_TU_DT2,
    OP_TU_NOISE
  } filter_op_t;

  // One planned operation. For products of P h, row is the accumulator and
  // column the h index; for S and nu, column is the h index; for K, dx, x and
  // process noise, row is the state; for P, row and column are i and j.
  typedef struct packed {
    filter_op_t op;
    logic [6:0] address;
    logic [3:0] row;
    logic [3:0] column;
    logic [1:0] step;
    logic       last;
  } filter_plan_t;


  // Pairs of a level state and its derivative
  function automatic int pair_level(int pair);
    case (pair)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 6;
      4: return 7;
      5: return 8;
      default: return 12;
    endcase
  endfunction

  function automatic int pair_derivative(int pair);
    return pair == 6 ? 13 : pair_level(pair) + 3;
  endfunction

  function automatic bit is_level(int state);
    return state inside {0, 1, 2, 6, 7, 8, 12};
  endfunction

  // h index of a row state, -1 for the others
  function automatic int row_index(int state);
    case (state)
      0: return 0;
      1: return 1;
      2: return 2;
      6: return 3;
      7: return 4;
      8: return 5;
      12: return 6;
      default: return -1;
    endcase
  endfunction

  function automatic int row_state(int index);
    return pair_level(index);
  endfunction

  // Rows of antenna 0 have entries for position and bias only
  function automatic bit row_present(int index, bit antenna_zero);
    return index >= 0 && (!antenna_zero || index >= 3);
  endfunction

  // Group numbers follow G(0, 0), G(0, 1) ... G(6, 6)
  function automatic int group_first(int group);
    int number;
    number = 0;
    for (int p = 0; p < 7; p++) begin
      for (int q = p; q < 7; q++) begin
        if (number == group) begin
          return p;
        end
        number++;
      end
    end
    return 0;
  endfunction

  function automatic int group_second(int group);
    int number;
    number = 0;
    for (int p = 0; p < 7; p++) begin
      for (int q = p; q < 7; q++) begin
        if (number == group) begin
          return q;
        end
        number++;
      end
    end
    return 0;
  endfunction

  function automatic int group_size(int group);
    return group_first(group) == group_second(group) ? 3 : 4;
  endfunction

  // Element k of a group as i * 16 + j, i <= j
  function automatic int group_element(int group, int k);
    int p;
    int q;
    int a;
    int b;
    p = group_first(group);
    q = group_second(group);
    if (p == q) begin
      a = k == 2 ? pair_derivative(p) : pair_level(p);
      b = k == 0 ? pair_level(p) : pair_derivative(p);
    end else begin
      a = k < 2 ? pair_level(p) : pair_derivative(p);
      b = (k % 2) == 0 ? pair_level(q) : pair_derivative(q);
    end
    return a <= b ? a * 16 + b : b * 16 + a;
  endfunction

  // Groups of each lane's bank, in address order
  function automatic int bank_groups(int lanes, int lane);
    if (lanes == 1) begin
      return 28;
    end else if (lanes == 2) begin
      return 14;
    end
    return lane == 0 ? 10 : 9;
  endfunction

  // Group k of a bank is field k, counted from the low bits
  parameter logic [69:0] BANK_TWO_0 = {5'd27, 5'd25, 5'd23, 5'd21, 5'd19, 5'd17, 5'd15, 5'd12, 5'd10, 5'd8, 5'd6, 5'd4, 5'd2, 5'd0};
  parameter logic [69:0] BANK_TWO_1 = {5'd26, 5'd24, 5'd22, 5'd20, 5'd18, 5'd16, 5'd14, 5'd13, 5'd11, 5'd9, 5'd7, 5'd5, 5'd3, 5'd1};
  parameter logic [49:0] BANK_THREE_0 = {5'd22, 5'd18, 5'd17, 5'd14, 5'd13, 5'd10, 5'd7, 5'd6, 5'd3, 5'd0};
  parameter logic [49:0] BANK_THREE_1 = {5'd0, 5'd25, 5'd24, 5'd21, 5'd19, 5'd15, 5'd11, 5'd8, 5'd4, 5'd1};
  parameter logic [49:0] BANK_THREE_2 = {5'd0, 5'd27, 5'd26, 5'd23, 5'd20, 5'd16, 5'd12, 5'd9, 5'd5, 5'd2};

  function automatic int bank_group(int lanes, int lane, int k);
    if (lanes == 1) begin
      return k;
    end else if (lanes == 2) begin
      return lane == 0 ? int'(BANK_TWO_0[k * 5 +: 5]) : int'(BANK_TWO_1[k * 5 +: 5]);
    end
    if (lane == 0) begin
      return int'(BANK_THREE_0[k * 5 +: 5]);
    end
    return lane == 1 ? int'(BANK_THREE_1[k * 5 +: 5]) : int'(BANK_THREE_2[k * 5 +: 5]);
  endfunction

  function automatic int bank_size(int lanes, int lane);
    int size;
    size = 0;
    for (int k = 0; k < bank_groups(lanes, lane); k++) begin
      size += group_size(bank_group(lanes, lane, k));
    end
    return size;
  endfunction

  // Element at a bank address as i * 16 + j
  function automatic int bank_element(int lanes, int lane, int address);
    int base;
    int group;
    base = 0;
    for (int k = 0; k < bank_groups(lanes, lane); k++) begin
      group = bank_group(lanes, lane, k);
      if (address < base + group_size(group)) begin
        return group_element(group, address - base);
      end
      base += group_size(group);
    end
    return 0;
  endfunction

  // Rows of P h in the order in which every lane forms them: the level states,
  // then their derivatives
  function automatic int order_state(int rank);
    case (rank)
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 6;
      4: return 7;
      5: return 8;
      6: return 12;
      7: return 3;
      8: return 4;
      9: return 5;
      10: return 9;
      11: return 10;
      12: return 11;
      default: return 13;
    endcase
  endfunction

  // Products of P h of one lane, row by row in that order, each row in bank
  // order. Head products go to rows with an h entry, which S needs first; the
  // rest go to the other rows. A product is P_ij h_j for row i, from the element
  // (i, j) or (j, i) of the bank. Item is {last of its row, address, h index, row}.
  function automatic logic [14:0] pht_product(int lanes, int lane, bit antenna_zero, bit head, int index);
    int count;
    int element;
    int i;
    int j;
    int row;
    int size;
    count = 0;
    size = bank_size(lanes, lane);
    for (int rank = 0; rank < 14; rank++) begin
      row = order_state(rank);
      if (row_present(row_index(row), antenna_zero) == head) begin
        for (int address = 0; address < size; address++) begin
          element = bank_element(lanes, lane, address);
          i = element / 16;
          j = element % 16;
          if (i == row && row_present(row_index(j), antenna_zero)) begin
            if (count == index) begin
              return {1'b0, 7'(address), 3'(row_index(j)), 4'(row)};
            end
            count++;
          end else if (j == row && i != j && row_present(row_index(i), antenna_zero)) begin
            if (count == index) begin
              return {1'b0, 7'(address), 3'(row_index(i)), 4'(row)};
            end
            count++;
          end
        end
      end
    end
    return {1'b1, 14'd0};
  endfunction

  function automatic int pht_count(int lanes, int lane, bit antenna_zero, bit head);
    int count;
    int element;
    count = 0;
    for (int address = 0; address < bank_size(lanes, lane); address++) begin
      element = bank_element(lanes, lane, address);
      if (row_present(row_index(element % 16), antenna_zero) && row_present(row_index(element / 16), antenna_zero) == head) begin
        count++;
      end
      if (element / 16 != element % 16 && row_present(row_index(element / 16), antenna_zero)
          && row_present(row_index(element % 16), antenna_zero) == head) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [14:0] pht_item(int lanes, int lane, bit antenna_zero, bit head, int index);
    logic [14:0] item;
    logic [14:0] next;
    item = pht_product(lanes, lane, antenna_zero, head, index);
    next = pht_product(lanes, lane, antenna_zero, head, index + 1);
    item[14] = next[14] || next[3:0] != item[3:0];
    return item;
  endfunction

  // Rows in the order in which the lanes' partial sums are combined: the rows of
  // the pattern first, as the lanes form them
  function automatic int combine_state(bit antenna_zero, int k);
    int count;
    count = 0;
    for (int head = 1; head >= 0; head--) begin
      for (int rank = 0; rank < 14; rank++) begin
        if (row_present(row_index(order_state(rank)), antenna_zero) == bit'(head)) begin
          if (count == k) begin
            return order_state(rank);
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

  // Lanes with a product for a row
  function automatic logic [2:0] combine_lanes(int lanes, bit antenna_zero, int row);
    logic [2:0] mask;
    int         element;
    mask = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int address = 0; address < bank_size(lanes, lane); address++) begin
        element = bank_element(lanes, lane, address);
        if ((element / 16 == row && row_present(row_index(element % 16), antenna_zero))
            || (element % 16 == row && row_present(row_index(element / 16), antenna_zero))) begin
          mask[lane] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // Gains of the level states come first, and each lane's covariance pass
  // starts with the elements between two level states, so that the elements
  // the next update reads early are written back first
  function automatic int gain_state(int rank);
    return rank < 7 ? pair_level(rank) : pair_derivative(rank - 7);
  endfunction

  function automatic int gain_rank(int state);
    for (int rank = 0; rank < 14; rank++) begin
      if (gain_state(rank) == state) begin
        return rank;
      end
    end
    return 0;
  endfunction

  function automatic int element_class(int i, int j);
    return int'(!is_level(i)) + int'(!is_level(j));
  endfunction

  // Covariance pass item {address, i, j}
  function automatic logic [14:0] cov_item(int lanes, int lane, int index);
    int count;
    int element;
    count = 0;
    for (int class_number = 0; class_number < 3; class_number++) begin
      for (int rank = 0; rank < 14; rank++) begin
        for (int address = 0; address < bank_size(lanes, lane); address++) begin
          element = bank_element(lanes, lane, address);
          if (element_class(element / 16, element % 16) == class_number && element / 16 == gain_state(rank)) begin
            if (count == index) begin
              return {7'(address), 4'(element / 16), 4'(element % 16)};
            end
            count++;
          end
        end
      end
    end
    return '0;
  endfunction

  // Time update terms: kind (0 one, 1 dt, 2 dt2, 3 process noise), address,
  // state of the noise term, and last term of the element. Each element that
  // changes is one run of terms that starts with the element itself.
  function automatic int group_terms(int group);
    return group_size(group) == 3 ? 9 : 8;
  endfunction

  function automatic logic [13:0] group_term(int group, int base, int k);
    int a;
    int b;
    int d;
    if (group_size(group) == 3) begin
      a = base;
      b = base + 1;
      d = base + 2;
      case (k)
        0: return {2'd0, 7'(a), 4'd0, 1'b0};
        1: return {2'd1, 7'(b), 4'd0, 1'b0};
        2: return {2'd1, 7'(b), 4'd0, 1'b0};
        3: return {2'd2, 7'(d), 4'd0, 1'b0};
        4: return {2'd3, 7'(a), 4'(pair_level(group_first(group))), 1'b1};
        5: return {2'd0, 7'(b), 4'd0, 1'b0};
        6: return {2'd1, 7'(d), 4'd0, 1'b1};
        7: return {2'd0, 7'(d), 4'd0, 1'b0};
        default: return {2'd3, 7'(d), 4'(pair_derivative(group_first(group))), 1'b1};
      endcase
    end
    a = base;
    b = base + 1;
    d = base + 3;
    case (k)
      0: return {2'd0, 7'(a), 4'd0, 1'b0};
      1: return {2'd1, 7'(base + 2), 4'd0, 1'b0};
      2: return {2'd1, 7'(b), 4'd0, 1'b0};
      3: return {2'd2, 7'(d), 4'd0, 1'b1};
      4: return {2'd0, 7'(b), 4'd0, 1'b0};
      5: return {2'd1, 7'(d), 4'd0, 1'b1};
      6: return {2'd0, 7'(base + 2), 4'd0, 1'b0};
      default: return {2'd1, 7'(d), 4'd0, 1'b1};
    endcase
  endfunction

  function automatic int term_count(int lanes, int lane);
    int count;
    count = 0;
    for (int k = 0; k < bank_groups(lanes, lane); k++) begin
      count += group_terms(bank_group(lanes, lane, k));
    end
    return count;
  endfunction

  function automatic logic [13:0] term_item(int lanes, int lane, int index);
    int base;
    int first;
    int group;
    base = 0;
    first = 0;
    for (int k = 0; k < bank_groups(lanes, lane); k++) begin
      group = bank_group(lanes, lane, k);
      if (index < first + group_terms(group)) begin
        return group_term(group, base, index - first);
      end
      base += group_size(group);
      first += group_terms(group);
    end
    return '0;
  endfunction

  // A lane adds process noise only to the diagonal elements of its own bank
  function automatic bit diagonal_in_bank(int lanes, int lane, int state);
    for (int address = 0; address < bank_size(lanes, lane); address++) begin
      if (bank_element(lanes, lane, address) == state * 17) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Items dealt over the lanes: item k of a lane is entry lane + k * lanes
  function automatic int dealt_count(int total, int lanes, int lane);
    return (total - lane + lanes - 1) / lanes;
  endfunction

  // dx_i is kept at DX_BASE + i in the covariance RAM of one lane, which runs every
  // operation that reads or writes it. With two lanes the owners split both row
  // patterns evenly, so each lane forms as many nu products as before.
  parameter logic [6:0] DX_BASE = 7'd112;

  function automatic int dx_lane(int lanes, int state);
    if (lanes == 2) begin
      return state inside {0, 2, 3, 5, 6, 9, 12} ? 0 : 1;
    end
    return state % lanes;
  endfunction

  function automatic int dx_count(int lanes, int lane);
    int count;
    count = 0;
    for (int state = 0; state < 14; state++) begin
      count += int'(dx_lane(lanes, state) == lane);
    end
    return count;
  endfunction

  // State of the k-th dx operation of a lane
  function automatic int dx_state(int lanes, int lane, int k);
    int count;
    count = 0;
    for (int state = 0; state < 14; state++) begin
      if (dx_lane(lanes, state) == lane) begin
        if (count == k) begin
          return state;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // nu products of a lane: the h indices of the row entries whose dx it holds
  function automatic int nu_count(int lanes, int lane, bit antenna_zero);
    int count;
    count = 0;
    for (int index = 0; index < 7; index++) begin
      if (row_present(index, antenna_zero) && dx_lane(lanes, row_state(index)) == lane) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int nu_index(int lanes, int lane, bit antenna_zero, int k);
    int count;
    count = 0;
    for (int index = 0; index < 7; index++) begin
      if (row_present(index, antenna_zero) && dx_lane(lanes, row_state(index)) == lane) begin
        if (count == k) begin
          return index;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // Order of the final x += dx, one state per cycle, grouped by lane
  function automatic int correct_state(int lanes, int k);
    int count;
    count = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int state = 0; state < 14; state++) begin
        if (dx_lane(lanes, state) == lane) begin
          if (count == k) begin
            return state;
          end
          count++;
        end
      end
    end
    return 0;
  endfunction

endpackage
