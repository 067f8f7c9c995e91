source [file join [file dirname [info script]] settings.tcl]

# DEF of a stage's database, for the pictures
read_db $layout_dir/$::env(STAGE).odb
write_def $layout_dir/$::env(STAGE).def
