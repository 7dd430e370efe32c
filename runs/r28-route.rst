r28: the record row inside the core's edges, from an empty build folder through sign-off
=========================================================================================

``make signoff THREADS=12 FLOW_THREADS=10 SIGNOFF="signoff run
signoff/uqa.toml --record"`` in a fresh clone, with a build folder that began
empty (``/var/cache``, not committed). The run was started at 3b1062e and
stopped twice after its global route. Each time the clone was pulled and
``make signoff`` was started again. The stage stamps carry the content hashes
of their inputs, so it went on from the global route, and the stages before
it were not rerun:

* r28a, at 3b1062e: the record row stands 27.6 um (four global-routing tiles)
  inside the north and east edges, and the strips north and east of it are
  soft placement blockages. Before this, the row was flush with both edges.
* r28b, at fb31077: met1 loses its global-route capacity over the strip north
  of the record row (``flow/channels.tcl``).
* r28, at da43d3e: every buffer that the global-route stage's
  ``repair_clock_nets`` adds is a ``clkbuf_16``. From here the run went on
  to sign-off. During the first ECO pass the clone was pulled to e0634b7,
  which brings the feed points written from this run's floorplan
  (``signoff/uqa.sources.toml``, ``make power-sources``) and changes no
  flow file. Sign-off read them.

After the flow had finished, ``make views FLOW_THREADS=3`` and ``make
check-views FLOW_THREADS=3`` ran on the final database, alongside sign-off.

Synthesis, the floorplan, placement and the clock trees depend on none of
fb31077's or da43d3e's files. Their databases are therefore the ones that a
single make invocation at da43d3e would give.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r23 (2cc69e5, row flush)
     - r28a (3b1062e)
     - r28b (fb31077)
     - r28 (da43d3e)
   * - placement, setup (TNS), hold
     - +0.474 ns (0), +0.366 ns
     - +0.497 ns (0), +0.360 ns
     - (the same)
     - (the same)
   * - clock tree, setup (TNS), hold
     - -0.715 ns (-8.717), +0.078 ns
     - -0.470 ns (-3.884), +0.074 ns
     - (the same)
     - (the same)
   * - global route, setup (TNS), hold
     - -0.152 ns (-1.079), -0.054 ns
     - -0.318 ns (-0.842), +0.031 ns
     - -0.329 ns (-1.983), -0.178 ns
     - -0.145 ns (-0.624), +0.026 ns
   * - global route, overflow after repair
     - 214
     - 194
     - 209
     - 184
   * - global route, lines marked VIOLATED in its electrical report (slew and capacitance)
     - 364
     - 206
     - 233
     - 150
   * - global route, antenna nets left; repair stopped?
     - 7; no
     - 1; no
     - 7; no
     - 4; no
   * - detailed route, setup with extraction (TNS), violations
     - +0.198 ns (0), 0
     - 
     - 
     - +0.167 ns (0), 0 (31 minutes at 10 threads); 252 antenna nets
   * - first ECO pass, setup / hold after its route
     - stopped
     - 
     - 
     - +0.169 ns / +0.038 ns; antenna rounds 252, 36, 4, 0
   * - second ECO pass, setup / hold after its route
     - 
     - 
     - 
     - +0.168 ns / +0.051 ns; antenna rounds 8, 0

What each trial showed
----------------------

