include = ["signoff/hdmr.limits.toml", "signoff/hdmr_base.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hdmr/1_synth.v"
odb = "build/hdmr/6_final.odb"
gds = "build/hdmr/6_final.gds"
