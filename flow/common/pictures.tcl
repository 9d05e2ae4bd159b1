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

# Mark the cells that PICTURE_MARKED lists, one "group name" a line, in the
# highlight colour of their group. Highlights exist only in the GUI, so the
# image is then saved from a hidden GUI session.
proc save_picture {} {
  global options
  if {[info exists ::env(PICTURE_MARKED)] && $::env(PICTURE_MARKED) ne ""} {
    set stream [open $::env(PICTURE_MARKED)]
    set marked 0
    while {[gets $stream line] >= 0} {
      lassign [split $line " "] group name
      gui::highlight_inst $name $group
      incr marked
    }
    close $stream
    puts "pictures: $marked cells marked"
  }
  save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
}

if {[info exists ::env(PICTURE_MARKED)] && $::env(PICTURE_MARKED) ne ""} {
  gui::show save_picture false
} else {
  save_picture
}
