Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had
only the requirements and the plan and worked concrete cases through it. The
implementation, from the first synthesis to the frozen netlist's global route
(runs r01 to r09), was reviewed once more; its findings close this page. Every
finding that held is listed here with its failing case, its severity, the fix that
went into the specification, and the testbench run or flow run that covers it.
Testbench runs are named as ``test=NAME`` of the top-level bench (see
:doc:`verification`). Every bench run named below passes on the RTL, with the
mutant and coverage scores of run record r03; the floorplan rows rest on the
placement records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 12 32 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A reset of one domain alone (``rx_rst_n`` while ``eq`` reads one half and
       capture fills the other) returns that side's Gray pointers and ownership
       levels to 0 while the other side keeps its own. The core sees stale
       descriptors and a phantom full half, and capture writes a half that ``eq``
       still reads. A core reset alone makes capture pop stale windows.
     - Every crossing is cleared from both sides, each domain's reset being held
       until the partners acknowledge it. A burst in flight across a reset of a
       domain it touches is dropped and counted. A half returns to capture only
       after the core has released it.
     - ``test=reset_core``, ``test=reset_rx``, ``test=reset_reg``
   * - R2
     - serious
     - The register request and answer crossed as toggles. A core reset between
       the request toggle and its sampling resets the answer toggle, so the port
       either answers a read that never happened or the host hangs.
     - Four-phase level handshake with both levels reset to 0. A request held
       across a core reset is performed once after it. A register-domain reset
       withdraws the request and discards the answer. No ``reg_ack`` while either
       domain is in reset.
     - The three reset runs, each with a read and a write pending at the reset
   * - R3
     - serious
     - A zero-length allocation for a watched SID queues a window, capture hands
       over an empty half, and ``eq`` trains on an older burst's symbols and writes
       its results into the record. A burst shorter than its preamble fails the
       same way.
     - ``sched`` drops and counts length-0 allocations. ``eq`` drops and counts a
       burst of fewer than ``P + 1`` symbols, releases the half, writes no record.
     - ``test=errors``
   * - R4
     - serious
     - With strict ping-pong a 1,024-symbol burst followed by a 256-symbol one
       makes the third burst find both halves held.
     - The specification states the length rule (no loss while each burst is at
       least 0.77 of the one before). Overruns are counted and raise an
       interrupt. The sustained workload keeps to the rule.
     - ``test=workload`` (``bench_capture_overruns`` = 0, ``bench_eq_msym_s`` at
       least 13.3), ``test=long_short_long`` (exactly one overrun, then recovery)
   * - R5
     - serious
     - Group delay from neighbouring-bin phases with the main tap at 6 turns
       neighbouring bins by 180 degrees, and at 8 every bin reads -4 symbols.
       Twelve bins give only 11 differences.
     - Twiddle index ``(2k - 11)(m - p) mod 24``, removing the main tap's delay.
       Bins 11 and 0 are neighbours across the band edge, and each group delay is
       a central difference.
     - ``test=channels`` (flat channel, main tap at 6 and 8, group delay flat;
       echo channels against the model)
   * - R6
     - serious at 5 lanes
     - At 5 lanes the error of a symbol is usable one cycle after tap group 0 of
       slot ``n + 2`` is updated.
     - The quantized error is formed in the slice cycle beside the decision
       register. The cycle tables at 4 and 5 lanes are in :doc:`equalizer`.
     - Assertions in the equalizer RTL on both latencies, run by every bench run
       at the chosen ``LANES`` and by the equalizer unit bench at 4 and 5 lanes
   * - R7
     - minor
     - At 3 lanes the symbol rate is 10.0 Msym/s, short of the 10.24 that two passes
       need.
     - Only 4 or 5 lanes. The cell count of the first synthesis chooses.
     - The cell-count record of the first synthesis and the throughput goal
   * - R8
     - minor
     - The data-flow figure sent the burst descriptor from ``sched`` to ``eq``, so a
       dropped window would pair the next half with the wrong modem.
     - The descriptor travels only with the captured half.
     - ``test=errors`` (late windows, each record's modem checked)
   * - R9
     - minor
     - The host reassigns a watch-list entry while bursts of the old modem are in
       flight, and their results land in the new modem's record.
     - Each window and descriptor carries the allocation's SID, and ``rec`` drops an
       update whose SID no longer matches the entry (see C5).
     - ``test=reassign``
   * - R10
     - serious (floorplan)
     - Two 2 x 2 SRAM blocks in opposite corners meet at the centre and leave no
       room for the logic, and each SRAM's read or write bus faces away.
     - Three bands: capture row along the south edge, record row mirrored along
       the north edge against the east side, logic in data-flow order between.
     - The placed floorplan, its layout picture and the floorplan check in CI
   * - R11
     - noted
     - The cell ceiling of 80,000 is twice the planned 40,000.
     - Not changed. The planned size is held by the project's own count at first
       synthesis, with ``LANES`` set to come nearest 40,000 instances.
     - The cell-count record of the first synthesis
   * - R12
     - noted
     - With one update sweep per burst, two updates of one modem would always be
       far apart and the bypass would never act.
     - Two update sources into one queue, so one modem's equalizer update can
       issue right behind its previous response update.
     - ``test=same_modem`` (``CNT_BYPASS`` above 0)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 12 32 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - The response came from the feed-forward taps alone. On a channel
       ``1 + 0.1 z^-2`` LMS may split the echo between ``w[p+2]`` and ``b[2]``, and the
       response then reads -26 dB, or a flat channel when the feedback taps do all
       the work.
     - The snapshot holds all 32 taps. Bins come from ``W / (1 + B)`` and the
       micro-reflection ratio from the first-order channel estimate
       ``b[d] - w[p+d] / w[p]``.
     - ``test=channels`` (echo channel: record against the model, ratio near
       -20 dB); the response unit bench (echo in ``w`` alone, in ``b`` alone, split)
   * - C2
     - serious
     - With every decision a small odd integer, preamble decisions are +-1, so
       feedback taps trained on the QPSK preamble are four times too large for a
       64-QAM payload on DOCSIS's equal-power grid.
     - One amplitude grid for training, slicer and feedback: QPSK +-4, 16-QAM +-2
       and +-6, 64-QAM +-1 to +-7.
     - ``test=channels`` and ``test=workload`` (16-QAM and 64-QAM payload after a
       QPSK preamble on echo channels, MER above its floor and records against
       the model)
   * - C3
     - serious
     - If a reset's copy in another domain asserts asynchronously, that side's
       pointers clear at any moment while the logic sampling them runs on. If it
       is a plain two-flop level, a 12.5 ns core reset can fall between two
       24.4 ns edges and clear only one side.
     - Each reset is held until the partner domains acknowledge it, is applied
       there as a synchronous clear, and incoming pointers and levels cross
       through one flop more than the reset level.
     - ``test=reset_core`` (a one-cycle ``rst_n`` pulse among them),
       ``test=reset_rx``, ``test=reset_reg``
   * - C4
     - serious
     - Nothing cleared a record when its watch-list entry was reassigned, so the
       new modem's first burst was folded into the old modem's totals. The first
       update after power-up started from undefined SRAM contents.
     - A fresh flag per record, set by core reset and by any ``WATCH_SID`` write.
       Host reads of a fresh record return 0, and its first update writes all 32
       words from zero.
     - ``test=reassign``, ``test=reset_core``
   * - C5
     - serious
     - Two SID writes while a window of the old modem waits restore a one-bit
       generation, so the stale burst is folded into a third modem's record.
     - Windows and descriptors carry the allocation's 14-bit SID, and ``rec``
       compares it with the entry's SID at update time.
     - ``test=reassign`` (A, then B, then C while a window of A waits)

Implementation review
---------------------

These findings come from the runs r01 to r09. Each row names the run or
check that shows the fix and what is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 12 32 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - I1
     - serious
     - Any placement of the frozen netlist: r09's global route after the clock
       trees overflows by 89,178 with 19.3 m of wire for 114,486 instances,
       and twelve placer trials moved the overflow between 31,205 and 134,157
       without reaching the cause.
     - ``make congestion`` classifies the nets of the overflowed gcells by the
       units they join and by length, and draws the overflow over the units.
       On r09 it showed scan shift nets as 29.6% of the entries (median hop
       234 um), from a sort that ordered each domain's registers by x alone.
       The chains now follow 30 um bands (bfeec84).
     - ``runs/r09-congestion.rst``; r10: overflow 89 after the trees, 10.8 m,
       shift hops median 16 um
   * - I2
     - serious
     - The units that the congestion report names carry parallel structure that
       their rate does not need: two 64-to-1 read multiplexers on the watch
       table, a 1,152-wire tap snapshot into a second 1,152-bit copy, a 603-bit
       result bus into ``rec``, and ``u_eq`` and ``u_resp`` at three and four
       times their planned size.
     - One arbitrated read port on the watch table, read in banks of eight;
       the snapshot crosses two taps a cycle over a 72-bit port; the result
       crosses a word a cycle; the logarithm shares the echo search's
       multiplier; two folds in ``u_eq`` (the ``b[1]`` loop term, the MER
       squarer). The cycle budgets and cell accounting of both units are in
       :doc:`equalizer` and :doc:`response`. Synthesis counts 104,693 cells
       and 109,705 instances (114,486 at freeze). Most of the remaining
       excess over the plan comes from the synthesis recipe's area script,
       which maps the adder trees to NAND gates (about 60% more cells than the
       default script, which misses timing, r02).
     - Function checks on the merged RTL (bench 17 of 17, coverage, mutants);
       unit benches of ``sched``, ``rec``, ``csr`` and ``resp``; r12
   * - I3
     - moderate
     - In r09's picture ``u_resp`` is split between the north-west and the
       middle of ``u_eq``, ``u_csr`` lies in two places, and ``u_sched`` sits
       several hundred micrometres east of the pins that feed it.
     - Unit guides in the specification's data-flow order, sized by area at
       the band's mean density, seed the global placement (8da2b9b). The
       bundle table shows no long bundle from the macro rows, so the macro
       placement stays; the residual overflow sits at the SRAMs' north pins.
       Later the record row moved 27.6 um inside the north and east edges,
       so that its outer pins face rows for buffers and diodes (3b1062e;
       runs/r28-route.rst).
     - ``runs/r10-guides.rst`` (picture and overflow), r12
   * - I4
     - serious
     - The clock trees are not designed. Recovery from the core reset fails by
       1.95 ns (r09) and 3.33 ns (r10 trial).
     - The specification gains a Clocking section with targets; the SRAM clock
       pins stay on the tree and the gate groups are balanced (r11). The
       recovery misses came mostly from the reset net, which ``repair_design``
       strung into a chain of about 60 buffers: placement now builds it as a
       two-level tree by position (e6fa1ae). The insertion delay (11.3 ns) and
       the spread of group means miss the Clocking targets.
     - ``runs/r11-clock-trees.rst``; r12 (recovery slack)
   * - I5
     - moderate
     - The first-pass switches (global routing without timing or antenna
       repair, two detailed-route iterations) could reach a closure run.
     - They are make variables in the stages' hashes, the router's end
       iteration is its own 64, and ``make signoff`` refuses a build with a
       switch set (42055a3).
     - ``make closure-settings DRT_END_ITER=3`` fails
   * - I6
     - serious
     - RC correlation reads 0.0% with the kit's per-layer RC and 61.4% after a
       refit, against 90% within 10%; the stage margins are guesses.
     - The per-layer table is fitted to OpenRCX on wire delay and is the
       estimate of placement and global route; the margins are measured on
       r08's routed database in each stage's view (place 1.40, cts 0.85,
       grt 0.23 ns).
     - ``runs/r08-rc-fit.rst``: 79.3% (a miss, listed in ``signoff/pending``).
       r18 read 47.4% with that table; refitted to r18's final route
       (04add1e) it reads 74.7% there, still a miss, and the margins measured
       again with it are 0.70, 0.35, 0.15 ns (``runs/r20-rc-refit-trial.rst``).
       r21, the first sign-off run with that table in every stage: 74.3% on
       a route its fit never saw (a miss, listed in ``signoff/pending``), and
       the stage-margin check passes (runs/r21-signoff.rst)
   * - I7
     - moderate
     - ``make signoff`` and ``make views`` have never run as targets from a
       clean checkout.
     - r16 ran ``make signoff`` in a new worktree whose build folder began
       empty that session (the ECO and finish stages were changed and rerun
       during the run), and ``make views`` on its final database.
     - r16: the whole sign-off run ends SIGNOFF FAIL (slack, clocks,
       electrical, antenna, drc, record); every view is written, and the model-timing
       check of the views fails (runs/r16-eco.rst). r18: ``make signoff`` at
       0621182 in a new worktree whose build folder held the stages up to the
       detailed route; SIGNOFF FAIL with slack, clocks and electrical open, and
       every own check but RC correlation passes (runs/r18-eco2.rst). r19:
       ``make signoff`` at 0ce3b80 with the stages to global route of r18's
       trial; slack passes, clocks and electrical stay open
       (runs/r19-signoff.rst). r21: the flow at 82dd703 from an empty build
       folder, in three make steps (``make drt`` at 98b7ba1 with the same
       stage inputs, ``make eco`` and ``make signoff``) with different
       thread counts, then ``make views`` and ``make check-views``: SIGNOFF
       OPEN with clocks and electrical open, 27 checks passing
       (runs/r21-signoff.rst)
   * - I8
     - serious
     - r13 after global route: 361 endpoints fail setup (-2.84 ns). Most start
       at a select or control register that fans out across a wide unit, so
       3 to 5 ns go into buffer trees before any arithmetic (the lane group
       select in ``u_eq``, the watch list's read entry and the fresh-flag
       round trip through ``u_rec``, ``u_resp``'s factor and tap selects).
       The preamble SRAM's read data crossed 29 wire buffers to registers by
       ``u_csr``.
     - Select registers duplicated per lane and per bank, kept apart in
       synthesis; the fresh-flag clear registered in ``u_rec``; decodes and
       adds moved a step ahead where the cycle budget leaves room (e016921).
       Registers that take an SRAM's read data alone are moved beside its
       pin after global placement (4151e93).
     - r15: -0.90 ns on 37 endpoints after global route; function checks on
       the RTL of e016921
   * - I9
     - serious
     - r15's ECO route stopped on DRT-1231 (a reset pin without access point)
       and its retry in the same session left 161 shorts and spacing
       violations; r16's first ECO run left 185 the same way.
     - The ECO route runs in sessions of its own and starts again from the
       repaired database, with the stopping pin's nets unrouted
       (``flow/eco_route.sh``); nets moved to other pins by pin swaps and the
       nets of removed cells are rerouted too (f8129d7).
     - r16: 0 router violations after the ECO and after each antenna round
   * - I10
     - serious
     - r17 and r18: each ECO pass repairs lane 1's product path in ``u_eq``
       and its reroute takes the repair back (+0.083 to -0.058 ns in the first
       pass, +0.090 to -0.142 ns in the second). The product registers sit
       beside their loads, 1.2 mm from the lane, behind 15 wire buffers.
     - Placement moves each lane register whose output leaves the lane beside
       the cell that drives its D pin (9597379).
     - r19: +0.219 ns after the detailed route, +0.232 ns after both ECO
       passes, and setup and hold pass at sign-off in both modes at every
       corner (runs/r19-signoff.rst). r21: +0.254 ns after the detailed
       route, +0.191 ns at sign-off (runs/r21-signoff.rst)
   * - I11
     - serious
     - r16 to r18: 116 register clock pins over 150 ps at tt. They hang on
       branch nets among the leaf buffers' inputs and on wide leaves of the
       clock-tree stage. Clock buffers added by the ECO (r17e) moved the
       latencies after the repairs (with the slew step, setup -0.501 ns).
     - The clock-tree stage gives each group of pins over 0.21 ns at ss a
       clock buffer of its own, ahead of the group balancing and the repairs
       (9597379).
     - r19: sign-off's clock-pin slew at tt passes in both modes
       (runs/r19-signoff.rst). r21: 10 pins over again (403 ps), all behind
       one ``clkbuf_2`` that the global-route stage put on a clock wire;
       see I14
   * - I12
     - moderate
     - r16 to r18: the hand-off timing model reads the ``reg_irq`` and
       ``reg_rdata`` clock-to-output figures 90 to 230 ps earlier than the
       block at ss. Their port buffers sat 300 to 776 um from their pins,
       and the model cannot hold the long wire behind an output pin.
     - Placement moves each port's own buffer to the core edge beside its
       pin (04add1e).
     - r20, to the detailed route only: the register port's output buffers
       sit 62 to 90 um from their pins. r21: the views' model check passes
       at every corner, 0 of 813 figures over the bar, largest difference
       -63 ps at ss (runs/r21-signoff.rst)
   * - I13
     - moderate
     - r19: seven record SRAM address pins (``u_rec0``, ``u_rec3``) over the
       0.75 ns slew limit at ss, each on a net that one ``buf_16`` drives
       700 to 800 um; and the head of scan chain 3 behind nested clock gates
       sets the port skew of ``clk`` at 0.625 ns.
     - Scan stitching swaps a chain head behind two clock gates with the
       nearest register of its first run behind at most one (40595e1). The
       ECO puts a buffer halfway along long slow nets where a site exists
       (82dd703); a wide routing rule for the rest was tried and dropped.
     - r21: port skew passes. Ten SRAM address pins (``u_rec0``,
       ``u_rec3``, ``u_cap0``) stay over, up to 0.957 ns. Their wire runs in
       the channel between an SRAM row and the die edge, outside the core,
       where no buffer can sit; the wide rule ended in ``DRT-0206``
       (runs/r20e-eco.rst, runs/r21-signoff.rst). The cause was then found
       in the global route: long met1 runs where no cell uses met1. The
       channel rule (e2b4cff) and the ECO's margin step (2cc69e5) left three
       record address nets at 0.716 to 0.855 ns on r23's detailed route
       (runs/r23-route.rst); routing obstructions in place of the rule
       stopped the antenna repair (r24, r25g; runs/r24-route.rst). r28
       (runs/r28-route.rst) moves the record row 27.6 um inside the core's
       north and east edges (3b1062e) and takes met1 off the strip north of
       it (fb31077): no record SRAM pin is over the limit at sign-off. Nine
       misses remain: four ``u_cap0`` address pins at 0.79 to 0.83 ns (nets
       round the SRAM through the routing margin) and five pins of one
       ``u_eq`` net at 1.059 ns (a detour from the second ECO pass's
       reroute). e041590 puts a buffer beside each far SRAM input pin
       (trial r29g, runs/r29g-pin-buffers.rst), and 3403ba9 lifts the
       capture row 32.8 um above the south edge with rows under it (trial
       r30g to the detailed route, runs/r30g-capture-row.rst: no SRAM pin
       over 0.70 ns, setup -0.199 ns). Neither has been through sign-off.
       The ECO gives rerouted nets that its incremental global route
       detours new guides over their pins (8407424; trial r28d,
       runs/r28d-detour-guard.rst, took the five ``u_eq`` pins under
       0.70 ns). On r31's detailed route the first ECO pass ended at
       2.64 ns on one pin without them and 0.77 ns with them
       (runs/r31-signoff.rst). r31 and the release run r33: every
       electrical item passes at sign-off, no pin over the slew limit at any
       corner (runs/r31-signoff.rst, runs/r33-release.rst); the pending row
       is removed
   * - I14
     - moderate
     - r21: the clock pins of the 10 registers beside ``u_cap0``'s second
       read port are at 403 ps at tt (at most 150). Their clock net is
       driven by a ``clkbuf_2`` that the global-route stage's
       ``repair_clock_nets`` put on the clock wire, 280 to 320 um away. At
       ss it reads 0.628 ns, under the ECO size step's 0.70 ns bar.
     - The ECO's size step also sizes up a clock buffer that drives a
       register clock pin over 0.21 ns at ss, the clock-tree stage's proxy
       for the tt limit (after r21).
     - On r21's final database the rule picks ``wire18752`` alone; in r23's
       first ECO pass it sized ``wire18752`` to ``clkbuf_16``
       (runs/r23-route.rst). From da43d3e each buffer that the global-route
       stage's ``repair_clock_nets`` adds is a ``clkbuf_16``, the cause of
       the ``clkbuf_2``. r28: sign-off's clocks check passes every item, the
       clock-pin slew at tt among them (runs/r28-route.rst); the pending row
       is removed
   * - I15
     - serious
     - r31: setup -0.0588 ns at sign-off on ``u_eq/lanes[3].u_lane/tap_sum_q[16]``
       and ``[17]``. The launch registers ``u_eq/lanes[3].tap_select[3]`` and
       ``[4]`` sit behind the tap-select clock gate and its balance chain
       (9.76 ns of clock latency at ss), the capture registers at 8.32 ns; the
       data crosses the select fan-out, the tap multiplexer, eight wire
       buffers and the lane adder. Each ECO pass sized the paths to its
       margin and its reroute took the repair back (second pass: +0.058 to
       -0.059 ns).
     - The second ECO pass gives a capture register whose setup slack after
       the setup repair is under 0.15 ns a ``clkbuf_2`` in front of its clock
       pin, where its hold and launched setup slacks and the port rules allow
       (``flow/eco_skew.tcl``, 3ab4794). A repair margin of 0.20 ns was tried
       first and ended at -0.058 ns routed (trial r33t).
     - Trial r33t on r31's first-pass database, with a whole sign-off run
       (runs/r33t-eco2-skew.rst), and the release run r33 from an empty build
       folder (runs/r33-release.rst): three registers delayed by two buffers,
       setup +0.118 ns after the ECO passes and +0.1177 ns at sign-off, hold
       +0.0298 ns (tt); every slack item passes in both modes at every corner
   * - I16
     - moderate
     - r31: the floorplan check's chain tracer stopped chain 3 after 69
       registers at ``u_eq/lanes[3].tap_select[4]``, while the scan shift
       simulation of the same netlist shifted all eight chains. The ECO's
       hold repair had put a ``dlymetal6s2s_1`` (``u_eq/hold17323``) on that
       register's output, and the tracer passed only through ``buf``,
       ``clkbuf``, ``clkdlybuf`` and ``dlygate`` cells.
     - The tracer and the check's other buffer rules also pass through
       ``dlymetal`` delay cells (c5d0ecf).
     - r31's final database: all eight chains traced (13,938 of 13,938 scan
       registers), 0 failures; r33t and r33: the floorplan check passes
       (``make own-checks``)
