source flow/common/platform.tcl
set handoff $::env(HANDOFF_DIR)
set check_dir $::env(CHECK_DIR)
set mode $::env(MODE)
set top dar_top
set supplies {VDD VSS VDDPLL}
set pin_layer M9
set corners {ss tt ff}
set failures 0
file mkdir $check_dir
set report [open $check_dir/$mode.rpt w]

proc fail {what reason} {
    puts "FAIL $what: $reason"
    incr ::failures
}

proc section {title text} {
    puts $::report "== $title"
    puts $::report $text
}

proc finish {} {
    close $::report
    if {$::failures} {
        puts "FAIL handoff $::mode: $::failures faults"
        exit 1
    }
    puts "PASS handoff $::mode"
    exit 0
}

# expected ports, from the hand-off netlist
set netlist $handoff/$top.v
if {[catch {open $netlist} file]} {
    fail netlist "cannot read $netlist"
    finish
}
set declarations {}
set expected {}
set inside_module 0
while {[gets $file line] >= 0} {
    if {[string match "module $top *" $line]} {
        set inside_module 1
        continue
    }
    if {!$inside_module} continue
    if {[string match "endmodule*" $line] || [regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line]} break
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} continue
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
        lappend expected $name
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend expected "$name\[$bit\]"
    }
}
close $file
if {[llength $expected] == 0} {
    fail netlist "no ports in $netlist"
    finish
}

# abstract
if {[catch {read_lef $tech_lef} message] || [catch {read_lef $handoff/$top.lef} message]} {
    fail lef $message
    finish
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail lef "no macro $top in $handoff/$top.lef"
    finish
}
set width [$master getWidth]
set height [$master getHeight]
set sides {}
set pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend pins $name
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            lappend layers $layer
            if {$name in $supplies} continue
            set side [expr {[$box xMin] <= 0 ? "west" : [$box xMax] >= $width ? "east" \
                : [$box yMin] <= 0 ? "south" : [$box yMax] >= $height ? "north" : "inside"}]
            dict incr sides "$side $layer"
        }
    }
    if {[llength $layers] == 0} {
        fail pins "$name has no shape"
    }
    if {$name in $supplies && [lsort -unique $layers] ne $pin_layer} {
        fail pins "$name is on [lsort -unique $layers], not $pin_layer alone"
    }
}
set known [dict create]
foreach name [concat $expected $supplies] {
    dict set known $name 1
}
set present [dict create]
foreach name $pins {
    dict set present $name 1
}
set missing [lmap name [concat $expected $supplies] {expr {[dict exists $present $name] ? [continue] : $name}}]
set extra [lmap name $pins {expr {[dict exists $known $name] ? [continue] : $name}}]
if {[llength $missing]} {
    fail pins "[join [lrange $missing 0 4] {, }] missing from the abstract ([llength $missing] in all)"
}
if {[llength $extra]} {
    fail pins "[join [lrange $extra 0 4] {, }] in the abstract but not in the netlist ([llength $extra] in all)"
}
set lines {}
dict for {key count} $sides {
    lappend lines "pins: $key $count"
    puts "pins: $key $count"
    if {[lindex $key 0] eq "inside"} {
        fail pins "$count pin shapes away from the edge"
    }
}
lappend lines "pins: [llength $pins] in the abstract, [llength $expected] signal ports in the netlist"
section pins [join $lines \n]

set closed {}
foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend closed [[$box getTechLayer] getName]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $closed} {
        fail obstructions "$layer is not closed over the block"
    }
}
section obstructions "closed over the block: [lsort -unique $closed]"

# timing views, one corner each
# the kit's cells of each corner, for the drivers that the SDC names
define_corners {*}$corners
foreach corner $corners {
    foreach lib [cell_libs [string toupper $corner] RVT] {
        read_liberty -corner $corner $lib
    }
    set lib $handoff/${top}_${mode}_$corner.lib
    if {[catch {read_liberty -corner $corner $lib} message]} {
        fail liberty "$lib: $message"
        finish
    }
    set cell [get_lib_cells -quiet ${top}_${mode}_$corner/$top]
    if {$cell eq ""} {
        fail liberty "no cell $top in $lib"
        finish
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet ${top}_${mode}_$corner/$top/*] {
        dict set lib_pins [get_full_name $pin] 1
    }
    set lib_missing [lmap name $expected {expr {[dict exists $lib_pins $name] ? [continue] : $name}}]
    if {[llength $lib_missing]} {
        fail liberty "[llength $lib_missing] ports missing from $lib, first [lrange $lib_missing 0 4]"
    }
    section "liberty $corner" "[dict size $lib_pins] pins and buses in $lib, [llength $lib_missing] ports missing"
}

# one instance of the block in a die of the same ports
set wrapper $check_dir/die_$mode.v
set file [open $wrapper w]
puts $file "module die ([join [lmap declaration $declarations {lindex $declaration 3}] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction msb lsb name
    puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  $top u_router ([join [lmap declaration $declarations {format ".%s(%s)" [lindex $declaration 3] [lindex $declaration 3]}] {, }]);"
puts $file "endmodule"
close $file
if {[catch {read_verilog $wrapper; link_design die} message]} {
    fail link $message
    finish
}

# the mode's hand-off SDC at the ports. commands that name objects inside the block have nothing to
# bind to on its model, and neither has a clock that starts inside it. -reference_pin, the register
# clock pin whose arrival an external delay counts from, falls back to the clock at the port.
set sdc $handoff/${top}_$mode.sdc
if {[catch {open $sdc} file]} {
    fail constraints "cannot read $sdc"
    finish
}
set kept {}
set inside 0
set inner_clocks {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$|current_design )} $line]} continue
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    set named_inner 0
    foreach clock $inner_clocks {
        if {[regexp "(^|\[\\s\{\])${clock}(\[\\s\}\]|\$)" $line]} {
            set named_inner 1
        }
    }
    if {[regexp {\[get_(pins|cells|nets|lib_cells) } $line] || $named_inner} {
        if {[regexp {^create_(generated_)?clock .*-name (\S+)} $line -> generated clock]} {
            lappend inner_clocks $clock
        }
        incr inside
        continue
    }
    lappend kept $line
}
close $file
set ports_sdc $check_dir/ports_$mode.sdc
set file [open $ports_sdc w]
puts $file [join $kept \n]
close $file
tee -variable sdc_log [list read_sdc $ports_sdc]
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $sdc_log message]} {
    fail constraints "$ports_sdc: $message"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
section constraints "[llength $kept] commands at the ports, $inside on objects inside the block\nclocks at the ports: $clocks\nclocks inside the block: $inner_clocks"
puts "constraints: [llength $kept] commands at the ports, $inside inside the block, clocks at the ports: $clocks"

# port timing at every corner
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        tee -variable paths [list report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format end]
        if {[string match "*No paths found*" $paths] || ![regexp -line {^\S.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $paths -> slack]} {
            puts "no $check paths at $corner"
            continue
        }
        section "$check $corner" $paths
        puts "slack: $mode $corner $check $slack, clock at the port"
    }
}

# sections that the report must hold
close $report
set report [open $check_dir/$mode.rpt]
set text [read $report]
close $report
set report [open $check_dir/$mode.rpt a]
set required [list pins obstructions constraints {*}[lmap corner $corners {format "liberty %s" $corner}]]
foreach corner $corners {
    lappend required "setup $corner"
    if {$mode ne "func"} {
        lappend required "hold $corner"
    }
}
foreach title $required {
    if {[string first "\n== $title\n" "\n$text"] < 0} {
        fail report "section $title missing from $check_dir/$mode.rpt"
    }
}
finish
