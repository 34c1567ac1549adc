// Beam power (I*I + Q*Q) >> 7 of one estimate beat, in two stages.
module bpa_power
  import bpa_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     in_valid,  // load stage 1 at the next edge
  input  logic [WORD_BITS-1:0]                     in_data,
  input  logic                                     mid_valid,  // load stage 2 at the next edge
  output logic [BEAMS_PER_BEAT-1:0][POWER_BITS-1:0] power
);

  localparam int SQUARE_ROWS = 17;
  localparam int ROWS = 2 * SQUARE_ROWS;

  typedef logic [31:0] row_t;

  // Each square is folded. Every cross product of the low 15 bits appears once at double
  // weight, and the sign bit adds one row and a constant. All sums are modulo 2^32.
  function automatic logic [SQUARE_ROWS-1:0][31:0] square_rows(input logic [15:0] value);
    logic [14:0]                   low;
    logic [14:0]                   inverted;
    logic [SQUARE_ROWS-1:0][31:0]  rows;
    low = value[14:0];
    inverted = ~low;
    rows = '0;
    for (int i = 0; i < 14; i++) begin
      rows[i] = low[i] ? ((row_t'(low[14:1]) >> i) << (2 * i + 2)) : '0;
    end
    for (int i = 0; i < 15; i++) begin
      rows[14][2*i] = low[i];
    end
    rows[15] = value[15] ? (row_t'(inverted) << 16) : '0;
    rows[16] = value[15] ? 32'hC001_0000 : '0;
    return rows;
  endfunction

  // Carry-save reduction to two rows, three rows into two at every level.
  function automatic logic [1:0][31:0] reduce(input logic [ROWS-1:0][31:0] rows_in);
    logic [ROWS-1:0][31:0] rows;
    logic [ROWS-1:0][31:0] next;
    int                    count;
    int                    kept;
    rows = rows_in;
    count = ROWS;
    while (count > 2) begin
      next = '0;
      kept = 0;
      for (int g = 0; g + 3 <= count; g += 3) begin
        next[kept] = rows[g] ^ rows[g+1] ^ rows[g+2];
        next[kept+1] = ((rows[g] & rows[g+1]) | (rows[g] & rows[g+2]) | (rows[g+1] & rows[g+2])) << 1;
        kept += 2;
      end
      for (int r = count - count % 3; r < count; r++) begin
        next[kept] = rows[r];
        kept += 1;
      end
      rows = next;
      count = kept;
    end
    return {rows[1], rows[0]};
  endfunction

  logic                                 partial_clk;
  logic                                 power_clk;
  logic [BEAMS_PER_BEAT-1:0][1:0][31:0] partial;

  // PARTIAL PRODUCTS

  bpa_clock_gate partial_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int j = 0; j < BEAMS_PER_BEAT; j++) begin
      partial[j] <= reduce({square_rows(in_data[32*j+16 +: 16]), square_rows(in_data[32*j +: 16])});
    end
  end

  // SUM AND SCALE

  bpa_clock_gate power_gate (
    .clk(clk),
    .enable(mid_valid),
    .scan_en(scan_en),
    .gated_clk(power_clk)
  );

  always_ff @(posedge power_clk) begin
    for (int j = 0; j < BEAMS_PER_BEAT; j++) begin
      power[j] <= POWER_BITS'((partial[j][1] + partial[j][0]) >> 7);
    end
  end

endmodule
