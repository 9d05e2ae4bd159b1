# Before the clock tree

# Take the memories' clock pins off the clock before the tree is built, so
# that the builder does not put them on a macro tree of their own that
# arrives far earlier than the registers' tree. post_cts.tcl joins each pin
# to a leaf of the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact $::env(MACRO_CLOCK_PINS) $pin] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "Clock tree: [$inst getName]/$pin has no net"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] memory clock pins taken off for the tree"
