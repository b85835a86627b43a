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
except = ["clkbuf_sram_18", "clkbuf_sram_19", "clkbuf_sram_20", "clkbuf_sram_21",
          "clkbuf_sram_22", "clkbuf_sram_23", "clkbuf_sram_24", "clkbuf_sram_25",
          "u_lookup.g_macro_gate*", "u_lookup.tag_held_*", "u_lookup.bias_held_*",
          "u_lookup.u_tag0.u_macro", "u_lookup.u_tag1.u_macro", "u_lookup.u_tag2.u_macro",
          "u_lookup.u_tag3.u_macro", "u_lookup.u_bias0.u_macro", "u_lookup.u_bias1.u_macro",
          "u_lookup.u_bias2.u_macro", "u_lookup.u_bias3.u_macro"]
reason = "the eight lookup macro feed buffers, which the ECO removes, the clock gates that take their places, the 18 held-set flops added on the lookup leaf nets, and the eight macros whose clock pins the gates now drive"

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

[[goal]]
figure = "cells_added"
max = 184

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 576
