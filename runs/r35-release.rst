r35: SRAM pin drivers packed, tie cells beside tied pins, the port step's buffers
==================================================================================

One layout run from a fresh clone (``/work/r35``) of 201ea72 with a build
folder that began empty (``/var/cache/uqa-build-r35``), ``FLOW_THREADS=10``
at every stage. It carries r34's three changes (the kit's SRAM Liberty as
installed, the derated SRAM checks, the port step) and fixes the three misses
that r34 left:

- The tied ``wmask0`` pins: each one's own ``conb_1`` now moves beside it,
  in the first row or column out from the SRAM edge
  (``flow/pin_drivers.tcl``). Global placement had drawn those tie cells up
  to 356 um from their pins, and the global route's far-pin rule then gave
  the pin a ``buf_8``.
- ``u_cap2`` ``addr1[0]``: the pin drivers' cells of each layer out from one
  SRAM edge are packed along it on the rows' sites before the legalizer
  places them, so that two close pins no longer aim their inverters at one
  spot.
- The clock-pin slew of the port step: a late port register now gets
  ``clkbuf_2`` cells of its own, the first taking its clock from one or two
  levels up its subtree (``flow/port_skew.tcl``), instead of hanging on the
  upper net itself.

How it ran
----------

``make drt FLOW_THREADS=10`` ran synthesis through the detailed route, and
``make finish FLOW_THREADS=10`` both ECO passes and the finish stage, all at
201ea72's stage inputs. Before the sign-off the clone was fast-forwarded to
02eae0d, which changes no stage input: it takes the
``[[timing.macro_pin]]`` entry out of ``signoff/uqa.toml``, so that every SRAM
address and mask pin is judged at the kit's 0.04 ns, and changes documents and
the pending list's text. ``signoff run signoff/uqa.toml -j 10 --record`` then ran on
the final database, with ``make views sram-pins``, ``make check-views`` and
``make netlist-checks`` beside it at three threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - r34
   * - placement
     - +0.364
     - 0
     - +0.371
     - the same
   * - clock tree
     - -0.911
     - -3.482
     - +0.054
     - the same
   * - global route, overflow 231 after repair (r34 219)
     - -1.416
     - -7.915
     - -0.052
     - -0.389, -7.999, +0.008
   * - detailed route, extracted at ss, 0 violations
     - -0.891
     - -3.396
     - not timed
     - +0.003, 0
   * - first ECO pass, after the repairs
     - +0.142
     - 0
     - +0.050
     - +0.053, 0, +0.050
   * - first ECO pass, routed and extracted; antenna rounds 201, 35, 4, 2,
       2, 1 nets
     - -0.013
     - -0.018
     - +0.028
     - -0.008, -0.008, +0.027
   * - second ECO pass, after the repairs
     - +0.192
     - 0
     - +0.051
     - +0.198, 0, +0.050
   * - second ECO pass, routed and extracted; antenna rounds 3, 0 nets
     - +0.132
     - 0
     - +0.050
     - +0.168, 0, +0.049

Placement and clock tree give r34's figures to the last digit. The global
route's far-pin rule buffered 254 SRAM input pins (r34 263; the tied mask pins
now sit beside their tie cells). From the global route on the run differs
from r34: the six worst endpoints at the global and detailed route (-1.416
and -0.891 ns) all start at ``u_eq`` ``lanes[3].tap_select[4]`` and pass
``hold20031``, a ``dlygate4sd3_1`` (1.153 ns at ss after the detailed route)
that the global route's hold repair, which may take setup slack, put in front
of a buffer feeding both the next scan register's ``SCD`` and the lane 3 tap
sums. The first ECO pass's setup repair took all six back to +0.142 ns with
four resized cells and six pin swaps, and the rest of the run followed.

SRAM address and mask pins
--------------------------

