Top level, first synthesis and size
===================================

The first synthesis of ``dar_top`` (``make dar_top-synth``, the partitions as
black boxes) gave 73,500 cells against the requirements' estimate of 16,000
and sign-off's limit of 48,000 (1.5 times the planned 32,000). The hierarchy
report put most of it in the endpoint:

.. code-block:: text

      15485  2538.32   dar_response_slots$dar_top.u_endpoint.u_slots
       8438 1.07E+03   dar_merge_table$dar_top.u_endpoint.u_merge
       5798   794.45   dar_vc_queues$dar_top.u_local.u_queues
       3729  480.557   dar_req_table$dar_top.u_local.u_req_table

The 192 response slots held a full record each (address, source port, parent
port, tag and ``seq``), about 5,200 flops, and every timer was 16 bits. The
specification was changed so that configuration requests use only credits 0
to 3 (48 slots), busy answers are kept as flags with the request type and
generation bit, the parent port is derived from the origin die, and timers
count in steps of 16 cycles. The top then synthesized to 60,168 cells.

============================  ======  ======
Block                         Before  After
============================  ======  ======
``dar_top``                   73,498  60,168
``dar_response_slots``        15,313  4,448
``dar_merge_table``           8,884   5,784
``dar_busy_flags`` (new)      -       3,272
``dar_req_table``             3,653   1,940
``dar_endpoint`` (own cells)  3,204   1,871
flops                         17,008  13,361
============================  ======  ======

The rest of the top is about 40,400 cells: the 40 skid entries of 131 bits
(about 14,000 cells), the 6 x 6 crossbar of 128 bits with its output registers
(11,600), the local queues (5,800) and the local ingress and egress (5,100).
Every flop maps to ``DFFHQNx1`` with an inverter on its output. ``SKID_DEPTH``
stays at 4, the least that the skid credit loop allows, so the size rule of
the specification cannot lower it further. Sign-off's ``size`` check counts
58,465 cells, buffers and ties aside, and the miss stands in
``signoff/pending``. A redesign of the crossbar (no lanes for routes that
cannot occur) and of the flop mapping are the next steps; neither was tried.

Folding the flops' output inverters (trial)
-------------------------------------------

Every register maps to ``DFFHQNx1``, whose only output is inverted, and
``dfflibmap`` maps it with an inverter on ``QN``. Synthesis keeps each module
that holds registers as a level of hierarchy and runs the gate mapper inside
each, so an inverter whose output leaves its module cannot be folded into the
logic that follows. The committed top synthesizes with 9,580 inverters, 7,924
of them driven straight by a flop. Of those, 5,146 feed only logic of their
own module, where the mapper keeps them by choice, 881 feed logic in another
module, 688 feed only flop ``D`` pins, 572 only partition or SRAM pins, 256
only top ports and 199 nothing that is read. A further 353 inverters undo
another inverter across a port.

Run "inverter folding" flattened the top once its registers were named and
before the gate mapper, with the instance paths kept (``flatten -separator /``,
and the reader's escaped dividers renamed when the netlist is loaded), and took
both versions through detailed placement at 4 threads outside ``make``:

=====================================  ================  ================
Figure                                 committed         flattened
=====================================  ================  ================
Cells at synthesis                     60,921            54,295
Area at synthesis                      8,878.3 um2       7,882.4 um2
Flops                                  13,618            13,393
Inverters (driven by a flop)           9,580 (7,924)     8,119 (6,178)
Setup after global placement (SS)      -441.9 ps         -246.4 ps
Cells after detailed placement         65,923            59,290
Utilization after detailed placement   75.6%             73.3%
Setup after detailed placement (SS)    +1.5 ps           +3.1 ps
Sign-off ``rtl`` on the netlist        13,411 of 13,411  13,405 of 13,405
=====================================  ================  ================

Flattening also drops 225 register bits that no module reads (100 bits of the
switch's broadcast flit beyond its header, 58 of the crossbar's output, and
the 32 CRC bits of the local port's receive registers). About 4,200 flop
output inverters remain in front of logic, and the 1,276 in front of flop and
block pins could go only if a flop stored its value inverted, which synthesis
has no pass for. Both placements of this trial stopped at detailed placement's
legality check on the placement blockages of run "mouth blockage", so their
figures come from the stage report written before that check. The trial pays
by 10% of the top's cells, but it changes the synthesis of the whole top and
the name handling of every stage, so it is not in the flow of this pass, and
the scan, tree, routing and function of a flattened top are not yet run.
