// Register addresses and reset values

localparam logic [11:0] ADDR_ID = 12'h000;
localparam logic [11:0] ADDR_CONTROL = 12'h004;
localparam logic [11:0] ADDR_STATUS = 12'h008;
localparam logic [11:0] ADDR_STATUS_CLEAR = 12'h00C;
localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h010;
localparam logic [11:0] ADDR_EPOCH_COUNT = 12'h014;
localparam logic [11:0] ADDR_PAGE_CONTROL = 12'h018;
localparam logic [11:0] ADDR_EPOCH_SECONDS = 12'h01C;
localparam logic [11:0] ADDR_POWER_REF = 12'h020;
localparam logic [11:0] ADDR_VAR_CODE = 12'h024;
localparam logic [11:0] ADDR_VAR_CARRIER = 12'h028;
localparam logic [11:0] ADDR_POWER_MIN = 12'h02C;
localparam logic [11:0] ADDR_BASELINE = 12'h030;
localparam logic [11:0] ADDR_PROCESS_NOISE = 12'h060;
localparam logic [11:0] ADDR_STATE = 12'h0A0;
localparam logic [11:0] ADDR_CHANNEL = 12'h100;
localparam logic [11:0] ADDR_MBIST_CONTROL = 12'h180;
localparam logic [11:0] ADDR_MBIST_STATUS = 12'h184;
localparam logic [11:0] ADDR_MBIST_FAIL = 12'h188;
localparam logic [11:0] ADDR_WINDOW_SELECT = 12'h1C0;
localparam logic [11:0] ADDR_WINDOW_DATA_LO = 12'h1C4;
localparam logic [11:0] ADDR_WINDOW_DATA_HI = 12'h1C8;
localparam logic [11:0] ADDR_WINDOW_COMMAND = 12'h1CC;
localparam logic [11:0] ADDR_GEOMETRY = 12'h800;

localparam int NUM_BASELINES = 9;

// POWER_MIN resets to 0 (nothing gated)
localparam logic [31:0] POWER_MIN_RESET_VALUE = 32'h0000_0000;

// STATUS bits
localparam int STATUS_TRACKING = 0;
localparam int STATUS_BUSY = 1;
localparam int STATUS_OVERRUN = 2;
localparam int STATUS_WINDOW_ERROR = 3;
localparam int STATUS_MBIST_BUSY = 4;
localparam int STATUS_MBIST_DONE = 5;
localparam int STATUS_MBIST_FAIL = 6;
localparam int STATUS_PAGE_PENDING = 7;
localparam int STATUS_ACTIVE_PAGE = 8;

localparam logic [31:0] CHANNEL_MASK = 32'h0000_011F;
localparam logic [31:0] WINDOW_SELECT_MASK = 32'h0000_FF0F;

function automatic int macro_width(input int macro);
  if (macro < MACRO_COV0)
    return 48;
  if (macro < MACRO_COV0 + LANES)
    return 32;
  return 64;
endfunction

function automatic logic [31:0] window_high_mask(input int macro);
  case (macro_width(macro))
    48: return 32'h0000_FFFF;
    32: return 32'h0000_0000;
    default: return 32'hFFFF_FFFF;
  endcase
endfunction
