include = ["signoff/hdmr.limits.toml", "signoff/hdmr_base.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hdmr/1_synth.v"
odb = "build/hdmr/6_final.odb"
gds = "build/hdmr/6_final.gds"

# GOALS
[[goal]]
figure = "power_mw"
max = 127

[[goal]]
figure = "bench_device_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_accept_lost_per_port_cycle"
max = 1

# DIRECTED BENCHES
[[extra_bench]]
top = "hdmr_commit_tb"
files = ["build/hdmr/src/tb/hdmr_commit_tb.sv"]

[[extra_bench]]
top = "hdmr_install_tb"
files = ["build/hdmr/src/tb/hdmr_install_tb.sv"]
