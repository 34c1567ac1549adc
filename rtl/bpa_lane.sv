// Assembly lane for one beam, which sums the weighted subband words and rounds and saturates the sum.
module bpa_lane
  import bpa_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,

  // transport, in the cycle of the bank read register
  input  logic [BANKS-1:0][SUM_BITS-1:0]        bank_sum,
  input  logic [BANKS-1:0]                      bank_select,
  input  logic                                  transport_en,
  input  logic [SUBBANDS-1:0][COEF_BITS-1:0]    coef,
  input  logic [1:0]                            coef_select,

  // multiply
  input  logic                                  multiply_en,
  input  logic                                  product_en,
  input  logic [SLOT_BITS-1:0]                  product_slot,
  input  logic                                  product_first,

  // accumulate
  input  logic                                  acc_en,

  // result of one slot
  input  logic [SLOTS-1:0]                      out_select,   // one-hot
  output logic [SUM_BITS-1:0]                   power
);

  localparam logic [ACC_BITS-1:0] ROUNDING = ACC_BITS'(1) << 14;
  localparam int DIGITS = COEF_BITS / 2 + 1;   // radix-4 digits of the unsigned coefficient

  typedef struct packed {
    logic negative;
    logic one;
    logic two;
  } digit_t;

  // TRANSPORT

  // The coefficient travels with its word, so the multiplier sees two local registers. It is
  // stored Booth-recoded, digit i being -2 c[2i+1] + c[2i] + c[2i-1].
  logic [SUM_BITS-1:0]          transport_next;
  logic [SUM_BITS-1:0]          transport;
  logic [COEF_BITS+2:0]         coef_extended;   // c[-1] = 0 at the bottom, zeros on top
  digit_t [DIGITS-1:0]          digits_next;
  digit_t [DIGITS-1:0]          coef_digits;
  logic                         transport_clk;

  always_comb begin
    transport_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      transport_next |= bank_sum[b] & {SUM_BITS{bank_select[b]}};
    end
    coef_extended = {2'b00, coef[coef_select], 1'b0};
    for (int i = 0; i < DIGITS; i++) begin
      logic high;
      logic middle;
      logic low;
      high = coef_extended[2*i+2];
      middle = coef_extended[2*i+1];
      low = coef_extended[2*i];
      digits_next[i].negative = high && !(middle && low);
      digits_next[i].one = middle ^ low;
      digits_next[i].two = (high && !middle && !low) || (!high && middle && low);
    end
  end

  bpa_clock_gate transport_gate (
    .clk(clk),
    .enable(transport_en),
    .scan_en(scan_en),
    .gated_clk(transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport <= transport_next;
    coef_digits <= digits_next;
  end

  // MULTIPLY, TWO STAGES

  // The first stage reduces the nine partial products to a sum and a carry row, the second adds
  // the two. A negative partial product is the complement, extended with ones, and its +1 goes
  // into the free low bits of the next row. The top digit is never negative.
  csa_rows_t                           rows;
  logic [1:0][CSA_WIDTH-1:0]           reduced;
  logic [1:0][PRODUCT_BITS-1:0]        partial;
  logic                                multiply_clk;

  always_comb begin
    rows = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [SUM_BITS:0]    magnitude;
      logic [CSA_WIDTH-1:0] term;
      magnitude = (coef_digits[i].one ? {1'b0, transport} : '0)
                | (coef_digits[i].two ? {transport, 1'b0} : '0);
      term = CSA_WIDTH'(magnitude);
      if (coef_digits[i].negative) begin
        term = ~term;
      end
      rows[i] = term << (2 * i);
    end
    for (int i = 1; i < DIGITS; i++) begin
      rows[i][2*i-2] = coef_digits[i-1].negative;
    end
    reduced = carry_save(rows, DIGITS);
  end

  bpa_clock_gate multiply_gate (
    .clk(clk),
    .enable(multiply_en),
    .scan_en(scan_en),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    partial[0] <= reduced[0][PRODUCT_BITS-1:0];
    partial[1] <= reduced[1][PRODUCT_BITS-1:0];
  end

  logic [PRODUCT_BITS-1:0] product;
  logic [SLOTS-1:0]        acc_select;   // one-hot slot of the product
  logic                    acc_first;
  logic                    product_clk;

  bpa_clock_gate product_gate (
    .clk(clk),
    .enable(product_en),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= partial[0] + partial[1];
    acc_first <= product_first;
    for (int s = 0; s < SLOTS; s++) begin
      acc_select[s] <= product_slot == SLOT_BITS'(s);
    end
  end

  // ACCUMULATE

  // The first word of a group starts from the rounding constant, so the result only needs a shift.
  logic [SLOTS-1:0][ACC_BITS-1:0] acc;
  logic [ACC_BITS-1:0]            acc_base;
  logic [ACC_BITS-1:0]            acc_next;

  always_comb begin
    acc_base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      acc_base |= acc[s] & {ACC_BITS{acc_select[s]}};
    end
    if (acc_first) begin
      acc_base = ROUNDING;
    end
    acc_next = acc_base + ACC_BITS'(product);
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                acc_clk;
    logic [ACC_BITS-1:0] value;

    bpa_clock_gate acc_gate (
      .clk(clk),
      .enable(acc_en && acc_select[s]),
      .scan_en(scan_en),
      .gated_clk(acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      value <= acc_next;
    end

    assign acc[s] = value;
  end

  // ROUND AND SATURATE

  logic [ACC_BITS-16:0] scaled;

  always_comb begin
    scaled = '0;
    for (int s = 0; s < SLOTS; s++) begin
      scaled |= acc[s][ACC_BITS-1:15] & {(ACC_BITS-15){out_select[s]}};
    end
    if (|scaled[ACC_BITS-16:SUM_BITS]) begin
      power = '1;
    end
    else begin
      power = scaled[SUM_BITS-1:0];
    end
  end

endmodule
