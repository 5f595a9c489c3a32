// Warkworth-RXDFE common types
package rxdfe_pkg;

  // sample widths
  localparam int RAW_WIDTH = 12;
  localparam int DC_WIDTH = 13;
  localparam int DATA_WIDTH = 18;
  localparam int OUT_WIDTH = 16;

  // attenuator states
  localparam int CODE_WIDTH = 5;
  localparam int STATES = 32;

  // compensation gain, unsigned with 10 fraction bits
  localparam int GAIN_WIDTH = 16;
  localparam int GAIN_FRACTION = 10;

  // IQ taps, signed with 14 fraction bits
  localparam int TAP_WIDTH = 16;
  localparam int TAP_FRACTION = 14;

endpackage
