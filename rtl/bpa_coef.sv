// Subband coefficients of a report, each the weight of its age over its count, rounded half up once.
module bpa_coef
  import bpa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // snapshot, valid in the start cycle only, given as two rows known early in the cycle and a
  // late pick between them
  input  logic                                   start,
  input  logic [SUBBANDS-1:0][COUNT_BITS-1:0]    count,
  input  logic [SUBBANDS-1:0][AGE_BITS-1:0]      age,
  input  logic [SUBBANDS-1:0][COUNT_BITS-1:0]    count_other,
  input  logic [SUBBANDS-1:0][AGE_BITS-1:0]      age_other,
  input  logic                                   pick_other,
  input  logic [7:0][WEIGHT_BITS-1:0]            weight,

  output logic [SUBBANDS-1:0][COEF_BITS-1:0]     coef   // subband k from the start cycle + 3 + k
);

  // floor((2w + n) / (2n)) is ((2w + n) * m) >> 28 with m = ceil(2^27 / n), exact for every
  // dividend below 2^18 and every n up to 511 (Granlund and Montgomery, PLDI 1994). Since
  // n * m = 2^27 + e with 0 <= e < n, the same quotient is (w * m + 2^26 + floor(e / 2)) >> 27,
  // which leaves a 16-bit by 28-bit product and a small addend from the table.
  localparam int RECIP_BITS = 28;
  localparam int SHIFT = 27;
  localparam int ERROR_BITS = 8;
  localparam int TOTAL_BITS = SHIFT + COEF_BITS + 1;

  // The two tables are kept apart so that each stays below the flow's limit for a constant ROM.
  typedef logic [(1 << COUNT_BITS)-1:0][RECIP_BITS-1:0] recip_table_t;
  typedef logic [(1 << COUNT_BITS)-1:0][ERROR_BITS-1:0] error_table_t;

  function automatic recip_table_t reciprocal_table();
    recip_table_t table_value;
    table_value[0] = '0;
    for (int n = 1; n < (1 << COUNT_BITS); n++) begin
      table_value[n] = RECIP_BITS'(((64'd1 << SHIFT) + 64'(n) - 64'd1) / 64'(n));
    end
    return table_value;
  endfunction

  function automatic error_table_t half_error_table();
    error_table_t table_value;
    longint       recip;
    table_value[0] = '0;
    for (int n = 1; n < (1 << COUNT_BITS); n++) begin
      recip = ((64'd1 << SHIFT) + 64'(n) - 64'd1) / 64'(n);
      table_value[n] = ERROR_BITS'((recip * 64'(n) - (64'd1 << SHIFT)) >> 1);
    end
    return table_value;
  endfunction

  localparam recip_table_t RECIPROCAL = reciprocal_table();
  localparam error_table_t HALF_ERROR = half_error_table();   // floor(e / 2)

  // SUBBAND SEQUENCE

  // Both rows go through the sequence, each with its own table lookup, and the pick comes after
  // the tables and the weights: pick_other in the start cycle, a captured copy later. Subband 0
  // is taken straight from the start cycle, the others from captured copies of the rows.
  typedef struct packed {
    logic [COUNT_BITS-1:0]  count;
    logic [WEIGHT_BITS-1:0] weight;
  } operand_t;

  logic [1:0][SUBBANDS-1:0][COUNT_BITS-1:0]  row_count;   // row 1 is the other row
  logic [1:0][SUBBANDS-1:0][AGE_BITS-1:0]    row_age;
  logic                                      run;
  logic [1:0]                                run_index;
  logic [1:0][SUBBANDS-1:0][COUNT_BITS-1:0]  held_count;
  logic [1:0][SUBBANDS-1:0][AGE_BITS-1:0]    held_age;
  logic [7:0][WEIGHT_BITS-1:0]               held_weight;
  logic                                      held_pick;
  logic                                      held_clk;

  assign row_count = {count_other, count};
  assign row_age = {age_other, age};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_index <= '0;
    end
    else if (start) begin
      run <= 1'b1;
      run_index <= 2'd1;
    end
    else if (run) begin
      run <= run_index != 2'(SUBBANDS - 1);
      run_index <= run_index + 2'd1;
    end
  end

  bpa_clock_gate held_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_count <= row_count;
    held_age <= row_age;
    held_weight <= weight;
    held_pick <= pick_other;
  end

  // OPERANDS

  // The count and weight of the next subband are set up a cycle ahead, which keeps the subband
  // select off the table lookup.
  logic                     select_valid;
  logic [1:0]               select_index;
  logic                     select_pick;
  logic [1:0]               ahead_index;
  operand_t [1:0]           select_row;
  operand_t [1:0]           ahead_next;
  operand_t [1:0]           ahead;

  always_comb begin
    select_valid = start || run;
    select_index = start ? 2'd0 : run_index;
    select_pick = start ? pick_other : held_pick;
    ahead_index = run_index + 2'd1;
    for (int row = 0; row < 2; row++) begin
      if (start) begin
        select_row[row].count = row_count[row][0];
        select_row[row].weight = weight[row_age[row][0]];
        ahead_next[row].count = row_count[row][1];
        ahead_next[row].weight = weight[row_age[row][1]];
      end
      else begin
        select_row[row] = ahead[row];
        ahead_next[row].count = held_count[row][ahead_index];
        ahead_next[row].weight = held_weight[held_age[row][ahead_index]];
      end
    end
  end

  logic                     operand_valid;
  logic [1:0]               operand_index;
  logic [WEIGHT_BITS-1:0]   operand_weight;
  logic [RECIP_BITS-1:0]    operand_recip;
  logic [ERROR_BITS-1:0]    operand_error;
  logic                     operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end
    else begin
      operand_valid <= select_valid;
    end
  end

  bpa_clock_gate operand_gate (
    .clk(clk),
    .enable(select_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    ahead <= ahead_next;
    operand_index <= select_index;
    if (select_pick) begin
      operand_weight <= select_row[1].weight;
      operand_recip <= RECIPROCAL[select_row[1].count];
      operand_error <= HALF_ERROR[select_row[1].count];
    end
    else begin
      operand_weight <= select_row[0].weight;
      operand_recip <= RECIPROCAL[select_row[0].count];
      operand_error <= HALF_ERROR[select_row[0].count];
    end
  end

  // PRODUCT IN CARRY-SAVE FORM

  csa_rows_t                     rows;
  logic [1:0][CSA_WIDTH-1:0]     reduced;

  always_comb begin
    rows = '0;
    for (int i = 0; i < WEIGHT_BITS; i++) begin
      rows[i] = operand_weight[i] ? (CSA_WIDTH'(operand_recip) << i) : '0;
    end
    rows[WEIGHT_BITS] = (CSA_WIDTH'(1) << (SHIFT - 1)) | CSA_WIDTH'(operand_error);
    reduced = carry_save(rows, WEIGHT_BITS + 1);
  end

  logic                          partial_valid;
  logic [1:0]                    partial_index;
  logic [1:0][TOTAL_BITS-1:0]    partial;
  logic                          partial_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end
    else begin
      partial_valid <= operand_valid;
    end
  end

  bpa_clock_gate partial_gate (
    .clk(clk),
    .enable(operand_valid),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_index <= operand_index;
    partial[0] <= reduced[0][TOTAL_BITS-1:0];
    partial[1] <= reduced[1][TOTAL_BITS-1:0];
  end

  // QUOTIENT

  logic [COEF_BITS-1:0] quotient;

  assign quotient = COEF_BITS'((partial[0] + partial[1]) >> SHIFT);

  for (genvar k = 0; k < SUBBANDS; k++) begin : g_coef
    logic                 coef_clk;
    logic [COEF_BITS-1:0] value;

    bpa_clock_gate coef_gate (
      .clk(clk),
      .enable(partial_valid && (partial_index == 2'(k))),
      .scan_en(scan_en),
      .gated_clk(coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      value <= quotient;
    end

    assign coef[k] = value;
  end

endmodule
