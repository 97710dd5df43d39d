Last repair on the routed layout
================================

The flow's last stage before the final one (``5_eco``, ``flow/common/eco.tcl``)
repairs timing and slew on the routed layout and routes only what it changed.
A level takes it when it names an ECO file (``LEVEL.eco``); the top does
(``flow/dar_top/eco.tcl``), the partitions finish from their routes.

Run "eco trial" took a copy of ``dar_link_ns``'s routed layout of run "trees
and chains" through the stage, with the hold margin raised to 30 ps and the
buffers bounded at 1% so that the repair has work to do. 4 threads, beside
other runs.

Routes laid on top of routes
----------------------------

The first two tries repaired in the same session that had extracted the
layout, and the detailed router then found six figures of violations::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 146414 violations.
        Completing 100% with 372069 violations.
    Error: checkConnectivity break, net u_link/u_state/_001_

Restoring the untouched nets' own guides, which the incremental global route
in a new session replaces for every net, did not change this (146,403 at 30%).
The same layout read in a new session and routed again with no repair and no
extraction gave 51 violations at 70% of the first pass. Extraction in the
same session is what breaks the later routing, so the stage now extracts in a
session of its own (``flow/common/extract.tcl``) and reads the SPEF.

Result
------

=====================  ==================  ==================
dar_link_ns            routed layout       after the stage
=====================  ==================  ==================
Setup WNS SS / FF      +7.0 / +209.7 ps    +6.8 / +209.8 ps
Hold WNS SS / FF       +24.5 / +9.8 ps     +29.5 / +14.9 ps
Hold buffers           -                   150 (bound of 1%)
Cells added, resized   -                   297
Nets routed again      -                   595
Router violations      0                   415, 123, 105, 1, 0
=====================  ==================  ==================

The stage took 17 minutes, 14 of them in detailed routing. In a new session
the router's first pass goes over every net again (4.9 minutes here, as long
as its first pass on the whole partition), so a last repair at the top costs
about a detailed route's first pass and the rounds that follow, not only the
changed nets' share. Untouched nets keep their global routes, and their
detailed routes came back with no violation after four rounds.

The top's last repair
---------------------

The top's fifth pass finished from its detailed routes, because the stage's
router stopped on DRT-1231 (``runs/dar_top_route.rst``). The stage now routes
in sessions of its own, and a session that stops on such a pin gives the pin's
net to the next without wires, as the ECO notes of the flow's closing help
advise.

Run "last repair, reroute on stop" took the fifth pass's routes through that
stage, outside the release build, at 8 threads. Its repair brought setup at SS
from -36.9 to +1.6 ps on the extracted routes (its last sizing pass on, 22
cells swapped in flavour and 6 sized up) and hold at FF from -4.4 to +5.0 ps
with 319 hold buffers, changing 350 cells and 1,769 nets. Each routing session
stopped on a new SE pin of a scan enable net that the repair had not touched:

=======  ==============================================================  ==============
Session  Pin without access point                                        Stopped at
=======  ==============================================================  ==============
1        ``u_switch/g_input[0].g_vc[0].u_skid/g_entry[3].entry[34]`` SE   20% of pass 0
         ``u_switch/g_input[1].g_vc[1].u_skid/g_entry[0].entry[73]`` SE
2        ``u_endpoint/u_merge/load_index[2]`` SE                          70% of pass 0
3        ``u_switch/g_input[2].g_vc[1].u_skid/g_entry[2].entry[69]`` SE   pass 0
4        none, 0 violations after 15.6 minutes of routing                -
=======  ==============================================================  ==============

On the new routes setup read -15.3 ps at SS (TNS -28.4 ps, from
``u_endpoint/u_busy/flag[1]`` to ``u_endpoint/pick[37]``) and hold +12.2 ps at
SS and +3.3 ps at FF, so routing the changed nets cost 17 ps on the critical
path. The stage then stopped with a Tcl error after its last session, and make
removed its database.

Three changes followed. The repair keeps 5 ps of setup margin and is repeated
in rounds on the routes of the round before. The 592 scan enable nets (13,978
SE pins) are routed again in every round, so that the router meets no routed
SE pin. A swap of threshold flavour keeps its wires. The paths from the
``dan``, ``trc`` and scan inputs are also repaired to 8 ps more hold margin,
since sign-off on the fifth pass read -6.6 ps in shift and -1.1 ps in func at
FF on the same path (``dan_rx_flit[73]`` to its receive register): each mode
refers its port budgets to another register.

Run "last repair in rounds" took the same routes through the new stage:

=========================  ==================  ===================  ==================
dar_top                    routed layout       round 1, routed      round 2, repaired
=========================  ==================  ===================  ==================
Setup WNS SS               -36.9 ps            -5.3 ps (TNS -9.6)   -
Hold WNS SS / FF           +2.2 / -4.4 ps      +12.4 / +4.4 ps      -
Cells added or resized     -                   456 (56 in flavour)  7 (4 in flavour)
Hold buffers               -                   443                  5
Nets routed again          -                   2,548                1,671
Routing sessions           -                   1, 0 violations      stopped
=========================  ==================  ===================  ==================

No pin lacked an access point in round 1. Round 2's routing was stopped at 90%
of its first pass, since the release build's detailed route beside it had been
killed for lack of memory (each router took 26 to 28 GB of the machine's 47).
The release build repeats the stage from the same routes.
