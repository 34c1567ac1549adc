`timescale 1ns / 1ps

// Four-state check of the top's control outputs through reset, idle and light traffic.
module bpa_xprop_tb #(
  parameter int CORE_RESET_EDGES = 40,  // 0 leaves rst_n high from time 0
  parameter int RING_RESET_EDGES = 6    // 0 leaves ring_rst_n high from time 0
);

  // CLOCKS

  localparam realtime CORE_HALF = 0.4706;  // 1.0625 GHz
  localparam realtime RING_HALF = 5.0;     // 100 MHz

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #CORE_HALF clk = !clk;
  always #RING_HALF ring_clk = !ring_clk;

  // DESIGN

  logic         rst_n;
  logic         ring_rst_n;
  logic         est_tvalid;
  logic [127:0] est_tdata;
  logic [31:0]  est_tuser;
  logic         rpt_tvalid;
  logic         rpt_tlast;
  logic [127:0] rpt_tdata;
  logic [18:0]  rpt_tuser;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bpa dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .est_tvalid(est_tvalid),
    .est_tdata(est_tdata),
    .est_tuser(est_tuser),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tlast(rpt_tlast),
    .rpt_tdata(rpt_tdata),
    .rpt_tuser(rpt_tuser),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHECKED OUTPUTS
  // Control outputs must be known on every cycle once reset has acted. The data
  // buses must be known while their valid is high.

  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"rpt_tvalid", "rpt_tlast", "scan_out", "ring_out_valid",
                             "rpt_tdata", "rpt_tuser", "ring_out_data"};
  int unknown_cycles [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string first_phase [OUTPUTS];
  string phase = "reset";

  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int core_cycles = 0;
  int ring_cycles = 0;
  int report_beats = 0;
  int report_lasts = 0;
  int ring_bytes = 0;

  task automatic note_unknown(input int index, input string value);
    if (unknown_cycles[index] == 0) begin
      first_unknown[index] = $realtime;
      first_phase[index] = phase;
    end
    if (unknown_cycles[index] < 3) begin
      $display("xprop: %s is %s at %0.3f ns (%s)", names[index], value, $realtime, phase);
    end
    unknown_cycles[index]++;
  endtask

  // Outputs are sampled on the falling edge, half a period away from their launch.
  always @(negedge clk) begin
    if (core_checking) begin
      core_cycles++;
      if ($isunknown(rpt_tvalid)) note_unknown(0, $sformatf("%b", rpt_tvalid));
      if ($isunknown(rpt_tlast)) note_unknown(1, $sformatf("%b", rpt_tlast));
      if ($isunknown(scan_out)) note_unknown(2, $sformatf("%h", scan_out));
      if (rpt_tvalid === 1'b1) begin
        report_beats++;
        if (rpt_tlast === 1'b1) report_lasts++;
        if ($isunknown(rpt_tdata)) note_unknown(4, $sformatf("%h", rpt_tdata));
        if ($isunknown(rpt_tuser)) note_unknown(5, $sformatf("%h", rpt_tuser));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) note_unknown(3, $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if ($isunknown(ring_out_data)) note_unknown(6, $sformatf("%h", ring_out_data));
      end
    end
  end

  // RESETS
  // Both resets go low at time 0. Checking starts in each domain at its third
  // edge, after which its outputs must hold their reset values.

  initial begin
    rst_n = CORE_RESET_EDGES == 0;
    repeat (3) @(posedge clk);
    core_checking <= 1'b1;
    repeat (CORE_RESET_EDGES - 3) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    ring_rst_n = RING_RESET_EDGES == 0;
    repeat (3) @(posedge ring_clk);
    ring_checking <= 1'b1;
    repeat (RING_RESET_EDGES - 3) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  end

  // HANDSHAKE START
  // The configuration and counter copies run as free loops through their
  // synchronizers with no reset. Hardware starts them from any state, but an X
  // would circle them for ever, so their flops are set to 0 at time 0. The names
  // are those of the flattened yosys netlist.

  initial begin
    dut.\ring.config_ack  = 1'b0;
    dut.\ring.config_ack_sync.meta  = 1'b0;
    dut.\ring.config_ack_sync.q  = 1'b0;
    dut.\ring.config_req_sync.meta  = 1'b0;
    dut.\ring.config_req_sync.q  = 1'b0;
    dut.\ring.count_ack  = 1'b0;
    dut.\ring.count_ack_sync.meta  = 1'b0;
    dut.\ring.count_ack_sync.q  = 1'b0;
    dut.\ring.count_req_sync.meta  = 1'b0;
    dut.\ring.count_req_sync.q  = 1'b0;
  end

  // ESTIMATE STREAM
  // Data and sideband are X whenever est_tvalid is low.

  localparam int USER = 5;
  localparam int STAMP = 100;

  task automatic send_beat(input int subband, input int group);
    est_tvalid <= 1'b1;
    for (int j = 0; j < 4; j++) begin
      est_tdata[32*j +: 16] <= 16'(1000 + 37 * (4 * group + j) + 211 * subband);
      est_tdata[32*j+16 +: 16] <= 16'(-300 - 53 * (4 * group + j));
    end
    est_tuser <= {group == 0, 1'b1, 9'd1, 14'(STAMP), 2'(subband), 5'(USER)};
    @(posedge clk);
    est_tvalid <= 1'b0;
    est_tdata <= 'x;
    est_tuser <= 'x;
  endtask

  // One hop of one block for each subband, so the user is ready after the
  // fourth commit. The second block has one idle cycle inside it.
  initial begin
    est_tvalid = 1'b0;
    est_tdata = 'x;
    est_tuser = 'x;
    scan_en = 1'b0;
    scan_in = '0;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    phase = "idle";
    repeat (300) @(posedge clk);
    phase = "traffic";
    for (int subband = 0; subband < 4; subband++) begin
      for (int group = 0; group < 16; group++) begin
        send_beat(subband, group);
        if (subband == 1 && group == 7) begin
          @(posedge clk);
        end
      end
    end
  end

  // REGISTER RING
  // A write of WINDOW with its reset value, then a read of REPORTS once the
  // report is out. Byte 0 is a hop count of 0, so this node takes both frames.

  task automatic send_frame(input logic write, input logic [6:0] address, input logic [15:0] data);
    logic [7:0] frame [4];
    frame = '{8'h00, {write, address}, data[15:8], data[7:0]};
    for (int index = 0; index < 4; index++) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= frame[index];
      @(posedge ring_clk);
    end
    ring_in_valid <= 1'b0;
    ring_in_data <= 'x;
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (RING_RESET_EDGES + 20) @(posedge ring_clk);
    send_frame(1'b1, 7'h08, 16'h0003);
    repeat (60) @(posedge ring_clk);
    send_frame(1'b0, 7'h10, 16'h0000);
  end

  // VERDICT

  initial begin
    int failures;
    #1500;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("xprop: FAIL %s unknown on %0d cycles, first at %0.3f ns (%s)",
                 names[index], unknown_cycles[index], first_unknown[index], first_phase[index]);
        failures++;
      end
    end
    if (report_beats != 17 || report_lasts != 1) begin
      $display("xprop: FAIL traffic gave %0d report beats and %0d last beats, expected 17 and 1",
               report_beats, report_lasts);
      failures++;
    end
    if (ring_bytes != 8) begin
      $display("xprop: FAIL ring forwarded %0d bytes, expected 8", ring_bytes);
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "xprop: FAIL");
    end
    $display("xprop: PASS, %0d core and %0d ring cycles checked, %0d report beats, %0d ring bytes",
             core_cycles, ring_cycles, report_beats, ring_bytes);
    $finish;
  end

endmodule
