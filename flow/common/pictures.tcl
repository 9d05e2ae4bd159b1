# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the layers that PICTURE_HIDDEN names; cells are drawn only where a
# row is at least one pixel tall
set options {}
foreach layer $::env(PICTURE_HIDDEN) {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Blockages/Placement true}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
