Register names in the repair sessions
=====================================

A clean ``make -j2 signoff`` of 8901db7 stopped at the top's slew repair
(stage ``5_drive``) with ``invalid command name "NULL"``, after listing pins
over the slew limit driven by register outputs such as
``out_flit[502]$_DFF_P_/QN``. The repair session found each target's driver
in the timer and then looked its instance up in the database by the timer's
name. The timer writes the bus brackets of a register name plainly
(``out_flit[765]$_DFF_P_``), while the database holds them escaped
(``out_flit\[765\]$_DFF_P_``), so ``findInst`` returned ``NULL`` for every
register with an index in its name. Release 1.1's slew repair met no such
register, since its two pins were driven by a buffer and an inverter.

The sessions now map the timer's objects straight to the database's
(``sta::sta_to_db_inst``, ``sta::sta_to_db_pin``, ``sta::sta_to_db_net``).
Names read from a file (the router's pins without an access point in
``flow/common/eco_route.tcl`` and its violation report in
``flow/common/fix_reopen.tcl``) are found through the timer, which accepts
them with the brackets escaped or plain, and then mapped in the same way.
A port bit such as ``scan_in[0]`` is held plainly in the database, so adding
escapes to a name would not be correct either.

Run "register names" is ``tests/cases/drive/register_names.sh`` on
``dar_link_ns`` routed by ``make THREADS=5 dar_link_ns-route`` in a build
folder of its own (0 router violations). It runs the repair session on a
copy of the routes with the slew limit lowered to 150 ps
(``tests/cases/drive/low_slew_limit.tcl``, in that session only), so that
seven register outputs are over it, then the routing session with one such
register's ``QN`` pin named as the timer writes it and its ``SI`` pin as the
router does. With 8901db7's scripts (``register_names.sh 8901db7``), the
repair session stopped on the first register::

    u_link/u_queues/g_vc[0].g_trace.u_sram.raddr[1]$_SDFFE_PP0P_/QN  150.0000  190.4244  -40.4244 (VIOLATED)
    Error: drive_repair.tcl, 135 invalid command name "NULL"

The old routing session, given the repaired database and the same pin list,
stopped on the first name::

    Error: eco_route.tcl, 21 no instance for pin u_link/u_queues/g_vc[0].g_trace.u_sram.raddr[0]$_SDFFE_PP0P_/QN

With the mended scripts both sessions ran through::

    drive: 2183 pins over a limit, 0 block inputs over 1e6 ps, 155 drivers
    drive: 111 drivers sized up, 44 left over their bound
    drive: sized u_link/u_queues/g_vc[0].g_trace.u_sram.raddr[1]$_SDFFE_PP0P_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L, 58.2 ps over its bound before, -24.8 after
    drive: sized u_link/u_queues/g_vc[1].g_control.u_sram.raddr[0]$_SDFFE_PP0P_ from SDFHx2_ASAP7_75t_R to SDFHx4_ASAP7_75t_R, 60.0 ps over its bound before, -17.6 after
    eco route: 332 nets without wires
    routing violations: 0

=======================  =====================  =====================
Figure                   Scripts of 8901db7     Mended scripts
=======================  =====================  =====================
Repair session           stops, Tcl error       completes
Registers sized          0                      6 of 7 over the limit
Drivers sized            0                      111 of 155
Routing session          stops, no instance     0 router violations
Setup at SS, after       -                      +22.6 ps (+14.8 before)
Hold at FF, after        -                      +5.5 ps (+10.0 before)
=======================  =====================  =====================

The seventh register, ``g_vc[0].g_trace.u_sram.raddr[0]``, was already the
largest size of its family. The 44 drivers left over their bound, and the 762
pins still over the lowered limit, follow from a limit set under the
partition's own buffers, not from the mend. The violation report's net names
were checked alone, by the old and the new ``fix_reopen.tcl`` on a report that
names ``u_link/drop_credit\[0\]`` escaped and ``u_link/drop_credit[1]``
plainly: the old session stopped on the second (``names net
u_link/drop_credit[1], which the database does not have``), the new one
opened both. The routing session's named pins were on nets that the repair
had already taken the wires off, so the run shows their lookup and not a
removal of their wires. The top's own stage was not run on this machine, and
the stage's settings and limits are unchanged.
