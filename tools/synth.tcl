# Synthesis of one level, driven by key=value words from the Makefile

array set arg {blackbox {} parameters {} sdc_dirs {} threads 4 effort medium}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: no key in '$word'" }
    set arg($key) $value
}
foreach key {top files sdc out libs lefs} {
    if {![info exists arg($key)]} { error "synth.tcl: $key= is missing" }
}
file mkdir $arg(out)
set_thread_count $arg(threads)

# Libraries: standard cells first, since the first gives the units, macros last
read_liberty $arg(libs)
read_lef $arg(lefs)

# Registers stay as written, so that the netlist pairs register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept as groups for the cell counts; logic is still optimised across them
set_keep_hierarchy -all -across

set options {}
foreach box $arg(blackbox) { lappend options -blackbox $box }
foreach parameter $arg(parameters) { lappend options -parameter $parameter }
read_rtl -top $arg(top) {*}$options {*}$arg(files)

set sdc_options {}
foreach dir $arg(sdc_dirs) { lappend sdc_options -read_dir $dir }
read_sdc {*}$sdc_options $arg(sdc)

# Instantiated clock gates stay, also those that are always open
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_lgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -effort $arg(effort) -stages $arg(out)/stages
write_netlist -flat -paths $arg(out)/synth.v

# Reports
report_results > $arg(out)/synth_results.txt
report_checks -path_count 20 > $arg(out)/synth_paths.txt
report_cell_usage > $arg(out)/synth_usage.txt
report_estimate > $arg(out)/synth_estimate.txt

# Cells by unit: the first level of instance names in the written netlist
set cells {}
set area {}
set stream [open $arg(out)/synth.v r]
while {[gets $stream line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    if {$master in {module input output inout wire assign}} continue
    set lib_cell [get_lib_cells -quiet $master]
    if {[llength $lib_cell]} {
        set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "($arg(top))"}]
        set cell_area [get_property [lindex $lib_cell 0] area]
    } else {
        # A hardened block counts at its own level
        set unit "$name ($master)"
        set cell_area 0.0
    }
    dict incr cells $unit
    dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + $cell_area : $cell_area}]
}
close $stream
set report [open $arg(out)/cells.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
    puts $report [format "%-24s %8d %12.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
    incr total [dict get $cells $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $report [format "%-24s %8d %12.1f" total $total $total_area]
close $report
if {![llength $arg(blackbox)]} {
    write_cell_counts -netlist $arg(out)/synth.v -top $arg(top) $arg(out)/cell_counts.txt
}
