# Anadyr-EQ synthesis

set level [lindex $argv 0]
if {$level ni {anadyr_chan anadyr_eq}} {
    error "usage: gatesyn tools/synth.tcl anadyr_chan|anadyr_eq"
}
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set out $build_dir/$level/synth
file mkdir $out
puts "synth: $level into $out"

set_thread_count 8

# Read the slow corner, LVT ahead of SLVT
set platform $::env(FLOW_HOME)/platforms/asap7
puts "synth: reading the SS libraries"
foreach vt {LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
    }
}

# Read the memories last, because their Liberty is in ns
foreach memory {fakeram_256x128 fakeregfile_64x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# Estimate wires from the technology and the platform's layer values
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
flow_source $platform/setRC.tcl

# Bar the platform's weak cells, the scan flops, which come from the scan swap, and every flop without a scan twin.
# Keep the flops and clock gates on LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL. At the top the partition is its slow view once the layout has written one, else a black box.
puts "synth: reading the RTL"
if {$level eq "anadyr_chan"} {
    read_rtl -top anadyr_chan rtl/common/*.sv rtl/chan/*.sv
} else {
    set views_dir [expr {[info exists ::env(CHAN_VIEWS)] ? $::env(CHAN_VIEWS) : "$build_dir/anadyr_chan/rev_a/views"}]
    set partition_view $views_dir/anadyr_chan_slow.lib
    if {[file exists $partition_view]} {
        puts "synth: partition timed by $partition_view"
        read_liberty $partition_view
        read_rtl -top anadyr_eq rtl/common/*.sv rtl/top/*.sv
    } else {
        puts "synth: no partition view yet, so paths at the partition pins are estimates"
        read_rtl -top anadyr_eq -blackbox anadyr_chan rtl/common/*.sv rtl/top/*.sv rtl/chan/anadyr_chan.sv
    }
}

read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Aim at 92% of the period, which leaves 80 ps of every path unused. Without it
# the estimate ends at zero slack, and the partition then lost 72 ps to the scan
# flops, buffers and wires of placement.
set_layout_estimate -figures {aim 0.92}

# Keep the clock gates of the RTL, also one whose enable folds to a constant
set clock_gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

puts "synth: synthesizing"
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/$level.v
write_register_record $out/registers.tsv
write_reference $out/reference.v

# Count the SLVT share, which must stay at or under 35% of the cells
set cells [llength [get_cells -hierarchical *]]
set slvt [llength [get_cells -hierarchical -quiet -filter {ref_name =~ *_ASAP7_75t_SL}]]
set share [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]
puts "synth: $cells cells, $slvt of them SLVT ($share%)"
if {$share > 35.0} {
    flow_warning "the SLVT share of $share% is over 35%"
}

puts "synth: worst slack [format %.0f [worst_slack]] ps with ideal clocks, netlist $out/$level.v"
