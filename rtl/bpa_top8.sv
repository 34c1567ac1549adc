// Sorted list of the eight strongest beams of a report, one power beat inserted per cycle.
module bpa_top8
  import bpa_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          scan_en,

  input  logic                                          insert,
  input  logic                                          first,   // beat 0, the list restarts
  input  logic [3:0]                                    group,
  input  logic [BEAMS_PER_BEAT-1:0][SUM_BITS-1:0]       power,

  output logic [TOP_COUNT-1:0][INDEX_BITS-1:0]          index
);

  localparam int NEW = BEAMS_PER_BEAT;
  localparam int RANK_BITS = 4;

  logic [TOP_COUNT-1:0][SUM_BITS-1:0]   held_power;
  logic [TOP_COUNT-1:0][INDEX_BITS-1:0] held_index;
  logic [TOP_COUNT-1:0]                 held_valid;

  // PAIRWISE ORDER

  // Every new beam has a higher index than every held one, so a held beam wins a tie. Held entries
  // are already sorted with the valid ones first.
  logic [TOP_COUNT-1:0]                live;
  logic [NEW-1:0][TOP_COUNT-1:0]       new_over_held;
  logic [NEW-1:0][NEW-1:0]             new_over_new;

  always_comb begin
    live = first ? '0 : held_valid;
    for (int j = 0; j < NEW; j++) begin
      for (int i = 0; i < TOP_COUNT; i++) begin
        new_over_held[j][i] = !live[i] || (power[j] > held_power[i]);
      end
      for (int i = 0; i < NEW; i++) begin
        if (i < j) begin
          new_over_new[j][i] = power[j] > power[i];
        end
        else if (i > j) begin
          new_over_new[j][i] = power[j] >= power[i];
        end
        else begin
          new_over_new[j][i] = 1'b0;
        end
      end
    end
  end

  // RANKS

  // A held beam can only move down, by the number of new beams that beat it.
  logic [TOP_COUNT-1:0][2:0]           held_shift;
  logic [NEW-1:0][RANK_BITS-1:0]       new_rank;

  always_comb begin
    for (int i = 0; i < TOP_COUNT; i++) begin
      held_shift[i] = '0;
      for (int j = 0; j < NEW; j++) begin
        held_shift[i] += 3'(new_over_held[j][i]);
      end
    end
    for (int j = 0; j < NEW; j++) begin
      new_rank[j] = '0;
      for (int i = 0; i < TOP_COUNT; i++) begin
        new_rank[j] += RANK_BITS'(!new_over_held[j][i]);
      end
      for (int i = 0; i < NEW; i++) begin
        new_rank[j] += RANK_BITS'(new_over_new[i][j]);
      end
    end
  end

  // ONE-HOT SELECT

  logic [TOP_COUNT-1:0][SUM_BITS-1:0]   next_power;
  logic [TOP_COUNT-1:0][INDEX_BITS-1:0] next_index;
  logic [TOP_COUNT-1:0]                 next_valid;

  always_comb begin
    for (int r = 0; r < TOP_COUNT; r++) begin
      next_power[r] = '0;
      next_index[r] = '0;
      next_valid[r] = 1'b0;
      for (int d = 0; (d <= NEW) && (d <= r); d++) begin
        if (held_shift[r - d] == 3'(d)) begin
          next_power[r] |= held_power[r - d];
          next_index[r] |= held_index[r - d];
          next_valid[r] |= live[r - d];
        end
      end
      for (int j = 0; j < NEW; j++) begin
        if (new_rank[j] == RANK_BITS'(r)) begin
          next_power[r] |= power[j];
          next_index[r] |= {group, 2'(j)};
          next_valid[r] = 1'b1;
        end
      end
    end
  end

  // HELD LIST

  logic list_clk;

  bpa_clock_gate list_gate (
    .clk(clk),
    .enable(insert),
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
