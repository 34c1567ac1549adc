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
  input  logic                                  coef_bypass_en,   // the coefficient is written now
  input  logic [COEF_BITS-1:0]                  coef_bypass,

  // multiply
  input  logic                                  multiply_en,
  input  logic                                  product_en,
  input  logic [SLOT_BITS-1:0]                  product_slot,
  input  logic                                  product_first,

  // accumulate
  input  logic                                  acc_en,

  // result of one slot
  input  logic [SLOT_BITS-1:0]                  out_slot,
  output logic [SUM_BITS-1:0]                   power
);

  localparam int SLICES = 4;
  localparam int SLICE_BITS = COEF_BITS / SLICES;
  localparam int PARTIAL_BITS = SUM_BITS + SLICE_BITS;
  localparam logic [ACC_BITS-1:0] ROUNDING = ACC_BITS'(1) << 14;

  // TRANSPORT

  // The coefficient travels with its word, so the multiplier sees two local registers. The
  // earliest word of a subband meets its coefficient in the cycle it is computed, hence the bypass.
  logic [SUM_BITS-1:0]  transport_next;
  logic [SUM_BITS-1:0]  transport;
  logic [COEF_BITS-1:0] coef_word;
  logic                 transport_clk;

  always_comb begin
    transport_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      transport_next |= bank_sum[b] & {SUM_BITS{bank_select[b]}};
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
    coef_word <= coef_bypass_en ? coef_bypass : coef[coef_select];
  end

  // MULTIPLY, TWO STAGES

  // The first stage forms one product per 4-bit coefficient slice and the second adds them.
  logic [SLICES-1:0][PARTIAL_BITS-1:0]  partial;
  logic                                 multiply_clk;

  bpa_clock_gate multiply_gate (
    .clk(clk),
    .enable(multiply_en),
    .scan_en(scan_en),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    for (int i = 0; i < SLICES; i++) begin
      partial[i] <= transport * coef_word[SLICE_BITS*i +: SLICE_BITS];
    end
  end

  logic [PRODUCT_BITS-1:0] product_next;
  logic [PRODUCT_BITS-1:0] product;
  logic [SLOTS-1:0]        acc_select;   // one-hot slot of the product
  logic                    acc_first;
  logic                    product_clk;

  always_comb begin
    product_next = '0;
    for (int i = 0; i < SLICES; i++) begin
      product_next += PRODUCT_BITS'(partial[i]) << (SLICE_BITS * i);
    end
  end

  bpa_clock_gate product_gate (
    .clk(clk),
    .enable(product_en),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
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
    scaled = acc[out_slot][ACC_BITS-1:15];
    if (|scaled[ACC_BITS-16:SUM_BITS]) begin
      power = '1;
    end
    else begin
      power = scaled[SUM_BITS-1:0];
    end
  end

endmodule
