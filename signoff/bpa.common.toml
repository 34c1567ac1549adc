include = "signoff/bpa.limits.toml"
design = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/bpa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bpa_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after global placement"

# The saturation stays in as a guard, but no legal input reaches it: a subband
# adds less than 2^40 to the accumulator, so the power stays below 2^27.
[[coverage.exclude]]
module = "bpa_lane"
text = ["if (|scaled[ACC_BITS-16:SUM_BITS])"]
reason = "unreachable: a subband's record sum is at most n * 2^24 and its coefficient at most (2w + n)/(2n), so each subband adds under 2^40 and the rounded power stays below 2^27, far under the 2^32 - 1 saturation"

# The latency from commit to the first report beat is fixed, so it must not
# move between runs.
[[goal]]
figure = "report_latency_spread_cycles"
value = "bench_max_report_latency_cycles - bench_min_report_latency_cycles"
max = 0

# CLOCK-DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. The configuration copy (ring to core) and
# the counter snapshot (core to ring) are each a request and acknowledge
# handshake through two-flop synchronizers (bpa_sync); the request is the
# inverted, synchronized acknowledge. The held word of each copy is loaded only
# while the request toward it is low and is read only on the synchronized
# request's edge, so it is still while the other domain samples it.
[[crossing]]
scheme = "synchroniser"
from = ["ring.config_ack", "ring.config_ack_sync.q", "ring.count_ack", "ring.count_ack_sync.q"]
reason = "request and acknowledge of the configuration copy and the counter snapshot, each into a two-flop bpa_sync"

[[crossing]]
scheme = "qualified"
from = ["ring.config_hold"]
to = ["ring.core_config", "ring.core_hops"]
reason = "configuration word held in the ring domain; the core loads it only on the edge of config_req_sync, whose source is the ring domain's acknowledge"

[[crossing]]
scheme = "qualified"
from = ["ring.count_hold"]
to = ["ring.ring_counters"]
reason = "counter snapshot held in the core domain; the ring loads it only on the edge of count_req_sync, whose source is the core domain's acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.meta"]
reason = "the core reset pin is asynchronous to clk and enters only its two-flop synchronizer; core registers reset synchronously from its output"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_reset_sync.meta"]
reason = "the ring reset pin is asynchronous to ring_clk and enters only its two-flop synchronizer"
