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
