source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $flow_dir/final.def

# the supply mesh hides the cells, so the picture leaves the upper layers and the rails out
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V4 V5 V6 V7 V8} { lappend options -display_option [list Layers/$layer false] }
save_image -resolution 0.35 {*}$options doc/layout.png
