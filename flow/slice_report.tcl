# ==============================================================================
# slice_report.tcl  Directory lookup path of the slice
# ==============================================================================

# Directory read to the compare registers
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro(dir_master)} {
        set directory [$inst getName]
    }
}
report_checks -path_delay max -scenes SS -from [get_cells $directory] -group_path_count 5 \
    -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 1 > $reports/${stage}_lookup_SS.txt
sta::with_output_to_variable text {
    report_checks -path_delay max -scenes SS -from [get_cells $directory] -group_path_count 5 -endpoint_path_count 1 -digits 1
}
foreach path [paths_of_report $text] {
    lassign $path slack start end
    puts $summary [format "lookup %-60s %8.1f ps" "$start -> $end" $slack]
}
