r28d: new guides for rerouted nets that the ECO's global route detours
=======================================================================

Trial of ``flow/eco_detours.tcl`` on r28's second ECO pass. It started from
the inputs of that pass in r28's build folder (the first pass's routed
database ``5_3_eco.odb`` and its SPEFs at both corners) and ran in a scratch
folder at 2 threads, then 4 for the detailed route; r28 ran the pass at 10.

Steps
-----

1. ``flow/eco.tcl`` as of da43d3e (r28's channel rule), at 2 threads: the
   same 22 slow nets, 29 new or resized cells, 571 nets rerouted as in r28's
   log, and the same guides. ``u_eq/lanes[3].tap_choice[69]`` again got 105
   guide boxes that sum to 1,414 um (after the detailed route of the first
   pass: 16 boxes, 262 um; its pin box has a half perimeter of 158 um).
2. The same with the global-route stage's layer adjustments (met1 0.30, met2
   0.20, met3 and met4 0.05) set ahead of ``global_route -start_incremental``:
   the same 105 boxes and 1,414 um. The adjustments are not the cause, and the
   flow does not set them there.
3. ``flow/eco_detours.tcl`` on the database of step 1, with the rerouted nets
   taken as those without wires: 8 nets got new guides (below).
4. ``flow/eco_route.sh 4`` on that database: 0 router violations; antenna
   rounds 7, 1 and 0 nets (r28's pass: 8 and 0).
5. OpenRCX extraction of the result at ss, and every pin's slew at ss read in
   OpenSTA on it (a probe, not sign-off).

Nets given new guides (``reports/eco_detours.txt`` of step 3)
-------------------------------------------------------------

::

    net pins guide_um half_perimeter_um new_guides
    u_eq/_04848_ 7 1656.0 323.4 106
    u_eq/_05222_ 2 69.0 4.0 14
    u_eq/lanes\[2\].tap_choice\[100\] 5 945.3 160.1 60
    u_eq/lanes\[3\].tap_choice\[33\] 5 890.1 150.9 56
    u_eq/lanes\[3\].tap_choice\[69\] 5 1380.0 157.8 58
    scan_en_leaf_248_net 27 910.8 152.6 56
    scan_en_leaf_306_net 20 931.5 156.8 56
    u_eq/net6616 8 2083.8 308.5 102

Two nets to the preamble SRAM (``pre_rd_data[12]`` and ``[21]``, 2 pins,
103.5 and 110.4 um of guides on a box of 13 um) also passed the ratio in a
first version; nets to an SRAM pin now keep their guides, since the pin is
reached from outside the SRAM's edge.

Result
------

Pins over 0.70 ns at ss on the trial's routed database (probe)::

    u_cap0/u_sram/addr0[6] 0.832
    u_cap0/u_sram/addr0[5] 0.801
    u_cap0/u_sram/addr0[8] 0.791
    u_cap0/u_sram/addr0[2] 0.786
    u_pre/u_sram/din0[9]   0.724
    five u_eq pins at 0.703

The five pins of ``tap_choice[69]``, 1.059 ns in r28's sign-off, are no longer
among them. The four ``u_cap0`` pins are r28's capture misses, which the
capture row change of 3403ba9 addresses; the trial keeps r28's floorplan.
Setup and hold of the trial were not timed, and it went to no sign-off run.

After the trial
---------------

The step went into the flow at fae316f. In r31 (runs/r31-signoff.rst) the
first ECO pass gave 36 nets new guides and routed clean, but the second pass
stopped in ``repair_timing`` at its first iteration::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_eq/_18066_/Y' and net 'u_eq/_02474_' at grid (2301150, 1135050):
    found route to 1 pins, expected 3

``u_eq/_02474_`` was one of the 36 (4 pins, 745 um of guides on a box of
47 um half perimeter). Guides in the global router's own form (aaabcf1: a met3
trunk, met2 spines and the vias, which the router read back as one connected
route, checked with ``write_global_route_segments``) on the same database gave
the same stop. So did setting the net dont_touch, with its driver and then
with every cell on it. The wires of that database are the ones that the
detailed router drew under the first form's strips, so the stop may come from
those wires rather than the guides; that was not settled. The step is out of
the flow again from 49e1817 (``flow/eco.tcl`` as at 9cf1b9b), and
``flow/eco_detours.tcl`` is kept, marked as not sourced. Trial r32t runs both
ECO passes with aaabcf1's form from r31's detailed route, to see whether the
second pass stops with wires drawn under the tree guides.
