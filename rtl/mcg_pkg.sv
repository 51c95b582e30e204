package mcg_pkg;

  // sizing
  // FMA pipes per lane: 1 in release 1.x, 2 in the two-pipe derivative, whose file
  // lists define MCG_FMA_PIPES=2
`ifdef MCG_FMA_PIPES
  parameter int FMA_PIPES = `MCG_FMA_PIPES;
`else
  parameter int FMA_PIPES = 1;
`endif
  parameter int LANES = 4;
  parameter int MAX_UNDERLYINGS = 8;
  parameter int MAX_PATHS = 64;
  parameter int POSITIONS = 256;
  parameter int GREEKS = 8;
  parameter int SCAN_CHAINS = 4;

  // cycles between two path-state reads of one array
  parameter int FRAME_CYCLES = 8 / FMA_PIPES;

  // descriptor opcodes
  parameter logic [3:0] OP_RUN = 4'd1;
  parameter logic [3:0] OP_DRAIN = 4'd2;

  // result record kinds
  parameter logic [3:0] REC_DONE = 4'd1;
  parameter logic [3:0] REC_ERROR = 4'd2;
  parameter logic [3:0] REC_DRAIN = 4'd3;

  // error codes
  parameter logic [7:0] ERR_OPCODE = 8'd1;
  parameter logic [7:0] ERR_RESERVED = 8'd2;
  parameter logic [7:0] ERR_FIELD = 8'd3;
  parameter logic [7:0] ERR_LENGTH = 8'd4;

endpackage
