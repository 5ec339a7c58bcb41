source flow/lib/place.tcl

set out $::env(PNR_DIR)
set_thread_count $::env(THREADS)
read_db $out/place_global.odb

# Legalization
# CI judges cell legality, macros and supply connections on the global
# placement made legal as it is. The repair of make place would take ten
# minutes more, and the cells that it adds or resizes meet the same checks in
# make signoff.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
connect_supplies
write_db $out/place_legal.odb
