// Sorted list of the eight strongest beams of a report, one power beat inserted per cycle.
module bpa_top8
  import bpa_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  input  logic                                          insert,
  input  logic                                          first,   // beat 0, the list restarts
  input  logic [3:0]                                    group,
  input  logic [BEAMS_PER_BEAT-1:0][SUM_BITS-1:0]       power,

  output logic [TOP_COUNT-1:0][INDEX_BITS-1:0]          index
);

  localparam int NEW = BEAMS_PER_BEAT;

  typedef struct packed {
    logic [SUM_BITS-1:0]   power;
    logic [INDEX_BITS-1:0] index;
  } beam_t;

  // SORT THE NEW BEAMS, TWO STAGES

  // Beams 0 and 1 and beams 2 and 3 are sorted as pairs, then the two pairs are merged. The
  // lower index wins a tie throughout, and every beam of the first pair has the lower index.
  beam_t [NEW-1:0]                      beam;
  beam_t [1:0][1:0]                     pair_next;

  always_comb begin
    for (int j = 0; j < NEW; j++) begin
      beam[j] = '{power: power[j], index: {group, 2'(j)}};
    end
    for (int p = 0; p < 2; p++) begin
      if (power[2*p] >= power[2*p+1]) begin
        pair_next[p] = {beam[2*p+1], beam[2*p]};
      end
      else begin
        pair_next[p] = {beam[2*p], beam[2*p+1]};
      end
    end
  end

  logic                                 paired_valid;
  logic                                 paired_first;
  beam_t [1:0][1:0]                     pair;          // [p][i] i-th strongest of pair p
  logic                                 pair_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paired_valid <= 1'b0;
    end
    else begin
      paired_valid <= insert;
    end
  end

  bpa_clock_gate pair_gate (
    .clk(clk),
    .enable(insert),
    .scan_en(scan_en),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    paired_first <= first;
    pair <= pair_next;
  end

  // Each entry's place is its place in its own pair plus the entries of the other pair above it.
  logic [1:0][1:0]                      second_over_first;   // [j][i] pair 1 entry j beats pair 0 entry i
  logic [1:0][1:0]                      first_place;
  logic [1:0][1:0]                      second_place;
  beam_t [NEW-1:0]                      sort_next;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        second_over_first[j][i] = pair[1][j].power > pair[0][i].power;
      end
    end
    for (int i = 0; i < 2; i++) begin
      first_place[i] = 2'(i) + 2'(second_over_first[0][i]) + 2'(second_over_first[1][i]);
      second_place[i] = 2'(i) + 2'(!second_over_first[i][0]) + 2'(!second_over_first[i][1]);
    end
    for (int r = 0; r < NEW; r++) begin
      sort_next[r] = '0;
      for (int i = 0; i < 2; i++) begin
        if (first_place[i] == 2'(r)) begin
          sort_next[r] |= pair[0][i];
        end
        if (second_place[i] == 2'(r)) begin
          sort_next[r] |= pair[1][i];
        end
      end
    end
  end

  logic                                 sorted_valid;
  logic                                 sorted_first;
  logic [NEW-1:0][SUM_BITS-1:0]         sorted_power;
  logic [NEW-1:0][INDEX_BITS-1:0]       sorted_index;
  logic                                 sort_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
    end
    else begin
      sorted_valid <= paired_valid;
    end
  end

  bpa_clock_gate sort_gate (
    .clk(clk),
    .enable(paired_valid),
    .scan_en(scan_en),
    .gated_clk(sort_clk)
  );

  always_ff @(posedge sort_clk) begin
    sorted_first <= paired_first;
    for (int r = 0; r < NEW; r++) begin
      sorted_power[r] <= sort_next[r].power;
      sorted_index[r] <= sort_next[r].index;
    end
  end

  // MERGE INTO THE HELD LIST

  // Both lists are sorted, so a held beam moves down by the number of new beams that beat it and
  // every compare row is a thermometer code. A new beam has a higher index than every held one,
  // so a held beam wins a tie. Empty held entries sit at the end and lose to every new beam.
  logic [TOP_COUNT-1:0][SUM_BITS-1:0]   held_power;
  logic [TOP_COUNT-1:0][INDEX_BITS-1:0] held_index;
  logic [TOP_COUNT-1:0]                 held_valid;
  logic [TOP_COUNT-1:0]                 live;
  logic [NEW-1:0][TOP_COUNT-1:0]        new_over_held;

  always_comb begin
    live = sorted_first ? '0 : held_valid;
    for (int j = 0; j < NEW; j++) begin
      for (int i = 0; i < TOP_COUNT; i++) begin
        new_over_held[j][i] = !live[i] || (sorted_power[j] > held_power[i]);
      end
    end
  end

  logic [TOP_COUNT-1:0][SUM_BITS-1:0]   next_power;
  logic [TOP_COUNT-1:0][INDEX_BITS-1:0] next_index;
  logic [TOP_COUNT-1:0]                 next_valid;

  always_comb begin
    for (int r = 0; r < TOP_COUNT; r++) begin
      next_power[r] = '0;
      next_index[r] = '0;
      next_valid[r] = 1'b0;

      // held entry r - d, beaten by exactly d new beams
      for (int d = 0; (d <= NEW) && (d <= r); d++) begin
        if (((d == 0) || new_over_held[(d == 0) ? 0 : d - 1][r - d])
            && ((d == NEW) || !new_over_held[(d == NEW) ? 0 : d][r - d])) begin
          next_power[r] |= held_power[r - d];
          next_index[r] |= held_index[r - d];
          next_valid[r] |= live[r - d];
        end
      end

      // new beam j, below exactly r - j held entries
      for (int j = 0; (j < NEW) && (j <= r); j++) begin
        if (((r == j) || !new_over_held[j][(r == j) ? 0 : r - j - 1]) && new_over_held[j][r - j]) begin
          next_power[r] |= sorted_power[j];
          next_index[r] |= sorted_index[j];
          next_valid[r] = 1'b1;
        end
      end
    end
  end

  logic list_clk;

  bpa_clock_gate list_gate (
    .clk(clk),
    .enable(sorted_valid),
    .scan_en(scan_en),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    held_power <= next_power;
    held_index <= next_index;
    held_valid <= next_valid;
  end

  assign index = held_index;

endmodule
