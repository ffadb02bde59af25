// Encodings shared by the core units
package drongo_ce_pkg;

  // drain operations
  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_FLUSH   = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;

  // drain cursor phases
  localparam logic [1:0] PHASE_IDLE    = 2'd0;
  localparam logic [1:0] PHASE_DATA    = 2'd1;
  localparam logic [1:0] PHASE_FLUSH   = 2'd2;
  localparam logic [1:0] PHASE_RELEASE = 2'd3;

  // fault record kinds
  localparam logic [1:0] RECORD_TRANSLATION = 2'd0;
  localparam logic [1:0] RECORD_READ        = 2'd1;
  localparam logic [1:0] RECORD_WRITE       = 2'd2;

endpackage
