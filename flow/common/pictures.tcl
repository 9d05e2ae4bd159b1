# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and placement blockages without metal; cells are
# drawn only where a row is at least one pixel tall
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Blockages/Placement true}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
