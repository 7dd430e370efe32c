r17: sign-off on the detailed route, and the ECO's hold order and electrical steps
==================================================================================

This run rebuilds the stages up to the detailed route from an empty build
folder with eight threads (stages of c812c16, content-equal to r16's), then
compares two ECO runs on that database. No whole sign-off run was made on a
final database in this run.

Sign-off on the detailed route
------------------------------

The detailed-route database was filled and streamed by the finish stage and
judged by ``signoff run --only drc`` and ``--only slack,electrical,clocks``,
each with an output folder of its own. Sign-off's figures equal those of the
flow's own OpenRCX extraction (setup -0.128 ns, hold -0.104 ns).

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2750 s
           fail pending/*: nothing fails under the pending row uqa:drc: remove the row
   OPEN  slack        41 of 48 items passed
           fail setup/func/ss_100C_1v60: -0.12796 ns, u_eq/lanes[1].u_lane/common_carry_q[6] to
                u_eq/lanes[1].u_lane/product_real[20]; 4 of 28582 endpoints miss
           fail hold/func/ss_100C_1v60: -0.10386 ns, u_eq/feedback_units[1].u_update/tap_imag_q[8]
                to u_eq/feedback_taps[7][20] (SCD)
   OPEN  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 82 pins over; worst u_cap0/wire24274/A 1.515 ns
   OPEN  clocks       19 of 22 items passed
           fail port_skew/func/ss_100C_1v60/clk: 0.56508 ns, u_eq/taps[19][27] at 10.14, mean 9.577
           fail slew/func/tt_025C_1v80: 286.89 ps, u_sched/ev_alloc; 116 of 13970 pins over

So the layout rules pass before the ECO, and the clock misses (the same
figures as r16's after its ECO) come from the clock-tree stage. The register
``u_eq/taps[19][27]`` is a port register because it heads scan chain 3
(``scan_in[3]`` to its SCD pin). The worst slew misses are on the clock net
from ``rx_clk`` to the capture SRAMs, ``net24267``, which a ``clkbuf_2`` drives
over 700 um, so ``repair_design`` leaves them.

ECO runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO scripts
     - After repairs (own extraction)
     - Final routed database (own extraction)
   * - r17
     - 04bef9d: hold repair keeps the setup slack, electrical steps off
     - setup +0.083 ns, hold +0.050 ns
     - setup -0.058 ns (TNS -0.099 ns, 3 endpoints in ``u_eq`` lanes 1 and 2),
       hold +0.040 ns, ``u_cap0/wire24274/A`` still 1.52 ns, 1 antenna net
   * - r17e
     - 97bc889 with ``ECO_ELECTRICAL=1`` (105 clock buffers for 161 register
       clock pins, 7 drivers sized up and 28 buffers for 35 slow nets), five
       threads
     - setup +0.048 ns, hold +0.050 ns
     - setup -0.501 ns (TNS -1.599 ns), hold -0.025 ns, a new slew miss of
       2.96 ns at ``u_rec2/eco_slew_1624562/A``, 1 antenna net

The r17 ECO ends 0.73 ns better than r16's sign-off figure. Its route sessions
and antenna rounds (183, 24 and then 1 or 2 nets) repeat r16's. The
electrical steps made things worse and stay off by default. Their buffers
were placed at the centroid of the slow loads, and the long wire then lies
ahead of the new buffer, so its input carries the slow slew (2.96 ns on
``u_rec2``). The new clock buffers also moved the latencies that setup and
hold were repaired against. Neither cause was mended in this run.

Not run
-------

Fill, GDS and the whole sign-off run on either ECO result were not run, so
there is no ``make signoff`` figure from this run, and ``runs/signoff.csv``
still holds r08's figures (the ``record`` check fails on that). A second ECO
pass on r17's final database, which could take the last 0.058 ns, was written
but not run, and it was not committed.
