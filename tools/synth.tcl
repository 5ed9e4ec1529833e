# Synthesis of tdisp_engine with gatesyn: gatesyn tools/synth.tcl OUT_DIR DONT_USE_FILE [FILE_LIST] [SDC]

set root [file dirname [file dirname [file normalize [info script]]]]
lassign $argv out dont_use_file file_list sdc
if {$out eq "" || $dont_use_file eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR DONT_USE_FILE \[FILE_LIST\] \[SDC\]"
}
if {$file_list eq ""} { set file_list $root/rtl/files.f }
if {$sdc eq ""} { set sdc $root/constraints/tdisp_engine_func_1ghz.sdc }
file mkdir $out/reports
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Libraries
# The first file sets the units (ps, fF). The macros' views are in ns and pF, so they come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        lappend libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
    }
}
lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty {*}$libs
set list [open $out/libraries.txt w]
puts $list [join $libs \n]
close $list

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[lsort [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]]
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# Cells
set in [open $dont_use_file]
set_dont_use -quiet [split [string trim [read $in]]]
close $in
# Flops are mapped only to cells that have a scan twin, since scan is swapped in after the floorplan. No latch
# is wanted, and clock gates come only from the RTL wrapper.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}
set_clock_gating -off
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# RTL
set sources {}
set in [open $file_list]
foreach line [split [read $in] \n] {
    set line [string trim [regsub {(#|//).*$} $line ""]]
    if {$line eq ""} continue
    if {[string index $line 0] in {- +}} { error "$file_list: option '$line' is not read here" }
    lappend sources [expr {[file pathtype $line] eq "relative" ? "$root/$line" : $line}]
}
close $in
read_rtl -top tdisp_engine -ignore_assertions {*}$sources

# Registers stay as the RTL names them, with the polarity it gives, so the RTL sign-off and the equivalence
# check pair every flop. This costs a few percent of cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# The build aims at a 10% late derate, 5% over the constraints', to leave room for what placement and routing
# lose. Leakage is not priced, so the faster flavours are used where they help and SLVT stays far under its cap.
set_timing_derate -late 1.10 -cell_delay
set_layout_estimate -figures {leak_price 0}

# The clock-gate wrappers must survive even where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} { set_dont_touch $gates }
puts "clock gates kept: [llength $gates]"

synthesize -stages $out/stages

# Results, under the constraints' own derate
set_timing_derate -late 1.05 -cell_delay
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 100 -format end > $out/reports/endpoints.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt
write_register_record $out/reports/registers.tsv

write_netlist $out/tdisp_engine.v

set in [open $sdc]
set text [netlist_names [read $in]]
close $in
set copy [open $out/tdisp_engine.sdc w]
puts -nonewline $copy $text
close $copy
