source flow/common/settings.tcl
source flow/dar_top/query.tcl
read_db $build_dir/6_final.odb

set lef $::env(HANDOFF_DIR)/$top.lef
write_abstract_lef -bloat_occupied_layers $lef.body
set file [open $lef.body]
set text [read $file]
close $file
file delete $lef.body

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supplies {VDD VSS VDDPLL}
set pin_layer M9

proc micron_rect {box} {
    return [format "%g %g %g %g" {*}[lmap value $box {expr {double($value) / $::dbu}}]]
}

# signal pins by side and layer
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $supplies} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" \
                : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : ""}]
            if {$side eq ""} {
                error "pin [$bterm getName] is not on the die edge"
            }
            dict incr sides "$side [[$box getTechLayer] getName]"
        }
    }
}
dict for {key count} $sides {
    puts "pins: $key $count"
}

# supply pins on the top layer alone
set pin_boxes {}
foreach name $supplies {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no supply port $name"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq $pin_layer} {
                lappend pin_boxes [corners $box]
            }
        }
    }
}

# grid shapes on the pin layer that are no pin, such as the VSS bridges over the pll, stay obstructions
set pin_layer_obstructions {}
foreach name $supplies {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
            set inside 0
            foreach pin $pin_boxes {
                lassign $pin x0 y0 x1 y1
                if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend pin_layer_obstructions [micron_rect [corners $box]]
            }
        }
    }
}

# every routing layer under the pin layer is closed over the whole die, since the top routes signals
# up to M7 and its mesh fills M8
set obs [string first "\n  OBS\n" $text]
set end [string first "\nEND $top\n" $text]
if {$obs < 0 || $end < 0} {
    error "no obstructions in the abstract of $top"
}
set lines {}
set layer ""
set kept {}
foreach line [split [string range $text 0 $obs] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set layer ""
    }
    if {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
        set pin ""
    }
    if {[info exists pin] && $pin in $supplies} {
        if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
            if {$layer eq $pin_layer} {
                lappend lines $line
            }
            continue
        }
        if {[regexp {^\s+RECT } $line] && $layer ne $pin_layer} continue
        if {[regexp {^\s+RECT } $line]} {
            dict incr kept $pin
        }
    }
    lappend lines $line
}
foreach name $supplies {
    if {![dict exists $kept $name]} {
        error "supply pin $name has no shape on $pin_layer"
    }
    puts "supply pin $name: [dict get $kept $name] shapes on $pin_layer"
}

set layer ""
set closed {}
foreach line [split [string range $text [expr {$obs + 1}] $end] \n] {
    if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            lappend lines $line
        }
        continue
    }
    if {[regexp {^\s+RECT } $line]} {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            lappend lines $line
        }
        continue
    }
    if {$line eq "  END"} {
        foreach tech_layer [$tech getLayers] {
            if {[$tech_layer getType] ne "ROUTING"} continue
            set name [$tech_layer getName]
            if {$name eq $pin_layer} {
                if {[llength $pin_layer_obstructions]} {
                    lappend lines "    LAYER $name ;"
                    foreach rect $pin_layer_obstructions {
                        lappend lines "     RECT  $rect ;"
                    }
                }
                break
            }
            lappend lines "    LAYER $name ;" "     RECT  [micron_rect [corners $die]] ;"
            lappend closed $name
        }
    }
    lappend lines $line
}
puts "closed over the die: $closed"
puts "obstructions on $pin_layer: [llength $pin_layer_obstructions]"

set file [open $lef w]
puts $file "# written by flow/dar_top/handoff_lef.tcl from 6_final.odb"
puts -nonewline $file "[join $lines \n][string range $text [expr {$end + 1}] end]"
close $file
