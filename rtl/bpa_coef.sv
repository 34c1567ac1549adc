// Subband coefficients of a report, each the weight of its age over its count, rounded half up once.
module bpa_coef
  import bpa_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   start,   // snapshot cycle, inputs valid from the next
  input  logic [SUBBANDS-1:0][COUNT_BITS-1:0]    count,
  input  logic [SUBBANDS-1:0][AGE_BITS-1:0]      age,
  input  logic [7:0][WEIGHT_BITS-1:0]            weight,

  output logic [SUBBANDS-1:0][COEF_BITS-1:0]     coef,
  output logic                                   coef_write,       // coef_next is written at the next edge
  output logic [1:0]                             coef_write_index,
  output logic [COEF_BITS-1:0]                   coef_next
);

  // floor((2w + n) / (2n)) is taken as ((2w + n) * ceil(2^27 / n)) >> 28, which is exact for every
  // dividend below 2^18 and every n up to 511 (Granlund and Montgomery, PLDI 1994).
  localparam int RECIP_BITS = 28;
  localparam int SHIFT = 28;
  localparam int DIVIDEND_BITS = WEIGHT_BITS + 2;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = RECIP_BITS / SLICES;
  localparam int PARTIAL_BITS = DIVIDEND_BITS + SLICE_BITS;

  typedef logic [(1 << COUNT_BITS)-1:0][RECIP_BITS-1:0] recip_table_t;

  function automatic recip_table_t reciprocal_table();
    recip_table_t table_value;
    table_value[0] = '0;
    for (int n = 1; n < (1 << COUNT_BITS); n++) begin
      table_value[n] = RECIP_BITS'(((64'd1 << (SHIFT - 1)) + 64'(n) - 64'd1) / 64'(n));
    end
    return table_value;
  endfunction

  localparam recip_table_t RECIPROCAL = reciprocal_table();

  // SUBBAND SEQUENCE

  logic       select_valid;
  logic [1:0] select_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_index <= '0;
    end
    else if (start) begin
      select_valid <= 1'b1;
      select_index <= '0;
    end
    else if (select_valid) begin
      select_valid <= (select_index != 2'(SUBBANDS - 1));
      select_index <= select_index + 2'd1;
    end
  end

  // OPERANDS

  logic [COUNT_BITS-1:0]    select_count;
  logic [WEIGHT_BITS-1:0]   select_weight;
  logic [DIVIDEND_BITS-1:0] dividend_next;

  always_comb begin
    select_count = count[select_index];
    select_weight = weight[age[select_index]];
    dividend_next = {1'b0, select_weight, 1'b0} + DIVIDEND_BITS'(select_count);
  end

  logic                     operand_valid;
  logic [1:0]               operand_index;
  logic [DIVIDEND_BITS-1:0] dividend;
  logic [RECIP_BITS-1:0]    recip;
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
    dividend <= dividend_next;
    recip <= RECIPROCAL[select_count];
  end

  // PARTIAL PRODUCTS

  logic                                 partial_valid;
  logic [1:0]                           partial_index;
  logic [SLICES-1:0][PARTIAL_BITS-1:0]  partial;
  logic                                 partial_clk;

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
    for (int i = 0; i < SLICES; i++) begin
      partial[i] <= dividend * recip[SLICE_BITS*i +: SLICE_BITS];
    end
  end

  // QUOTIENT

  localparam int PRODUCT_WIDTH = SHIFT + COEF_BITS;

  logic [PRODUCT_WIDTH-1:0] product;
  logic [COEF_BITS-1:0]     quotient;

  always_comb begin
    product = '0;
    for (int i = 0; i < SLICES; i++) begin
      product += PRODUCT_WIDTH'(partial[i]) << (SLICE_BITS * i);
    end
  end

  assign quotient = product[SHIFT +: COEF_BITS];
  assign coef_write = partial_valid;
  assign coef_write_index = partial_index;
  assign coef_next = quotient;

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
