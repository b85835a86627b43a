include = ["signoff/hdmr.limits.toml", "signoff/hdmr_base.toml"]
design = "eco/design_eco2.json"
patience = 4

# RELEASE 1.2
# Lookup macro clock gating, a functional ECO on the release 1.1 final database
# (mk/eco2/eco2.mk).
[files]
synth = "build/eco2/1_synth.v"
odb = "build/eco2/6_final.odb"
gds = "build/eco2/6_final.gds"

[frozen]
start = "build/eco1/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = []
reason = "set from the first run"

# GOALS
# Bounds of the specification, section Release 1.2 ECO: power is its estimate plus 1 mW.
[[goal]]
figure = "power_mw"
max = 125.6

[[goal]]
figure = "bench_device_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_accept_lost_per_port_cycle"
max = 1

# The directed commit bench of review row R15 counts for coverage and mutants.
[[extra_bench]]
top = "hdmr_commit_tb"
files = ["build/eco2/src/tb/hdmr_commit_tb.sv"]
