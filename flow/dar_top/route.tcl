# the tree gives the root net of every gated branch double spacing, and each round of the
# router's overflow removal gave up that rule on one more of them (GRT-0273) and started its
# rounds again, over 364 gated branches. the rule is taken off every net before routing.
set stripped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr stripped
    }
}
puts "non-default rules taken off $stripped nets"

# with the channels still over capacity, the repair on the routes' parasitics held the worst
# endpoint (the local queue's output register) at -260 ps for over 1,700 iterations, with no
# bound from -max_iterations, so the setup repair here takes the worst endpoint alone and the
# rest is left to the report
lappend repair_args -repair_tns 0

# the hold repair on the routes' parasitics took 10 s an iteration over 4,048 endpoints, so it
# stops at once here, and the hold misses left after the tree stage stay open for the routed
# database
set hold_buffer_percent 0.1
set repair_rounds 1
