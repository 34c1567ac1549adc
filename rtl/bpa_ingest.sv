// Estimate ingest with framing, power pipeline, record tracker and the eight banks.
module bpa_ingest
  import bpa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,  // synchronized core reset
  input  logic                                scan_en,

  // estimate stream
  input  logic                                est_tvalid,
  input  logic [WORD_BITS-1:0]                est_tdata,
  input  logic [31:0]                         est_tuser,

  // bank arbitration
  output logic [BANKS-1:0]                    ingest_busy_next,

  // commits
  output logic                                commit_valid,
  output logic [USER_BITS-1:0]                commit_user,
  output user_entry_t [SUBBANDS-1:0]          commit_row,  // row of commit_user after the commit

  // user-table read ports
  input  logic [USER_BITS-1:0]                tbl_a_user,
  output user_entry_t [SUBBANDS-1:0]          tbl_a_entry,
  input  logic [USER_BITS-1:0]                tbl_b_user,
  output user_entry_t [SUBBANDS-1:0]          tbl_b_entry,

  // leases
  input  logic                                snap_valid,
  input  logic [USER_BITS-1:0]                snap_user,
  input  logic [HOPS_BITS-1:0]                snap_hops,
  input  logic                                lease_end,
  input  logic                                lease_drop,

  // assembly reads
  input  logic [BANKS-1:0]                    asm_rd_en,
  input  logic [BANKS-1:0][ADDR_BITS-1:0]     asm_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]     asm_rd_data,

  // counter events
  output logic                                ev_committed,
  output logic                                ev_discarded,
  output logic [5:0]                          ev_aborted,
  output logic                                ev_dropped,
  output logic                                ev_refused,
  output logic                                ev_stray
);

  // PORT OPENING

  // The count reaches 63 in the cycle of edge r + 64, whose beat is the first accepted.
  // The open flag is registered beside it, to keep the compare off the framing paths.
  logic [5:0] open_count;
  logic       port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
      port_open <= 1'b0;
    end
    else if (!port_open) begin
      open_count <= open_count + 6'd1;
      port_open <= (open_count == 6'd62);
    end
  end

  // INPUT REGISTER

  logic                 in_valid;
  logic [WORD_BITS-1:0] in_data;
  sideband_t            in_sideband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= est_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= est_tdata;
    in_sideband <= est_tuser;
  end

  // FRAMING

  logic       in_block;         // beats 1 to 15 of the current block are still due
  logic [3:0] beat_count;       // beats taken by the current block
  logic       block_dropped;    // the current block was dropped by framing
  logic [3:0] beat_age;         // edges since the last beat of the current block, up to 8
  logic [3:0] guard_age;        // edges since the last beat of the last truncated block, up to 8

  logic       accept;
  logic       is_start;
  logic       is_stray;
  logic       truncates;
  logic       start_dropped;
  logic [3:0] guard_distance;
  logic       is_live;
  logic       is_last;

  always_comb begin
    accept = in_valid && port_open;
    is_start = accept && in_sideband.block_start;
    is_stray = accept && !in_sideband.block_start && !in_block;
    truncates = is_start && in_block && !block_dropped;

    // A start right after a truncated block would meet its write-back in the banks.
    guard_distance = truncates ? beat_age : guard_age;
    start_dropped = guard_distance < 4'd8;

    is_live = is_start ? !start_dropped : (accept && in_block && !block_dropped);
    is_last = accept && !in_sideband.block_start && in_block && !block_dropped && (beat_count == 4'd15);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      beat_count <= '0;
      block_dropped <= 1'b0;
      beat_age <= 4'd8;
      guard_age <= 4'd8;
    end
    else begin
      if (is_start) begin
        in_block <= 1'b1;
        beat_count <= 4'd1;
        block_dropped <= start_dropped;
      end
      else if (accept && in_block) begin
        beat_count <= beat_count + 4'd1;
        in_block <= (beat_count != 4'd15);
      end

      if (is_start || (accept && in_block)) begin
        beat_age <= 4'd1;
      end
      else if (beat_age != 4'd8) begin
        beat_age <= beat_age + 4'd1;
      end

      if (is_start) begin
        guard_age <= (guard_distance == 4'd8) ? 4'd8 : guard_distance + 4'd1;
      end
      else if (guard_age != 4'd8) begin
        guard_age <= guard_age + 4'd1;
      end
    end
  end

  // FRAMING RESULT

  logic       s1_live;
  logic [3:0] s1_group;
  logic       s1_start;
  logic       s1_dropped;
  logic       s1_truncates;
  logic       s1_last;
  logic       s1_admissible;
  sideband_t  s1_sideband;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_live <= 1'b0;
      s1_start <= 1'b0;
      s1_last <= 1'b0;
      ev_stray <= 1'b0;
    end
    else begin
      s1_live <= is_live;
      s1_start <= is_start;
      s1_last <= is_last;
      ev_stray <= is_stray;
    end
  end

  always_ff @(posedge clk) begin
    s1_group <= is_start ? 4'd0 : beat_count;
    s1_dropped <= start_dropped;
    s1_truncates <= truncates;
    s1_admissible <= (in_sideband.user < 5'(USERS)) && (in_sideband.count != '0);
    s1_sideband <= in_sideband;
  end

  // POWER

  logic [BEAMS_PER_BEAT-1:0][POWER_BITS-1:0] power_s2;

  bpa_power power_stage (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(is_live),
    .in_data(in_data),
    .mid_valid(s1_live),
    .power(power_s2)
  );

  // TRACKER

  logic                   block_store;
  logic                   block_first;
  logic [RECORD_BITS-1:0] block_record;

  bpa_tracker tracker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .next_start(is_start),
    .beat_start(s1_start),
    .beat_dropped(s1_dropped),
    .beat_admissible(s1_admissible),
    .beat_truncates(s1_truncates),
    .beat_last(s1_last),
    .beat_sideband(s1_sideband),
    .block_store(block_store),
    .block_first(block_first),
    .block_record(block_record),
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
    .ev_committed(ev_committed),
    .ev_discarded(ev_discarded),
    .ev_aborted(ev_aborted),
    .ev_dropped(ev_dropped),
    .ev_refused(ev_refused)
  );

  // BANK PIPELINE

  // Stage s3 drives the read pins, s5 the adders and s6 the write pins.
  logic                 s2_live;
  logic                 s3_live;
  logic                 s4_live;
  logic                 s5_live;
  logic                 s6_live;
  logic [3:0]           s2_group;
  logic [3:0]           s3_group;
  logic [2:0]           s4_bank;
  logic [2:0]           s5_bank;
  logic [2:0]           s6_bank;
  logic                 s4_store;
  logic                 s5_store;
  logic                 s6_store;
  logic                 s4_first;
  logic [ADDR_BITS-1:0] s3_addr;
  logic [ADDR_BITS-1:0] s4_addr;
  logic [ADDR_BITS-1:0] s5_addr;
  logic [ADDR_BITS-1:0] s6_addr;

  logic [BEAMS_PER_BEAT-1:0][POWER_BITS-1:0] power_s3;
  logic [BEAMS_PER_BEAT-1:0][POWER_BITS-1:0] power_s4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_live <= 1'b0;
      s3_live <= 1'b0;
      s4_live <= 1'b0;
      s5_live <= 1'b0;
      s6_live <= 1'b0;
      s4_store <= 1'b0;
      s5_store <= 1'b0;
      s6_store <= 1'b0;
    end
    else begin
      s2_live <= s1_live;
      s3_live <= s2_live;
      s4_live <= s3_live;
      s5_live <= s4_live;
      s6_live <= s5_live;
      s4_store <= s3_live && block_store;
      s5_store <= s4_store;
      s6_store <= s5_store;
    end
  end

  assign s3_addr = {block_record, s3_group[3]};

  always_ff @(posedge clk) begin
    s2_group <= s1_group;
    s3_group <= s2_group;
    s4_bank <= s3_group[2:0];
    s5_bank <= s4_bank;
    s6_bank <= s5_bank;
    s4_first <= block_first;
    s4_addr <= s3_addr;
    s5_addr <= s4_addr;
    s6_addr <= s5_addr;
  end

  logic power_s3_clk;
  logic power_s4_clk;

  bpa_clock_gate power_s3_gate (
    .clk(clk),
    .enable(s2_live),
    .scan_en(scan_en),
    .gated_clk(power_s3_clk)
  );

  bpa_clock_gate power_s4_gate (
    .clk(clk),
    .enable(s3_live),
    .scan_en(scan_en),
    .gated_clk(power_s4_clk)
  );

  always_ff @(posedge power_s3_clk) begin
    power_s3 <= power_s2;
  end

  always_ff @(posedge power_s4_clk) begin
    power_s4 <= power_s3;
  end

  // BANK BUSY

  // The banks that stages s2 and s5 drive in the next cycle are known a cycle earlier from
  // s1 and s4, so the forecast leaves from a register.
  logic [BANKS-1:0] busy_forecast;
  logic [BANKS-1:0] ingest_busy;

  always_comb begin
    busy_forecast = '0;
    if (s1_live) begin
      busy_forecast[s1_group[2:0]] = 1'b1;
    end
    if (s4_live) begin
      busy_forecast[s4_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_busy_next <= '0;
      ingest_busy <= '0;
    end
    else begin
      ingest_busy_next <= busy_forecast;
      ingest_busy <= ingest_busy_next;
    end
  end

  // BANKS

  // Each bank keeps its own copy of the powers, loaded from s4, so the adders see them from
  // a register next to the bank.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read;
    logic load;
    logic add;
    logic write;

    assign read = s3_live && block_store && !block_first && (s3_group[2:0] == b);
    assign load = s4_store && (s4_bank == b);
    assign add = s5_store && (s5_bank == b);
    assign write = s6_store && (s6_bank == b);

    bpa_bank bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .ingest_busy(ingest_busy[b]),
      .ingest_read(read),
      .ingest_read_addr(s3_addr),
      .ingest_load(load),
      .ingest_first(s4_first),
      .ingest_power(power_s4),
      .ingest_add(add),
      .ingest_write(write),
      .ingest_write_addr(s6_addr),
      .asm_rd_en(asm_rd_en[b]),
      .asm_addr(asm_addr[b]),
      .asm_rd_data(asm_rd_data[b])
    );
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

  a_no_self_collision: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(s3_live && s6_live && (s3_group[2:0] == s6_bank)));

  a_stray_not_live: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    !(is_stray && is_live));

  a_port_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    port_open == (&open_count));

  a_busy_forecast: assert property (@(posedge clk) disable iff (!rst_n || !reset_done)
    ingest_busy_next == ((s2_live ? BANKS'(1) << s2_group[2:0] : '0) | (s5_live ? BANKS'(1) << s5_bank : '0)));

endmodule
