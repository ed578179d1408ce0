# ============================================================================
# flat_timing.tcl
# Flat setup and hold of the top with its partitions
# ============================================================================

# Run in sta, one corner and one mode a session. With several corners
# loaded, a generated clock's latency mixes them. flat_clocks.tcl sources
# this file for its inputs and sets flat_read_only to stop after them.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set root   [file normalize [file join [file dirname [info script]] ..]]
set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out    [setting FLAT_OUT $root/build/flat]
set failures {}
set label  [expr {[info exists ::flat_label] ? $::flat_label : "FLAT TIMING"}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set quad_results [setting QUAD_RESULTS $root/build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base]
set top_results  [setting TOP_RESULTS $root/build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco]
# The netlists keep the antenna diodes, which the extraction names
# (make flat-netlists writes them from the final databases). The flow's
# 6_final.v leaves them out and fails here on the SPEF lines that name them.
set quad_netlist [file join [pwd] [setting FLAT_QUAD_NETLIST $root/build/flat_netlists/mtr_quad.v]]
set top_netlist  [file join [pwd] [setting FLAT_TOP_NETLIST $root/build/flat_netlists/mtr_top.v]]
set sdc          $root/constraints/mtr_top_$mode.sdc

set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram     RM_IHPSG13_2P_256x16_c2_bm_bist
switch $corner {
    slow {
        set libraries [list $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/${sram}_slow_1p08V_125C.lib]
        set extraction slow_1p08V_125C
    }
    fast {
        set libraries [list $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/${sram}_fast_1p32V_m55C.lib]
        set extraction fast_1p32V_m40C
    }
    default {
        puts "$label FAIL: corner $corner is neither slow nor fast"
        exit 1
    }
}

# Each corner reads sign-off's extraction of that corner for both levels.
# The flow's 6_final.spef is one typical extraction, which does not stand
# in for a corner. A top without its own extraction (FLAT_TOP_SPEF=none) is
# timed with its nets ideal.
set quad_parasitics [setting FLAT_QUAD_PARASITICS $root/build/signoff/quad_parasitics/parasitics]
set top_parasitics  [setting FLAT_TOP_PARASITICS $root/build/signoff/top_parasitics/parasitics]
set quad_spef [file join [pwd] [setting FLAT_QUAD_SPEF $quad_parasitics/$extraction.spef]]
set top_spef  [setting FLAT_TOP_SPEF $top_parasitics/$extraction.spef]
if {$top_spef ne "none"} {
    set top_spef [file join [pwd] $top_spef]
}

set files [list {*}$libraries $quad_netlist $quad_spef $top_netlist $sdc]
if {$top_spef ne "none"} {
    lappend files $top_spef
}
set files [lmap file $files {file join [pwd] $file}]
foreach file $files {
    if {![file readable $file]} {
        lappend failures "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Corner of each SPEF
# ----------------------------------------------------------------------------

# Sign-off writes the maximum-RC capacitance scale into the slow corner's
# *C_UNIT (1.12 PF) and the minimum-RC scale into the fast one's (0.88 PF).
# A file of another corner or level fails on its name or on its header.
set spefs [list mtr_quad $quad_spef]
if {$top_spef ne "none"} {
    lappend spefs mtr_top $top_spef
}
set spef_units {}
foreach {design spef} $spefs {
    if {[file tail $spef] ne "$extraction.spef"} {
        lappend failures "$design SPEF [file tail $spef] is not the $corner extraction $extraction.spef"
    }
    if {![file readable $spef]} {
        continue
    }
    set header {}
    set channel [open $spef]
    while {[gets $channel line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
        append header $line \n
    }
    close $channel
    set named none
    regexp -line {^\*DESIGN\s+"([^"]*)"} $header -> named
    if {$named ne $design} {
        lappend failures "$design SPEF $spef holds design $named"
    }
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $header -> scale] || ![string is double -strict $scale]} {
        lappend failures "$design SPEF $spef has no *C_UNIT in PF"
        continue
    }
    dict set spef_units $design "$scale PF"
    if {$corner eq "slow" && !($scale > 1)} {
        lappend failures "$design SPEF $spef has *C_UNIT $scale PF, not the maximum-RC scale above 1"
    }
    if {$corner eq "fast" && !($scale < 1)} {
        lappend failures "$design SPEF $spef has *C_UNIT $scale PF, not the minimum-RC scale below 1"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "$label FAIL: $mode $corner $failure"
    }
    exit 1
}

puts "$label: $mode $corner"
foreach file $files {
    puts [format "  %-20s %s" [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -timezone :UTC] $file]
}
foreach {design spef} $spefs {
    puts "$label: $mode $corner extraction of $design: $spef, *C_UNIT [dict get $spef_units $design]"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_verilog $quad_netlist
read_verilog $top_netlist

sta::redirect_string_begin
set link_error [catch {link_design mtr_top} link_message]
set link_text [sta::redirect_string_end]
puts -nonewline $link_text
if {$link_error} {
    puts "$label FAIL: $mode $corner mtr_top does not link: $link_message"
    exit 1
}

set cells 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} {
        continue
    }
    incr cells
    if {[$inst liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $inst] ([[$inst cell] name])"
    }
}
puts "$label: $cells leaf cells linked under mtr_top"
if {[llength $unlinked]} {
    lappend failures "[llength $unlinked] cells have no Liberty view, first [lindex $unlinked 0]"
}
if {[regexp {Warning} $link_text]} {
    lappend failures "link_design warned (see above)"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every SPEF line must name an object of the netlists.
sta::redirect_string_begin
set spef_error [catch {
    if {$top_spef ne "none"} {
        read_spef $top_spef
    }
    foreach quad [get_cells u_quad*] {
        read_spef -path [get_full_name $quad] $quad_spef
    }
} spef_message]
set spef_text [sta::redirect_string_end]
if {$spef_error} {
    lappend failures "SPEF does not read: $spef_message"
}

set unread {}
foreach line [split $spef_text \n] {
    if {$line ne ""} {
        lappend unread $line
    }
}
foreach line [lrange $unread 0 9] {
    puts $line
}
if {[llength $unread]} {
    lappend failures "[llength $unread] SPEF lines not read"
}
if {$top_spef eq "none"} {
    puts "$label: top SPEF skipped, top nets are timed without parasitics"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1

sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc} sdc_message]
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
if {$sdc_error} {
    lappend failures "$sdc does not read: $sdc_message"
} elseif {[regexp {Warning|Error} $sdc_text]} {
    lappend failures "$sdc warned (see above)"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Load pins of a driver, from its wire arcs
proc loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        set pin [sta::find_port [sta::top_instance] $name]
    }
    if {$pin eq "NULL"} {
        return [list $name]
    }
    set found {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend found [get_full_name [$edge to_pin]]
            }
        }
        $edges finish
    }
    return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_text [sta::redirect_string_end]

