# Release 2.1's final database with the hold buffer at ahb_hresetn fed from scan_mode

read_db $::env(RELEASE_DIR)/6_final.odb
set block [ord::get_db_block]

set buffer [$block findInst hold10511]
if {$buffer eq "NULL"} {
    error "case: no instance hold10511"
}
set input [$buffer findITerm A]
$input disconnect
$input connect [[$block findBTerm scan_mode] getNet]
puts "case: hold10511/A now reads [[$input getNet] getName]"

write_db $::env(RESULTS_DIR)/6_final.odb
