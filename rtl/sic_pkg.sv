// Sandhill-SIC shared parameters
package sic_pkg;

  // array size
  localparam int MACS = 4;
  localparam int RE_INTERVAL = 64 / MACS;

  // sizes of the detector
  localparam int LAYERS = 8;
  localparam int NODES = 4;
  localparam int NODE_ANTENNAS = 8;
  localparam int GROUPS = 32;
  localparam int SLOTS = 16;
  localparam int SOFT_SLOTS = 64;

  // widths
  localparam int SAMPLE_W = 8;
  localparam int RESIDUAL_W = 18;
  localparam int SUM_W = 21;
  localparam int TERM_W = 9;
  localparam int TUSER_W = 10;
  localparam int AMPLITUDE_W = 12;
  localparam int NOISE_W = 16;

  // chain token kinds
  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_GRAM = 2'd2;
  localparam logic [1:0] KIND_SPARE = 2'd3;

  // fixed latencies in core cycles
  localparam int HOP_CYCLES = 4;
  localparam int RETURN_CYCLES = 9;
  localparam int RING_CYCLES = NODES * HOP_CYCLES + RETURN_CYCLES;
  localparam int FIRST_TOKEN_DELAY = 32;

endpackage
