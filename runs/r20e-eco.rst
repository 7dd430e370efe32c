r20e: the ECO's slew steps on r20's routed database
===================================================

Trials of the ECO's electrical steps on r20's detailed route (the
``5_2_route.odb`` of the 04add1e trial and its extraction at both corners),
each in a folder of its own beside the release run r21, and one more on
r21's own detailed route. They are trials of the steps, not of the flow:
none of them reached sign-off, and their figures come from the ECO's own
reports (``reports/eco_slew.txt``, ``logs/eco.log`` and the route sessions'
logs). The steps of 82dd703 are the ones that r21 runs. The wide rule
(commits f4a2614 and 35f944a, on a branch of their own) failed and is not
in the flow.

The cause
---------

On r20's detailed route, ``report_check_types -max_slew -violators`` lists
about 40 signal nets with pins over 0.75 ns at ss (167 pins with their
antenna diodes). Nearly all are SRAM address and data nets whose slow pin lies
400 to 800 um from its driver: ``u_pre``'s data inputs behind ``buf_8``
drivers (up to 1.91 ns on ``din0[21]``), the capture and record SRAMs'
address pins behind ``buf_12`` and ``buf_16`` drivers. The routed wire runs
beside the other bits of its bus. r19's ``net10020`` (into ``u_rec3``'s
``addr0[8]``, 0.944 ns at sign-off) has 2.0 kOhm and 0.24 pF in the flow's
extraction, 0.14 pF of it coupling to two neighbours. The placement estimate
sees no coupling, so ``repair_design`` leaves the nets as they are.

The flow's check after the second ECO pass prints only the worst pin of
each kind. r20's record therefore gave one slew miss, where about 40 nets
were over.

Steps and what they did
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Scripts
     - Result on r20's routed database
   * - 98b7ba1 with ``size buffer``: the buffer at the far loads' cell
       centroid (the old step)
     - not run: the centroid of an SRAM load is the SRAM's centre, and
       r17e's buffers there left the long wire ahead of the buffer (2.96 ns)
   * - First version of 82dd703: the buffer halfway between driver and
       far loads, then at the middle of the longest guide run
     - 39 buffers and 9 sizings, but 16 buffers planned in the channel
       between the record SRAM row and the die edge, or under the capture
       row. Legalization moved them 353 to 401 um, back beside their drivers
       (max displacement 400.8 um). This is the channel where the record
       address nets run for 700 to 780 um, and it has no site. Stopped
       during the route
   * - 82dd703: points outside the core or within 10 um of an SRAM refused
     - 71 nets with pins over 0.70 ns: 24 buffers, 17 drivers sized; the
       seven record address nets into ``u_rec0`` and ``u_rec3`` get nothing
   * - f4a2614: step ``wide`` for long nets with no place for a buffer
     - 24 buffers, 17 sizings and 15 nets on the wide rule. Legalization
       moved no cell more than 35 um. 634 nets were rerouted, and the
       detailed route ended with 0 violations. The antenna repair's global
       route then stopped on a wide net (``GRT-0183``, heap underflow in
       maze routing, ``u_pre/net12237``)
   * - 35f944a: the wide rule is taken off for the antenna repair's global
       route and put back after it
     - again 0 violations, then 230 antenna nets, and the repair inserted
       806 diodes without error. The trial was stopped there to give its
       cores to the release run, so its final slews were not measured
   * - 35f944a on r21's detailed route (``make eco FLOW_THREADS=7`` in a copy
       of r21's build folder, beside r21's own ECO)
     - 27 buffers, 17 sizings and 14 nets on the wide rule; clean detailed
       route and 237 antenna nets. The first antenna round routed clean once
       the 18 nets around a reset pin without access point were rerouted
       (33 antenna nets left). The session that routed the second round
       stopped with ``DRT-0206`` (checkConnectivity error) on two wide nets,
       ``net8553`` and ``net8558`` (the record address nets into ``u_rec0``
       and ``u_rec3``). The run ended there, and the rule is not used

What is left
------------

The seven record address nets that run in the channel between the record
SRAM row and the die edge have no place for a buffer and no working wide
rule. Their cause lies in placement: one driver serves the same address bit
of two SRAMs, from the gap west of one of them, and the wire must go round
the other SRAM to reach its west-edge pin. A driver per SRAM on the side of
its pins would need no such wire. That placement change has not been made.
