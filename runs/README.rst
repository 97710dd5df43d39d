Runs
====

One row for each run that reached a stage worth keeping. Setup slack is at the
SS corner in mode ``func``, with 5% derates and 30 ps of uncertainty; up to
detailed placement the clocks are ideal, and from the clock tree on they are
propagated and hold is given at FF. Rows marked "sign-off" give sign-off's own
figures on its extraction, the others the flow's. Records of the runs that
decided something are in the files beside this one.

===============================  ===========  =====  =========  ===========  ======  ========  ======  =============  ===============
Run                              Level        Stage  Setup WNS  Setup TNS    Hold    Overflow  DRC     Cells          Utilization
===============================  ===========  =====  =========  ===========  ======  ========  ======  =============  ===============
first placement                  dar_link_ns  dpl    +24.8 ps   0            -       -         -       10,178 placed  52.1% floorplan
first placement                  dar_link_ew  dpl    +15.6 ps   0            -       -         -       10,196 placed  52.5% floorplan
first placement, scratch driver  dar_top      gpl    -273 ps    -183,386 ps  -       -         -       79,326 placed  80.5%
first placement, scratch driver  dar_top      dpl    +2.8 ps    0            -       -         -       79,358 placed  80.5%
smaller endpoint, make           dar_link_ns  dpl    +2.9 ps    0            -       -         -       10,159 placed  52.7% floorplan
smaller endpoint, make           dar_link_ew  dpl    +6.5 ps    0            -       -         -       10,186 placed  53.1% floorplan
smaller endpoint, make           dar_top      gpl    -359.6 ps  -311,889 ps  -       -         -       66,750 placed  75.7%
smaller endpoint, make           dar_top      dpl    -0.2 ps    -0.2 ps      -       -         -       66,799 placed  75.7%
first route, make                dar_link_ns  final  +11.8 ps   0            +5.6    0         0       12,816         63.2%
first route, make                dar_link_ew  final  +10.9 ps   0            +6.8    0         0       13,252         64.3%
first route, sign-off            dar_link_ns  final  +44.8 ps   0            +8.8    0         fail    12,816         -
trees and chains, make           dar_link_ns  final  +7.0 ps    0            +9.8    0         0       13,947         63.2%
trees and chains, make           dar_link_ew  final  +1.5 ps    0            +10.3   0         0       14,470         64.3%
trees and chains, sign-off       dar_link_ns  final  +3.5 ps    0            +9.8    0         0       13,947         65.2%
trees and chains, sign-off       dar_link_ew  final  -1.1 ps    -1.1 ps      +10.3   0         0       14,470         66.5%
trees and chains, ew again       dar_link_ew  final  +0.3 ps    0            +9.1    0         0       -              66.5%
top clock trial                  dar_top      cts    -103 ps    -9,265 ps    -       -         -       67,330         -
top first pass                   dar_top      dpl    +1.9 ps    0            -       -         -       67,373         75.9%
top first pass                   dar_top      cts    -73.0 ps   -208 ps      -79.5   -         -       77,100         79.2%
top congestion                   dar_top      grt    -          -            -       41,477    -       77,100         79.2%
notches, density 0.68            dar_top      dpl    -156.3 ps  -4,768 ps    -       7,484     -       68,016         76.0%
notches, density 0.68            dar_top      cts    -93.9 ps   -2,177 ps    -58.8   15,785    -       78,071         79.4%
notches, density 0.68, south     dar_top      dpl    -242 ps    -            -       -         -       -              -
notches, density 0.80            dar_top      dpl    -53.7 ps   -614 ps      -       4,526     -       -              75.8%
top second pass                  dar_top      cts    -75.1 ps   -951.5 ps    -49.3   -         -       76,595         79.1%
top second pass                  dar_top      grt    -264.3 ps  -54,012 ps   -85.2   5,321     -       76,840         79.2%
top second pass, stopped         dar_top      route  -          -            -       -         9,900   -              -
top second pass, route           dar_top      route  -          -            -       -         3,399   -              -
density 0.88                     dar_top      gpl    -          -            -       2,910     -       -              -
density 0.95                     dar_top      gpl    -          -            -       3,014     -       -              -
top third pass                   dar_top      dpl    +1.0 ps    0            -       -         -       66,417         75.6%
top third pass                   dar_top      cts    -27.5 ps   -207.1 ps    -41.9   -         -       76,003         78.9%
top third pass, gaps at 0.1      dar_top      grt    -174.1 ps  -33,947 ps   -24.8   6,060     -       76,293         79.1%
top third pass                   dar_top      grt    -259.9 ps  -37,287 ps   -23.6   2,876     -       76,266         79.0%
top third pass, stopped          dar_top      route  -          -            -       -         2,898   -              -
top third pass                   dar_top      route  -          -            -       -         3,282   -              -
top third pass                   dar_top      final  -308.4 ps  -50,734 ps   -30.8   -         3,282   76,266         79.0%
top sign-off, third pass         dar_top      final  -308.4 ps  -            -30.9   -         3,321   76,266         79.0%
gate delay trial                 dar_top      cts    -46.3 ps   -369.8 ps    -53.7   -         -       76,418         79.0%
gate delay trial                 dar_top      grt    -122.5 ps  -7,543 ps    -48.6   3,650     -       76,698         79.2%
eco trial                        dar_link_ns  eco    +6.8 ps    0            +14.9   -         0       -              -
clock leaves, make               dar_link_ns  grt    +1.1 ps    0            +14.3   0         -       -              66.1%
clock leaves, make               dar_link_ew  grt    +2.1 ps    0            +12.8   0         -       -              66.4%
clock leaves, sign-off           dar_link_ns  final  +9.7 ps    0            +10.0   -         0       -              66.1%
clock leaves, sign-off           dar_link_ew  final  +5.0 ps    0            +8.3    -         0       -              66.4%
M6 as blockages                  dar_top      grt    -141.7 ps  -29,757 ps   -31.4   821       -       -              -
top fourth pass                  dar_top      dpl    -9.7 ps    -59.6 ps     -       -         -       65,959         75.5%
top fourth pass                  dar_top      cts    -32.3 ps   -321.1 ps    -41.9   -         -       75,585         78.8%
top fourth pass                  dar_top      grt    -17.9 ps   -386.0 ps    -31.6   4         -       75,827         79.0%
balance trial                    dar_top      cts    -41.3 ps   -337.1 ps    -39.2   -         -       75,680         78.9%
balance trial                    dar_top      grt    -13.9 ps   -158.8 ps    -28.2   4         -       75,920         79.0%
eco, same-session extraction     dar_link_ns  eco    -          -            -       -         372069  -              -
clock leaves, trial 1            dar_link_ns  grt    +1.3 ps    0            +14.5   0         -       -              66.0%
router top layer M8              dar_top      grt    -487.4 ps  -69,391 ps   -25.1   2,483     -       -              -
balance, every gate              dar_top      grt    -180.3 ps  -39,486 ps   -72.0   3,173     -       76,473         -
balance, input gates lower       dar_top      grt    -168.9 ps  -17,138 ps   -35.3   3,067     -       76,477         -
balance, input gates alone       dar_top      grt    -185.0 ps  -27,853 ps   -23.3   2,992     -       76,334         -
grid trial                       dar_top      ir     -          -            -       -         -       -              -
register pairing                 dar_top      synth  -          -            -       -         -       60,921         -
flat abutment                    dar_top      final  -308.9 ps  -52,558 ps   -30.5   -         -       -              -
shared leaves step, sign-off     dar_link_ns  final  +9.7 ps    0            +10.0   -         0       -              66.1%
shared leaves step, sign-off     dar_link_ew  final  +5.0 ps    0            +8.3    -         0       -              66.4%
inverter folding                 dar_top      dpl    +3.1 ps    0            -       -         -       59,290         73.3%
mouth blockage                   dar_top      cts    -27.4 ps   -217.9 ps    -88.5   -         -       78,733         79.8%
mouth blockage                   dar_top      grt    -181.0 ps  -2,810 ps    -185.4  3,850     -       78,899         79.9%
top fifth pass                   dar_top      dpl    -9.7 ps    -59.6 ps     -       -         -       65,959         75.5%
top fifth pass                   dar_top      cts    -26.4 ps   -215.2 ps    +2.5    -         -       73,342         78.8%
top fifth pass                   dar_top      grt    -9.3 ps    -62.0 ps     -0.4    0         -       73,452         78.8%
top fifth pass                   dar_top      final  -36.9 ps   -334.9 ps    -4.4    -         0       73,452         78.8%
top fifth pass, sign-off         dar_top      final  -36.9 ps   -334.9 ps    -6.6    -         0       73,452         78.8%
top fifth pass, flat             dar_top      final  -38.2 ps   -488.8 ps    -14.5   -         -       -              -
top leaves estimate              dar_top      cts    -          -            -       -         -       -              -
settle trial                     dar_top      cts    -          -            +1.7    -         -       -              -
mouth blockage, first try        dar_top      dpl    +1.5 ps    0            -       -         -       65,923         75.6%
top fifth pass                   dar_top      route  -          -            -       -         0       73,452         78.8%
eco, fifth pass, try 1           dar_top      eco    -1.7 ps    -            +5.0    -         stop    -              -
eco, fifth pass, try 2           dar_top      eco    -1.7 ps    -            +5.0    -         stop    -              -
eco, fifth pass, try 3           dar_top      eco    -3.3 ps    -            +5.0    -         stop    -              -
plain reroute                    dar_top      route  -          -            -       -         stop    -              -
last repair, reroute on stop     dar_top      eco    -15.3 ps   -28.4 ps     +3.3    -         0       -              -
last repair in rounds            dar_top      eco    -5.3 ps    -9.6 ps      +4.4    -         0       -              -
release 1.0                      dar_link_ns  final  +14.8 ps   0            +10.0   0         0       14,256         66.1%
release 1.0                      dar_link_ew  final  +8.3 ps    0            +8.3    0         0       14,236         66.4%
release 1.0, sign-off            dar_link_ns  final  +9.7 ps    0            +10.0   -         0       14,256         66.1%
release 1.0, sign-off            dar_link_ew  final  +5.0 ps    0            +8.3    -         0       14,236         66.4%
release 1.0                      dar_top      grt    -9.3 ps    -62.0 ps     -0.4    0         -       73,452         78.8%
release 1.0                      dar_top      route  -36.2 ps   -284.5 ps    -4.8    -         0       73,452         78.8%
release 1.0, round 1             dar_top      eco    -3.4 ps    -4.1 ps      +4.2    -         0       -              -
release 1.0                      dar_top      final  +4.8 ps    0            +5.0    -         0       73,876         78.9%
release 1.0, sign-off            dar_top      final  +4.8 ps    0            +5.0    -         0       73,876         78.9%
release 1.0, flat                dar_top      final  -19.8 ps   -128.0 ps    -0.0    -         -       -              -
release 1.0, early sign-off      dar_link_ns  final  +9.7 ps    0            +10.0   -         0       14,256         66.1%
release 1.0, early sign-off      dar_link_ew  final  +5.0 ps    0            +8.3    -         0       14,236         66.4%
release 1.0, first top sign-off  dar_top      final  +4.8 ps    0            +5.0    -         0       73,876         78.9%
release 1.0, readings            dar_top      final  +4.8 ps    0            +5.0    -         0       73,876         78.9%
drive, first try                 dar_top      drive  -1,196 ps  -592,196 ps  +5.0    -         -       73,876         78.9%
drive, hold uncertainty          dar_top      drive  +4.8 ps    0            +5.0    -         -       -              -
tool rows again, sign-off        dar_top      final  +4.8 ps    0            +5.0    -         0       73,876         78.9%
drive trial, buffers             dar_top      drive  -49.9 ps   -101.5 ps    +4.4    -         2       74,169         79.0%
drive repair                     dar_top      drive  -2.6 ps    -2.6 ps      +3.9    -         2       74,141         79.0%
fix, first round                 dar_top      fix    +5.6 ps    0            +5.0    -         2       -              -
fix, new global routes           dar_top      fix    +5.6 ps    0            +5.0    -         2       -              -
fix, first round, routing        dar_top      final  -          -            -       -         2       -              -
drive trial, final               dar_top      final  +5.6 ps    0            +5.0    -         2       74,159         79.0%
drive trial, flat                dar_top      final  -17.4 ps   -45.9 ps     +2.1    -         -       -              -
slew repair                      dar_top      drive  +4.8 ps    0            +5.0    -         0       73,876         78.9%
slew repair                      dar_top      final  +4.8 ps    0            +5.0    -         0       73,876         78.9%
slew repair, electrical          dar_top      final  -          -            -       -         -       -              -
views at the budget              dar_top      final  -5.9 ps    -8.6 ps      -3.4    -         -       -              -
budgets, first top               dar_link_ns  final  +7.9 ps    0            +2.3    0         0       14,367         66.3%
budgets, first top               dar_link_ew  final  +6.4 ps    0            +9.2    0         0       14,213         66.4%
budgets, first top               dar_top      dpl    -1.3 ps    -1.3 ps      -       -         -       66,265 placed  75.7%
budgets, first top               dar_top      cts    -20.3 ps   -172.0 ps    +2.8    -         -       74,286         79.0%
budgets, first top               dar_top      grt    -29.8 ps   -708.1 ps    -2.3    0         -       74,403         79.0%
release 1.1, sign-off            dar_link_ns  final  +9.7 ps    0            +10.0   -         0       14,256         66.1%
release 1.1, sign-off            dar_link_ew  final  +5.0 ps    0            +8.3    -         0       14,236         66.4%
release 1.1, sign-off            dar_top      final  +4.8 ps    0            +5.0    -         0       73,876         78.9%
release 1.1, flat                dar_top      final  -19.6 ps   -126.8 ps    -0.0    -         -       -              -
budgets, partitions              dar_link_ns  final  +28.6 ps   0            +5.3    0         0       14,085         65.8%
budgets, partitions              dar_link_ew  final  +2.6 ps    0            +11.0   0         0       13,981         65.9%
budgets, partitions, sign-off    dar_link_ns  final  -          -            -       -         -       14,085         -
budgets, partitions, sign-off    dar_link_ew  final  -          -            -       -         -       13,981         -
budgets, second top              dar_top      cts    -29.5 ps   -335.9 ps    +2.9    -         -       73,748         78.9%
budgets, second top              dar_top      grt    -95.6 ps   -3,529.5 ps  -46.5   0         -       73,925         79.0%
flat eco list, first             dar_top      list   +11.9 ps   -            -0.4    -         -       -              -
flat repair, first list          dar_top      route  -7.0 ps    -7.0 ps      +4.5    -         0       73,977         78.9%
flat eco list, all paths         dar_top      list   +11.9 ps   -            +1.2    -         -       -              -
flat repair, all paths           dar_top      final  -16.4 ps   -118.7 ps    +4.8    -         0       -              78.9%
flat repair, all paths, flat     dar_top      final  -16.4 ps   -118.7 ps    +2.0    -         -       -              -
flat repair                      dar_top      final  +4.8 ps    0            +5.0    -         0       74,039         78.9%
flat repair, flat                dar_top      final  +4.8 ps    0            +2.2    -         -       -              -
flat eco list, second round      dar_top      list   -2.3 ps    -            +2.0    -         -       -              -
flat eco list                    dar_top      list   +4.3 ps    -            +1.2    -         -       -              -
flat repair, sign-off            dar_top      final  +4.8 ps    0            +5.0    -         0       74,039         -
release 1.2, sign-off            dar_link_ns  final  +9.7 ps    0            +10.0   -         0       14,256         66.1%
release 1.2, sign-off            dar_link_ew  final  +5.0 ps    0            +8.3    -         0       14,236         66.4%
release 1.2, sign-off            dar_top      final  +4.8 ps    0            +5.0    -         0       74,039         78.9%
release 1.2, flat                dar_top      final  +4.8 ps    0            +2.2    -         -       -              -
release 1.3, sign-off            dar_link_ns  final  +9.7 ps    0            +10.0   -         0       14,256         66.1%
release 1.3, sign-off            dar_link_ew  final  +5.0 ps    0            +8.3    -         0       14,236         66.4%
release 1.3, sign-off            dar_top      final  +4.8 ps    0            +5.0    -         0       74,039         78.9%
release 1.3, flat                dar_top      final  +4.8 ps    0            +2.2    -         -       -              -
register names                   dar_link_ns  drive  +22.6 ps   0            +5.5    -         0       14,256         -
mends, partitions                dar_link_ns  final  +17.9 ps   0            +8.2    0         0       -              -
mends, partitions                dar_link_ew  final  +10.3 ps   0            -1.4    0         0       -              -
mends, partitions, sign-off      dar_link_ew  final  +11.2 ps   0            -1.4    -         0       -              -
mends, partitions                dar_top      dpl    -13.6 ps   -21.6 ps     -       -         -       -              -
mends, partitions                dar_top      cts    -205.5 ps  -2,722 ps    -226.0  -         -       75,722         79.4%
mends, second build              dar_link_ns  final  +17.9 ps   0            +8.2    0         0       13,970         65.6%
mends, second build              dar_link_ew  final  +14.3 ps   0            +9.0    0         0       14,177         66.2%
mends, partitions sign-off       dar_link_ns  final  +17.3 ps   0            +8.2    -         0       13,970         65.6%
mends, partitions sign-off       dar_link_ew  final  +16.6 ps   0            +9.0    -         0       14,177         66.2%
mends, third build               dar_top      cts    -52.6 ps   -654.5 ps    -8.8    -         -       76,038         79.4%
mends, third build               dar_top      grt    -80.5 ps   -7,754.8 ps  -14.6   200       -       -              -
busy box, region, stopped        dar_top      gpl    -          -            -       -         -       -              -
busy box, fixed grid, failed     dar_top      gpl    -          -            -       -         -       -              -
busy box, second pass            dar_top      gpl    -          -            -       -         -       -              -
busy box, second pass, penalty   dar_top      gpl    -          -            -       -         -       -              -
busy box, route probe            dar_top      gpl    -          -            -       7 / 97    -       -              -
mends, fourth build              dar_top      dpl    +1.2 ps    0            -       -         -       65,940         75.6%
mends, fourth build              dar_top      cts    -13.5 ps   -35.9 ps     +2.4    -         -       75,089         79.2%
mends, fourth build              dar_top      grt    -43.7 ps   -2,527.9 ps  -7.4    230       -       75,214         79.2%
mends, fourth build              dar_top      route  -          -            -       -         7       75,214         79.2%
mends, fourth build              dar_top      eco    -13.6 ps   -131.0 ps    +4.3    -         2       -              -
mends, fourth build, failed      dar_top      drive  -13.2 ps   -            +3.7    -         2       -              -
first mend, stopped              dar_top      cts    -12.0 ps   -45.5 ps     +2.4    -         -       -              -
mends, fifth build               dar_top      dpl    -0.6 ps    -1.2 ps      -       -         -       67,483         76.0%
mends, fifth build               dar_top      cts    -48.1 ps   -201.4 ps    -9.3    -         -       77,427         79.8%
mends, fifth build               dar_top      grt    -83.2 ps   -9,487.5 ps  -12.4   49        -       77,630         79.9%
mends, fifth build               dar_top      route  -          -            -       -         1       77,630         79.9%
mends, fifth build               dar_top      eco    -63.2 ps   -294.6 ps    -8.1    -         1       78,305         80.0%
mends, fifth build               dar_top      drive  -63.2 ps   -            -8.1    -         1       78,305         80.0%
mends, fifth build, sign-off     dar_top      final  -55.9 ps   -269.3 ps    -38.6   -         1       78,305         80.0%
slew split, repair session       dar_top      drive  -13.6 ps   -            +4.3    -         -       76,197         -
forwarded clock, reading         dar_top      final  -5.5 ps    -            -38.6   -         -       78,305         80.0%
sixth build, reversed margin     dar_top      cts    -          -            -       -         -       -              -
sixth build, single settling     dar_top      cts    -          -            -       -         -       -              -
mends, sixth build               dar_top      cts    -8.2 ps    -14.8 ps     +2.5    -         -       75,661         79.5%
mends, sixth build               dar_top      grt    -19.6 ps   -302.8 ps    -6.3    50        -       75,800         79.5%
mends, sixth build               dar_top      route  -          -            -       -         3       75,800         79.5%
mends, sixth build               dar_top      eco    +2.4 ps    0            -2.2    -         1       76,713         79.7%
mends, sixth build               dar_top      drive  +2.4 ps    0            -2.2    -         1       76,714         79.7%
mends, sixth build, sign-off     dar_top      final  -2.1 ps    -2.1 ps      -2.2    -         1       76,714         79.7%
mends, sixth build, flat         dar_top      final  -42.7 ps   -91.6 ps     -6.2    -         -       -              -
mends, sixth build, record       dar_top      final  -2.1 ps    -2.1 ps      -2.2    -         1       76,714         79.7%
edge blockages                   dar_top      eco    +1.2 ps    0            -4.0    -         18      76,619         79.7%
mends, seventh build             dar_top      eco    -9.1 ps    -15.3 ps     +2.1    -         2       76,701         79.7%
mends, seventh build             dar_top      drive  -9.1 ps    -15.3 ps     +2.1    -         2       76,701         79.7%
mends, seventh build             dar_top      flat   +4.2 ps    0            -1.3    -         1       76,947         79.7%
mends, seventh build, flat       dar_top      final  +0.2 ps    0            -3.5    -         -       -              -
seventh build, sign-off 1        dar_top      final  +4.2 ps    0            -1.3    -         1       76,947         79.7%
mends, seventh build             dar_top      flat2  +3.9 ps    0            +2.1    -         0       76,978         79.8%
mends, seventh build, sign-off   dar_top      final  +3.9 ps    0            +3.2    -         0       76,978         79.8%
mends, seventh build, flat 2     dar_top      final  -0.2 ps    -0.2 ps      -1.3    -         -       -              -
flat repair trial                dar_top      flat   -          -            -       -         -       -              -
crossing by endpoints            dar_top      final  +83.6 ps   0            -9.6    -         -       -              -
gatesim guard, partitions 2      dar_link_ns  final  +17.3 ps   0            +8.2    0         0       13,970         65.6%
gatesim guard, partitions 2      dar_link_ew  final  +16.6 ps   0            +9.0    0         0       14,177         66.2%
gatesim guard, partitions        dar_link_ns  final  +17.3 ps   0            +8.2    0         0       13,970         65.6%
gatesim guard, partitions        dar_link_ew  final  +16.6 ps   0            +9.0    0         0       14,177         66.2%
windows, partitions              dar_link_ns  final  +17.9 ps   0            +8.2    0         0       13,970         65.6%
windows, partitions              dar_link_ew  final  +7.0 ps    0            +8.8    0         0       14,192         66.2%
windows, partitions sign-off     dar_link_ns  final  +17.3 ps   0            +8.2    0         0       13,970         65.6%
windows, partitions sign-off     dar_link_ew  final  +9.4 ps    0            +8.8    0         0       14,192         66.2%
windows, top                     dar_top      dpl    +0.5 ps    0            -       -         -       68,879         76.6%
windows, top                     dar_top      cts    +1.0 ps    0            +3.2    -         -       76,389         80.1%
windows, top                     dar_top      grt    -17.6 ps   -446.2 ps    -36.8   181       -       76,526         80.1%
windows, top                     dar_top      route  -          -            -       -         1       76,526         80.1%
windows, top                     dar_top      eco    -29.7 ps   -264.8 ps    +3.4    -         6       77,801         80.4%
windows, top                     dar_top      drive  -29.7 ps   -265.7 ps    +3.2    -         3       77,809         80.4%
windows, top                     dar_top      final  -29.7 ps   -265.7 ps    +3.2    -         3       77,809         80.4%
windows, top sign-off            dar_top      final  -29.7 ps   -265.7 ps    -7.2    -         3       77,809         80.4%
windows, top, flat               dar_top      final  -29.7 ps   -283.8 ps    -18.6   -         -       -              -
windows, flat list               dar_top      flat   -          -            -       -         -       -              -
===============================  ===========  =====  =========  ===========  ======  ========  ======  =============  ===============

