# a buffer tree for a net of thousands of loads (scan_en), built by location, because the
# repair of such a net stops with RSZ-2008
proc build_fanout_tree {port} {
    global fanout_buffer fanout_group
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # a port buffer first, beside the pin
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] ok x y
    set net_name [[$bterm getNet] getName]
    insert_buffer -buffer_cell $fanout_buffer -net $net_name -buffer_name ${port}_port -net_name ${port}_buffered \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # the tool appends a number to the names, so the new net is found from the port's
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set net_name [$net getName]
    set level 0
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
            }
        }
        if {[llength $loads] <= $fanout_group} break

        # columns of about the square root of the group count, each cut into groups along y
        set groups [expr {int(ceil(double([llength $loads]) / $fanout_group))}]
        set columns [expr {max(1, int(round(sqrt($groups))))}]
        set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
        set loads [lsort -integer -index 2 $loads]
        set index 0
        for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
            set column [lsort -integer -index 3 [lrange $loads $start [expr {$start + $per_column - 1}]]]
            for {set first 0} {$first < [llength $column]} {incr first $fanout_group} {
                set group [lrange $column $first [expr {$first + $fanout_group - 1}]]
                set pins {}
                set sum_x 0
                set sum_y 0
                foreach load $group {
                    lassign $load inst pin x y
                    lappend pins [get_pins [$inst getName]/$pin]
                    incr sum_x $x
                    incr sum_y $y
                }
                set x [expr {double($sum_x) / [llength $group] / $dbu}]
                set y [expr {double($sum_y) / [llength $group] / $dbu}]
                set name ${net_name}_tree_${level}_$index
                insert_buffer -buffer_cell $fanout_buffer -net $net_name -load_pins $pins \
                    -location [list $x $y] -buffer_name $name -net_name $name
                incr index
            }
        }
        puts "fanout tree of $net_name: level $level, $index buffers"
        incr level
    }
}
