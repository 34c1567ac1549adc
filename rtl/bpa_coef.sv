// Subband coefficients of a report, each the weight of its age over its count, rounded half up once.
module bpa_coef
  import bpa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // snapshot, valid in the start cycle only, with the counts given as two rows known early in
  // the cycle and a late pick between them
  input  logic                                   start,
  input  logic [SUBBANDS-1:0][COUNT_BITS-1:0]    count,
  input  logic [SUBBANDS-1:0][COUNT_BITS-1:0]    count_other,
  input  logic                                   pick_other,
  input  logic [SUBBANDS-1:0][AGE_BITS-1:0]      age,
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

  // Subband 0 is taken straight from the snapshot cycle, the others from the captured copy.
  // Subband 0 looks up both rows, so that the late pick comes after the tables.
  logic                                  run;
  logic [1:0]                            run_index;
  logic [SUBBANDS-1:0][COUNT_BITS-1:0]   held_count;
  logic [SUBBANDS-1:0][AGE_BITS-1:0]     held_age;
  logic [7:0][WEIGHT_BITS-1:0]           held_weight;
  logic                                  held_clk;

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
    held_count <= pick_other ? count_other : count;
    held_age <= age;
    held_weight <= weight;
  end

  // OPERANDS

  logic                     select_valid;
  logic [1:0]               select_index;
  logic [COUNT_BITS-1:0]    select_count;
  logic [WEIGHT_BITS-1:0]   select_weight;

  always_comb begin
    select_valid = start || run;
    select_index = start ? 2'd0 : run_index;
    if (start) begin
      select_count = count[0];
      select_weight = weight[age[0]];
    end
    else begin
      select_count = held_count[run_index];
      select_weight = held_weight[held_age[run_index]];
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
    operand_index <= select_index;
    operand_weight <= select_weight;
    if (start && pick_other) begin
      operand_recip <= RECIPROCAL[count_other[0]];
      operand_error <= HALF_ERROR[count_other[0]];
    end
    else begin
      operand_recip <= RECIPROCAL[select_count];
      operand_error <= HALF_ERROR[select_count];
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
