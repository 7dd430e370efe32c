r28: the record row inside the core's edges, from an empty build folder
========================================================================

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
  to sign-off.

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
