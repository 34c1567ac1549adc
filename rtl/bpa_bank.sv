// Accumulator bank with its SRAM, read register and saturating ingest add.
module bpa_bank
  import bpa_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // ingest
  input  logic                                      ingest_busy,  // ingest owns the pins this cycle
  input  logic                                      ingest_read,
  input  logic [ADDR_BITS-1:0]                      ingest_read_addr,
  input  logic                                      ingest_load,  // take the powers at the next edge
  input  logic                                      ingest_first,
  input  logic [BEAMS_PER_BEAT-1:0][POWER_BITS-1:0] ingest_power,
  input  logic                                      ingest_add,
  input  logic                                      ingest_write,
  input  logic [ADDR_BITS-1:0]                      ingest_write_addr,

  // assembly
  input  logic                                      asm_rd_en,
  input  logic [ADDR_BITS-1:0]                      asm_addr,
  output logic [WORD_BITS-1:0]                      asm_rd_data
);

  logic                 ram_ce;
  logic                 ram_we;
  logic [ADDR_BITS-1:0] ram_addr;
  logic [WORD_BITS-1:0] ram_rdata;
  logic [WORD_BITS-1:0] write_word;
  logic                 read_pending;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_clk;
  logic                 power_clk;
  logic                 write_clk;

  logic                                          add_first;
  logic [BEAMS_PER_BEAT-1:0][POWER_BITS-1:0]     add_power;
  logic [BEAMS_PER_BEAT-1:0][SUM_BITS:0]         add_sum;
  logic [BEAMS_PER_BEAT-1:0][SUM_BITS:0]         write_sum;  // sum and carry of each beam

  // PIN MUX

  // Ingest always wins, and the scheduler only reads banks that ingest leaves free.
  always_comb begin
    ram_ce = ingest_read || ingest_write || asm_rd_en;
    ram_we = ingest_write;
    if (ingest_write) begin
      ram_addr = ingest_write_addr;
    end
    else if (ingest_read) begin
      ram_addr = ingest_read_addr;
    end
    else begin
      ram_addr = asm_addr;
    end
  end

  bpa_bank_ram ram (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(write_word),
    .rdata(ram_rdata)
  );

  // READ REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= ram_ce && !ram_we;
    end
  end

  bpa_clock_gate read_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ram_rdata;
  end

  assign asm_rd_data = read_word;

  // POWER COPY

  bpa_clock_gate power_gate (
    .clk(clk),
    .enable(ingest_load),
    .scan_en(scan_en),
    .gated_clk(power_clk)
  );

  always_ff @(posedge power_clk) begin
    add_first <= ingest_first;
    add_power <= ingest_power;
  end

  // SATURATING ADD

  // A first block takes the powers alone, since its word was never read. The carry is
  // registered with the sum and saturates the word on its way to the pins, which keeps the
  // wide select out of the adder cycle.
  always_comb begin
    for (int j = 0; j < BEAMS_PER_BEAT; j++) begin
      if (add_first) begin
        add_sum[j] = {8'd0, add_power[j]};
      end
      else begin
        add_sum[j] = {1'b0, read_word[SUM_BITS*j +: SUM_BITS]} + {8'd0, add_power[j]};
      end
    end
  end

  bpa_clock_gate write_gate (
    .clk(clk),
    .enable(ingest_add),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_sum <= add_sum;
  end

  always_comb begin
    for (int j = 0; j < BEAMS_PER_BEAT; j++) begin
      write_word[SUM_BITS*j +: SUM_BITS] = write_sum[j][SUM_BITS] ? '1 : write_sum[j][SUM_BITS-1:0];
    end
  end

  // CHECKS

  // Every register is unknown until the core reset has acted once, so the checks wait for it.
  logic reset_done;

  initial begin
    reset_done = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  a_no_collision: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(ingest_busy && asm_rd_en));

  a_ingest_owns_pins: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(ingest_read || ingest_write) || ingest_busy);

  a_one_ingest_access: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(ingest_read && ingest_write));

endmodule
