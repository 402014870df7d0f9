# Each clock pin against release 2.1's clock root rule, on a final database

source flow/settings.tcl
read_libraries
read_db $results_dir/6_final.odb
read_sdc constraints/mpu_func.sdc
check_clock_roots [ord::get_db_block] final
