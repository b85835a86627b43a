# SCAN PORTS
# The tester holds scan_in still in the functional mode, and scan_en low deselects every
# SI pin, so the scan inputs are treated as asynchronous: a one-period bound is kept and
# hold is not checked. scan_out follows the last flop of its chain, which the tester does
# not sample in this mode, and it is bounded alike.
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
