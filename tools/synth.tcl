# ==============================================================================
# synth.tcl  Synthesis of a partition with gatesyn
# ==============================================================================

# Words on the command line: NAME=VALUE, with these defaults. The top and the
# output folder have none and must be given.
set settings [dict create \
    top     {} \
    files   rtl/files.f \
    sdc     constraints/func.sdc \
    sdc_dir /opt/signoff \
    tech    build/tech \
    out     {} \
    threads 4 \
    effort  medium \
    lead_files {} \
    parameters {}]
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value] || ![dict exists $settings $name]} {
        error "synth.tcl: unknown word $word"
    }
    dict set settings $name $value
}
dict for {name value} $settings { set $name $value }
foreach name {top out} {
    if {[set $name] eq ""} {
        error "synth.tcl: no $name= word"
    }
}

set_thread_count $threads
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

source $tech/tech.tcl

# Cells first, so that their units (ps, fF) hold; macros last.
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
source $tech/dont_use.tcl

read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
flow_source $tech/rc.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources {}
set list_file [open $files]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list_file
if {![llength $sources]} { error "synth.tcl: $files lists no sources" }
# Top parameters, NAME=VALUE separated by commas (BANKS=4 for the bank-count study)
set parameter_options {}
foreach assignment [split $parameters ","] {
    if {$assignment ne ""} { lappend parameter_options -parameter $assignment }
}
read_rtl -top $top {*}$parameter_options {*}$sources

# Registers pair by name with the RTL for the sign-off check, and none holds
# its complement, so the equivalence job can pair them too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The leakiest Vt twin (SLVT) counts this share larger than LVT, which keeps
# SLVT to late paths. Raise it if the cell check finds over 28% SLVT.
# A signal that reaches 8 or more register or macro data pins gets its buffer
# tree here, so that the endpoint slack below counts it. Left to layout, such
# a tree was timed as one wire and read up to 290 ps above sign-off.
set_layout_estimate -figures {leak_price 0.04 pin_trees 8}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir $sdc_dir $sdc

# The clock gates are instantiated in their wrapper; keep each as placed, also
# where its enable is constant.
set clock_gate_cells [get_cells -quiet -of_objects [get_pins -quiet -hierarchical */GCLK]]
puts "synth.tcl: [llength $clock_gate_cells] clock gates kept as placed"
if {[llength $clock_gate_cells]} { set_dont_touch $clock_gate_cells }

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -effort $effort -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

report_results                > $out/results.rpt
report_cell_usage -flat       > $out/cells.rpt
report_design_area            > $out/area.rpt
report_checks -path_count 20  > $out/timing.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types -violators > $out/electrical.rpt
report_self_check             > $out/self_check.rpt
report_results

# ------------------------------------------------------------------------------
# Worst endpoints for the stage margins
# ------------------------------------------------------------------------------

# The layout settings plan the clock tree's lead at the clock gates and the
# macro clock pins, and placement times them with it. The same ideal latencies
# are set here, with the registers held at zero.
set leads [dict create]
foreach file $lead_files {
    set settings_file [open $file]
    foreach line [split [read $settings_file] "\n"] {
        if {[regexp {^set\s+(gate_clock_lead|macro_tap_lead)\s+([0-9.]+)} $line -> name value]} {
            dict set leads $name $value
        }
    }
    close $settings_file
}
foreach name {gate_clock_lead macro_tap_lead} {
    if {![dict exists $leads $name]} { error "synth.tcl: no $name in lead_files ($lead_files)" }
}
set gate_clock_pins {}
foreach cell [get_cells -quiet -of_objects [get_pins -quiet -hierarchical */GCLK]] {
    lappend gate_clock_pins [get_pins [get_property $cell full_name]/CLK]
}
set macro_clock_pins {}
foreach cell [get_cells -quiet -hierarchical -filter "is_memory==1"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} { lappend macro_clock_pins $pin }
    }
}
set_clock_latency 0 [all_registers -clock_pins]
if {[llength $gate_clock_pins]} { set_clock_latency -[dict get $leads gate_clock_lead] $gate_clock_pins }
if {[llength $macro_clock_pins]} { set_clock_latency -[dict get $leads macro_tap_lead] $macro_clock_pins }
puts "synth.tcl: planned latency on [llength $gate_clock_pins] clock gates and [llength $macro_clock_pins] macro clock pins"

# Setup slack of every endpoint, one "name slack" line each, as the layout
# stages list theirs. The stage check looks up the 1,000 worst sign-off
# endpoints here, and those need not be among synthesis' own worst 1,000.
report_checks -path_count 40000 -format end > $out/endpoints_end.rpt
set report [open $out/endpoints_end.rpt]
set lines [split [read $report] "\n"]
close $report
set endpoints [open $out/endpoints.rpt w]
puts $endpoints "# synthesis, report_checks of gatesyn: ideal clocks with the planned leads, wires by fan-out, ps"
set count 0
foreach line $lines {
    if {[regexp {^Endpoint (\S+), slack (-?[0-9.]+)} $line -> name slack]} {
        puts $endpoints "$name $slack"
        incr count
    }
}
close $endpoints
file delete $out/endpoints_end.rpt
if {$count < 1000} { error "synth.tcl: $count endpoints in the report, not 1000" }
puts "synth.tcl: $count endpoints written to $out/endpoints.rpt"