r28a. The strip north of the row took the antenna diodes of the write port's
top-edge pins, and the antenna repair ended with one antenna net. In r24 to
r26a these diodes had found no site. The record address nets now ran met1
along the strip, where no cell uses met1, and the region adjustment of
e2b4cff (north of the core's edge) does not reach the strip:

- ``net8597`` (``addr0[7]`` of ``u_rec2`` and ``u_rec3``) ran 773 um in the
  global-route tiles across the core's north edge (2,256.3 to 2,263.2 um),
  with 11 antenna diodes;
- ``net8592`` (``addr1[5]``) ran 752 um in the tiles across the row's top
  edge (2,228.7 to 2,235.6 um), with 30 diodes.

r28b. Both runs went on met3, with no diodes: ``net8597`` 759 um at 2,263.2
to 2,270.1 um, and ``net8592`` 752 um at 2,228.7 to 2,235.6 um. But the
record SRAMs' clock pins read 2.12 ns (``u_rec0``) and 2.10 ns (``u_rec1``)
at ss, and hold at ss was -0.178 ns at ``u_rec1``'s ``addr0[1]``. Each of
those clock pins hangs on a net of 366 to 380 um driven by a ``clkbuf_1``
(``u_rec0/wire19241``, ``u_rec1/wire19242``) in the new strip. The
global-route stage's ``repair_clock_nets`` added 16 buffers on 14 nets, up to
a ``clkbuf_2`` driving 959 um (``wire19248``). It buffers with the weakest
clock buffer, and it buffers tree nets as well as the port wires. In r21 one
of its ``clkbuf_2`` (``wire18752``) gave the clock-pin slew miss at tt.

r28. da43d3e makes each buffer that this call adds a ``clkbuf_16`` (10 of the
16). The global route then read -0.145 ns, hold +0.026 ns and an overflow of
184, and no clock pin was left in its electrical report. The record address
pins at the head of that report were ``u_rec3`` ``addr1[5]`` and ``[6]``
(0.91 ns on the global-route estimate), ``u_rec0`` and ``u_rec1``
``addr0[8]`` (0.89 and 0.88 ns) and ``u_rec3`` ``addr0[7]`` (0.86 ns).

First ECO pass
--------------

On the detailed route, the first ECO pass found 60 nets with pins over
0.70 ns at ss. It sized 32 drivers and added 28 buffers. Among the buffers
was a halfway buffer on ``net8597``, for which r23's ECO had found no site.
Hold repair took the worst hold slack from -0.012 ns to +0.050 ns with 37
buffers. Of the 117 new or resized cells, the legalizer moved one by up to
105 um.

The repaired database routed with 0 violations. Before that, one stop on a
reset pin without access point (``u_sched/bank[6].sid_word[25]``) sent 14
nets around it to be routed again. The antenna rounds left 252, 36, 4 and
then 0 antenna nets, each routed with 0 violations. After the pass, with
extraction, setup read +0.169 ns (TNS 0) and hold +0.038 ns. One pin was
left over the slew limit: ``u_eq/taps[22][28]`` ``SCD`` at 1.32 ns. Its net,
from ``u_eq/taps[14][28]`` ``Q`` (``sdfxtp_2``), has four loads within
141 um. Why it reads 1.32 ns was not looked into before the second pass
started.

Second ECO pass
---------------

The second pass found 22 nets with pins over 0.70 ns at ss. It sized 6
drivers and added 15 buffers; ``repair_design`` resized 5 more cells, and
hold repair added 3 buffers. Nine of the new buffers went halfway along record
address nets, in the new strip north of the row (y = 2,244.2 um). Each took
23 to 67 loads, nearly all of them antenna diodes. Three capture address
nets (``u_cap0`` ``addr0``) got a ``buf_16`` driver in place of a
``buf_12``. A fourth already had one, and no site was found for a buffer
on any of them. The reroute and its two antenna rounds ended with 0
violations. With extraction, setup read +0.168 ns (TNS 0) and hold +0.051 ns.

Sign-off
--------

``signoff run signoff/uqa.toml --record`` on the final database, at the end
of the same ``make signoff``:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 909 s
           fail slew/func/ss_100C_1v60: 9 pins over; worst u_eq/_15088_/A1 1.059 ns (at most 0.75),
                u_eq/_18059_/A 1.059 ns (at most 0.75)
           fail slew/scan/ss_100C_1v60: (the same)
   PASS  slack        48 of 48 items passed, 914 s
   FAIL  clocks       22 of 23 items passed, 1158 s
           fail pending/*: nothing fails under the pending row uqa:clocks: remove the row
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  lvs          11 of 11 items passed, 1524 s
   PASS  routing      6 of 6 items passed, 1630 s
   PASS  drc          3 of 3 items passed, 2546 s
           note: density was not checked
   SIGNOFF FAIL uqa (not signed off): 27 passed; failed: clocks; open: electrical;
                not applicable: frozen, rebuilt, levels, faults, record

Every clocks item passes, the clock-pin slew at tt among them. r21 missed
that limit (403 ps on 10 pins). The check fails only because ``signoff/pending``
still held a row for it. The row has been removed since, so the same
database would now read SIGNOFF OPEN with electrical alone open. The other
checks pass too: lock, design, bench, size, coverage, structure, equiv,
crossings, placement, mutants, gatesim, grid, antenna, power, parasitics,
corners, macros, rtl, constrained, exceptions, sdc and goals.

``runs/signoff.csv`` holds this run's figures: setup slack +0.168 ns, hold
slack +0.0509 ns, 7.34 m of wire, 150.2 mW and a cell area of 1,255,140 um2.
Static IR drop is 0.44% (7.98 mV) on VDD and 0.45% (8.08 mV) on VSS, fed at
301 VDD and 305 VSS points.

The slew misses at ss
~~~~~~~~~~~~~~~~~~~~~

No record SRAM pin is among them. The nine pins are:

- five pins of one ``u_eq`` net at 1.059 ns. The net runs from
  ``u_eq/taps[19][33]`` ``Q`` (``sdfxtp_2``) to ``_15088_/A1``,
  ``_18059_/A``, ``_10676_/A2`` and ``taps[23][33]`` ``SCD``. The second pass
  sized ``taps[23][33]`` (``sdfxtp_1`` to ``sdfxtp_2``, its own output over
  the limit), and legalization moved it 33 um. The pass's incremental global
  route then gave this net 105 guide boxes, against 16 after the detailed
  route. The first pass did the same to ``u_eq/taps[22][28]``'s ``SCD`` net
  (1.32 ns), and the second pass sized that one. Why the incremental route
  detours so far was not looked into;
- ``u_cap0`` ``addr0[6]``, ``[5]``, ``[8]`` and ``[2]`` at 0.83, 0.80, 0.79
  and 0.79 ns. Each is a net from a ``buf_16`` in the channel east of
  ``u_cap0`` to the pin on the SRAM's west edge. The net goes round the SRAM
  through the routing margin under the capture row, about 690 um, where no
  buffer can sit. Three of the four carry 22 antenna diodes and ``addr0[6]``
  none, so the wire alone takes it over. Their source is the capture writer's
  ``wr_addr`` registers, which placement put above the channel between
  ``u_cap0`` and ``u_cap1`` (x = 848 to 862 um), 740 um east of ``u_cap0``'s
  address pins.

Own checks
----------

``make own-checks`` ran on the final database at the end of ``make
signoff``. It failed on rc-correlation alone:

.. code-block:: text

   RESULT scan_shift 8 8 PASS
   RESULT four_state 1 200 PASS
   RESULT idle_power_ratio 0.0959 0.15 PASS
   RESULT rc_correlation 74.9% >=90% FAIL   (15513 of 20700 nets over 100 um within 10%,
                                             median -0.49%, 90th percentile 16.09%, Pearson 0.985)
   stage   margin endpoints    worst  10th pct   median
   place     0.70       691  -1.8243   -0.4402   0.0722
   cts       0.35      1182  -0.8699    0.0462   0.3045
   grt       0.15      2186  -0.1013    0.3618   0.9394
   drt       0.03       976  -0.5705   -0.0224   0.0000
   RESULT stage_margins 0 0 PASS
   check_floorplan: 0 failures
   PASS power_sources: signoff/uqa.sources.toml holds the strap ends of build/flow/6_final.odb

The stage-margin check passes because no endpoint fails setup at sign-off.
The table shows what the check does not judge. Sign-off is up to 1.82 ns
worse than placement's own slack on some endpoints, and up to 0.57 ns worse
than the detailed route's. RC correlation is a miss, as on r21 (74.3%). The
floorplan check passes with the record row 27.6 um inside the edges.

Views
-----

``make views`` wrote every view. ``make check-views`` fails only on the
comparison with derates, as on every earlier run. The model carries no
derates (doc/integration.rst, Views):

.. code-block:: text

   PASS files: 12 of 12 views present
   PASS lef pins: 232 signal pins on their edges and layers, 0 misplaced
   PASS gds labels: 232 of 232 LEF signal pins have a label of their name on their layer inside their rectangle
   PASS model slow: 813 port figures ..., 0 off by more than the bar, largest difference -70 ps
   PASS model typical: ... largest difference -42 ps; PASS model fast: ... largest difference -28 ps
   FAIL derates slow: 813 off, largest -610 ps; typical 813 off, -336 ps; fast 813 off, -221 ps

Layout
------

``runs/r28-layout.png`` shows met1 to met4 of the final GDS. The record row
stands inside the north and east edges.

Not done
--------

The run is not SIGNOFF PASS, so no tag was made. The electrical misses are
listed in ``signoff/pending`` with this run's figures. e041590 came after
this run and puts a buffer beside each far SRAM input pin (trial r29g).
The capture address nets are not fixed by it alone: their long wire stays
ahead of the new buffer, and ``addr0[6]`` reached 0.83 ns with no diode.
Two fixes were left for a later run: the ECO reroute's detour, and the place
of the capture writer's address drivers against ``u_cap0``'s west-edge pins.
Earlier, at 379a307, r23's first ECO pass had been restarted from its
detailed route as a fallback. It was stopped in its fourth antenna round,
after 233, 47, 11 and 4 antenna nets, once r28's ECO was under way.
