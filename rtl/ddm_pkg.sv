// Sizes, formats and shared types of the Doppler-division demultiplexer.
package ddm_pkg;

  // SIZE
  localparam int ENGINES = 1;                  // hypothesis engines, 1 to 3
  localparam int HYPS = 6;                     // velocity hypotheses, fold f = h - 3
  localparam int HYPS_PER_ENGINE = (HYPS + ENGINES - 1) / ENGINES;
  localparam int TX = 6;
  localparam int RX = 8;
  localparam int BANKS = 8;
  localparam int BEAMS = 8;
  localparam int STEPS = BEAMS * TX;           // engine steps per hypothesis
  localparam int CAND_INTERVAL = STEPS * HYPS_PER_ENGINE;
  localparam int SLOTS = 2;                    // spectrum and channel buffer slots

  // RING
  localparam logic [6:0] RING_NODE_ID = 7'h10;

  // SCAN
  localparam int SCAN_CHAINS = 20;

  // NUMBER FORMATS
  typedef logic signed [15:0] q15_t;           // Q1.15 sample component
  typedef logic signed [13:0] q13_t;           // Q1.13 phasor component

  typedef struct packed {
    q15_t q;
    q15_t i;
  } sample_t;                                  // 32 bits, I in the low half

  typedef sample_t [RX-1:0] bin_t;             // one beat: receiver r at [32r+31:32r]

  typedef struct packed {
    q13_t sin;
    q13_t cos;
  } phasor_t;

  // CONFIGURATION (core copy)
  typedef struct packed {
    logic                  enable;
    logic [BANKS-1:0][2:0] pattern;            // slots 0-5: band of transmitter m; 6, 7: empty bands
    logic [TX-1:0][15:0]   tx_offset;          // unsigned phase per fold, 2^16 = one turn
    logic [TX-1:0][15:0]   beam_step;
  } cfg_t;

  // CANDIDATE WORD
  typedef struct packed {
    logic [15:0] tag;
    logic [5:0]  tile;
    logic        release_only;
    logic        last;
    logic [2:0]  range_bin;
    logic [4:0]  bin;
  } cand_t;

  // CONTEXT OF A GATHERED CANDIDATE
  typedef struct packed {
    logic [15:0] tag;
    logic [5:0]  tile;
    logic [2:0]  range_bin;
    logic [2:0]  rotation;                     // s, the band of the empty pair search
    logic [7:0]  doppler;                      // d = 32 s + bin
    logic        rotation_tie;
  } ctx_t;

  // WINNER OF A CANDIDATE
  typedef struct packed {
    logic [TX-1:0][15:0]   vphase;             // v(m, h*), velocity phase of the winner
    logic [HYPS-1:0][19:0] hyp_peak;           // peak of each hypothesis
    logic                  hyp_tie;
    logic [19:0]           peak;
    logic [2:0]            beam;
    logic [2:0]            hyp;
  } winner_t;

  // PIPELINE DEPTHS OF SHARED ARITHMETIC
  localparam int CMUL_LATENCY = 3;
  localparam int PHASOR_LATENCY = 2;

  // STATUS EVENTS (core domain, one-cycle pulses)
  typedef struct packed {
    logic cand_dropped;
    logic frame_error;
    logic result_sent;
  } event_t;

  // STATUS SNAPSHOT (crosses to the ring)
  typedef struct packed {
    logic [15:0] commits;
    logic [15:0] results;
    logic [15:0] dropped;
    logic [15:0] frame_errors;
    logic [15:0] flags;
  } status_t;

endpackage