The placement gave 160 address pins a driver line and moved the tie cells
of the 36 tied ``wmask0`` pins beside them (``reports/pin_drivers.txt``).
``u_cap2`` ``addr1[0]``'s last inverter lies 11.4 um from its pin (r34
17.6 um), and every tie cell of a ``wmask0`` pin within 17.1 um (r34 up to
356 um); these distances run from each pin to its driver's output pin on the
placed database, read with a throwaway OpenROAD script that is not
committed. On the final database, with the views' parasitics of each corner
(``make sram-pins``, ``build/reports/sram_pins_<corner>.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Address pins (160), worst
     - Over 0.04 ns
     - Tied ``wmask0`` pins (36), worst
     - Over 0.04 ns
   * - ss_100C_1v60
     - 0.0384 ns (``u_cap0`` ``addr1[1]``); r34 0.0470 ns
     - 0
     - 0.0012 ns (``u_pre`` ``wmask0[2]``); r34 0.0673 ns
     - 0
   * - tt_025C_1v80
     - 0.0253 ns; r34 0.0308 ns
     - 0
     - 0.0011 ns; r34 0.0403 ns
     - 0
   * - ff_n40C_1v95
     - 0.0193 ns; r34 0.0232 ns
     - 0
     - 0.0011 ns; r34 0.0293 ns
     - 0

``u_cap2`` ``addr1[0]`` is not among the ten worst address pins at ss (the
tenth reads 0.0380 ns). Every SRAM address and mask pin therefore meets the
kit's 0.04 ns, and ``signoff/uqa.toml`` no longer holds any of them to
another limit (its ``[[timing.macro_pin]]`` entry is gone, 1147d7a): sign-off's
electrical check judges all 196 at 0.04 ns.

Derated SRAM checks
-------------------

From ``make sram-pins`` at ss (``build/reports/sram_pins_slow.txt``), the
worst address pin's setup and hold check:

.. code-block:: text

   Endpoint: u_cap0/u_sram (falling edge-triggered flip-flop clocked by clk)
     -0.1133   20.9446   library setup time
               7.7882   slack (MET)
   Endpoint: u_cap0/u_sram (falling edge-triggered flip-flop clocked by clk)
     -0.0504    9.5889   library hold time
               0.9772   slack (MET)

   RESULT sram_check_derate slow setup -0.1133 hold -0.0504 PASS
   RESULT sram_check_derate typical setup -0.1133 hold -0.0504 PASS
   RESULT sram_check_derate fast setup -0.1133 hold -0.0504 PASS

The SRAM Liberty's setup time of 0.103 ns and hold time of -0.056 ns carry
the late 1.10 and early 0.90 check derates at every corner.

Sign-off's sdc check still reads the early 0.90 as a derate that helps. It
was run again alone with signoff 1.6d on r34's final database
(``signoff run signoff/uqa.toml --only sdc``, 22 minutes) and gave the same
two items, now open on their ``tool:`` rows (SIGNOFF PARTIAL, sdc OPEN).
Every hold value in both SRAM Liberty files is -0.056 ns, so 0.90 raises the
requirement.

clk port registers
------------------

On the first pass's input the mean ``clk`` arrival was 9.445 ns at ss over
13,413 registers, and the 82 port registers spread from -0.257 ns
(``u_eq/lanes[1].u_lane/real_carry_q[14]``, ``scan_in[2]``) to +0.377 ns
(``u_eq/lanes[1].tap_select[1]``, ``scan_out[5]``). The first pass moved 60
of them: 58 early ones got one ``clkbuf_2`` each (two for
``real_carry_q[14]``), ``u_sched/bank[4].sid_word[54]`` (+0.177 ns) one
``clkbuf_2`` from one level up, and ``tap_select[1]`` three from two levels
up. The step's estimate for ``tap_select[1]`` was -0.012 ns from the mean;
after the pass's reroute it read +0.263 ns, since the first new cell sits at
the register and its input wire runs back to the upper net. The second pass
took it one cell further up its new line (one ``clkbuf_2`` on
``eco_port_skew_60_net``, about 0.212 ns earlier) and moved nothing else
(``reports/eco_port_skew.txt`` of each pass).

Sign-off's ``clocks`` check on the final database, mode func (every one of
its 22 items passes; the worst clock-pin slew at tt is 126.03 ps, limit 150 ps):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Target (specification)
   * - ``clk`` (82 port registers)
     - 0.1401 ns
     - 0.0968 ns
     - 0.0888 ns
     - 0.25 ns, met
   * - ``rx_clk`` (58)
     - 0.0458 ns
     - 0.0275 ns
     - 0.0203 ns
     - 0.3 ns
   * - ``reg_clk`` (84)
     - 0.0955 ns
     - 0.0320 ns
     - 0.0198 ns
     - 0.3 ns

