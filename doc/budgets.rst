Link partition budgets
======================

The link partition is timed alone with the port budgets below, in
``constraints/dar_link_func.sdc`` and ``constraints/dar_link_shift.sdc``. Every
delay counts from the mean arrival of the clock at the partition's registers
(``at_mean_arrival`` of the sign-off SDC library), so a budget holds whatever
the insertion delay of the partition's tree. All figures are in ps, at the SS
corner, for the 1000 ps period of ``dbg_clk``. The clock uncertainty (30 ps
setup, 10 ps hold) and the 5% derates are inside each side's share.

Mode func
---------

============================================ ======= ====== ==========================================
Ports                                        Outside Inside Source outside the partition
============================================ ======= ====== ==========================================
``lnk_*`` inputs and outputs                 600     400    adapter at the die pin, the top's port buffer and wire
``sw_rx_*``, ``sw_tx_*`` inputs and outputs  400     600    the top's skid and crossbar registers
``cfg_*`` (registered), ``sts_*``, ``rst_n`` 500     500    the top's configuration and reset registers
``scan_in``, ``scan_out``                    500     500    the top's test pins (no shifting in this mode)
``cfg_port_en``                              none    1000   asynchronous gate of the outputs (bound)
``cfg_side``, ``cfg_die_x``, ``cfg_die_y``   none    1000   static straps (bound)
============================================ ======= ====== ==========================================

Minimum delays are 0 on every clocked port, so each of them keeps its hold
check.

Link ports. The specification gives the adapters 550 ps at the top's pins.
The partition abuts the die edge, and each top port's shape lies on the
partition's pin, so the partition's own port buffer is the block's and the top
adds no buffer and no wire. The 50 ps between 550 and 600 ps was first meant
for a top port buffer, and now stays with the partition as margin. The 400 ps
inside holds the receive register behind an input buffer, or a transmit
register's clock-to-output and an output buffer.

Crossbar ports. ``sw_rx_*`` ends at the skid registers and ``sw_tx_*`` starts
at the crossbar output registers, both in the centre square of the top. The
farthest crossbar pin of a partition is about 100 um from those registers. A
register's clock-to-output (about 60 ps), 100 um of buffered M4 and M5 wire
(about 150 ps) and the setup of the far register (about 30 ps) come to 240 ps,
so 400 ps outside leaves the top about 160 ps for its own logic at the
partition's edge, such as the credit return into the allocator. The partition
gets 600 ps, which its registered outputs and its input registers behind the
crossbar pins need only in part.

Configuration, status and reset. These ports are registered at both ends, in
the partition and in the top's configuration registers or its partition reset
register, so the period is split evenly. The reset fans out to every register
of the partition, which takes most of the 500 ps inside.

Asynchronous port enable. ``cfg_port_en`` forces ``lnk_ready``,
``lnk_tx_valid`` and ``lnk_rx_credit`` low without a clock while the top is in
reset or out of lock. It has no launching register, so it carries no input
delay and no hold check. A ``set_max_delay -ignore_clock_latency`` of one
period bounds it, which includes the 600 ps output delay of the link ports, so
the gate itself has 400 ps.

Straps. ``cfg_side`` and the die position change only while the block is held
in reset. They carry the same one-period bound and no hold check.

Drivers and loads. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF, the specification's values at the top's pins. The abstract
views are written without the driving cell, because ``write_timing_model``
would count it into every arc.

Mode shift
----------

``shift_clk`` (10000 ps) reaches the partition on the same ``clk`` port. ``scan_en`` is left free, so the shift paths (``scan_en``
at 1) and the capture paths (``scan_en`` at 0) are both timed.

============================================ ======= =======
Ports                                        Outside Inside
============================================ ======= =======
``scan_in``, ``scan_en``, ``scan_out``       4000    6000
every other port                             as func as func
============================================ ======= =======

The scan pins run from the top's test corner, across the top, to the side
edge of each partition, and ``scan_en`` fans out to every scan flop. 40% of the
period outside covers that wire and the top's own buffering with a wide margin.

