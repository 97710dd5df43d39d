source flow/common/settings.tcl
file mkdir $build_dir/bad/reports
file copy -force $build_dir/reports/scan_chains.txt $build_dir/bad/reports/scan_chains.txt

read_db $build_dir/4_chains.odb
set block [ord::get_db_block]

# the middle flop of each of the first three chains
set middle {}
set file [open $build_dir/reports/scan_chains.txt]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line " "]
    set flops [lrange $fields 6 end]
    lappend middle [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]
}
close $file
if {[llength $middle] < 3 || "NULL" in $middle} {
    error "the chain report does not match $build_dir/4_chains.odb"
}

# two chains swap their tails, and the third is cut
lassign $middle first second third
set first_in [[$first findITerm SI] getNet]
set second_in [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_in
[$second findITerm SI] connect $first_in
[$third findITerm SI] disconnect
puts "swapped SI of [$first getName] and [$second getName], cut SI of [$third getName]"

# and, where the chains of child blocks pass through, two of them cross at a block's pins
foreach inst [$block getInsts] {
    set zero [$inst findITerm "scan_in\[0\]"]
    set one [$inst findITerm "scan_in\[1\]"]
    if {![[$inst getMaster] isBlock] || $zero eq "NULL" || $one eq "NULL"} continue
    set zero_net [$zero getNet]
    set one_net [$one getNet]
    $zero disconnect
    $one disconnect
    $zero connect $one_net
    $one connect $zero_net
    puts "crossed scan_in\[0\] and scan_in\[1\] of [$inst getName]"
    break
}

write_db $build_dir/bad/4_chains.odb
