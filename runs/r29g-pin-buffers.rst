r29g: a buffer beside each far SRAM input pin, trial to the global route
========================================================================

Trial of the global-route stage at the commit that brings the SRAM pin
buffers (``flow/grt.tcl``, "SRAM input pins at the end of long nets"). It
used a copy of r28's build folder up to the clock trees, so placement and the
clock trees are r28's: they depend on none of the changed files. ``make grt
FLOW_THREADS=4`` then reran only the global-route stage. r28 ran that stage at
10 threads, so the two runs are not bit-comparable. A detailed route of the
trial was started after it (``make drt FLOW_THREADS=4``).

What changed
------------

After the stage's electrical repair, and before its global route, each SRAM
input pin that lies more than 150 um from its net's driver gets a ``buf_8``
of its own. The buffer sits just off the SRAM's edge and drives that pin
alone. The cause lies in r28. The SRAM pins carry the small gate area of the
LEF copies (0.06 um2), so each antenna round added about 11 diodes to a
long net that ends on one. Those diodes and the long wire then took SRAM
pins over the 0.75 ns slew limit at ss. The first ECO pass's halfway buffers
then moved 23 to 67 loads each, nearly all of them diodes, to the far side.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (da43d3e)
     - r29g (trial)
   * - buffers beside SRAM pins
     - none
     - 272; all within 28.5 um of their pin after legalization
   * - far SRAM input pins left without one
     - (all)
     - 136: the capture SRAMs' south-edge pins (32 to 36 on each), whose
       place beside them lies over the routing margin, outside the core
   * - SRAM input nets with antenna diodes, diodes on them, most on one net
     - 99, 1,590, 66 (``u_rec0`` ``addr0[8]``) after the global route;
       110, 2,181, 88 after the first ECO pass
     - 40, 97, 29 (``u_rec2`` ``clk0``, a clock pin, which the rule leaves)
   * - antenna diodes in the design after the global route
     - 4,632
     - 3,453
   * - global route, setup (TNS), hold
     - -0.145 ns (-0.624), +0.026 ns
     - -0.109 ns (-0.204), +0.019 ns
   * - global route, overflow after repair
     - 184
     - 203
   * - global route, lines marked VIOLATED in its electrical report
     - 150, among them five record address pins at 0.86 to 0.91 ns
     - 116, no SRAM pin among them
   * - global route, antenna nets left; repair stopped?
     - 4; no
     - 2; no
   * - worst setup endpoint before the stage's repair
     - -1.528 ns (``u_eq/u_slicer/y_real_q[6]``)
     - -1.522 ns (the same endpoint)

The SRAM pin rule took the diodes off the SRAM nets. It left the critical
path in ``u_eq`` where it was. The overflow rose by 19.

Not done
--------

The trial has not been through a detailed route with extraction, the ECO
passes or sign-off. The clock pins of the SRAMs are left out of the rule,
because the tree builder balances them, and they still carry diodes (29 on
``u_rec2`` ``clk0``). The capture SRAMs' south-edge pins get no buffer. In
r21 and r28 their nets were not among the slew misses. Trial r30g
(3403ba9) gives the capture row rows under it, and all 396 far pins get one
there.
