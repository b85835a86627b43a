# TAG MACRO GATES UNDER A MULTICYCLE PATH
# The functional constraints with a two-cycle setup on the enable of every tag macro gate,
# which make risk-paths must refuse on each of those gates.
source constraints/func.sdc

set tag_gates [get_cells -quiet -filter "ref_name =~ ICG*" *u_tag_gate*]
if {![llength $tag_gates]} { error "no tag macro clock gate in the design" }
foreach gate $tag_gates { set_multicycle_path 2 -setup -to [$gate find_pin ENA] }
