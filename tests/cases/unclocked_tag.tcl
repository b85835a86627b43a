# TAG MACRO WITHOUT A CLOCK
# The first tag macro's clock pin is left unconnected, so no clock reaches it.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set macro [$block findInst u_lookup.u_tag0.u_macro]
if {$macro eq "NULL"} { error "no first tag macro in $::env(INPUT_DB)" }
set clock [$macro findITerm clk]
if {[$clock getNet] eq "NULL"} { error "the first tag macro's clock pin has no net in $::env(INPUT_DB)" }
puts "CASE [$macro getName]/clk taken off [[$clock getNet] getName]"
$clock disconnect
write_db $::env(OUTPUT_DB)
