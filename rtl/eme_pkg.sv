package eme_pkg;

  // lane arithmetic
  parameter int FRAC_W = 6;

  // sizes
  parameter int STATES = 5;
  parameter int WELLS = 1024;
  parameter int WELL_W = 10;
  parameter int SAMPLE_W = 14;
  parameter int RECORD_W = 64;
  parameter int HALF_W = 32;
  parameter int MACROS = 2 * STATES;

  // record fields, stored format
  parameter int MEAN_W = 16;
  parameter int CODE_W = 8;
  parameter int WEIGHT_W = 7;

  // record fields, wide format
  parameter int VAR_W = 19;
  parameter int COV_W = 20;
  parameter int DIFF_W = 15;

  // field limits
  parameter int VAR_MIN = 4;
  parameter int VAR_MAX = 507904;
  parameter int WEIGHT_MIN = 2;
  parameter int WEIGHT_MAX = 127;
  parameter int K_MIN = 1;
  parameter int K_MAX = 10;

  // responsibility and log-likelihood
  parameter int RESP_W = 8;
  parameter int LL_INT_W = 12;
  parameter int LL_W = LL_INT_W + FRAC_W;
  parameter int QTERM_MAX_INT = 1024;
  parameter int EXP_W = 13;

  // pipeline
  parameter int LOOP_STAGES = 8;
  parameter int LAST_STAGE = 12;

  // wide record, as held by the update lanes and the forwarding copies
  typedef struct packed {
    logic [MEAN_W-1:0] m0;
    logic [MEAN_W-1:0] m1;
    logic [VAR_W-1:0] v0;
    logic [VAR_W-1:0] v1;
    logic signed [COV_W-1:0] c;
    logic [WEIGHT_W-1:0] w;
  } wide_record_t;

endpackage
