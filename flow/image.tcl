# Picture of the placed block
source [file join [file dirname [info script]] setup.tcl]
read_physical_libraries
read_def $build_dir/place.def
save_image -resolution 0.15 $build_dir/place.png
