# Hand-off SPEF of mpu, extracted as sign-off extracts it

source flow/settings.tcl
read_libraries
read_def $results_dir/6_final.def

# One RC corner
# The seven-metal rules serve every timing corner. The via resistances come
# from the platform's RC settings, which need the Liberty units loaded first.
source $rc_tcl
extract_parasitics -ext_model_file $rcx_rules
file mkdir $results_dir/views
write_spef $results_dir/views/$design.spef
