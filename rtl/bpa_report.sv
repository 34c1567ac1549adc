// Report port with its output registers and the selector beat.
module bpa_report
  import bpa_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      beat_load,
  input  logic                                      beat_first,
  input  logic [3:0]                                beat_group,
  input  logic [BEAMS_PER_BEAT-1:0][SUM_BITS-1:0]   beat_power,
  input  logic                                      select_load,
  input  logic [USER_BITS-1:0]                      report_user,
  input  logic [STAMP_BITS-1:0]                     report_stamp,

  output logic                                      rpt_tvalid,
  output logic                                      rpt_tlast,
  output logic [WORD_BITS-1:0]                      rpt_tdata,
  output logic [STAMP_BITS+USER_BITS-1:0]           rpt_tuser,

  output logic                                      ev_report
);

  // REPORT SIDEBAND

  logic [USER_BITS-1:0]             user;
  logic [STAMP_BITS-1:0]            stamp;
  logic [STAMP_BITS+USER_BITS-1:0]  sideband;
  logic                             sideband_clk;

  bpa_clock_gate sideband_gate (
    .clk(clk),
    .enable(beat_first),
    .scan_en(scan_en),
    .gated_clk(sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    user <= report_user;
    stamp <= report_stamp;
  end

  assign sideband = beat_first ? {report_stamp, report_user} : {stamp, user};

  // SELECTOR

  // The selector takes its own copy of each power beat, so that its compares do not hang on the
  // port registers at the die edge.
  logic                                     power_held;   // the port holds a power beat
  logic                                     power_first;
  logic [3:0]                               power_group;
  logic [BEAMS_PER_BEAT-1:0][SUM_BITS-1:0]  top_power;
  logic                                     top_clk;
  logic [TOP_COUNT-1:0][INDEX_BITS-1:0]     top_index;
  logic [WORD_BITS-1:0]                     select_word;

  bpa_clock_gate top_gate (
    .clk(clk),
    .enable(beat_load),
    .scan_en(scan_en),
    .gated_clk(top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_power <= beat_power;
  end

  bpa_top8 top8 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .insert(power_held),
    .first(power_first),
    .group(power_group),
    .power(top_power),
    .index(top_index)
  );

  always_comb begin
    select_word = '0;
    for (int i = 0; i < TOP_COUNT; i++) begin
      select_word[8*i +: INDEX_BITS] = top_index[i];
    end
  end

  // PORT REGISTERS

  logic port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_tvalid <= 1'b0;
      rpt_tlast <= 1'b0;
      power_held <= 1'b0;
      ev_report <= 1'b0;
    end
    else begin
      rpt_tvalid <= beat_load || select_load;
      rpt_tlast <= select_load;
      power_held <= beat_load;
      ev_report <= beat_load && beat_first;
    end
  end

  // The data registers also clock while the reset is applied, so the port reads 0 after it.
  bpa_clock_gate port_gate (
    .clk(clk),
    .enable(beat_load || select_load || rpt_tvalid || !rst_n),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    power_first <= beat_first;
    power_group <= beat_group;
  end

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      rpt_tdata <= '0;
      rpt_tuser <= '0;
    end
    else if (beat_load) begin
      rpt_tdata <= beat_power;
      rpt_tuser <= sideband;
    end
    else if (select_load) begin
      rpt_tdata <= select_word;
      rpt_tuser <= sideband;
    end
    else begin
      rpt_tdata <= '0;
      rpt_tuser <= '0;
    end
  end

  // CHECKS

  a_one_beat: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_load && select_load));

endmodule
