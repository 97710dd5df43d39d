Top: register pairing with the RTL
==================================

Sign-off's ``rtl`` check on the top's third pass found 1,491 of 13,100
registers whose next state differed from the RTL, through 120 RTL registers
(the allocator's ``owner`` and ``locked`` arrays) and 305 netlist registers
that it paired with no partner. The ``equiv`` check and the bench on both
netlists passed, so the logic was right and the names were not.

Two causes, from the synthesis log and a probe of the RTL as the check reads it:

- The front end takes ``owner`` and ``locked`` as memories. Read as the check
  reads the RTL they are 6 words of 10 bits and 6 words of 2 bits, but
  synthesis's memory passes widened and regrouped them before mapping
  (``Mapping memory \owner ... created 8 $dff cells ... of width 10``,
  ``\locked ... created 4 $dff cells ... of width 4``), so flops named
  ``owner[o][b]`` held other words and bits.
- The endpoint's head register loaded the response header, whose fixed fields
  are constants. Synthesis tied the four constant-1 flops off
  (``ep_flit[92]``, ``[108]``, ``[126]``, ``[127]``), and their RTL registers
  start unknown, so they had no partner.

The other unpaired registers followed from these two. The fixes: the top's
synthesis maps inferred arrays to flops right after elaboration
(``synth_flop_arrays``; the partitions pair as they are and keep their
netlists), and the endpoint's head register keeps the response record and its
CRC, with the constant fields driven at its output.

Run "register pairing" ran the check on the top's synthesized netlist of the
changed RTL (``1_synth.odb`` standing in for the final database, 3 jobs):

================================== ========================= =========================
``rtl`` item                       third pass (final)        register pairing (synth)
================================== ========================= =========================
registers' next states             1,491 of 13,100 differ    13,411 of 13,411 proved
macro inputs                       4 of 1,800 differ         1,800 of 1,800 proved
RTL / netlist registers unpaired   120 / 305                 0 / 0
================================== ========================= =========================

The check has not yet run on a final netlist of this RTL.

Run "function checks, 25b9b92" ran sign-off's ``design``, ``bench``,
``coverage``, ``mutants`` and ``faults`` on the changed RTL and bench (4
jobs): all pass, with 15 of 15 bench runs, lines 99.5% and branches 99.1%,
27 of 30 mutants caught (18 of 20 in control), link latency 8, halt latency 9
and 1.000 flit per cycle on the links.

Before it, run "local path, first bench" ran the bench on the local port's
new register stages with the latency test as it stood: 14 of 15 items passed,
and ``test=latency`` failed on 12 checks, each a pair ending at the local port
(9 cycles) or a halt held to the old 8. The specification's pipeline tables
then gained the local port's ninth stage, and the bench's exact checks follow
them. Coverage and mutants do not run while a bench run fails, so they first
ran in run "bench for the local path" (the same figures as above, before the
endpoint's head register change).

Runs "mutant tests, 432f089" ran sign-off's ``design``, ``bench``,
``mutants`` and ``coverage`` on each level (4 jobs each) after the bench gained
checks aimed at the survivors of release 1.2's draw, with the RTL unchanged.
Each new check fails its mutant's run and passes on the unchanged RTL
(doc/verification.rst, Mutants).

=============== ===================== ===================== ========================
Level           release 1.2           mutant tests          caught now
=============== ===================== ===================== ========================
``dar_top``     27 of 30, 18 of 20    29 of 30, 19 of 20    6, 23 and 100
``dar_link_ns`` 29 of 30, 18 of 20    29 of 30, 20 of 20    93 and 109
``dar_link_ew`` 29 of 30, 18 of 20    29 of 30, 20 of 20    93 and 109
=============== ===================== ===================== ========================

Mutant 109 (the trace queue's ``queue_empty``) had been taken for equivalent.
The drain sweep shows it is not: the north trace queue stalls and loses its
flits. Mutant 93 is the drop count's saturation, reached by 65,543 drops on
every link in ``test=errors``. The twelve runs now take 5.9 s of RTL
simulation together at the top (2.0 s before), of which the saturation takes
about 2.7 s. Sign-off's ``gatesim`` on release 1.2's final netlists (run "gate runs,
new bench") passed with the new bench at ``dar_link_ns`` (104 s, 6 jobs) and ``dar_top`` (213 s,
7 jobs). Mutants 100 and 109 are reported only by the end-of-run checks (lost
flits, an open packet, missing credits), not in the cycle of the fault. A
mutant that hangs a run counts as caught: one does so at the top, three in
``dar_link_ns`` and two in ``dar_link_ew`` (two at each level in release
1.2), and the hung runs are not the same mutants as before.
