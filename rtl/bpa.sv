// Beam power assembler top level.
module bpa
  import bpa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  est_tvalid,
  input  logic [127:0]          est_tdata,
  input  logic [31:0]           est_tuser,

  output logic                  rpt_tvalid,
  output logic                  rpt_tlast,
  output logic [127:0]          rpt_tdata,
  output logic [18:0]           rpt_tuser,

  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           scan_in,   // used once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]           scan_out
);

  assign scan_out = '0;

  // RESETS

  logic core_reset_n;
  logic ring_reset_n;

  bpa_sync core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_n)
  );

  bpa_sync ring_reset_sync (
    .clk(ring_clk),
    .d(ring_rst_n),
    .q(ring_reset_n)
  );

  // INGEST

  logic [BANKS-1:0]                   ingest_busy_next;
  logic                               commit_valid;
  logic [USER_BITS-1:0]               commit_user;
  user_entry_t [SUBBANDS-1:0]         commit_row;
  logic [USER_BITS-1:0]               tbl_a_user;
  user_entry_t [SUBBANDS-1:0]         tbl_a_entry;
  logic [USER_BITS-1:0]               tbl_b_user;
  user_entry_t [SUBBANDS-1:0]         tbl_b_entry;
  logic                               snap_valid;
  logic [USER_BITS-1:0]               snap_user;
  logic [HOPS_BITS-1:0]               snap_hops;
  logic                               lease_end;
  logic                               lease_drop;
  logic [BANKS-1:0]                   asm_rd_en;
  logic [BANKS-1:0][ADDR_BITS-1:0]    asm_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]    asm_rd_data;
  logic                               ev_committed;
  logic                               ev_discarded;
  logic [5:0]                         ev_aborted;
  logic                               ev_dropped;
  logic                               ev_refused;
  logic                               ev_stray;

  bpa_ingest ingest (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .est_tvalid(est_tvalid),
    .est_tdata(est_tdata),
    .est_tuser(est_tuser),
    .ingest_busy_next(ingest_busy_next),
    .commit_valid(commit_valid),
    .commit_user(commit_user),
    .commit_row(commit_row),
    .tbl_a_user(tbl_a_user),
    .tbl_a_entry(tbl_a_entry),
    .tbl_b_user(tbl_b_user),
    .tbl_b_entry(tbl_b_entry),
    .snap_valid(snap_valid),
    .snap_user(snap_user),
    .snap_hops(snap_hops),
    .lease_end(lease_end),
    .lease_drop(lease_drop),
    .asm_rd_en(asm_rd_en),
    .asm_addr(asm_addr),
    .asm_rd_data(asm_rd_data),
    .ev_committed(ev_committed),
    .ev_discarded(ev_discarded),
    .ev_aborted(ev_aborted),
    .ev_dropped(ev_dropped),
    .ev_refused(ev_refused),
    .ev_stray(ev_stray)
  );

  // SCHEDULER

  config_t                                  core_config;
  logic [HOPS_BITS-1:0]                     core_hops;
  logic [SUBBANDS-1:0][COUNT_BITS-1:0]      fetched_count;
  logic                                     commit_hit;
  logic [SUBBANDS-1:0][AGE_BITS-1:0]        fetched_age;
  logic [SUBBANDS-1:0][AGE_BITS-1:0]        commit_age;
  logic [STREAMS-1:0][BANKS-1:0]            lane_bank_select;
  logic [STREAMS-1:0]                       lane_transport_en;
  logic [STREAMS-1:0][1:0]                  lane_coef_select;
  logic [STREAMS-1:0]                       lane_multiply_en;
  logic [STREAMS-1:0]                       lane_product_en;
  logic [STREAMS-1:0][SLOT_BITS-1:0]        lane_product_slot;
  logic [STREAMS-1:0]                       lane_product_first;
  logic [STREAMS-1:0]                       lane_acc_en;
  logic [STREAMS-1:0][SLOTS-1:0]            lane_out_select;
  logic                                     beat_load;
  logic                                     beat_first;
  logic [3:0]                               beat_group;
  logic [STREAM_BITS-1:0]                   beat_stream;
  logic                                     select_load;
  logic [USER_BITS-1:0]                     report_user;
  logic [STAMP_BITS-1:0]                    report_stamp;

  bpa_assembly_sched sched (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .core_window(core_config.window),
    .core_hop_count(core_config.hop_count),
    .core_hops(core_hops),
    .commit_valid(commit_valid),
    .commit_user(commit_user),
    .commit_row(commit_row),
    .tbl_a_user(tbl_a_user),
    .tbl_a_entry(tbl_a_entry),
    .tbl_b_user(tbl_b_user),
    .tbl_b_entry(tbl_b_entry),
    .snap_valid(snap_valid),
    .snap_user(snap_user),
    .snap_hops(snap_hops),
    .lease_end(lease_end),
    .lease_drop(lease_drop),
    .ingest_busy_next(ingest_busy_next),
    .asm_rd_en(asm_rd_en),
    .asm_addr(asm_addr),
    .fetched_count(fetched_count),
    .fetched_age(fetched_age),
    .commit_age(commit_age),
    .commit_hit(commit_hit),
    .lane_bank_select(lane_bank_select),
    .lane_transport_en(lane_transport_en),
    .lane_coef_select(lane_coef_select),
    .lane_multiply_en(lane_multiply_en),
    .lane_product_en(lane_product_en),
    .lane_product_slot(lane_product_slot),
    .lane_product_first(lane_product_first),
    .lane_acc_en(lane_acc_en),
    .lane_out_select(lane_out_select),
    .beat_load(beat_load),
    .beat_first(beat_first),
    .beat_group(beat_group),
    .beat_stream(beat_stream),
    .select_load(select_load),
    .report_user(report_user),
    .report_stamp(report_stamp)
  );

  // COEFFICIENTS

  logic [SUBBANDS-1:0][COEF_BITS-1:0]  coef;
  logic [SUBBANDS-1:0][COUNT_BITS-1:0] commit_count;

  always_comb begin
    for (int k = 0; k < SUBBANDS; k++) begin
      commit_count[k] = commit_row[k].count;
    end
  end

  bpa_coef coef_unit (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .start(snap_valid),
    .count(fetched_count),
    .age(fetched_age),
    .count_other(commit_count),
    .age_other(commit_age),
    .pick_other(commit_hit),
    .weight(core_config.weight),
    .coef(coef)
  );

  // LANES

  logic [LANES-1:0][SUM_BITS-1:0] lane_power;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int STREAM = l / BEAMS_PER_BEAT;
    localparam int BEAM = l % BEAMS_PER_BEAT;

    logic [BANKS-1:0][SUM_BITS-1:0] bank_sum;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        bank_sum[b] = asm_rd_data[b][SUM_BITS*BEAM +: SUM_BITS];
      end
    end

    bpa_lane lane (
      .clk(clk),
      .scan_en(scan_en),
      .bank_sum(bank_sum),
      .bank_select(lane_bank_select[STREAM]),
      .transport_en(lane_transport_en[STREAM]),
      .coef(coef),
      .coef_select(lane_coef_select[STREAM]),
      .multiply_en(lane_multiply_en[STREAM]),
      .product_en(lane_product_en[STREAM]),
      .product_slot(lane_product_slot[STREAM]),
      .product_first(lane_product_first[STREAM]),
      .acc_en(lane_acc_en[STREAM]),
      .out_select(lane_out_select[STREAM]),
      .power(lane_power[l])
    );
  end

  // REPORT

  logic [BEAMS_PER_BEAT-1:0][SUM_BITS-1:0] beat_power;
  logic                                    ev_report;

  assign beat_power = lane_power[BEAMS_PER_BEAT*beat_stream +: BEAMS_PER_BEAT];

  bpa_report report (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .beat_load(beat_load),
    .beat_first(beat_first),
    .beat_group(beat_group),
    .beat_power(beat_power),
    .select_load(select_load),
    .report_user(report_user),
    .report_stamp(report_stamp),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tlast(rpt_tlast),
    .rpt_tdata(rpt_tdata),
    .rpt_tuser(rpt_tuser),
    .ev_report(ev_report)
  );

  // REGISTER RING

  bpa_ring ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .rst_n(core_reset_n),
    .core_config(core_config),
    .core_hops(core_hops),
    .ev_report(ev_report),
    .ev_committed(ev_committed),
    .ev_discarded(ev_discarded),
    .ev_aborted(ev_aborted),
    .ev_dropped(ev_dropped),
    .ev_refused(ev_refused),
    .ev_stray(ev_stray)
  );

endmodule