``test_mode`` is timed as an input with the configuration ports and is not
held by case analysis, because OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1. The registers behind the gates are
therefore timed in this mode too.

Budgets against the top
-----------------------

Flat timing of both levels on the fifth pass's final layout (run "top fifth
pass, flat") shows where the two levels' budgets disagree. Every other port
meets its budget at both levels.

====================================  ==========  ======================================================
Path through a partition pin          Worst       Cause
====================================  ==========  ======================================================
top ``cfg_enable`` register through   -22.8 ps    the partition bounds ``cfg_port_en`` as asynchronous
``cfg_port_en`` to ``lnk_*_ready``    setup, SS   (one period with the 600 ps output delay inside), while
                                                  the top times it from a clocked register against the
                                                  die's 550 ps, so the register's clock-to-output and
                                                  its wire to the partition have no share
partition ``sw_tx`` registers to the  -3.7 ps     minimum delays of 0 at both levels, with the partition's
top's skid registers                  hold, FF    clock pin placed ahead of its slow-corner target for
                                                  the hold of its abutted ports, and the Liberty views'
                                                  timing a few ps kinder than flat timing (sign-off on the
                                                  views passes these paths)
====================================  ==========  ======================================================

The first needs a budget at both levels: the partition's gate from
``cfg_port_en`` to the link outputs can take 350 ps, which leaves the top
50 ps for ``cfg_enable``'s clock-to-output and wire, inside the die's 550 ps.
The second needs a minimum delay on the partition's ``sw_tx`` outputs (or
on the top's skid inputs) that covers the difference between the views and
flat timing, about 10 ps. Neither is in the SDCs yet, since a change to the
partition's SDC reruns both partitions and the top from synthesis.

Transitions at the partition pins. The partitions are closed with a
``BUFx4_ASAP7_75t_R`` driving each input at the pin, so their own timing and
their Liberty views are exact only for sharp transitions there. On the release
1.0 layout (run "release 1.0, readings", runs/drive.rst) the top left 374 of
the partitions' 713 driven input pins over 80 ps at SS, up to 358 ps
(``u_link_w/scan_in[2]``, behind a ``BUFx2`` input buffer about 100 um away)
and 328 ps (``sw_tx_flit`` pins driven by the crossbar's ``INVx1`` output
inverters), and flat timing failed on such paths where the views passed them
(flat: run "release 1.0"): from ``cfg_enable`` into ``u_link_w`` (pin at 108
ps), -19.8 ps flat against +11.3 ps on the views, and from ``scan_in[14]``
(pin at 358 ps), -16.2 ps flat against +48.4 ps. A budget for the top is
therefore a transition at each partition input that it drives, such as the 80
ps at SS that the bulk of the pins met as routed (297 of 713). A trial on the
routed top (run "drive repair") sized 339 drivers to it (doc/flow.rst, Drive
repair on the routes); 28 drivers with the longest wires, the scan and
configuration input buffers among them, reach it with no size, and the sized
inverters loaded their registers' outputs over the slew limit, so the trial is
not in the flow and this budget is not yet met. Meeting it needs the top's
scan and configuration ports nearer the partitions' pins, or repeaters placed
with their wires estimated.

Hold into the top from the partitions' outputs. The views' clock-to-output is
a few ps kinder than flat timing: on the release 1.0 layout (runs "release
1.0" and "release 1.0, readings") the worst such path held +5.0 ps at FF on
the views and -0.04 ps flat (``u_link_e``'s ``out_flit[18]`` into a crossbar
skid register). Read with the partitions' arcs derated by 0.92 early in place
of the SDC's 0.95, the views gave +0.1 ps on that layout. The trial above
repaired hold with that derate (265 buffers, run "drive repair"); since the
trial is not in the flow, neither is this repair, and the minimum delay named
above, which would need the partitions' SDC changed, stays the fix to make.
