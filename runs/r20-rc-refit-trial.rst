r20: refitted wire RC, new stage margins and port buffers at their pins, to the detailed route
==============================================================================================

A trial of 04add1e from synthesis to the detailed route, in a build folder of
its own with six threads (``make drt FLOW_THREADS=6``), beside r19. Its three
changes against r19's flow (0ce3b80):

- the per-layer RC table is fitted to r18's final route in place of r08's
  (``scripts/rc_correlation.sh --fit build/r18/6_final.odb``);
- the setup margins are measured again with that table on r17's detailed
  route (``make estimate-margins``), so they fall from 1.40, 0.85 and 0.23 ns
  to 0.70, 0.35 and 0.15 ns at placement, clock tree and global route;
- placement moves each port's own buffer to the core edge beside its pin
  (213 buffers).

The flow document (Wire parasitics, Setup margins, Placement) gives the
reasons and the evidence. Figures come from the stages' own reports.

Refit
-----

On r18's final route the table as the stages use it reads 74.7% of 21,746
nets within 10% (median -0.73%, Pearson 0.973), against 47.4% with r08's
table in r18's own check. The target is 90%, so the figure is still a miss.
The fit's report gives the reason: the table's capacitance is within 10% of
the extracted for only 66.3% of the nets, since coupling is 46% of the median
net's capacitance.

.. code-block:: text

   layer         R kit      R fit   change      C kit      C fit   change
   met1         0.8323     1.8002  +116.3%     0.1647     0.1904   +15.6%
   met2         0.8323     1.7756  +113.3%     0.1343     0.1759   +30.9%
   met3         0.1161     0.2316   +99.4%     0.1847     0.2283   +23.6%
   met4         0.1161     0.2356  +102.9%     0.1493     0.2019   +35.2%
   RESULT rc_correlation_fit_slow 74.7% >=90% FAIL
   RESULT rc_correlation_fit_fast 77.6% >=90% FAIL

Margins, from ``make estimate-margins`` on r17's ``5_2_route.odb``:

.. code-block:: text

   Optimism (stage slack less extracted slack, ns) over the endpoints that the
   stage sees between 0 and 1 ns:
                                       count     50th     75th     90th     99th    worst
   place: whole (ideal clocks)            37   -0.046   -0.020   +0.582   +0.628   +0.629
   place: clocks (ideal - propagated)     37   +0.028   +0.040   +0.392   +0.471   +0.513
   cts: wire estimate                     60   -0.081   -0.048   +0.228   +0.251   +0.262
   grt: wire estimate                    318   -0.943   -0.629   -0.309   -0.176   +0.118

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r19 (0ce3b80; six threads to global route, eight after)
     - r20 (04add1e, six threads)
   * - placement, setup (TNS), hold
     - +0.423 ns (0)
     - +0.474 ns (0), +0.366 ns
   * - buffers from placement's ``repair_design``, design area
     - 13,650, 3,707,187 um2
     - 11,210, 3,652,610 um2
   * - clock tree, setup (TNS), hold
     - -0.535 ns (-3.60), +0.062 ns
     - -0.715 ns (-8.72), +0.081 ns
   * - global route, setup (TNS), hold
     - -0.676 ns (-8.62), +0.007 ns
     - -0.115 ns (-0.72), +0.024 ns
   * - global-route overflow after repair
     - 301
     - 292
   * - detailed route, setup with extraction (TNS)
     - +0.219 ns (0)
     - +0.288 ns (0)
   * - router violations, antenna nets, wire
     - 0, 199, 7.42 m
     - 0, 227, 7.38 m

Each stage times with its own table, so the placement to global-route rows
compare different estimates. On one table they compare as follows: r19's
global-route database, timed along its guides with r20's table at the slow
corner (``scripts/estimate_slacks.tcl``, view ``grt``), reads -0.339 ns,
against r20's -0.115 ns. The detailed-route rows use the same extraction.

At the clock-tree stage all 18 failing endpoints were ``u_eq/u_slicer``'s
``y_real_q`` and ``y_imag_q``. Their worst path starts at
``u_eq/feedback_real[0]``, whose output carries a hold buffer
(``dlygate4sd3_1``, 1.28 ns at ss) ahead of the slicer's 40-stage adder. The
global-route repair took them out of the failing list. After global route the
12 failing endpoints are lane tap and data sums (worst lane 3
``tap_sum_q[16]``); after the detailed route the worst endpoint is
``u_rec/rec_csb1[1]`` at +0.288 ns.

The register port's output buffers now sit 62 to 90 um from their pins (the
core margin is 62 um), against 300 to 776 um in r18. Whether the views'
model check then passes was not measured, since no views were written from
this trial.

First ECO pass
--------------

The first ECO pass then ran with four threads beside r19 (``make eco
FLOW_THREADS=4``). It repaired hold from -0.009 to +0.050 ns with setup
unchanged at +0.288 ns (84 new or resized cells, 465 nets rerouted), and its
routed database reads +0.282 ns setup and +0.047 ns hold with its own
extraction. The antenna rounds went 227, 40, 5, 4 and 0 nets. One slew miss
is left (``wire12968/A``, 1.60 ns), behind a ``clkbuf_2`` that the pass's
own ``repair_design`` placed on a long net; r19's first pass left one of the
same kind (a ``clkbuf_1`` into ``u_rec3``'s ``addr1[3]``, 4.50 ns), which its
second pass sized up.

Not done
--------

The trial ran no second ECO pass, no fill, GDS or sign-off, and no own
check. Six and four threads give other results than the eight of a release
run, so its figures show the direction, not the release's values.
