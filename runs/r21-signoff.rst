r21: the whole flow from an empty build folder through sign-off
================================================================

The first run of the flow as it stands, from synthesis to the whole sign-off
run. It used a new worktree whose build folder began empty this session
(``/var/cache``, not committed). It ran in three make steps, and the checkout
moved between them:

1. ``make drt FLOW_THREADS=10`` at 98b7ba1: synthesis, floorplan, placement,
   clock trees, global and detailed route.
2. ``make eco FLOW_THREADS=7`` at 82dd703: the first ECO pass. 82dd703
   changes only the ECO's scripts and settings, so the stages of step 1 keep
   their content-hash stamps and were not rerun.
3. ``make signoff THREADS=12 FLOW_THREADS=14 SIGNOFF="signoff run
   signoff/uqa.toml --record"`` at 82dd703: the second ECO pass, fill and
   GDS, the whole sign-off run and the project's own checks. Then ``make
   views`` and ``make check-views`` on the same final database.

The thread counts differ between the steps. Every figure below comes from
this run. Against r19 (0ce3b80), the flow brings the refitted RC table,
the new stage margins, the port buffers beside their pins (04add1e), the scan
chain heads (40595e1) and the ECO's slew steps (82dd703). Those steps put a
buffer halfway along long slow nets, and the ECO's signal repairs keep to
the synthesis cell set (runs/r20e-eco.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r19 (0ce3b80, stages to global route from 9597379)
     - r21 (82dd703)
   * - placement, setup (TNS), hold
     - +0.423 ns (0), +0.375 ns
     - +0.474 ns (0), +0.366 ns
   * - clock tree, setup (TNS), hold
     - -0.535 ns (-3.60), +0.062 ns
     - -0.715 ns (-8.72), +0.078 ns
   * - global route, setup (TNS), hold, overflow after repair
     - -0.676 ns (-8.62), +0.007 ns, 301
     - -0.113 ns (-0.85), +0.009 ns, 275
   * - detailed route, setup with extraction
     - +0.219 ns
     - +0.254 ns (TNS 0)
   * - first ECO pass, repaired / routed
     - +0.219 / +0.230 ns, hold +0.050 / +0.043 ns (steps: none)
     - +0.254 / +0.193 ns, hold +0.051 / +0.053 ns (steps: size buffer)
   * - second ECO pass, repaired / routed
     - +0.230 / +0.232 ns, hold +0.050 / +0.047 ns (steps: size)
     - +0.193 / +0.191 ns, hold +0.053 / +0.053 ns (steps: size buffer)
   * - antenna nets over the ECO rounds
     - first pass 198, 33, 10, 1, 1, 1; second pass 3, 1, 0
     - first pass 235, 28, 8, 1, 1, 0; second pass 5, 0

Global placement swapped the heads of scan chains 1, 3 and 7 (the head of
chain 3 was r19's port-skew miss). The first ECO pass found 73 nets with pins
over 0.70 ns at ss. It put a ``buf_16`` halfway along 27 of them and sized up
17 drivers, added 40 hold buffers, and rerouted 689 nets (127 new or resized
cells). The second pass found 24 such nets; it buffered 2 and sized 7. One
antenna round stopped on a reset pin without access point
(``u_sched/bank[7].iuc_word[24]``) and was routed again with the 18 nets
around it unrouted. Every route session ended with 0 router violations.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 851 s
           fail slew/func/ss_100C_1v60: 12 pins over; worst u_rec3/u_sram/addr0[5] 0.957 ns (at most 0.75),
                u_rec0/u_sram/addr0[8] 0.9021 ns (at most 0.75)
           fail slew/scan/ss_100C_1v60: (the same)
   PASS  slack        48 of 48 items passed, 853 s
   OPEN  clocks       20 of 22 items passed, 1086 s
           fail slew/func/tt_025C_1v80: 403.28 ps (at most 150), cap_dout1_q[0][1]$_DFF_P_/CLK; 10 of 13970 pins over
           fail slew/scan/tt_025C_1v80: (the same)
   PASS  ir           2 of 2 items passed, 1503 s
   PASS  lvs          11 of 11 items passed, 1514 s
   PASS  routing      6 of 6 items passed, 1697 s
   PASS  drc          3 of 3 items passed, 2701 s
           note: density was not checked
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN uqa (not signed off): 27 passed; open: clocks, electrical;
                not applicable: frozen, rebuilt, levels, faults, record

The other checks pass too: lock, design, bench, size, coverage, structure,
equiv, antenna, mutants, gatesim, crossings, parasitics, corners, placement,
power, rtl, constrained, exceptions, sdc, grid, macros and goals.
``runs/signoff.csv`` holds this run's figures (``--record``): setup slack
+0.191 ns, hold slack +0.0525 ns, 7.38 m of wire, 149.5 mW, cell area
1,251,800 um2. Static IR drop is 0.44% (7.91 mV) on VDD and 0.44% (7.99 mV)
on VSS.

The port skew of ``clk``, open since r16, passes: the head swap of 40595e1
took it. Slack passes in both modes at every corner, with no pending row.

Slew misses at ss
~~~~~~~~~~~~~~~~~

Sign-off's twelve pins over 0.75 ns at ss are ten SRAM address pins and
both ends of one net in ``u_eq``, and the flow's own timing of the second
pass's route agrees with it. Each address pin is on a net that a ``buf_16``
drives 690 to 800 um:

- ``u_rec0`` ``addr0[3]``, ``[4]`` and ``[8]``;
- ``u_rec3`` ``addr0[5]`` to ``[7]`` and ``addr1[2]``;
- ``u_cap0`` ``addr0[2]``, ``[7]`` and ``[8]``.

The other net (``u_eq/_16226_/Y`` to ``u_eq/lanes[2].u_lane/wire5363/A``,
0.773 ns at both ends) is 136 um long behind an ``o211ai_4``.
Both ECO passes' ``repair_design`` left it, and it is too short for the
buffer step. Why ``repair_design`` left it was not looked into. The address nets are the ones the ECO's
buffer step cannot reach. Their wire runs in the channel between an SRAM row
and the die edge, which lies outside the core and has no site, so no buffer
can go halfway (runs/r20e-eco.rst). A wide routing rule for them, tried on a
copy of this run's detailed route, ended in ``DRT-0206``. The cause lies in
placement: one driver serves the same address bit of two SRAMs from the gap
beside one of them, and the wire goes round the other SRAM to reach its
pin.

Clock-pin slew at tt
~~~~~~~~~~~~~~~~~~~~

The ten pins over 150 ps at tt are the clock pins of ``cap_dout1_q[0]``, the
registers beside ``u_cap0``'s second read port. Their clock net is driven
by ``wire18752``, a ``clkbuf_2`` that the global-route stage's
``repair_clock_nets -max_wire_length 400`` put on the clock wire, 280 to
320 um from the registers. At ss its output slew is 0.628 ns. That is under
the ECO's 0.70 ns bar, so the size step passed over it. The clock-tree
stage's proxy for the tt limit is 0.21 ns at ss, and the ECO does not use it.
r19 passed this item.

Own checks
----------

``make own-checks`` ran on the final database at the end of ``make
signoff``. It failed on rc-correlation alone, so the target exited with an
error:

.. code-block:: text

   RESULT scan_shift 8 8 PASS
   RESULT four_state 1 200 PASS
   RESULT idle_power_ratio 0.0929 0.15 PASS
   RESULT rc_correlation 74.3% >=90% FAIL   (15474 of 20828 nets over 100 um within 10%,
                                             median -0.83%, 90th percentile 16.48%, Pearson 0.974)
   stage   margin endpoints    worst  10th pct   median
   place     0.70       841  -1.3873   -0.5232  -0.0888
   cts       0.35      1566  -0.3530   -0.0711   0.2033
   grt       0.15      2451  -0.0787    0.3671   0.9280
   drt       0.03      1443  -0.0661   -0.0235   0.0021
   RESULT stage_margins 0 0 PASS
   check_floorplan: 0 failures
   PASS power_sources

This is the first run with the refitted table in every stage. Its RC
correlation on a route that the fit never saw is 74.3%, as the table read on
r19's route (74.7%); the target is 90%, so it is a miss. The stage-margin
check passes because no endpoint fails setup at sign-off. The table shows
what it does not judge: at placement, sign-off is up to 1.39 ns worse than
the stage's own slack on some endpoints, against a margin of 0.70 ns, and the
tenth percentile is 0.52 ns worse.

Views
-----

``make views`` wrote every view. ``make check-views`` fails only on the
comparison with derates. The files, both constraint sets, the netlists, the
abstract's 232 signal pins (each on its edge and layer), its power pins and
obstructions, and the GDS labels all pass. The model check now passes at
every corner. The ``reg_*`` clock-to-output figures that missed on r18 and r19
agree, since the port buffers sit beside their pins (04add1e).

.. code-block:: text

   PASS model slow: 813 port figures against the block without derates, as write_timing_model
        times it, 0 off by more than the bar, largest difference -63 ps at slow scan_out[1]
        clock_to_output rise (clk rise)
   PASS model typical: ... 0 off by more than the bar, largest difference -38 ps
   PASS model fast: ... 0 off by more than the bar, largest difference -27 ps
   FAIL derates slow: 813 port figures against the block with the constraints' derates,
        813 off by more than the bar, largest difference -606 ps at slow scan_out[4]
   FAIL derates typical: 813 off, largest -335 ps; FAIL derates fast: 813 off, largest -220 ps

The model carries no derates (doc/integration.rst, Views), so the
comparison with derates fails on every figure, as on every earlier run.

Not done
--------

The run is not SIGNOFF PASS, so no tag was made. The electrical and clock
misses are listed in ``signoff/pending`` with this run's figures. Their fixes
were not made in this run. For the address nets: a driver per SRAM on the side
of its pins, at placement. For the capture read clock: the ECO's size step
should judge clock nets by the tt clock-pin limit.
