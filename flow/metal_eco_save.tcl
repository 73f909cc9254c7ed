source [file dirname [info script]]/common.tcl

read_lefs
read_def $::env(METAL_ECO_SPLICED)
save_stage 14_metal_eco