Sign-off
--------

``signoff run signoff/uqa.toml -j 10 --record`` in ``/work/r35`` at 02eae0d
(67 minutes; drc the last to finish)::

    OPEN  sdc          22 of 24 items passed, 1643 s
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10% [open: tool: ...]
            fail derate/scan: (the same) [open: tool: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_eq_msym_s=13.34 bench_capture_overruns=0 synth_cells=1.0751e+05 die_area_um2=7.9533e+06 core_area_um2=7.2558e+06 cell_area_um2=1.28e+06 wire_length_um=7.3815e+06 power_mw=152.69 period_ns=12.5 setup_slack_ns=0.13242 hold_slack_ns=0.027526 timed_endpoints=63906 exceptions=14 excepted_endpoints=546 max_delays_ns=12.5
    SIGNOFF OPEN uqa (not signed off): 28 passed; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

The 28 checks that pass include slack 48 of 48 (setup +0.1324 ns at ss in
mode func, hold +0.0275 ns at ff), clocks 22 of 22, electrical 19 of 19 with
every SRAM address and mask pin held to the kit's 0.04 ns, ir 0.450% on VDD
and 0.455% on VSS, power 152.7 mW, drc 3 of 3, lvs 11 of 11, routing,
antenna, and every function, netlist and constraint check. The only open
item is the sdc check's SRAM check derate, on its ``tool:`` rows. With
``--record`` the record check wrote this run's 15 figures to
``runs/signoff.csv`` and compared none; against r33's file, cell area moved
+1.0% (the pin drivers), excepted endpoints 558 to 546 (see below), setup
slack +0.1177 to +0.1324 ns, hold +0.0298 to +0.0275 ns, power 152.39 to
152.69 mW, and timed endpoints 63,912 to 63,906.

Excepted endpoints
------------------

r34's record check failed on the endpoints that the exceptions cover: 546
against r33's 558. The figure counts both modes, and each mode's count moves
with the antenna diodes on the nets that the exceptions reach. A count in
OpenSTA of the endpoints of paths from one clock to another of the
constraints' crossing pairs and from the three reset ports (mode func,
``find_timing_paths``, on r34's databases) gives 271 endpoints on r34's
placed database and 273 on its final one: the two more are the ``DIODE``
pins of ``ANTENNA_588`` and ``ANTENNA_639`` on reset nets, which the timer
counts as endpoints since the diode cell has no timing arc. 2 x 273 = 546.
r33's 558 = 2 x 279 fits eight such diodes on r33; r33's database no longer
exists, so that part is inferred, not counted. The count was run by hand and
is not committed.

Views and own checks
--------------------

``make views`` wrote all 12 views, and ``make check-views`` fails only on
the comparison with derates, as on r33 and r34 (largest -606 ps at ss,
``scan_out[5]``); without derates every figure agrees within the bar
(largest -64 ps at ss).

The project's own checks ran one by one beside the sign-off run, at three
threads, on the same final database::

    RESULT scan_shift 8 8 PASS
    RESULT four_state 1 200 PASS
    RESULT idle_power_ratio 0.1046 0.15 PASS
    RESULT rc_correlation 75.1% >=90% FAIL
    RESULT stage_margins 0 0 PASS
    check_floorplan: 0 failures
    PASS power_sources: signoff/uqa.sources.toml holds the strap ends of build/flow/6_final.odb

RC correlation misses its target as on every run since r18's fit: 15,664 of
20,850 nets over 100 um within 10% (75.1%; median error -0.52%, 90th
percentile 15.97%, Pearson 0.9915). It stays listed in ``signoff/pending``.
The stage margins read their sign-off slacks from this run's sign-off folder,
whose slack check had finished (every endpoint passes setup at sign-off).

Layout picture: runs/r35-layout.png (met1 to met4).

Not done
--------

- ``mean_clock_arrival`` (doc/integration.rst) has not been run on r35.
- The global route's hold repair may still put a delay cell in front of a
  buffer that feeds a functional branch as well as the scan data pin that
  needed it; on r35 the first ECO pass's setup repair recovered the six
  endpoints, and no rule keeps it from happening again.