# {driver partly {pins}}, the pins being the loads left out
set entries {}
set partly 0
foreach line [split $annotation_text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set partly [expr {$partial ne ""}]
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
        lappend entries [list $name $partly {}]
    } elseif {$partly && [regexp {^  (\S.*)$} $line -> name]} {
        lset entries end 2 [concat [lindex $entries end 2] [list $name]]
    }
}

# A driver without a load (clock-tree dummy loads, unused SRAM outputs) has
# no parasitics and needs none. Without the top's SPEF only nets that stay
# inside one partition are judged.
set missing {}
foreach entry $entries {
    lassign $entry name partly pins
    if {!$partly} {
        set pins [loads $name]
        if {![llength $pins]} {
            continue
        }
    }
    if {$top_spef eq "none"} {
        set inside [regexp {^(u_quad\d+/)} $name -> prefix]
        foreach pin $pins {
            if {!$inside || ![string match "$prefix*" $pin]} {
                set inside 0
            }
        }
        if {!$inside} {
            continue
        }
    }
    lappend missing [list $name [expr {$partly ? "partly" : "none"}] $pins]
}

# Every loaded driver that is not fully annotated, partly or not at all,
# counts against one limit. The whole list goes to a file beside the
# tables, with the loads that each driver's parasitics leave out.
set missing_limit 50
set partly [llength [lsearch -all -index 1 $missing partly]]
set annotation_file $out/[expr {[info exists ::flat_read_only] ? "clocks" : "timing"}]_${mode}_${corner}_unannotated.tsv
file mkdir $out
set channel [open $annotation_file w]
puts $channel "# mode $mode corner $corner, loaded drivers not fully annotated"
foreach {design spef} $spefs {
    puts $channel "# spef $design [dict get $spef_units $design] $spef"
}
puts $channel [join {driver annotation loads_left_out} \t]
foreach entry $missing {
    lassign $entry name kind pins
    puts $channel [join [list $name $kind [join $pins " "]] \t]
}
close $channel
puts "$label: [llength $missing] loaded drivers not fully annotated (limit $missing_limit),\
    [expr {[llength $missing] - $partly}] without parasitics and $partly partly annotated, all in $annotation_file"
foreach entry [lrange $missing 0 9] {
    lassign $entry name kind pins
    puts "  $name ($kind)"
}
if {[llength $missing] > $missing_limit} {
    lappend failures "[llength $missing] loaded drivers not fully annotated, over $missing_limit"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "$label FAIL: $mode $corner $failure"
    }
    exit 1
}
if {[info exists ::flat_read_only]} {
    return
}

# ----------------------------------------------------------------------------
# Slack per clock pair
# ----------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clocks {
    foreach capture $clocks {
        group_path -name "$launch>$capture" -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

file mkdir $out
set table [open $out/timing_${mode}_${corner}.tsv w]
puts $table "# mode $mode corner $corner"
foreach file $files {
    puts $table "# input [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -timezone :UTC] $file"
}
puts $table "# netlist mtr_quad $quad_netlist"
puts $table "# netlist mtr_top $top_netlist"
foreach {design spef} $spefs {
    puts $table "# spef $design [dict get $spef_units $design] $spef"
}
puts $table [join {check launch capture slack_ns startpoint endpoint} \t]

set report $out/timing_${mode}_${corner}.rpt
set channel [open $report w]
puts $channel "Flat timing of mtr_top, $mode at $corner"
foreach {design spef} $spefs {
    puts $channel "Parasitics of $design: $spef (*C_UNIT [dict get $spef_units $design])"
}
puts $channel ""
close $channel
puts [format "%-6s %-10s %-10s %9s  %s" check launch capture slack endpoint]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set rows {}
    foreach end $ends {
        set launch  [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        set launch  [expr {$launch in {"" NULL} ? "none" : [get_name $launch]}]
        set capture [expr {$capture in {"" NULL} ? "none" : [get_name $capture]}]
        lappend rows [list $launch $capture [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row launch capture slack startpoint endpoint
        puts $table [join [list $check $launch $capture [format %.4f $slack] $startpoint $endpoint] \t]
        puts [format "%-6s %-10s %-10s %9.3f  %s" $check $launch $capture $slack $endpoint]
    }

    report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> $report

    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    puts [format "$label: %s %s %s worst slack %.3f ns" $mode $corner $check $worst]
    if {$worst < 0} {
        lappend failures [format "%s slack %.3f ns" $check $worst]
    }
}
close $table

# Worst path of each side on the log as well
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "$label FAIL: $mode $corner $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "$label: pass in $mode at $corner, paths in $report"
exit 0
