source flow/common/settings.tcl
read_db $build_dir/5_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc outline {file kind box} {
    global dbu
    puts $file [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

file mkdir $build_dir/image
set file [open $build_dir/image/congestion.txt w]
outline $file die [$block getDieArea]
outline $file core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        outline $file macro [$inst getBBox]
    }
}

# each gcell of the global route's congestion report, shaded by its overflow (1, 2, 3 and more)
# the router writes no report on a route that ends clean; the global routing stage then leaves a
# note in its place, before the stage writes its database. a report older than the stage's input
# database (5_cts.odb) is an earlier run's and is refused
set report_file $build_dir/reports/5_grt_congestion.rpt
if {![file exists $report_file]} {
    error "$report_file is missing"
}
if {[file mtime $report_file] < [file mtime $build_dir/5_cts.odb]} {
    error "$report_file is older than 5_cts.odb, so it is an earlier run's"
}
set report [open $report_file]
set cells 0
set total 0
set overflow 0
foreach line [split [read $report] \n] {
    if {[regexp {overflow:([0-9]+)} $line -> overflow]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        puts $file [format "overflow_%d %s %s %s %s" [expr {min($overflow, 3)}] $x0 $y0 $x1 $y1]
        incr cells
        incr total $overflow
    }
}
close $report
close $file
puts "congestion picture: $cells gcells, $total units of overflow"

exec $::env(PYTHON_EXE) scripts/layout_image.py $build_dir/image/congestion.txt doc/images/${level}_congestion.png
