source flow/platform.tcl
read_platform SS
read_db $build_dir/$::env(STAGE).odb
write_def $build_dir/$::env(STAGE).def
