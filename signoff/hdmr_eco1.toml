include = ["signoff/hdmr.limits.toml", "signoff/hdmr_base.toml"]
design = "eco/design.json"
patience = 4

# RELEASE 1.1
# The functional ECO on the release 1.0 final database (mk/eco1/eco1.mk).
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

[frozen]
start = "build/hdmr/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_link_in.push_valid_q_reg", "_071075_", "_083746_", "_084883_", "_084884_",
          "_084885_", "_084886_", "_084887_", "_084888_", "_084889_",
          "_084890_", "_084891_", "_084892_", "_084893_", "_084894_",
          "_084895_", "_084897_"]
reason = "the register u_link_in.push_valid_q_reg, whose count the patch drops, and the 16 gates of the release 1.0 admission cone of u_link_in.lnk_req_ready_reg that no other logic reads, all removed by the ECO"

# GOALS
# Bounds of the specification, section Release 1.1 ECO.
[[goal]]
figure = "bench_accept_lost_per_port_cycle"
max = 1

[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
