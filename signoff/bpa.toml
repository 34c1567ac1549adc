include = "signoff/bpa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bpa/results/1_2_yosys.v"
odb = "build/bpa/results/6_final.odb"
gds = "build/bpa/results/6_final.gds"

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
