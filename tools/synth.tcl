# ----------------------------------------------------------------------
# synth.tcl
# Slow-corner gatesyn synthesis script
# ----------------------------------------------------------------------

# The words are the output folder, the constraints and the RTL files. The
# libraries, top and parameters come from tools.mk through the environment.

lassign $argv output_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top       $::env(SYNTH_TOP)

file mkdir $output_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# The standard cells come first because the first library sets the units.
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}

# Without the technology LEF the wires are taken from the library's wire load
# model, which more than doubles the area of a large IHP block.
read_lef -tech $::env(SYNTH_TECH_LEF)

set_dont_use $::env(SYNTH_DONT_USE)

# The library bars the clock gate itself, and the RTL instantiates it.
unset_dont_use sg13g2_slgcp_1

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Registers keep their polarity and stay even where they are constant or equal
# to others, so that the equivalence and RTL checks pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set parameters {}
foreach {name value} $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $name=$value
}

read_rtl -top $top {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates and clock muxes stay as placed by the RTL, also an
# always-enabled gate, which would else be removed.
set clock_cells {}
foreach master {sg13g2_slgcp_1 sg13g2_mux2_1} {
    lappend clock_cells {*}[get_cells -hierarchical -quiet -filter "ref_name == $master" *]
}
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}
puts "kept clock cells: [llength $clock_cells]"

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -stages $output_dir/stages

write_netlist $output_dir/$top.v
write_register_record $output_dir/registers.tsv

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results                         > $output_dir/results.txt
report_cell_usage                      > $output_dir/cells.txt
report_checks -path_count 20           > $output_dir/paths.txt
report_estimate                        > $output_dir/estimate.txt
report_memories                        > $output_dir/memories.txt

set cells       0
set flops       0
set buffers     0
set area        0.0
set buffer_area 0.0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_macro]} continue
    set cell_area [get_property $cell area]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
        set buffer_area [expr {$buffer_area + $cell_area}]
    }
}
foreach register [all_registers -edge_triggered -cells] {
    if {![get_property $register is_macro]} {
        incr flops
    }
}

set summary [open $output_dir/summary.txt w]
puts $summary [format "%-28s %12d" "standard cells"              $cells]
puts $summary [format "%-28s %12d" "standard cells, no buffers"  [expr {$cells - $buffers}]]
puts $summary [format "%-28s %12d" "flops"                       $flops]
puts $summary [format "%-28s %12.1f" "cell area (um2)"           $area]
puts $summary [format "%-28s %12.1f" "cell area, no buffers (um2)" [expr {$area - $buffer_area}]]
puts $summary [format "%-28s %12.4f" "worst setup slack (ns)"    [worst_slack -max]]
close $summary
