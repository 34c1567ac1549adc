// Scan shift bench for the stitched netlist of bpa.
`timescale 1ns / 1ps

module scan_shift_bench;

  logic        clk;
  logic        ring_clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  integer cycles;
  integer seed;
  integer trace;

  bpa dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .est_tvalid(1'b0),
    .est_tdata(128'b0),
    .est_tuser(32'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(8'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks run at 5 ns in phase. scan_in changes while the clocks are
  // low, and each line of the trace holds the value driven into a cycle and
  // the value seen at scan_out just before that cycle's rising edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("seed=%d", seed)) begin
      $fatal(1, "cycles and seed must be given");
    end
    trace = $fopen("scan_trace.txt", "w");
    clk = 1'b0;
    ring_clk = 1'b0;
    for (integer cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = $random(seed);
      #2.5;
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      clk = 1'b1;
      ring_clk = 1'b1;
      #2.5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
