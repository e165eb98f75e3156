# ===========================================================================
# report_stage.tcl - slack, cell counts and run time of a stage
# ===========================================================================

set stage_started [clock seconds]

proc cell_counts {} {
    set counts [dict create placed 0 buffers 0 tree 0 fill 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match {TAPCELL*} $name]} { continue }
        if {[regexp {^(FILLER|DECAP)} $name]} {
            dict incr counts fill
            continue
        }
        dict incr counts placed
        if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            dict incr counts tree
        }
    }
    return $counts
}

proc scene_names {} {
    return [lmap scene [sta::scenes] {$scene name}]
}

# One line a figure, appended to the stage's report; extra is a dict of
# figures that the stage measured itself. A scene is a corner of the
# functional mode, or a test mode at a corner.
proc stage_report {stage step {extra {}}} {
    global build_dir stage_started
    set report [open $build_dir/${stage}_report.txt a]
    puts $report "# $step"
    foreach scene [scene_names] {
        puts $report [format "%-40s %12.1f" "worst setup slack $scene (ps)" [worst_slack -max -scene $scene]]
        puts $report [format "%-40s %12.1f" "worst hold slack $scene (ps)" [worst_slack -min -scene $scene]]
        puts $report [format "%-40s %12.1f" "setup TNS $scene (ps)" [total_negative_slack -max -scene $scene]]
        puts $report [format "%-40s %12.1f" "hold TNS $scene (ps)" [total_negative_slack -min -scene $scene]]
    }
    dict for {figure value} [dict merge [cell_counts] $extra] {
        puts $report [format "%-40s %12s" $figure $value]
    }
    puts $report [format "%-40s %12d" "run time (s)" [expr {[clock seconds] - $stage_started}]]
    close $report
}

proc stage_paths {stage} {
    global build_dir stage_corners
    set file $build_dir/${stage}_paths.txt
    foreach scene [scene_names] {
        set handle [open $file a]
        puts $handle "# scene $scene"
        close $handle
        report_checks -scene $scene -path_delay max -group_path_count 10 -format end >> $file
        report_checks -scene $scene -path_delay min -group_path_count 10 -format end >> $file
    }
    report_checks -scene [lindex $stage_corners 0] -path_delay max -digits 1 >> $file
    report_checks -scene [lindex $stage_corners end] -path_delay min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_electrical.txt
}
