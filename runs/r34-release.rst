r34: the kit's SRAM slew limit, derated SRAM checks and the clk port registers
==============================================================================

One layout run from a fresh clone (``/work/rel``) with a build folder that
began empty, ``FLOW_THREADS=10`` at every stage. It brings three changes:

- The stages, the views and their check read the kit's SRAM Liberty as
  installed, with 0.04 ns on ``addr0``, ``addr1`` and ``wmask0``
  (``flow/tech.py`` no longer writes copies without it). The placement stage
  drives each address pin from a ``buf_16``, ``clkinv_16``, ``clkinv_16``
  line beside it (``flow/pin_drivers.tcl``).
- The SRAMs' 10% derate covers their setup and hold checks (``-cell_check``,
  early 0.90 and late 1.10, in ``constraints/uqa_common.sdc``).
- Both ECO passes move the ``clk`` port registers further than 0.15 ns from
  the mean clock arrival toward it (``flow/port_skew.tcl``).

How it ran
----------

The clone started at e5ada93 and was fast-forwarded as the placement stage
was fixed, so the placement ran three times and the later stages once:

- e5ada93: the placement session stopped on ODB-0370 (a kept cell rewired).
- c2f0622: it stopped on RSZ-3006 (``repair_design`` could not buffer in
  front of a kept ``buf_8``).
- 2a9d311: the buf_8 line read 0.0409 ns at the worst pin on the placement
  estimate, since the SRAM Liberty measures slew from 10% to 90% and the
  cells from 20% to 80%. Its run was stopped in the clock-tree stage.
- ad702ce: the line of this record. Placement, clock tree, global and
  detailed route ran at this commit's stage inputs, and ``make signoff
  FLOW_THREADS=10 THREADS=12`` ran the ECO passes, finish, sign-off and own
  checks at 40523fc's ECO inputs.

During the second ECO pass the clone was fast-forwarded to 2d53d31, whose
finish stage joins the supply pins of kept cells. The pin drivers' two
inverters had been kept before their supplies were joined, so they reached
the finish stage with 1,280 unconnected supply pins. CI's placement check
found that on 40523fc. At 2d53d31 the pin drivers join the supplies first, so
its placement stage differs from this run's in those connections alone, and
a build at 2d53d31 reruns every stage from placement. A first ``make views``
after that fast-forward saw the new placement hash and began the placement
again; it was stopped within a minute, before it wrote a database (only
``logs/place.log`` was overwritten), and the placement stamp was put back.
The views, ``make sram-pins`` and ``make check-views`` then ran with
``make -o finish`` on the final database, at three and two threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - r33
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
   * - global route, overflow 219 after repair (r33 226)
     - -0.389
     - -7.999
     - +0.008
     - -0.529, -8.667, +0.022
   * - detailed route, extracted at ss, 0 violations
     - +0.003
     - 0
     - not timed
     - -0.199, -0.590
   * - first ECO pass, after the repairs
     - +0.053
     - 0
     - +0.050
     -
   * - first ECO pass, routed and extracted; antenna rounds 209, 38, 6, 2,
       1, 0 nets
     - -0.008
     - -0.008
     - +0.027
     - -0.114, -0.261, +0.043
   * - second ECO pass, after the repairs
     - +0.198
     - 0
     - +0.050
     - +0.181
   * - second ECO pass, routed and extracted; antenna rounds 2, 0 nets
     - +0.168
     - 0
     - +0.049
     - +0.118, 0, +0.049

The pin drivers changed neither the placed nor the clock-tree figures. The
global route put a ``buf_8`` beside 263 far SRAM input pins (data, chip
select and write enable, and the tied mask pins).

SRAM address and mask pins
--------------------------

160 address pins carry a driver line; the 36 ``wmask0`` pins are all tied to
a constant and have none (``reports/pin_drivers.txt``). On the placement
estimate the worst address pin read 0.0391 ns at ss (``u_pre`` ``addr0[2]``,
its last inverter 20 um away after legalization). After the detailed route,
extracted at ss, one address pin and nine mask pins were over 0.04 ns:

.. code-block:: text

   u_pre/u_sram/wmask0[2]   0.0673   driven by sram_pin_buf_126 (buf_8), tied
   u_rec0/u_sram/wmask0[0]  0.0633   driven by sram_pin_buf_160 (buf_8), tied
   u_cap3/u_sram/wmask0[3]  0.0615   driven by sram_pin_buf_89 (buf_8), tied
   u_cap2/u_sram/addr1[0]   0.0471   clkinv_16 17.6 um away, 18.3 fF on the net
   u_pre/u_sram/addr0[2]    0.0388   the worst of the other 159 address pins

Two causes. The global route's far-pin rule puts a ``buf_8`` on any SRAM
input more than 150 um from its driver, tie nets included, and a ``buf_8``
gives 0.045 ns or more. And the routed wire from ``u_cap2``'s
``addr1[0]`` driver carries 18.3 fF where the placement estimate had 10 fF.
Those ten pins stay under ``[[timing.macro_pin]]`` (held to the constraints'
0.75 ns); every other address pin is judged by sign-off at the kit's 0.04 ns.

On the final database, with the views' parasitics of each corner
(``make sram-pins``, ``build/reports/sram_pins_<corner>.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Address pins (160), worst
     - Over 0.04 ns
     - Tied ``wmask0`` pins (36), worst
     - Over 0.04 ns
   * - ss_100C_1v60
     - 0.0470 ns (``u_cap2`` ``addr1[0]``); next 0.0388 ns
     - 1
     - 0.0673 ns (``u_pre`` ``wmask0[2]``)
     - 9
   * - tt_025C_1v80
     - 0.0308 ns
     - 0
     - 0.0403 ns
     - 1
   * - ff_n40C_1v95
     - 0.0232 ns
     - 0
     - 0.0293 ns
     - 0

Derated SRAM checks
-------------------

The SRAM setup and hold times in the timer's reports now carry the derate:
0.103 ns becomes 0.1133 ns and -0.056 ns becomes -0.0504 ns. From
``make sram-pins`` at ss (``build/reports/sram_pins_slow.txt``):

.. code-block:: text

   Endpoint: u_cap2/u_sram (falling edge-triggered flip-flop clocked by clk)
     -0.1133   20.3684   library setup time
               6.2756   slack (MET)
   Endpoint: u_cap2/u_sram (falling edge-triggered flip-flop clocked by clk)
     -0.0504    8.9551   library hold time
               2.4068   slack (MET)

   RESULT sram_check_derate slow setup -0.1133 hold -0.0504 PASS
   RESULT sram_check_derate typical setup -0.1133 hold -0.0504 PASS
   RESULT sram_check_derate fast setup -0.1133 hold -0.0504 PASS

The script stops with a failure when those two lines do not carry the
derates. With the four ``-cell_check`` lines taken out of a copy of the
constraints it read ``setup -0.1030 hold -0.0560 FAIL`` and exited 1 (on
the detailed route's database and extraction).

Sign-off's sdc check reads the early check derate of 0.90 as one that helps,
by 10%. Every hold value in both SRAM Liberty files is -0.056 ns, so 0.90
raises the requirement and 1.10 would lower it. The item is a ``tool:`` row
in ``signoff/pending``, for the whole run and for the early run.

clk port registers
------------------

On the first pass's input (the detailed route, extracted) the mean ``clk``
arrival was 9.439 ns at ss over 13,413 registers. The 82 port registers
spread from -0.220 ns (``u_sched/port_entry[11]``, ``alloc_entry[11]``) to
+0.427 ns (``u_eq/lanes[1].tap_select[1]``, ``scan_out[5]``). The first pass
moved 25 of them (24 ``clkbuf_2``, ``tap_select[1]`` and
``u_sched/bank[4].sid_word[54]`` one level up), and the second pass 8 more
that its reroute left at -0.150 to -0.152 ns (``reports/eco_port_skew.txt``
of each pass).

Sign-off's ``clocks`` check on the final database, mode func:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Target (specification)
   * - ``clk`` (82 port registers)
     - 0.1387 ns (mean 8.997 ns)
     - 0.0921 ns
     - 0.0854 ns
     - 0.25 ns, met
   * - ``rx_clk`` (58)
     - 0.0451 ns
     - 0.0269 ns
     - 0.0199 ns
     - 0.3 ns
   * - ``reg_clk`` (84)
     - 0.0916 ns
     - 0.0295 ns
     - 0.0172 ns
     - 0.3 ns

The move of ``tap_select[1]`` one level up put its clock pin on a net with
232.3 ps of slew at tt (limit 150 ps): the step does not check the slew of
the net that it moves a register to.

Sign-off
--------

``signoff run signoff/uqa.toml -j 12`` as part of ``make signoff``, with the
pending list of 40523fc (it started before the ``tool:`` row of the SRAM
check derate was written)::

    FAIL  clocks       20 of 22 items passed, 1445 s
            fail slew/func/tt_025C_1v80: 232.26 ps (at most 150), u_eq/lanes[1].tap_select[1]$_DFFE_PN0P_/CLK; 1 of 13970 pins over
            fail slew/scan/tt_025C_1v80: 232.26 ps (at most 150), u_eq/lanes[1].tap_select[1]$_DFFE_PN0P_/CLK; 1 of 13970 pins over
    FAIL  sdc          22 of 24 items passed, 1445 s
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check, sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10%
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 546, recorded as 558 (within 0.02)
    figures: bench_eq_msym_s=13.34 bench_capture_overruns=0 synth_cells=1.0751e+05 die_area_um2=7.9533e+06 core_area_um2=7.2558e+06 cell_area_um2=1.2804e+06 wire_length_um=7.3855e+06 power_mw=152.63 period_ns=12.5 setup_slack_ns=0.16787 hold_slack_ns=0.017078 timed_endpoints=63906 exceptions=14 excepted_endpoints=546 max_delays_ns=12.5
    SIGNOFF FAIL uqa (not signed off): 27 passed; failed: clocks, sdc, record; not applicable: frozen, rebuilt, levels, faults

The other 27 checks pass: slack 48 of 48 (setup +0.1679 ns at ss in mode
func, hold +0.0171 ns at tt, +0.0230 ns at ff), electrical 19 of 19 (the ten
SRAM pins of ``[[timing.macro_pin]]`` aside), ir 0.450% on VDD and 0.455% on
VSS, power 152.6 mW, drc 3 of 3 (3,729 s), lvs, routing, antenna, and every
function, netlist and constraint check. ``runs/signoff.csv`` still holds
r33's figures, against which the record check judged this run. Why the
exceptions cover 12 endpoints fewer than on r33 was not looked into.

``make views`` wrote all 12 views. ``make check-views`` fails only on the
comparison with derates, as on r33 (largest -608 ps at ss, ``scan_out[5]``),
and every figure agrees without derates (largest -67 ps at ss).

Layout picture: runs/r34-layout.png (met1 to met4).

Own checks
----------

``make own-checks`` ran after the sign-off step of the same ``make signoff``.
The first two ran to the end; the rest were stopped during the power ratio,
to land the session's work within its time::

    RESULT scan_shift 8 8 PASS
    RESULT four_state 1 200 PASS

The power ratio, RC correlation, stage margins, the final floorplan check and
the power sources have no result on r34.

Not done
--------

- The global route's far-pin rule still buffers tie nets, and the mask pins'
  slew therefore stays over 0.04 ns; no run has tried tie cells beside the
  pins instead.
- ``u_cap2`` ``addr1[0]`` was not looked into past its net's capacitance.
- No build at 2d53d31 has run the placement stage with the supplies joined
  there; CI runs its global placement.
- The port step's one-level-up move checks no slew; a rule for it, and a new
  run, are still to come.
- ``runs/signoff.csv`` was not rewritten from this run, since the release
  stays on r33.
