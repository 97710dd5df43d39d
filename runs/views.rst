Partition views at the transition budget
========================================

Run "views at the budget" is a set of OpenSTA sessions on release 1.0's
layouts (commit 43a7b04: each partition's ``6_final.odb`` with its SPEF, and
the top's ``6_final.odb`` with its SPEF), made to find why flat timing of both
levels disagrees with the top timed on the partitions' views. It changes no
stage of the flow.

Input transitions
-----------------

``dar_link_ns``'s SS view was written three times with ``write_timing_model``
as ``flow/common/abstract.tcl`` writes it (func constraints without the
driving cell, the SPEF, propagated clocks): with no transition set at the
inputs (as release 1.0's views), with ``set_input_transition 150`` at every
input but ``clk``, and with ``-max 150`` and ``-min 0``. The view's setup and
hold are scalar values at each input pin (rise and fall, ps):

==================  =====================  =====================  =====================
Pin                 ideal edge             150 ps                 -max 150, -min 0
==================  =====================  =====================  =====================
``cfg_enable``      setup 65.0 / 46.9,     setup 103.3 / 86.4,    setup 103.3 / 86.4,
                    hold -33.9 / -8.7      hold -72.1 / -48.0     hold -33.9 / -8.7
``scan_in[2]``      setup -14.5 / -3.5,    setup 24.2 / 36.2,     setup 24.2 / 36.2,
                    hold 45.6 / 40.7       hold 7.0 / 1.1         hold 45.6 / 40.7
``sw_tx_flit[31]``  setup -1.8 / 11.8,     setup 36.8 / 51.5,     setup 36.8 / 51.5,
                    hold 37.1 / 31.3       hold -1.6 / -8.5       hold 37.1 / 31.3
``lnk_rx_flit[3]``  setup 7.2 / 18.8,      setup 45.8 / 58.6,     setup 45.8 / 58.6,
                    hold 22.2 / 17.9       hold -16.4 / -21.9     hold 22.2 / 17.9
==================  =====================  =====================  =====================

A view written at an ideal edge is kind to any slower one by about 38 ps of
setup at 150 ps, and the ``-max`` and ``-min`` transitions give a view whose
setup is taken at the slow edge and whose hold at the sharp one.

Clock-to-output arcs
--------------------

``dar_link_ew``'s FF view gives ``sw_rx_flit[18]`` a clock-to-output of 160.3
ps rising and 161.2 ps falling (1.44 fF), the same with the constraints'
derates set to 1.0 before writing. The partition's early analysis of that
output at that load arrives at 143.1 ps (rising, derate 0.95 included), and
its late analysis at 169.7 ps (falling, derate 1.05 included: 161.6 ps
without it). Over the
partition's outputs at FF, the early arrivals (derate included) were 0.879 to
1.0 times the view's arcs at the smallest load (median 0.894; 315 outputs,
three combinational outputs above 1.0 left out). The view therefore carries
the late delay, which the top's early derate of 0.95 shortens for hold.

The top on the new views
------------------------

Views of both partitions at SS and FF written with the constraints of the
next budgets (``set_input_transition -max 80 -min 0`` at every input but the
clock, each input pin given ``max_transition : 80``), and the top's release
1.0 layout timed on them (func):

- SS: setup -5.88 ps (TNS -8.6 ps; ``lnk_w_ready`` through ``cfg_enable``,
  then ``u_link_n/lnk_up`` -1.79 ps and ``lnk_s_rx_credit[1]`` -0.94 ps),
  against +4.8 ps on release 1.0's views; 377 pins over a slew limit, 375 of
  them partition inputs over 80 ps.
- FF, hold, with the partitions' arcs derated early by 0.88, 0.90 and 0.92 in
  place of 0.95: -6.86 ps (TNS -1,600.7 ps), -3.36 ps (TNS -258.1 ps) and
  +0.07 ps (TNS 0); the worst endpoints are crossbar skid registers behind
  the partitions' ``sw_rx_flit`` outputs. 137 partition inputs are over 80 ps
  at FF.

Flat timing of release 1.0 (run "release 1.0") gave -19.8 ps setup at SS and
-0.04 ps hold at FF on the same layout, so the views at the budget come
nearer flat timing for setup, and stay kinder where a pin's transition is
over the budget, which the top is now held to. The derate of 0.92 reproduces
flat timing's worst hold; the budgets take 0.90 (doc/budgets.rst).

Budgets, first top
------------------

Run "budgets, first top" is a trial build of the revised budgets (every input
but the clock at ``-max 80 -min 0`` in both partitions' constraints, views
published with ``max_transition : 80``, the partitions' arcs derated 0.90
early in the top's constraints), made with ``make`` from synthesis on an empty
build folder, the partitions at five threads and the top at eight, and stopped
after the top's global route:

- ``dar_link_ns``: final setup +7.9 ps at SS, hold +2.3 ps at FF (an SRAM's
  write data, inside), utilization 66.3%; ``dar_link_ew``: +6.4 ps and +9.2 ps,
  66.4% (the flow's figures).
- The top at detailed placement: setup -1.3 ps (release 1.0: -9.7 ps), 66,265
  cells, 75.7%; after the tree -20.3 ps (release 1.0: -26.4 ps), hold +2.8 ps
  at FF, 79.0%; at global route 0 overflow, setup -29.8 ps (TNS -708.1 ps,
  1,053 endpoints; release 1.0: -9.3 ps, TNS -62.0 ps) and hold -2.3 ps at FF
  (1,386 endpoints before its repair, which stopped at its bound of 101
  buffers).
- The worst setup path runs from ``lnk_n_up``, a die port that the top wires
  straight to ``u_link_n``'s pin at 15.5 ps, into the partition, where the
  view asked 138.6 ps of setup for the 80 ps budget; the partition's own run
  held +11.1 ps on it with its 600 ps input delay. The partitions' registers
  are clocked 42 to 60 ps before the top's mean at SS (flat timing of release
  1.1), which the 50 ps between the die's 550 ps and the partition's 600 ps
  does not cover once the view takes the slow edge.

The budgets were therefore revised again before the top's detailed route: the
link inputs keep the specification's ``BUFx4`` in the partition's closure and
their views take its 20 ps transition; the other inputs keep 80 ps.

The trial build's partitions also showed that sign-off's ``sdc`` check asks for
a driving cell at every input (``driver/func`` and ``driver/shift`` failed on
165 inputs of ``dar_link_ns``, whose constraints set transitions there in place
of the ``BUFx4``), so the revision keeps the ``BUFx4`` for sign-off and gives
the transitions to the flow's closure and to the views only. Flat timing of
release 1.1 (``release_flat.txt``) found the partitions' registers 42 to 60 ps
before the top's mean at SS; the top had aimed each partition's clock pin with
the view's ``max_clock_tree_path`` (211.5 ps rising in ``dar_link_ns``'s SS
view, its latest register), where the registers' mean insertion is 161.5 ps
(midway between early and late, measured in the view's session), so the
revision has each view publish that mean.

Budgets, second top
-------------------

Run "budgets, second top" is the trial build after both revisions, its
partitions from run "budgets, partitions" (``dar_link_ns`` +28.6 ps setup at
SS and +5.3 ps hold at FF, ``dar_link_ew`` +2.6 ps and +11.0 ps; mean register
clock insertion 159.9 and 163.7 ps at SS). After the tree the top read -29.5 ps
setup at SS and +2.9 ps hold at FF. Its partitions' clock pins were aimed at
279.5 to 291.0 ps (the top's mean of 431.7 ps less the published insertion),
then settled for their abutted ports onto earlier nets, 219.8 to 248.9 ps. At
global route: 0 overflow, setup -95.6 ps (TNS -3,529.5 ps) and hold -46.5 ps at
FF (TNS -11,584.2 ps, 2,188 endpoints), where release 1.0 read -9.3 ps and
-0.4 ps; the run was stopped at the start of its detailed route. Both worst
paths are the top's own: setup from ``u_local/u_req_table/to_tag[1]`` to
``u_endpoint/u_busy/u_pick/choice[4]`` (a ``BUFx6f`` on 35.2 fF into an
``INVx8`` at 92.7 ps), and hold from the endpoint's port registers into
``u_local/u_egress/check_flit``, whose gated branch arrives 74 ps after the
launching one at FF (an OpenSTA session on its ``5_grt.odb`` with global-route
parasitics). The tree's balance of gated branches and the settling of the
partitions' clock pins are to be judged at the tree stage before a next route.
