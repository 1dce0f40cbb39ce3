// Sizes, formats and constants shared by the attitude engine units
package attitude_pkg;

  // Multiply-accumulate lanes, set from the first synthesis
  parameter int LANES = 2;

  // Tracking sizes
  parameter int NUM_STATES = 14;
  parameter int NUM_CHANNELS = 32;
  parameter int NUM_ANTENNAS = 4;
  parameter int NUM_SLOTS = 256;

  // Macro numbers for the RAM window and MBIST
  parameter int MACRO_ACC0 = 0;
  parameter int MACRO_COV0 = 4;
  parameter int MACRO_PRED = 4 + LANES;
  parameter int MACRO_NCO = 5 + LANES;
  parameter int MACRO_GEOM = 6 + LANES;
  parameter int MACRO_RESID0 = 7 + LANES;
  parameter int MACRO_RESID1 = 8 + LANES;
  parameter int NUM_MACROS = 9 + LANES;

  // Level states and their derivatives
  parameter int STATE_ROLL = 0;
  parameter int STATE_RATE0 = 3;
  parameter int STATE_POS0 = 6;
  parameter int STATE_VEL0 = 9;
  parameter int STATE_BIAS = 12;
  parameter int STATE_DRIFT = 13;

  // Carrier wavelength and half chip, metres in Q12.20
  parameter logic [31:0] LAMBDA = 32'd199537;
  parameter logic [31:0] HALF_CHIP = 32'd153643752;

  // Register reset values
  parameter logic [31:0] ID_VALUE = 32'h5654_4C01;
  parameter logic [31:0] EPOCH_SECONDS_RESET = 32'h0041_8937;
  parameter logic [31:0] POWER_REF_RESET = 32'h0000_1000;
  parameter logic [31:0] VAR_CODE_RESET = 32'h0100_0000;
  parameter logic [31:0] VAR_CARRIER_RESET = 32'h0000_01A3;
  parameter logic [31:0] POWER_MIN_RESET = 32'h0000_0000;

endpackage
