# Release 2.0's final layout under release 2.1's clock root rule, which it must fail

source flow/settings.tcl
read_libraries
read_db $results_dir/6_final.odb
read_sdc constraints/mpu_func.sdc
check_clock_roots [ord::get_db_block] case
