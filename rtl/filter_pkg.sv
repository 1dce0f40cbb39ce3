// Filter operations, state pairs and the lanes that hold dx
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

  function automatic int row_state(int index);
    return pair_level(index);
  endfunction

  // Gains of the level states come first, and each lane's covariance pass
  // starts with the elements between two level states, so that the elements
  // the next update reads early are written back first
  function automatic int gain_state(int rank);
    return rank < 7 ? pair_level(rank) : pair_derivative(rank - 7);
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

endpackage
