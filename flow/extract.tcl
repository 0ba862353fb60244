source [file dirname [info script]]/common.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own and only the SPEF is kept.
set stage [env_or EXTRACT_STAGE 8_route]
read_libraries slow
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef
