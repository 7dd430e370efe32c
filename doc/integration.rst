Sphalerite-UQA integration
==========================

``uqa`` goes into the chip as one hard macro of 3,427.92 by 2,320.16 um, the
outline frozen with the RTL (the specification, Floorplan). It has 232 signal
pins on three edges, three mutually asynchronous clocks with a reset each, one
supply pair (``VDD``, ``VSS``) at 1.8 V, and full scan in eight chains. Signals
route on met1 to met4 inside it, and its supply grid takes met4 and met5 over
the whole die, so the parent reaches it only at its edges. ``make views``
writes what the parent reads: GDS, an abstract LEF, the netlist with and
without physical cells, the constraints of both modes, and Liberty and SPEF at
the slow, typical and fast corners (Views, below).

The block is not signed off yet. Rules and budgets below come from the
constraints, the flow scripts and the specification, and they hold for the
signed-off block. Figures measured on a layout come from runs before sign-off
and are placeholders, marked so in each table, until they are read again on
the signed-off database. The runs quoted are:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What was run
   * - r08
     - trial netlist of 4a507e3, placement at 211b586, routing scripts of
       bda78b4 and 8aa6920, two detailed-route iterations, GDS and the whole
       ``signoff run`` in a checkout of bda78b4 (both modes, three corners)
   * - r09
     - ``signoff run --only power,ir`` on r08's routed database, with feed points
       at the strap ends written from that database (bd59bd0)
   * - r11
     - clock trees on r09's placement (synthesis b5e623c, placement 9e27603) with
       the clock-tree stage of d6aae6d, ``make cts``
   * - r12
     - RTL of ac67679 with the stages of d6a9e27, ``make grt`` from a clean build
       folder, eight threads
   * - r19
     - ``make signoff`` at 0ce3b80 on the frozen RTL, GDS and the whole
       ``signoff run`` (both modes, three corners); SIGNOFF FAIL on port skew
       and seven slew misses, so not the signed-off database
   * - r21
     - the flow at 82dd703 from an empty build folder through the whole
       ``signoff run`` and ``make views``; SIGNOFF OPEN on twelve slew misses
       at ss and ten clock pins at tt, so not the signed-off database
   * - r28
     - the flow of da43d3e from an empty build folder through the whole
       ``signoff run`` and ``make views``, with the record row 27.6 um inside
       the north and east edges (3b1062e); not signed off: nine slew misses
       at ss (runs/r28-route.rst), so not the signed-off database
   * - r33
     - the release run: ``make signoff`` at 3ab4794 from an empty build folder
       in one invocation, the whole ``signoff run`` (SIGNOFF PASS) and
       ``make views`` (runs/r33-release.rst). The project's RC correlation
       check misses (75.3%), so by the specification's rule the block is not
       signed off; the figures below marked r33 come from this database

Pins
----

Pins are grouped by prefix, each group in a band of one edge
(``flow/floorplan.tcl``). The bands below are in die coordinates with the origin
at the south-west corner, worked out from the script on the frozen outline
with the record row 27.6 um inside the north and east edges (3b1062e) and the
capture row 32.8 um above the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 14 38

   * - Edge
     - Ports
     - Pins
     - Layer
     - Band (um)
   * - West
     - ``rx_*`` (with ``rx_clk``, ``rx_rst_n``)
     - 60
     - met3
     - y = 576.70 to 1,124.95, the lower half of the central band
   * - West
     - ``clk``, ``rst_n``
     - 2
     - met3
     - y = 1,124.95 to 1,204.95, 40 um either side of the central band's middle
   * - West
     - ``alloc_*``
     - 66
     - met3
     - y = 1,204.95 to 1,753.20, the upper half
   * - North
     - ``reg_*`` (with ``reg_clk``, ``reg_rst_n``)
     - 86
     - met2 or met4
     - x = 71.18 to 415.96, the strip west of the record SRAMs
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - met3
     - y = 1,014.95 to 1,314.95, 150 um either side of the central band's middle
   * - South
     - none
     - 0
     -
     - supply straps only

The central band runs between the channel above the capture SRAMs and the
channel below the record SRAMs, and the bands follow it, so they stay where
they are as long as the outline and the SRAM rows do. Within its band the
order of the pins is not fixed. ``place_pins`` puts each pin where it shortens
the wire to its cells, once at the floorplan and again at the start of
placement, so buses are not in bit order and positions change from run to run.
On the placed databases up to r13 ``clk`` entered the east edge at y = 1,029 um
(it has been on the west edge since r15), ``rx_clk`` the west edge at y = 818 um and ``reg_clk`` the north edge at
x = 390 um (the specification, Clocking). The parent must take pin positions
from the abstract LEF of the signed-off run. If it needs a fixed order, that
order has to go into the floorplan before the final run.

The die is the frozen outline, 3,427.92 x 2,320.16 um. ``flow/floorplan.tcl``
holds it as constants (87dca98); before that it sized the core from the
netlist, and r12's reduced RTL got a die 25 um narrower (3,402.62 um).

Every input is registered at the port and every output comes from a flop (the
interface document, Ports), so no port has a combinational path through the
block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Clock
     - Period
     - Edge
     - Domain
   * - ``clk``
     - 12.5 ns
     - west
     - ``sched``, ``eq``, ``resp``, ``rec``, ``csr``, capture read side, record and
       preamble SRAMs
   * - ``rx_clk``
     - 24.414 ns
     - west
     - receiver port, minislot compare, capture writer
   * - ``reg_clk``
     - 40 ns
     - north
     - register port handshake, ``reg_irq``

The three clocks are asynchronous to each other. ``clk`` talks to the other
two, and ``rx_clk`` and ``reg_clk`` have no path between them. Each domain has
an active-low reset (``rst_n``, ``rx_rst_n``, ``reg_rst_n``) that asserts
asynchronously and is released through a synchronizer in the domain. A
domain leaves reset only after the domains it talks to have acknowledged the
reset through synchronizers of their clock (the specification, Clocks and resets),
so the parent must keep all three clocks running while any reset is released.
With ``rx_clk`` stopped, for example, a core reset never ends. Outside a reset
release, ``rx_clk`` and ``reg_clk`` may stop and restart, and so may ``clk``
while the block is idle.

The acknowledge hold counts cover partners with periods up to 58 ns beside a
12.5 ns ``clk``, from the bound ``HOLD >= 3 T_partner / T_own + 2`` with
``HOLD`` = 16 in the core (the clock-domain crossing document, Acknowledge
hold). A slower ``rx_clk`` or ``reg_clk`` is outside what the reset scheme was
built for. Faster clocks than the table's are not timed.

A reset of one domain leaves the other two running. What each does alone
(the interface document, Resets, and the crossing document, Each reset alone):

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - Effect
     - Release, from the start of a short pulse
   * - ``rst_n``
     - Registers, watch list, profiles, counters and interrupts to their reset
       values, records fresh. Both queues are emptied, the burst being captured
       is dropped and both halves return to capture. ``alloc_ready`` stays low
       until the release. A register access held by the host is answered once,
       after the release. Preamble and record SRAMs keep their contents.
     - 297 ns (12.5 ns pulse)
   * - ``rx_rst_n``
     - Capture returns to idle. The burst being captured, the queued windows
       and the descriptors not yet taken are dropped and counted in
       ``CNT_RESET_DROP``. A half held by the equalizer stays held until it is
       released. Symbols are ignored. While the clear lasts ``sched`` holds its
       windows, so ``alloc_ready`` can drop once its buffer is full.
     - 275 ns (24.4 ns pulse)
   * - ``reg_rst_n``
     - ``reg_ack`` and ``reg_irq`` are low. A pending request is withdrawn and
       its answer discarded. A write that has reached the core completes.
     - 304 ns (40 ns pulse)

The release times come from the RTL reset simulation and are mostly the
``HOLD`` count, so the layout does not move them. A pulse of one period of the
domain's clock is enough, and the testbench starts with all three resets
asserted together for 300 ns. In the first cycle after a release an access is
served normally: the first allocation offered with ``alloc_ready`` high is
taken, the first symbol with ``rx_valid`` is captured if a window is due, and a
request raised in the first ``reg_clk`` cycle is answered.

Clock latency
-------------

The block's port budgets count from the mean clock arrival at its registers,
not from the clock pin. The parent therefore needs each clock's
insertion delay, from the pin to the mean register arrival, at each corner.
Its clock-tree build must bring the block's clock pins that much earlier than
the parent's registers that talk to the block. The figures to publish come from the
signed-off database and are not final yet.

We will read them as follows. For each corner (``ss_100C_1v60`` with maximum
RC, ``tt_025C_1v80`` nominal, ``ff_n40C_1v95`` minimum) one OpenROAD session
reads the signed-off database, the corner's Liberty and the SPEF that sign-off
extracted, sets ``clock_tree_built``, reads ``constraints/uqa_func.sdc`` and
calls ``mean_clock_arrival`` for ``clk``, ``rx_clk`` and ``reg_clk``. That is the
procedure the constraints take their budgets from (``at_mean_arrival``), so the
published figure and the budgets agree. It takes each register's active edge
midway between its early and late arrival and leaves out clock gates. The
earliest and latest register and the spread of the port registers about the
mean are published with it, from the same session and from sign-off's
``clocks`` check. Each corner gets a separate session, as in ``make views``.

r33, the release run: the mean clock arrival at the registers that sign-off's
``clocks`` check reads (the mean its port-skew items measure against), mode
``func``:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - ``clk``
     - 8.992 ns
     - 4.967 ns
     - 3.293 ns
   * - ``rx_clk``
     - 5.496 ns
     - 3.031 ns
     - 2.023 ns
   * - ``reg_clk``
     - 2.150 ns
     - 1.187 ns
     - 0.787 ns

Port registers lie within 0.306 ns of the mean for ``clk`` at ss on r33, a
miss of the specification's 0.25 ns (sign-off's bar is 0.5 ns), 0.044 ns for
``rx_clk`` and 0.038 ns for ``reg_clk``. The cause is the port registers
themselves: the ``sched`` registers that take ``alloc_entry`` sit beside the
clock's root and arrive early, and ``u_eq`` ``lanes[1].tap_select[1]``, which
drives ``scan_out[5]``, arrives late. Since r34 both ECO passes move such
registers toward the mean (the flow document, ECO). On r35
(runs/r35-release.rst) sign-off reads 0.1401 ns at ss, 0.0968 ns at tt and
0.0888 ns at ff for ``clk``, 0.0458, 0.0275 and 0.0203 ns for ``rx_clk`` and
0.0955, 0.0320 and 0.0198 ns for ``reg_clk``, all within the
specification's targets, and every clock-pin slew passes. The session above
(``mean_clock_arrival``) has not been run on r33's, r34's or r35's database.

Earlier estimates at the slow corner (placeholders):

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 24 22

   * - Clock
     - Target (specification, Clocking)
     - r11, registers (group means)
     - r12, registers after the clock trees
     - r12, mean register arrival
   * - ``clk``
     - at most 10.5 ns, group means within 0.2 ns
     - 9.363 to 11.356 ns (10.10 to 10.57)
     - 9.63 to 12.58 ns
     - 11.45 ns
   * - ``rx_clk``
     - at most 6 ns
     - 5.001 to 5.180 ns (5.00 to 5.18)
     - 5.81 to 6.98 ns
     - not recorded
   * - ``reg_clk``
     - at most 4 ns
     - 2.815 to 3.402 ns
     - 2.21 to 2.57 ns
     - not recorded

Both runs miss the ``clk`` target, which is open. No run has recorded the
typical or fast corner. The specification expects the fast corner's tree to
be about three times quicker. The port registers must sit within 0.25 ns of
the mean on ``clk`` and within 0.3 ns on the other two (the specification,
Clocking). r08 read 2.01 ns on ``clk`` and 2.56 ns on ``reg_clk`` before the
trees were balanced; r33 and r35 are given above.

The timing models of ``make views`` are written with the clocks propagated on
the final database, so their arcs count from the clock pins. What they hold
and leave out is given under Views below.

Port budgets
------------

Budgets are the outside share of the cycle, counted from the block's mean
register clock arrival (``constraints/uqa_func.sdc``). ``alloc_entry``, for
example, must arrive within 5.6 ns of that edge, which leaves the block 6.9 ns,
and ``alloc_ready`` leaves the block 6.9 ns after it, which leaves the parent
5.6 ns. The minimum of 0 ns means that data at an input may change no earlier
than that edge and that an output may change right after it. Each input is
taken as driven by a ``sky130_fd_sc_hd__buf_4`` and each output as loading
20 fF, as the specification's limits give. A weaker driver or a larger load
eats into the block's share.

Functional mode:

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 12 22

   * - Ports
     - Dir
     - Clock
     - Max (ns)
     - Min (ns)
     - Note
   * - ``alloc_valid``, ``alloc_entry``
     - in
     - ``clk``
     - 5.6
     - 0
     - the MAC two blocks away
   * - ``alloc_ready``
     - out
     - ``clk``
     - 5.6
     - 0
     -
   * - ``rx_valid``, ``rx_i``, ``rx_q``, ``rx_ms_start``, ``rx_minislot``
     - in
     - ``rx_clk``
     - 9.8
     - 0
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 20
     - 0
     -
   * - ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - out
     - ``reg_clk``
     - 20
     - 0
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``clk``
     - 5.6
     - 0
     - no data in this mode
   * - ``rst_n``, ``rx_rst_n``, ``reg_rst_n``
     - in
     - own clock, at the pin
     - 0, bounded to 12.5
     - hold cut
     - asynchronous assertion
   * - ``test_mode``, ``scan_en``
     - in
     - none
     - constant 0
     -
     - case analysis

In mode ``scan`` the tester drives ``clk``, ``rx_clk`` and ``reg_clk`` in phase at
50 ns, and every port has 10 ns in and out, a fifth of the tester cycle, on
the clock of its domain (``constraints/uqa_scan.sdc``). ``rst_n``, ``alloc_*`` and
``scan_*`` are on ``clk``, ``rx_rst_n`` and ``rx_*`` on ``rx_clk``, and
``reg_rst_n`` and ``reg_*`` on ``reg_clk``. ``test_mode`` and ``scan_en`` are held
at 1.

Both modes share 0.375 ns of setup and 0.05 ns of hold uncertainty, 5%
derates early and late on cells and nets, 10% on the SRAMs, whose Liberty is
typical only, and a slew limit of 0.75 ns (``constraints/uqa_common.sdc``).

Exceptions
~~~~~~~~~~

The block has no multicycle path and no clock group. A parent that times the
block flat, from its netlist and SPEF, must carry these constraints in the same
modes. A parent that times it by its Liberty model does not see the internal
paths, but its case analysis has to match the mode the model was written in.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Constraint
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func
     - Clock gates follow their enables, the reset synchronizers are in the
       path and the scan multiplexers pass functional data. ``test_mode`` must
       be tied low in functional use.
   * - ``set_max_delay 12.5 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``clk`` to ``rx_clk`` and ``reg_clk`` and back
     - func
     - Every crossing ends on a synchronizer's first stage or on a word held
       stable by a handshake, so its data path is bounded to one core period
       and the hold check between unrelated edges is cut.
   * - Input delay 0 on each reset against its own clock at the pin,
       ``set_max_delay 12.5 -ignore_clock_latency`` and ``set_false_path -hold``
       from the three resets
     - func
     - Resets assert at any time and release through their synchronizers.
       Referred to the mean register arrival, the bound counted the clock's
       insertion delay against the reset's wire (11.45 ns of 12.5 at the slow
       corner in r12).
   * - Three clocks at 50 ns in phase, timed together
     - scan
     - The tester drives the clock pins together. The parent must bring them
       to the block's pins in phase, and the lock-up latches inside absorb the
       different tree depths.
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - scan
     - Shift: root gates held open, raw resets acting directly, every scan
       register on its chain input.

Clock groups between the three functional clocks would remove the 12.5 ns
bound on the crossings and resets, so the parent should relate them through
these bounds instead.

Power
-----

One supply pair serves the whole block. The cells' ``VPWR`` and ``VPB`` and the
SRAMs' ``vccd1`` are on ``VDD``, and ``VGND``, ``VNB`` and ``vssd1`` on ``VSS``.
Power pins are the strap ends on the die edge, where the chip grid is meant to
continue the block's straps. The met5 straps end on the west and east edges,
and the met4 straps on the north and south edges (``flow/floorplan.tcl``, PDN
commands).

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 10 10 25 25

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - First ``VSS`` centre, then ``VDD``
     - Pins
   * - met1
     - horizontal
     - 0.48
     - 2.72 (rows)
     -
     - on the row edges
     - none
   * - met4
     - vertical
     - 1.6
     - 27.14
     - 13.57
     - x = 74.75, then 88.32
     - north and south edges, 121 ``VDD`` and 122 ``VSS`` on each
   * - met5
     - horizontal
     - 1.6
     - 27.2
     - 13.6
     - y = 76.16, then 89.76
     - west and east edges, 81 ``VSS`` and 80 ``VDD`` on each

The pitch is that of one ``VSS`` and ``VDD`` pair, the offset counts from the
core's south-west corner at (61.18, 62.56) um, and the centres are in die
coordinates, as ``make power-sources`` wrote them from a database of the frozen
outline. On the south and north edges the met4 pins run the whole width: the
capture SRAMs stand 32.8 um above the core's south edge and the record SRAMs
27.6 um inside its north edge (from 3b1062e), and the straps reach
the edges over the rows of the strips beyond them. The full list is in
``signoff/uqa.sources.toml``, written from trial r30g's floorplan database.

The parent's met5 straps must meet the block's on the west and east edges at
the same pitch and centre lines, and its met4 straps on the north and south
edges. met5 is the top metal layer, and the block uses it over its whole area,
so no parent strap can cross the block.

Keep-out
~~~~~~~~

The block's abstract is written with ``-bloat_occupied_layers``, so it covers
the whole die on each layer that the block uses, and the block uses met1 to
met5. The parent cannot route over it. Inside the die edge is a margin of
61.18 um on the west and east and 62.56 um on the north and south with no
standard cells. It is not free for the parent either, because it carries the capture SRAMs' write-port
wiring on the south, the record SRAMs' write-port wiring on the north, the strap ends
and the pin access. Because the block's cells stay that far from its edge, it
needs no halo against the parent's cells. The halo that the parent keeps around
the block has not been agreed. It must leave room to reach the 232 signal pins
and the supply pins.

IR drop
-------

The specification allows a static drop of 3% of 1.8 V (54 mV) per rail inside
the block, counted from the strap ends on the die edge as ideal sources, at
the sign-off power of the functional workload at the typical corner, with
8 mW for each SRAM. The drop from the chip's supply to those strap ends is the
parent's and comes on top.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Value
     - Source and status
   * - Drop on ``VDD``
     - 0.450% (8.10 mV)
     - r33 release run, sign-off ``ir``
   * - Drop on ``VSS``
     - 0.455% (8.18 mV)
     - r33 release run, sign-off ``ir``
   * - Block power
     - 152.4 mW (workload run, tt, mode func), about 85 mA per rail at 1.80 V
     - r33 release run, sign-off ``power``
   * - Current density
     - not judged
     - no run

On r33 this level uses about 0.455 of the 3 points, under a sixth of the
budget (r28: 0.45, r21: 0.44, r19: 0.46). r08's drop on an earlier netlist ran from
about 2.3 mV at the west edge to 6.7 mV at the die centre, worst at the
preamble SRAM. These are r33's figures; the block is not signed off while its RC
correlation miss stands (README).

Scan
----

Scan is full. ``scan_replace`` turns every flop into its scan twin at the
floorplan, and after global placement ``flow/scan_chains.tcl`` stitches eight
chains from ``scan_in[k]`` to ``scan_out[k]``, equal within one register. Each
chain runs through a third of its ``clk`` share, its ``rx_clk`` share, the next
third of ``clk``, its ``reg_clk`` share and the last third of ``clk``, with a
``sky130_fd_sc_hd__dlxtn_1`` lock-up latch at each of the four changes of
domain, 32 in all. A chain starts and ends on a ``clk`` register, so the scan
ports are budgeted on ``clk``. It ends on a register with a reset, so
``scan_out`` is known after a reset in functional use, and that register is the
qualifying one nearest its ``scan_out`` pin on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Item
     - Value
     - Source and status
   * - Chains
     - 8
     - ``flow/scan_chains.tcl``, fixed
   * - Chain length
     - 1,719 registers
     - r09 placement of the frozen netlist (b5e623c), placeholder
   * - Chain length, earlier
     - 1,707 (chain 7: 1,706), shift checked on 8 of 8 chains
     - r08 routed netlist
   * - Shift clock
     - 50 ns on all three clocks, in phase
     - the specification, Modes; ``constraints/uqa_scan.sdc``
   * - One load or unload
     - about 86 us (1,719 cycles of 50 ns)
     - derived from r09, placeholder

r12 did not record its chain length. The final one is in
``reports/scan_chains.txt`` of the signed-off run. For test, ``test_mode`` is
held at 1, which keeps the root clock gates open and lets each raw reset act
directly, with the synchronizers and acknowledges bypassed. ``scan_en`` at 1
selects shift and opens the synthesis clock gates, and at 0 the registers
capture. ``test_mode`` must be 0 in functional use.

Several parts of test are not covered yet. No test patterns have been
generated and no fault coverage measured. SRAM inputs are not observed. Only
shift is timed (mode ``scan`` holds ``scan_en`` at 1), so the capture cycle and
the switching of ``scan_en`` between shift and capture are not timed in either
mode, and the settling time that ``scan_en`` needs has not been measured. The
netlist simulation of the chains checks shifting only.

Views
-----

``make views`` writes the views into ``build/views`` from the final database,
``build/flow/6_final.odb``. Each corner has an OpenROAD session of its own,
because with several corners loaded a timing model takes the slow corner's
delays, and each mode's constraints are written in one more session.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - File
     - Contents
     - Written by
   * - ``uqa.gds``
     - layout with the cells' and SRAMs' own layouts, pin shapes on datatype
       16 of each pin's layer and a label of the pin's name on datatype 5
     - ``flow/gds.sh`` from the final DEF, copied
   * - ``uqa.lef``
     - abstract: signal pins on their edges and layers (Pins, above), ``VDD``
       and ``VSS`` as the met4 and met5 straps that reach the die edge,
       obstructions over the whole die on li1 to met5
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``uqa.v``
     - netlist without physical cells (taps, fill, decap, diodes and any
       master without a signal pin)
     - ``write_verilog -remove_cells``
   * - ``uqa_physical.v``
     - netlist with every cell and its supply connections
     - ``write_verilog -include_pwr_gnd``
   * - ``uqa_func.sdc``, ``uqa_scan.sdc``
     - each mode's constraints as OpenSTA reads them on the typical
       parasitics, with the ``sky130_fd_sc_hd__buf_4`` input drivers and the
       reference pins that ``at_mean_arrival`` picks
     - ``write_sdc`` after ``read_sdc``
   * - ``uqa_slow.spef``, ``uqa_typical.spef``, ``uqa_fast.spef``
     - parasitics from OpenRCX with the kit's max, nom and min rules
     - ``extract_parasitics``
   * - ``uqa_slow.lib``, ``uqa_typical.lib``, ``uqa_fast.lib``
     - timing model of mode ``func`` at ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``
     - ``write_timing_model``

The models are written with the clocks propagated, so each arc counts from
the clock pin. ``write_timing_model`` would count an input's driving cell into
every arc, so ``flow/views.tcl`` sets ``::uqa_model_ports``, and
``constraints/uqa_common.sdc`` then leaves out its ``set_driving_cell``. The
parent's own driver on a pin is counted once. The flow and sign-off keep the
drivers. In the trial on r08's database below, leaving them out moved the
slow model's clock-to-output arcs by -0.22 to -0.44 ns and its input checks
by up to 0.49 ns. That is far more than the 25 ps or so of a lightly loaded
driver, because the buffer drove the clock pins' nets and data nets of up to
146 fF inside the block (``reg_addr[0]``).

The models have three limits that the parent must allow for:

* ``write_timing_model`` sets the port delays, the loads and every derate of
  the constraints aside while it writes. A model therefore holds the block's
  timing without on-chip variation (5% on cells and nets, 10% on the SRAMs)
  and without clock uncertainty. The uncertainty is the parent's own. The
  derates are lost: a parent derate on the model's clock-to-output arcs puts
  the late derate back, but setup and hold are check arcs and take none. On
  r08 the derated block needed up to 0.64 ns more setup and hold at the slow
  corner than the model gives (``scan_in[0]``), and its clock-to-output was up
  to 0.98 ns later (``alloc_ready``). A parent that times the block by its
  models must keep that much in its port budgets, or time the block flat from
  ``uqa.v`` and the SPEF.
* A clock-to-output table is the output driver's delay with the parent's load
  alone, so it leaves out the wire inside the block between the driver and the
  pin. It is optimistic by about 3 ps per fF of that wire at the slow corner
  (a fit over r08's 43 rising figures, correlation 0.9999), 0.42 ns on
  ``alloc_ready``, whose net inside the block is 158 fF.
* Each output has one clock-to-output per clock edge, the late one, which a
  parent's hold check on a path from that output uses as well. Mode ``scan``
  has no model.

Checks
~~~~~~

``make check-views`` runs after ``make views``. It reads the block's own
timing at its ports per corner in OpenSTA (``scripts/check_views.tcl``): the
final database, the corner's SPEF and ``constraints/uqa_func.sdc`` without the
input drivers. An input's setup figure is its data delay to the register less
the capture clock's latency plus the register's setup time, worst over the
endpoints, and a hold figure is the latency less the data delay plus the hold
time. An output's figure is its arrival after the launching clock edge with
the 20 fF load, and the model is read at 20 fF. The port budgets, their
reference pins and the clock uncertainty drop out, so the figures are in the
model's terms. Each figure is read once without derates, as the model is
written, and once with the constraints' derates. ``scripts/check_views.py``
then compares every port's figures with the models and checks the layout
views against each other. It lists every compared port with both figures in
``build/views/check/check_views.rpt`` and fails on any file or line it can't
read. A model and the block agree within 20 ps or 2% of the block's figure,
whichever is larger.

Note that the model and the block's figure both come from OpenSTA on the same
parasitics. Their agreement shows that a model was written at the right
corner, from the right constraints and without drivers (r08's earlier models,
written with the drivers, miss 336 of 813 figures at the slow corner), but it
is no independent timing of the block.

The trial ran on r08's database, with an earlier RTL, two detailed-route
iterations and a die 2.76 um narrower than the frozen one, so its figures are
not the hand-off's. The views came from ``make -o finish views
FLOW_THREADS=1`` with the scripts of 74768ca (``-o finish`` because r08's
database was not built by the current stages), and the check from ``make
check-views FLOW_THREADS=1`` with those of f9bcd61. Each took about 12 minutes
on one thread.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Item
     - Rule
     - Trial on r08
   * - files
     - the 12 views are present and not empty
     - pass
   * - sdc
     - both modes define ``clk``, ``rx_clk`` and ``reg_clk``
     - pass
   * - netlists
     - ``uqa.v`` has no tap, fill, decap or diode cell of the kit, and
       ``uqa_physical.v`` has them
     - pass (0 and 563,391)
   * - lef pins
     - every signal pin lies on its edge and layer
     - pass, 232 pins
   * - lef power
     - ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) have shapes on met4
       and met5
     - pass
   * - lef obstructions
     - met1 to met4 are obstructed
     - pass, the whole die on each
   * - gds labels
     - every LEF signal pin has a label of its name in the top cell, on its
       layer (met2 69/5 to met5 72/5, as in the kit's KLayout layer
       properties), inside its LEF rectangle and on a pin shape
       (datatype 16)
     - pass, 232 of 232
   * - gds label names
     - every label in the top cell names a LEF pin, and a supply label lies in
       its pin's shapes
     - pass, 236 labels (met2 86, met3 146, met4 2, met5 2)
   * - model, per corner
     - setup and hold of every input but the clocks, per data and clock edge,
       and clock-to-output of every output, against the block without derates
     - fail: the 727 input figures agree to within 1 ps at each corner,
       19, 18 and 20 of 86 clock-to-output figures miss at slow, typical and
       fast (worst -419, -225 and -147 ps on ``alloc_ready``)
   * - derates, per corner
     - the same figures against the block with the constraints' derates
     - fail: all 813 at each corner (worst -979, -531 and -352 ps on
       ``alloc_ready``)

``test_mode`` and ``scan_en`` are constant in mode ``func`` and have neither a
path nor an arc, and each reset has a recovery figure for its rising edge
only, since its hold is cut. Both are listed in the report as such.

``make check-views-fault`` runs the check on two bad inputs and passes only
if each fails for its own reason. One is a copy of the abstract with
``alloc_valid`` renamed, which must fail with that pin lacking a label and the
``alloc_valid`` label lacking a pin. The other is a copy of the slow model
with the setup of ``alloc_valid`` (rising data) moved by 0.5 ns, which must
fail on that arc and on no arc that the clean model passes. With the scripts
of 4f6376b on r08's views both failed as required. The edited arc read
-6.481 ns against the block's -6.981 ns, and the clean one agreed to 0 ps.

Placeholders
------------

These figures stand until the signed-off run, and each is replaced from that
run's database and reports.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Figure
     - Current value
     - Where it comes from at sign-off
   * - Pin positions and order within each band
     - only the clock pins' positions on placed databases
     - abstract LEF of ``make views``
   * - Die size as built
     - frozen outline since 87dca98 (r12 was 25 um narrower)
     - sign-off goal on the die area
   * - Clock latency per clock and corner
     - r33: mean arrival per clock and corner from sign-off ``clocks`` (above)
     - ``mean_clock_arrival`` on the final database, sign-off ``clocks``
   * - Port-register spread about the mean
     - r33, r28 and r21: every clock within 0.5 ns (sign-off ``clocks``,
       port skew passes; r33: 0.306 ns on ``clk`` at ss); r19: 0.625 ns on ``clk`` (the head of scan chain 3); r08:
       2.01 ns (``clk``), 2.56 ns (``reg_clk``)
     - sign-off ``clocks``
   * - Static IR drop per rail
     - 0.450% and 0.455% (r33)
     - sign-off ``ir``
   * - Block power and current per rail
     - 152.4 mW (r33)
     - sign-off ``power``
   * - Chain length and shift time
     - 1,742 to 1,743 registers per chain (r33, floorplan check), about
       87 us at the 20 MHz scan clock
     - ``reports/scan_chains.txt``
   * - Halo around the block
     - not agreed
     - the parent's floorplan
   * - ``scan_en`` settling time before capture
     - not measured
     - no check yet
