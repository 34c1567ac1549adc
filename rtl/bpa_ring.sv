// Register ring node with the configuration copy to the core and the counter copy from it.
module bpa_ring
  import bpa_pkg::*;
(
  // ring side
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,     // synchronized ring reset
  input  logic                        ring_in_valid,
  input  logic [7:0]                  ring_in_data,
  output logic                        ring_out_valid,
  output logic [7:0]                  ring_out_data,

  // core side
  input  logic                        clk,
  input  logic                        rst_n,          // synchronized core reset
  output config_t                     core_config,
  output logic [HOPS_BITS-1:0]        core_hops,

  // counter events
  input  logic                        ev_report,
  input  logic                        ev_committed,
  input  logic                        ev_discarded,
  input  logic [5:0]                  ev_aborted,
  input  logic                        ev_dropped,
  input  logic                        ev_refused,
  input  logic                        ev_stray
);

  localparam int REG_BITS = 16;
  localparam logic [6:0] WINDOW_ADDR = 7'h08;
  localparam logic [6:0] HOP_COUNT_ADDR = 7'h09;
  localparam logic [6:0] COUNTER_ADDR = 7'h10;

  typedef logic [COUNTERS-1:0][REG_BITS-1:0] counter_set_t;

  config_t       ring_config;
  counter_set_t  ring_counters;

  // REGISTER MAP

  function automatic logic [REG_BITS-1:0] read_value(
    input logic [6:0]    address,
    input config_t       config_value,
    input counter_set_t  counters
  );
    logic [REG_BITS-1:0] value;
    value = '0;
    if (address < WINDOW_ADDR) begin
      value = config_value.weight[address[2:0]];
    end
    else if (address == WINDOW_ADDR) begin
      value = REG_BITS'(config_value.window);
    end
    else if (address == HOP_COUNT_ADDR) begin
      value = REG_BITS'(config_value.hop_count);
    end
    else if ((address >= COUNTER_ADDR) && (address < COUNTER_ADDR + 7'(COUNTERS))) begin
      value = counters[address[2:0]];
    end
    return value;
  endfunction

  function automatic logic [REG_BITS-1:0] write_mask(input logic [6:0] address);
    logic [REG_BITS-1:0] mask;
    if (address < WINDOW_ADDR) begin
      mask = '1;
    end
    else if (address == WINDOW_ADDR) begin
      mask = REG_BITS'(3'b111);
    end
    else if (address == HOP_COUNT_ADDR) begin
      mask = REG_BITS'(2'b11);
    end
    else begin
      mask = '0;
    end
    return mask;
  endfunction

  // FRAMES

  // The ring input is only read inside the clocked blocks, never through combinational logic, so
  // the forwarded byte always sees the byte of its own edge.
  function automatic logic [7:0] forward_byte(
    input logic [1:0]          position_now,
    input logic [7:0]          data,
    input logic                taken_now,
    input logic                rewrites_now,
    input logic [REG_BITS-1:0] written_now,
    input logic [REG_BITS-1:0] response_now
  );
    logic [7:0] value;
    case (position_now)
      2'd0: value = ((data == 8'h00) || (data == 8'hFF)) ? 8'hFF : data - 8'd1;
      2'd1: value = data;
      2'd2: value = !taken_now ? data : (rewrites_now ? written_now[15:8] : response_now[15:8]);
      default: value = !taken_now ? data : (rewrites_now ? written_now[7:0] : response_now[7:0]);
    endcase
    return value;
  endfunction

  logic [1:0]          position;     // frame byte expected at the next edge
  logic                taken;        // the frame in progress addresses this node
  logic                write;
  logic [6:0]          address;
  logic [7:0]          data_high;
  logic [REG_BITS-1:0] response;     // register value read at byte 1
  logic [REG_BITS-1:0] mask;
  logic                rewrites;

  assign mask = write_mask(address);
  assign rewrites = taken && write && (mask != '0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= '0;
      ring_out_valid <= 1'b0;
      ring_config <= CONFIG_RESET;
    end
    else begin
      ring_out_valid <= ring_in_valid;
      position <= ring_in_valid ? position + 2'd1 : 2'd0;

      if (ring_in_valid && (position == 2'd3) && rewrites) begin
        if (address < WINDOW_ADDR) begin
          ring_config.weight[address[2:0]] <= {data_high, ring_in_data};
        end
        else if (address == WINDOW_ADDR) begin
          ring_config.window <= ring_in_data[2:0];
        end
        else begin
          ring_config.hop_count <= ring_in_data[1:0];
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && ring_rst_n) begin
      ring_out_data <= forward_byte(position, ring_in_data, taken, rewrites,
                                    {(position == 2'd2) ? ring_in_data : data_high, ring_in_data} & mask,
                                    response);
    end
    else begin
      ring_out_data <= 8'h00;
    end

    if (ring_in_valid) begin
      case (position)
        2'd0: taken <= ring_in_data == 8'h00;
        2'd1: begin
          write <= ring_in_data[7];
          address <= ring_in_data[6:0];
          response <= read_value(ring_in_data[6:0], ring_config, ring_counters);
        end
        2'd2: data_high <= ring_in_data;
        default: ;
      endcase
    end
  end

  // CONFIGURATION COPY

  // The request is the inverted, synchronized acknowledge, so the handshake runs without pause and
  // needs no reset in either domain. The hold register follows the ring registers while the
  // request is low and stays still while it is high.
  logic     config_ack;
  logic     config_ack_ring;
  logic     config_req;
  logic     config_req_core;
  config_t  config_hold;

  bpa_sync config_ack_sync (
    .clk(ring_clk),
    .d(config_ack),
    .q(config_ack_ring)
  );

  assign config_req = !config_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (config_ack_ring) begin
      config_hold <= ring_config;
    end
  end

  bpa_sync config_req_sync (
    .clk(clk),
    .d(config_req),
    .q(config_req_core)
  );

  always_ff @(posedge clk) begin
    config_ack <= config_req_core;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_config <= CONFIG_RESET;
      core_hops <= HOPS_BITS'(CONFIG_RESET.hop_count) + HOPS_BITS'(1);
    end
    else if (config_req_core && !config_ack) begin
      core_config <= config_hold;
      core_hops <= HOPS_BITS'(config_hold.hop_count) + HOPS_BITS'(1);
    end
  end

  // COUNTERS

  function automatic logic [REG_BITS-1:0] saturating_add(
    input logic [REG_BITS-1:0] value,
    input logic [5:0]          increment
  );
    logic [REG_BITS:0] sum;
    sum = {1'b0, value} + (REG_BITS+1)'(increment);
    return sum[REG_BITS] ? '1 : sum[REG_BITS-1:0];
  endfunction

  counter_set_t counters;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end
    else begin
      counters[COUNT_REPORTS] <= saturating_add(counters[COUNT_REPORTS], 6'(ev_report));
      counters[COUNT_COMMITTED] <= saturating_add(counters[COUNT_COMMITTED], 6'(ev_committed));
      counters[COUNT_DISCARDED] <= saturating_add(counters[COUNT_DISCARDED], 6'(ev_discarded));
      counters[COUNT_ABORTED] <= saturating_add(counters[COUNT_ABORTED], ev_aborted);
      counters[COUNT_DROPPED] <= saturating_add(counters[COUNT_DROPPED], 6'(ev_dropped));
      counters[COUNT_REFUSED] <= saturating_add(counters[COUNT_REFUSED], 6'(ev_refused));
      counters[COUNT_STRAY] <= saturating_add(counters[COUNT_STRAY], 6'(ev_stray));
    end
  end

  // COUNTER COPY

  logic          count_ack;
  logic          count_ack_core;
  logic          count_req;
  logic          count_req_ring;
  counter_set_t  count_hold;

  bpa_sync count_ack_sync (
    .clk(clk),
    .d(count_ack),
    .q(count_ack_core)
  );

  assign count_req = !count_ack_core;

  always_ff @(posedge clk) begin
    if (count_ack_core) begin
      count_hold <= counters;
    end
  end

  bpa_sync count_req_sync (
    .clk(ring_clk),
    .d(count_req),
    .q(count_req_ring)
  );

  always_ff @(posedge ring_clk) begin
    count_ack <= count_req_ring;
    if (count_req_ring && !count_ack) begin
      ring_counters <= count_hold;
    end
  end

endmodule
