r30g: the capture row lifted 27.6 um, trial to the detailed route
=================================================================

Trial of the flow with the capture row 32.8 um above the core's south edge,
in place of 5.2 um, and met1 taken off the strip under it at global route.
It adds to the SRAM pin buffers of e041590. ``make grt FLOW_THREADS=10`` ran
in a build folder that held only r28's synthesis. The detailed route followed. The floorplan, placement,
clock trees and global route ran new, at the thread count of r28.

Cause
-----

On r28's final route, ``u_cap0``'s address nets ran 725 to 791 um of met1 in
the global-route tiles that straddle the core's south edge (y = 62.1 to
69.0 um), under the SRAM. They run from a ``buf_16`` in the channel east of
``u_cap0`` round the SRAM to its west-edge pins. Those tiles lay in the 5.2 um
strip under the capture row, which had no row. The channel rule (north and
south of the core) takes only tiles that lie wholly outside the core, so it
left them. No buffer could be placed halfway. These were sign-off's four
capture misses, 0.79 to 0.83 ns at ss. ``addr0[6]`` carried no diode, so the
met1 wire alone took it over. The same cause, north of the record row, was
removed by 3b1062e and fb31077: on r28 no record SRAM pin was over the
limit.

What changed
------------

* The capture row stands four global-routing tiles higher (bottom edge at
  95.36 um, 32.8 um above the core's edge; top edges keep their offset on the
  tile grid). Ten rows lie under it, under a soft blockage, and the preamble
  SRAM moves up with it. The central band is 1,176.5 um tall (r28:
  1,204.1).
* Global route takes met1's capacity away over the strip under the capture
  row, up to one tile above the row's bottom edge.
* The floorplan check expects the row 32.8 um above the edge. The strip is
  then a channel under the 1% rule for logic in channels. The old rule of no
  cell at all under the row is gone.
* The met4 straps now reach the south die edge over the strip: the feed
  points (``make power-sources`` on this trial's floorplan) gain 202 points
  there, 121 ``VDD`` and 122 ``VSS``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (da43d3e)
     - r29g (e041590, r28's placement)
     - r30g
   * - placement, setup (TNS), hold
     - +0.497 ns (0), +0.360 ns
     - (r28's)
     - +0.364 ns (0), +0.371 ns
   * - clock tree, setup (TNS), hold
     - -0.470 ns (-3.884), +0.074 ns
     - (r28's)
     - -0.911 ns (-3.483), +0.054 ns
   * - SRAM pin buffers; far pins without one
     - none
     - 272; 136 (capture south edges)
     - 396; 0
   * - global route, setup (TNS), hold
     - -0.145 ns (-0.624), +0.026 ns
     - -0.109 ns (-0.204), +0.019 ns
     - -0.529 ns (-8.667), +0.022 ns
   * - global route, overflow after repair
     - 184
     - 203
     - 226
   * - global route, lines marked VIOLATED in its electrical report
     - 150
     - 116
     - 139, no SRAM pin among them
   * - global route, antenna nets left; repair stopped?
     - 4; no
     - 2; no
     - 1; no
   * - detailed route, setup with extraction (TNS), violations, antenna nets
     - +0.167 ns (0), 0, 252
     - not run to the end
     - -0.199 ns (-0.590), 0, 178
   * - detailed route, SRAM input pins over 0.70 ns at ss
     - u_pre din0 pins up to 1.46 ns, u_cap0 addr0[6] 0.757 ns
     - 
     - none

Reading
-------

Every far SRAM input pin now has a buffer beside it, the capture row's
south-edge pins among them. The antenna repair found sites for its diodes
and ended with one antenna net. Setup at global route is worse, -0.529 ns
with TNS -8.667 ns. The worst endpoint is a lane adder in ``u_eq``
(``lanes[3].u_lane/tap_sum_q[16]``, behind the ``u_eq`` clock gate), as in
earlier runs, not a capture path. The placement differs from r28's, because
the band is 27.6 um shorter and the preamble SRAM stands higher, and its own
slack is already lower (+0.364 against +0.497 ns). Whether the loss comes from
the shorter band or from the placement's spread between floorplans was not
measured. The overflow rose to 226.

Detailed route
--------------

``make drt FLOW_THREADS=10`` then ran in the same build folder (about 40
minutes, alongside a CI run). It ended with 0 violations and 178 antenna nets.
Setup with extraction is -0.199 ns (TNS -0.590) on four endpoints in
``u_eq`` lanes 1 and 3 (``tap_sum_q[16]`` to ``[18]``, ``data_sum_q[11]``).
r28's detailed route read +0.167 ns. No SRAM input pin is over 0.70 ns at ss.
Of the pins over 0.75 ns, 58 are not diodes. Eight of them are inputs of SRAM
pin buffers, up to 1.44 ns. These buffers stand at ``u_pre``'s south-edge
``din0`` pins, and their nets come from ``buf_8`` drivers above the SRAM,
about 430 um round it. On r28 the ECO's halfway buffers fixed such
``u_pre`` nets. The detailed route took 31 minutes in r28, and the first ECO
pass about 90.

Not done
--------

The trial has not been through the ECO passes or sign-off. Its setup at
the detailed route is 0.37 ns below r28's, on the ``u_eq`` lane adders. The
ECO's setup repair (no new buffers) has not been tried on it. The build
folder holds its stages through the detailed route at this commit's flow.
