include = "signoff/bpa.common.toml"

[files]
synth = "build/bpa/results/1_2_yosys.v"
odb = "build/bpa/results/6_final.odb"
gds = "build/bpa/results/6_final.gds"
