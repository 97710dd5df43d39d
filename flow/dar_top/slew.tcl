# the top's slew repair on the routes (flow/common/drive.tcl), in the flow after the last repair.
# release 1.0's top had 2 pins over the 0.32 ns slew limit at SS on its extracted routes
# (u_switch/u_xbar/_13297_/B at 0.358 ns behind the BUFx2 place10442 over 39.4 fF of wire, and
# the INVx1 u_switch/u_xbar/_19463_ at 0.321 ns on 19.3 fF), which the last repair's slew repair
# did not see, since it runs on wire-load estimates (EST-0027). Only the drivers of pins over a
# limit are sized here: the drive trial (flow/dar_top/drive.tcl) also sized 337 drivers of
# partition inputs, whose larger inputs then loaded the crossbar registers over the limit
# after routing (runs/drive.rst)
set drive_block_masters {}
set drive_block_input_slew 1e6
set drive_block_early_derate {}
