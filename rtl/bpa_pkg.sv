// Shared sizes, types and configuration of the beam power assembler.
package bpa_pkg;

  // INGEST SIDE AND SHARED TYPES

  localparam int LANES = 4;
  localparam int REPORT_INTERVAL = 256 / LANES + 8;  // I

  // stream and table sizes
  localparam int USERS = 24;
  localparam int SUBBANDS = 4;
  localparam int USER_ENTRIES = USERS * SUBBANDS;
  localparam int FLIGHT_ENTRIES = 32;
  localparam int RECORDS = 128;
  localparam int BANKS = 8;
  localparam int GROUPS = 16;
  localparam int BEAMS_PER_BEAT = 4;

  // field widths
  localparam int USER_BITS = 5;
  localparam int SUBBAND_BITS = 2;
  localparam int STAMP_BITS = 14;
  localparam int COUNT_BITS = 9;
  localparam int RECORD_BITS = 7;
  localparam int FLIGHT_BITS = 5;
  localparam int POWER_BITS = 25;
  localparam int SUM_BITS = 32;
  localparam int WORD_BITS = 128;
  localparam int ADDR_BITS = 8;
  localparam int HOPS_BITS = 3;

  // stamp distances
  localparam int STALE_DISTANCE = 9;     // open hops and blocks this far behind N are stale
  localparam int DISCARD_DISTANCE = 8;   // commit window behind the committed stamp
  localparam int MOVE_DISTANCE = 17;     // blocks this far behind N follow a pause and move N
  localparam int SWEEP_DISTANCE = 1024;  // committed records further behind N are swept

  // estimate sideband
  typedef struct packed {
    logic                   block_start;
    logic                   first_block;
    logic [COUNT_BITS-1:0]  count;
    logic [STAMP_BITS-1:0]  slot;
    logic [SUBBAND_BITS-1:0] subband;
    logic [USER_BITS-1:0]   user;
  } sideband_t;

  // committed user-table entry
  typedef struct packed {
    logic                   valid;
    logic [RECORD_BITS-1:0] record;
    logic [STAMP_BITS-1:0]  slot;
    logic [COUNT_BITS-1:0]  count;
  } user_entry_t;

  // core copy of the ring configuration registers
  typedef struct packed {
    logic [7:0][15:0] weight;  // Q1.15, index is the age
    logic [2:0]       window;
    logic [1:0]       hop_count;  // H - 1
  } config_t;

  localparam config_t CONFIG_RESET = '{
    weight: {16'h1000, 16'h2000, 16'h3000, 16'h4000,
             16'h5000, 16'h6000, 16'h7000, 16'h8000},
    window: 3'd3,
    hop_count: 2'd3
  };

  // (a - b) mod 2^14
  function automatic logic [STAMP_BITS-1:0] stamp_distance(
    input logic [STAMP_BITS-1:0] a,
    input logic [STAMP_BITS-1:0] b
  );
    return a - b;
  endfunction

  // stamp a is newer than b in serial order
  function automatic logic stamp_newer(
    input logic [STAMP_BITS-1:0] a,
    input logic [STAMP_BITS-1:0] b
  );
    logic [STAMP_BITS-1:0] distance;
    distance = a - b;
    return (distance != '0) && !distance[STAMP_BITS-1];
  endfunction

  // ASSEMBLY SIDE

  localparam int STREAMS = LANES / 4;            // words read per cycle
  localparam int STREAM_BITS = (STREAMS > 1) ? $clog2(STREAMS) : 1;
  localparam int SLOTS = 5;                      // accumulator slots per stream
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int BEAT_SPACING = 16 / LANES;      // edges between paced power beats
  localparam int BEAT0_DECISION = 12;            // edges from the snapshot cycle to the beat 0 decision
  localparam int COEF_BITS = 16;
  localparam int WEIGHT_BITS = 16;
  localparam int AGE_BITS = 3;
  localparam int PRODUCT_BITS = SUM_BITS + COEF_BITS;
  localparam int ACC_BITS = PRODUCT_BITS + 2;
  localparam int INDEX_BITS = 6;
  localparam int TOP_COUNT = 8;
  localparam int COUNTERS = 7;

  // (newer - older) mod 2^14 is at most the window. The high bits are compared against
  // older[13:3] and older[13:3] + 1 instead of subtracting, which keeps the carry chain short.
  function automatic logic stamp_within(
    input logic [STAMP_BITS-1:0] newer,
    input logic [STAMP_BITS-1:0] older,
    input logic [2:0]            window
  );
    logic [2:0]            low_distance;
    logic                  borrow;
    logic [STAMP_BITS-4:0] increment_mask;
    logic                  same_high;
    logic                  next_high;
    low_distance = newer[2:0] - older[2:0];
    borrow = newer[2:0] < older[2:0];
    increment_mask[0] = 1'b1;
    for (int i = 1; i <= STAMP_BITS - 4; i++) begin
      increment_mask[i] = increment_mask[i-1] && older[i+2];
    end
    same_high = newer[STAMP_BITS-1:3] == older[STAMP_BITS-1:3];
    next_high = (newer[STAMP_BITS-1:3] ^ older[STAMP_BITS-1:3]) == increment_mask;
    return (borrow ? next_high : same_high) && (low_distance <= window);
  endfunction

  // Carry-save reduction of up to CSA_ROWS rows, three rows into two per level. The two rows
  // returned add up to the sum of the inputs modulo 2^CSA_WIDTH.
  localparam int CSA_WIDTH = 64;
  localparam int CSA_ROWS = 20;
  localparam int CSA_LEVELS = 8;
  typedef logic [CSA_ROWS-1:0][CSA_WIDTH-1:0] csa_rows_t;

  function automatic logic [1:0][CSA_WIDTH-1:0] carry_save(
    input csa_rows_t rows,
    input int        count
  );
    csa_rows_t current;
    csa_rows_t next;
    int        remaining;
    int        produced;
    current = rows;
    remaining = count;
    for (int level = 0; level < CSA_LEVELS; level++) begin
      if (remaining > 2) begin
        next = '0;
        produced = 0;
        for (int i = 0; i + 2 < CSA_ROWS; i += 3) begin
          if (i + 2 < remaining) begin
            next[produced] = current[i] ^ current[i+1] ^ current[i+2];
            next[produced+1] = ((current[i] & current[i+1]) | (current[i] & current[i+2])
                                | (current[i+1] & current[i+2])) << 1;
            produced += 2;
          end
        end
        for (int i = 0; i < CSA_ROWS; i++) begin
          if ((i >= remaining - remaining % 3) && (i < remaining)) begin
            next[produced] = current[i];
            produced++;
          end
        end
        current = next;
        remaining = produced;
      end
    end
    return {current[1], current[0]};
  endfunction

  // counter order, also the register order from address 0x10
  localparam int COUNT_REPORTS = 0;
  localparam int COUNT_COMMITTED = 1;
  localparam int COUNT_DISCARDED = 2;
  localparam int COUNT_ABORTED = 3;
  localparam int COUNT_DROPPED = 4;
  localparam int COUNT_REFUSED = 5;
  localparam int COUNT_STRAY = 6;

endpackage