The "windows" rows are every level laid out again from an empty build folder
after the request table's window mend (``mends.rst``, "Top, windows build"):
``dar_link_ew``'s routes came out other than before, the top has no flat
repair round, and its sign-off row gives the worst hold item, the outputs'
hold against ``dbg_clk_out`` at FF. Run "windows, top, flat" is ``make
flat-timing`` on that layout, whose hold column is shift at FF. Run "windows,
flat list", the flat repair list for these routes, was stopped in its setup
session: its row has no figures, since it wrote no list (its setup session
still read -16.0 ps at SS after three rounds of sizing).

The "mends, seventh build" rows are the top's last repair and every later
stage again on the sixth build's detailed routes, with two rounds of the flat
repair (``mends.rst``, "Top, seventh build"); the last repair's second
routing session was killed for memory and run again alone on its saved input.
Its "sign-off 1" row is sign-off of the first flat round's layout (SIGNOFF
OPEN, hold -1.3 ps at FF on 2 endpoints and 1 router violation besides the
tool rows), its "sign-off" row is run "mends, seventh build, sign-off" on the
second round's layout (``signoff run -j 13 --record``, SIGNOFF OPEN on the two
tool rows alone, 28 passed), and its "flat" rows are ``make flat-timing``
after each round (func SS setup, FF hold; the second round's worst hold is
-3.5 ps at SS). Run "edge blockages" is the last repair with the layers next
to the east partition's blockage closed, stopped in its second round. Run
"crossing by endpoints" is flat timing in shift on the sixth build's netlists
with the new crossing search; its row gives shift setup at SS and shift hold
at FF. Run "flat repair trial", the flat repair on a copy of the sixth build,
was stopped in its routing, so its row has no figures (its record in
``mends.rst`` gives the lists it read and why its first sessions stopped). Run "mends, seventh build, CI" is
``.ci/run`` on a clean clone of f937f9f with an empty HOME (18 passed, 0
failed, 921 s).
The "mends, sixth build" rows are the top's tree stage and every later stage
again on the fifth build's placement, with the partitions' clock pins
settled against the edge at ``dbg_clk_out`` as sign-off counts it
(``mends.rst``, "Top, sixth build"); its sign-off row is run "mends, sixth
build, sign-off" (every check, SIGNOFF FAIL on three small misses and the
record; run "mends, sixth build, record", the same with ``--record``, SIGNOFF
OPEN on the pending rows alone), and its "flat" row is ``scripts/flat_timing.sh`` on that layout in
func (SS setup, FF hold). Run "forwarded clock, reading" (``mends.rst``) read
the fifth build's final database with OpenSTA one corner at a time; its row
gives sign-off's reading of ``lnk_w_ready``'s setup at SS and of the link
outputs' hold at FF, which the flow's two-corner constraints read as +14.6 and
-8.1 ps. Runs "sixth build, reversed margin" and "sixth build, single
settling" are the two tree stages stopped before their repair, so they have
no slack row figures (``mends.rst``, "Top, sixth build"). The rows "gatesim
guard, partitions" and "gatesim guard, partitions 2" are runs "gatesim guard,
partitions sign-off" (SIGNOFF FAIL on the pending row ``dar_link:gatesim``
alone, under which nothing failed any more) and "gatesim guard, partitions
sign-off 2" (SIGNOFF PASS), on the unchanged partition layouts. Run "first mend, stopped" is the top's build of c4437f0, the first
request-table mend, stopped in global routing when that mend was replaced
(``mends.rst``, "Top, fifth build"). Run "slew split, repair session" is the
slew repair's session alone on a copy of the fourth build's ``5_eco.odb``,
with the load split; its routing session was stopped (``mends.rst``, "Slew
repair, load split"). The "busy box" rows are trials of the top's placement on
the third build's netlist (``mends.rst``, "Top, fourth build"): the region
never converged and was stopped, the fixed grid's second pass failed
(GPL-0305), the second pass kept 1,195 and, with an initial density penalty of
0.01, 2,308 of 3,545 busy flags in their box, and the route probe's overflow
after one round of global routing is for the third build's placement and the
moved one. Run "gate-held, partition alone" (``mends.rst``) stopped on the
missing top netlist and has no stage row.

Runs of the function checks after release 1.3 are recorded in ``mends.rst``:
"mends, bench before" (the new tests on release 1.3's RTL, five runs failing),
"mends, first draw" (a new top survivor), "mends, mutant 104" (caught),
"mends, function" (all levels pass), "expired marks, bench" (the case that answers mutant 5), "windows, bench on the old table" and "windows, bench" (the timeout marks' windows), "mutant 10, bench on the mutant" and "mutant 10, bench" (the case that answers mutant 10), "windows, function" (the top's draw on the windowed table: survivors 4, 10 and 102), "windows, CI" (``.ci/run`` on a clean clone of 0ac1ac1 with an empty HOME: 18 passed, 0 failed, 798 s), "gatesim guard, partitions sign-off" and "gatesim guard, partitions sign-off 2" (the bench's guarded head lookup; SIGNOFF PASS on both partitions), "marks, bench before", "marks, first
mend", "marks, bench", "marks, first draw", "marks, function", "marks,
partitions sign-off", "marks, CI" (the request table's marks), "mends, sixth build, CI" (18 passed), "mends, seventh build, CI" (18 passed), "mends, own checks before the top" and "mends, seventh build, own checks" (every own check passes but flat timing, every broken input caught), "mends, seventh build, hand-off" (both views pass), "shift gates"
(flat timing of a partition's netlist in shift with the old and new
constraints) and "mends, CI" (18 passed). Earlier runs of the function checks
(bench, coverage, mutants and the ``rtl`` check) are recorded in
``dar_top_rtl.rst``: "local path, first bench" (failed on latency), "bench for
the local path", "register pairing", "function checks, 25b9b92", "mutant
tests, 432f089" (the bench's answers to the survivors) and "gate runs, new
bench" (sign-off's ``gatesim`` alone with that bench on release 1.2's netlists
of ``dar_link_ns`` and ``dar_top``, both passing). Run "model again, a8454b2"
is ``make model`` after its recipe was mended (``doc/models.rst``): both
models pass and all seven mutants fail as they must; the runs before it
stopped at the first mutant with no message. Run "mends, model" is the same
target on this machine after the RTL mends (the models are unchanged; Rumur
2025.02.02 installed from the distribution, 4 threads): both models give the
same states with no error found (1,187,112 and 24,204), all seven mutants fail
as they must, and the target took 161 s.

Utilization counts cells, taps and macros (the partitions too, at the top) over
the core. Over the top's area outside the partitions, the last run fills 51.1%.
The records are ``dar_link_placement.rst`` (first two rows),
``dar_top_placement.rst`` (the top's placements), ``dar_top_size.rst`` for the
top's first synthesis, ``dar_link_route.rst`` for the partitions' routed runs
and sign-off, ``dar_top_clock.rst`` for the top's clock tree and its first
pass, ``dar_top_route.rst`` for the top's congestion, density, the
partitions' clock pins and M7 over the partitions, ``dar_top_rtl.rst`` for the
register pairing, ``eco.rst`` for the last repair on a routed layout, and
``release.rst`` for release 1.0 (``make signoff`` from a clean clone), whose
``early sign-off`` rows are the partitions' runs beside the top's build (own
folders, so the top's ``levels`` check could not find them), and whose ``first
top sign-off`` said SIGNOFF FAIL on the stale ``dar_top:slack`` row, ``levels``
and ``record``; the deciding rows are ``release 1.0, sign-off`` (partitions
PASS, top OPEN). Run "release 1.0, hand-off" (``make handoff handoff-check
handoff-check-bad`` on the release layout) has no stage row. The
``eco, same-session extraction`` row is the failed first try of that stage
(its router's first pass, stopped), ``clock leaves, trial 1`` the first partition
leaf split (ungated leaves alone, with one SRAM moved onto a gated leaf, not
kept), ``router top layer M8`` a rejected routing setting, the three
``balance`` rows the versions of the top's tree step on the third pass's tree
(``dar_top_clock.rst``), ``grid trial`` the IR estimates on a trial database
(``dar_top_power.rst``: 1.65% VDD, 1.80% VSS), ``register pairing`` sign-off's
``rtl`` check on the synthesized top (``dar_top_rtl.rst``), and ``flat
abutment`` flat timing of the third pass's routed top with the abutted nets
annotated (``dar_top_route.rst``). The ``eco trial`` row forced the repair with a hold margin of 30 ps, and the ``M6
as blockages`` row is the third pass's tree routed again on the changed
abstracts. Overflow is the global router's total on the stage's
database, after one round of overflow removal for the rows before global
routing and after the stage's 15 rounds for the ``grt`` row. For the top's sign-off row the DRC column gives the router's violations by
sign-off's count, beside which its deck finds 218 outside the stock cells' own
rules and LVS 88 shorts; its setup is at SS in func and its hold the worst of
both modes and every corner. The first top rows ran on the RTL with
192 configuration response slots (73,500 cells at synthesis), the last on the
smaller endpoint (60,160). The ``shared leaves step, sign-off`` rows are the
partitions routed again once their leaves step became the common one, with
figures equal to run "clock leaves, sign-off"; ``inverter folding`` is the top
flattened before the gate mapper (``dar_top_size.rst``, figures from the stage
report written before detailed placement's check stopped on run "mouth
blockage"'s blockages), and ``mouth blockage`` the southern notches' mouths
kept empty, which was rejected (``dar_top_route.rst``). The ``top fifth pass,
flat`` row is flat timing across both levels on that layout, its hold the worst
of both modes and every corner. ``top leaves estimate`` applied the clock
leaves step to the fourth pass's tree outside ``make`` (clock pin slew at TT
117.6 to 48.8 ps), and ``settle trial`` the partitions' clock pin settling to
run "mouth blockage"'s tree (the south partition's abutted hold -92.6 to
+1.7 ps at FF), both in ``dar_top_clock.rst``. ``mouth blockage, first try``
made the blockage at global placement, and detailed placement's check stopped
on 47 taps and end caps out of rows (its figures from the stage report before
that check). The three ``eco, fifth pass`` rows are the last repair on the
fifth pass's routes, as committed, without the test trees' repair and with
padding, and without threshold-voltage swaps; each repaired to the setup and
hold shown (extracted parasitics, SS and FF) and then stopped in its router
on DRT-1231, writing no database. ``plain reroute`` routed the unchanged
routed top again in a new session (first pass only, outside ``make``) and
stopped on the same two pins (``dar_top_route.rst``). The DRC column's "stop"
marks a router that stopped. Run "latency check, fe7b366" is
``scripts/latency_check.sh`` on the RTL of fe7b366 (8 cycles link to link, 9
to the local port, halt 9, 286 s), and run "hand-off views, fifth pass" is
``make handoff handoff-check handoff-check-bad`` on the fifth pass's final
layout (``dar_top_route.rst``); neither has a stage row.

The ``drive`` and ``fix`` rows are the drive repair trial on release 1.0's
routes (``drive.rst``), which is not in the flow; their DRC column counts the
router's markers, and run "fix, first round, routing" (``signoff run --only
routing`` on the first round's final layout, in its own folder) found the same
two. "drive, first try" (sizes judged only through the drivers' own pins;
its figures are the session's after sizing) and "drive, hold uncertainty"
(the hold repair tried with a pin uncertainty, which OpenSTA did not apply)
were stopped before or in their routing and wrote no database. "release 1.0,
readings" are OpenSTA sessions on the release layout that found the causes
in ``drive.rst``; their figures are the release's.
Run "tool rows again" is ``signoff run signoff/dar_top.toml`` on release 1.0's
top rebuilt by ``make`` from 5_eco (netlist and DEF identical to the
release's), to try the two ``tool:`` rows again: SIGNOFF OPEN, the same two
slew pins and the same 1,064 ports read as unbuffered and without
parasitics; every other check as in release 1.0.

Run "slew repair" is the top's stage ``5_drive`` with ``flow/dar_top/slew.tcl``
on release 1.0's last repair (``make build/dar_top/6_final.gds`` on main, the
top at eight threads): 2 drivers sized, 4 nets routed again in one session, 0
router violations. Its check of the limits on the new routes
(``flow/common/drive_check.tcl``) stopped on a Tcl error in the script after
the routing session had written the database; the script was mended and run
by hand on that database (0 pins over a limit at SS and FF, setup +4.8 ps,
hold +5.0 ps), the database was kept as the stage's, and its content stamp was
brought up to date with ``make build/dar_top/5_drive.md5``, so that make did
not route it again (routing repeats exactly at a fixed thread count). The same
check on release 1.0's routes (``5_eco.odb``) failed with the two pins over
the limit, as it must. Run "slew repair, electrical" is ``signoff run
signoff/dar_top.toml --only electrical`` on that final layout, in a folder of
its own: 12 of 13 items passed, only the tool row ``port_buffers`` open.
Run "views at the budget" is a set of OpenSTA sessions on release 1.0's
layouts (``views.rst``); its row gives the top timed on views at the revised
budgets. Run "budgets, first top" is a trial build of the revised budgets,
stopped after the top's global route (``views.rst``). Run "release 1.1" is
``make signoff`` from a clean clone of 1fec508 with the build folder seeded
from the working build, in which make ran no stage (README, Release 1.1).
Runs "budgets, partitions" and "budgets, second top" are the trial build of
the revised budgets after its second revision (sign-off's BUFx4 kept, the
flow's closure and the views at the top's transitions, the partitions' clocks
aimed at their registers' mean), on a build folder of its own. Run "budgets,
partitions, sign-off" is ``signoff run`` on both of its partitions: ``ew``
SIGNOFF PASS (29 passed); ``ns`` SIGNOFF FAIL on ``record`` alone (setup
0.0348 ns against the recorded 0.0097 ns). A first sign-off of the revision's
partitions, with transitions in place of the ``BUFx4`` in the sign-off
constraints, failed ``sdc`` on the missing driving cells, and ``drc`` and
``lvs`` for want of a GDS (not built then). The second top was stopped at the
start of its detailed route, since global route read -95.6 ps setup and -46.5
ps hold on the top's own paths (``views.rst``).
The "flat repair" runs are the top's flat repair on release 1.1's routes
(stage ``5_flat``), on main's working build; the "all paths" run sized every
path under the target and is not in the flow; the "flat" rows are
``scripts/flat_timing.sh`` on each result (``flat_eco.rst``). The DRC column
of those rows is the router's count, and ``0`` on the sign-off row is its DRC
check passing. The "flat eco list" rows are the generator's estimates
(``scripts/flat_eco.sh``, new nets without parasitics), setup at SS and hold
at FF after the list; the "first list" row is its stage's routes, whose
database was lost before the final stage (``flat_eco.rst``). Run "release
1.2" is ``make signoff SIGNOFF_CORES=14`` from a clean clone of 398472a, with
an empty HOME, 17:46 to 19:05 UTC on 2026-12-23, with the build folder seeded
from main's working build, in which make ran no stage (README, Release 1.2):
the partitions SIGNOFF PASS, the top SIGNOFF OPEN on the two tool rows
(28 passed; lock N/A in the clone), every own check passed and each was caught
on its broken input; its "flat" row is flat timing in that run
(``release_flat.txt``), equal to run "flat repair, flat" in every slack. Run
"release 1.3" is the same procedure on a clean clone of 43ea614 (the bench's
answers to the mutant survivors, layouts unchanged), 20:52 to 22:08 UTC, at
12 cores beside a CI run: the same verdicts and slack, flat timing equal to
release 1.2's, and the new mutant figures (``dar_top_rtl.rst``).
Run "register names" is the drive repair's sessions on a copy of
``dar_link_ns``'s routes with the slew limit lowered to 150 ps, by
``tests/cases/drive/register_names.sh``, in which registers with bus indices
in their names are over the limit (``drive_names.rst``); its row is the
routing session's figures after the repair.
The "mends" runs are the new layout from an empty build folder after the five
RTL mends and the constraint changes (``mends.rst``). In run "mends,
partitions" ``dar_link_ew`` lost its hold repair to legalisation and the new
routes, and the top's tree stage read the forwarded clock's latency with the
fast corner's delays at SS; both builds were stopped and the flow mended. Run
"mends, second build" is the build after those mends, and run "mends,
partitions sign-off" its partitions' sign-off, SIGNOFF PASS on both.
