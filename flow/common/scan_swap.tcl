# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flops first, since the loop below edits the block
set plain_flops {}
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QNx[0-9]+_} $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}
if {[llength $unscannable] > 0} {
  error "Flops without a scan twin: [lrange $unscannable 0 9]"
}

# Replace each flop by its scan twin, keeping its name and its nets
foreach inst $plain_flops {
  set name [$inst getName]
  regsub {^DFF([HL])QN} [[$inst getMaster] getName] {SDF\1} twin_name
  set twin_master [$db findMaster $twin_name]
  if {$twin_master eq "NULL"} {
    error "No scan twin $twin_name for $name"
  }
  set twin [odb::dbInst_create $block $twin_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
}

puts "Scan swap: [llength $plain_flops] flops replaced by scan flops"
