Sphalerite-UQA implementation flow
==================================

The block is implemented flat on sky130hd (the sky130A kit, ``sky130_fd_sc_hd``
and its SRAM macros) and closed at 80 MHz at ``ss_100C_1v60``. Synthesis runs in
OpenROAD-flow-scripts (ORFS) from ``$FLOW_HOME``. Everything after synthesis is
our own OpenROAD Tcl, one script per stage, and each stage saves a database so
that a change restarts the flow from the stage that it touches.

Stages and targets
------------------

``flow.mk`` is included by the top-level ``Makefile``. Every output lands under
``build/flow``. Each stage is stamped with a hash of the content of its inputs,
its settings and the previous stage's stamp, so that a fresh checkout, whose
files all carry new dates, reruns only what changed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Target
     - Script
     - Result
   * - ``tech``
     - ``flow/tech.py``
     - ``build/flow/tech``: cell lists, RC fit, setup margins, SRAM views
   * - ``synth``
     - ``flow/config.mk``, ``flow/synth.tcl``, ``flow/cell_count.py``
     - ``build/flow/1_synth.v``, ``build/flow/reports/cell_count.txt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``build/flow/2_floorplan.odb``, ``reports/floorplan.txt``
   * - ``place``
     - ``flow/place.tcl``, ``flow/scan_chains.tcl``, ``flow/picture.py``
     - ``build/flow/3_place.odb``, timing, congestion, area and scan reports,
       ``reports/place.png``
   * - ``cts``
     - ``flow/corners.py``, ``flow/cts.tcl``, ``flow/scan_hold.tcl``
     - ``build/flow/4_1_cts.odb`` (func), ``build/flow/4_cts.odb`` (after the
       shift-path hold repair)
   * - ``grt``
     - ``flow/grt.tcl``
     - ``build/flow/5_1_grt.odb``, congestion, timing and antenna reports
   * - ``drt``
     - ``flow/drt.tcl``
     - ``build/flow/5_2_route.odb``, router violations, extracted timing
   * - ``eco``
     - ``flow/extract.tcl``, ``flow/eco.tcl``, ``flow/eco_route.sh``,
       ``flow/eco_route.tcl``
     - ``build/flow/5_3_eco.odb``, the fast corner's SPEF of the routed
       database, slack before the repairs, router violations and antennas
   * - ``eco2``
     - the same scripts, on ``build/flow/5_3_eco.odb`` and its SPEFs
     - ``build/flow/eco2/5_3_eco.odb``, its SPEFs and reports, in a folder of
       its own
   * - ``finish``
     - ``flow/finish.tcl``, ``flow/gds.sh``
     - ``build/flow/6_final.odb``, ``.def``, ``.v`` and ``.gds``
   * - ``views``
     - ``flow/views.tcl``
     - ``build/views``: GDS, abstract LEF, netlist, constraints, and Liberty
       and SPEF at the slow, typical and fast corners
   * - ``signoff`` (``Makefile``)
     - ``signoff run`` and ``own-checks``
     - the whole sign-off run in ``build/signoff/uqa`` and the project's own
       checks (see Checks)
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - the floorplan and scan-plan rules on the placed database
   * - ``check-floorplan-fault``
     - ``tests/faults/rotate_macro.tcl``
     - the same check on a copy with one capture SRAM turned, which must fail
   * - ``ci-flow``
     - ``flow/ci_checks.tcl``
     - constraint, macro and supply checks in both modes, then the early
       sign-off run on ``build/flow/3_place.odb``

OpenROAD runs with four threads and ORFS with ``NUM_CORES = 4``
(``FLOW_THREADS`` changes both; the runs after placement in the records used
eight). A stage gives the same result at a fixed thread count. Logs go to ``build/flow/logs``.

Technology set-up
-----------------

``flow/tech.py`` reads the kit and writes ``build/flow/tech``. It only removes
cells or tightens limits, never the reverse.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and rule
   * - ``dont_use.txt``
     - The platform's probe and low-power cells, any cell that lacks a view at
       ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95`` or is marked
       ``dont_use`` there, and the three-state cells. Used by every stage.
   * - ``synth_dont_use.txt``
     - The above, plus the clock cells, the delay cells and everything of the
       clock footprint, which only the clock tree and hold repair may place.
   * - ``clock_cells.txt``
     - Buffers and inverters of the clock footprint whose rise and fall delays
       at a quarter of their own load limit differ by less than 25% at typical
       (this leaves out the weak ``_1`` sizes), and the integrated clock gates.
   * - ``hold_buffers.txt``
     - Single-input buffers at least 1.5 times slower than the median plain
       buffer at the fast corner and no larger than it, sorted by delay.
   * - ``layer_rc.tcl``
     - ``set_layer_rc`` for li1 to met5 and the vias at the slow corner, from
       the committed fit ``flow/layer_rc_fit.tcl``, and ``set_wire_rc`` for
       signals (met2, met3) and clocks (met3, met4). See below.
   * - ``margins.tcl``
     - The setup margin of each stage with its evidence, derived below.
   * - SRAM views
     - Copies of both SRAMs' LEFs with ``ANTENNAGATEAREA 0.06`` on every input
       pin. The stages read the kit's SRAM Liberty as installed.

The SRAM LEFs carry no antenna data, so the router would leave their inputs
unprotected while ``check_antennas`` passes. With a gate area on each input the
antenna repair sees them. The SRAMs have a typical view only, which is used at
every corner with a 10% derate on delays and on setup and hold checks.

Wire parasitics
~~~~~~~~~~~~~~~

Sign-off extracts every corner with OpenRCX and the kit's Calibre-derived
rules (``max`` at the slow corner, ``min`` at the fast one), with the via
resistances of the kit's nominal technology LEF at every corner (9.3 ohm for
``mcon``, 4.5 for ``via``, 3.41 for ``via2`` and ``via3``). The flow's estimate
at placement, clock trees and global route is one resistance and capacitance
per micron for each layer and one resistance per via (``set_layer_rc``), and we
fit that table to the same extraction of a routed database of this block.
``make rc-fit`` writes the fit to ``flow/layer_rc_fit.tcl``, which is committed.
``flow/tech.py`` writes its slow corner to ``layer_rc.tcl`` for placement, and
``flow/corners.py`` writes both corners for the later stages. The placement
estimate takes its per-micron values for signals from met2 (vertical) and met3
(horizontal) of that table, and for clocks from met3 and met4.

The fit starts from the kit's values. For each layer these are a minimum-width
wire between the layers below and above, with each neighbouring track taken
for half of its length and coupling counted once to ground, read from the
rules file. Layers and vias that carry under 1% of the routed length or vias
(li1, met5, ``via4``) keep them. At the slow corner a fitted value under the
kit's is held at the kit's, so that the fit can only slow the estimate down;
on r08 only ``via`` was held (fitted 4.46 ohm).

The fit works on every net routed over 100 um, with its routed segments, vias
and sink pin loads. The capacitance of each layer comes first, by least squares
on each net's extracted capacitance, because the driver sees the whole net.
Resistance per layer and per via then comes from least squares on the
worst-sink Elmore delay with those capacitances. Both minimize relative errors
and are repeated with Huber weights, so that a net more than 10% off counts as
if it were at 10% and a few odd nets cannot pull the table. The committed table is
fitted to r18's final route (``scripts/rc_correlation.sh --fit`` on the
``6_final.odb`` of ``make signoff`` at 0621182, 21,746 nets); the slow corner
came out as below.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Layer or via
     - R kit (ohm/um)
     - R fit (ohm/um)
     - C kit (fF/um)
     - C fit (fF/um)
     - Share of length
   * - met1
     - 0.832
     - 1.800
     - 0.165
     - 0.190
     - 38.6%
   * - met2
     - 0.832
     - 1.776
     - 0.134
     - 0.176
     - 30.1%
   * - met3
     - 0.116
     - 0.232
     - 0.185
     - 0.228
     - 24.3%
   * - met4
     - 0.116
     - 0.236
     - 0.149
     - 0.202
     - 7.0%
   * - ``mcon`` / ``via`` / ``via2`` / ``via3`` (ohm)
     - 9.3 / 4.5 / 3.41 / 3.41
     - 9.46 / 4.65 / 6.75 / 2.99 (held at 3.41)
     -
     -
     - 31% / 54% / 12% / 3% of vias

The table before it was fitted to r08's route, an earlier netlist with a
congested and unfinished route (14.5 m of wire against r18's 7.3 m). On r18
it overestimated wire delay by a median of 9.7%, and only 47.4% of the nets
were within 10% (r18's RC-correlation check). Against r08's table the new one
has 9% to 16% less capacitance on met1 to met4, about the same metal
resistance, and less ``mcon`` resistance (9.46 against 15.9 ohm). At the
slow corner ``via3`` came out under the kit's value and is held at it.

On r18 the new table, as the stages use it, is within 10% of the extraction
for 74.7% of the nets (median -0.7%, 90th percentile of the error 16.7%, correlation 0.973), and
74.6% when every other net is fitted and the rest judged; the fast corner
gives 77.6%. The target is 90%, so the figure is a miss. The worst nets are
input port nets between the pin and its buffer (``alloc_entry``, ``rx_i``),
which the estimate puts 60% to 74% over the extraction. The reasons found on
r08, below, still hold: on r18 the table's capacitance is within 10% of the
extracted for only 66.3% of the nets (coupling is 46% of the median net's
capacitance), and with both totals matched the estimate is still 5.1% short in
the median. The r08 figures follow.

The kit's resistance was about half of OpenRCX's on every metal layer, because it is
read from the capacitance tables of the rules file while OpenRCX uses their
resistance tables. The kit's capacitance assumed fewer neighbours than the
routed block has: coupling is half of the extracted capacitance of the median
net.

On r08, the table fitted to it was within 10% of the extraction for 79.3%
of the nets, with a median error of -0.9%, a 90th percentile of 14.4% and a
correlation of 0.997, and 79.7% when every other net is fitted and the rest
judged. The target is 90%, so the figure is a miss, and no per-layer table
reaches it on this database. Taking the error apart net by net shows why:

* Capacitance. A net's extracted capacitance depends on its neighbours, and
  the table's is within 10% of it for 85% of the nets. That error alone leaves
  90.6% of the delays within 10%.
* Resistance and its place on the net. With the table's totals scaled to the
  net's own extracted capacitance and resistance, the estimate is still 9%
  short in the median, and 3% to 19% short from the 90th to the 10th
  percentile. The fit makes up for the median with a resistance 10% above the
  extracted totals, and the spread stays. Part of it is the extraction's own:
  OpenRCX merges resistors up to 50 ohm, as sign-off runs it, and lumps their
  capacitance at fewer nodes. Extracted without merging (``-max_res 0``), the
  median falls to 6% and the fit reaches 81.5%.
* Vias carry 23% of the median net's delay, and the ``mcon`` value (15.9
  against 9.3 ohm) takes in the pin access.

The stages' own estimates are further off on the same nets. The placement
estimate (Steiner trees on met2 and met3, no vias) is within 10% for 11.3% of
them, with a median of -32%: against the same table on the routed segments it
is 15.5%, so the tree, not the table, is most of it. Its net resistance is 25%
low in the median (met1 and vias), and its capacitance is right in the median
but 47% low at the 10th percentile, where the route detours. The global-route
estimate along the routed database's own guides is within 10% for 47.0%
(median -4.8%), and 60.5% against the table on the routed segments, with the
capacitance within 5% and the resistance 11% high in the median. Scaling the
placement estimate's resistance and capacitance does not help, because its
error is spread, not biased. The short nets, which the check leaves out, go
the other way: for the 91,039 nets under 5 fF extracted, the global-route
estimate has more than twice the capacitance in the median (+119%), since its
segments run between global-routing cells, coarse against a net of a few
microns, and the placement estimate 17% more. Most cells on a path drive such
nets, so this is the likely reason that the global-route view is about 1 ns
pessimistic in the median (see Setup margins); it was not separated further. The fast corner fits in the same way (80.8%
within 10%). These figures rest on r08's database; the committed table is r18's fit above.

Synthesis
---------

ORFS synthesizes ``rtl/*.sv`` through the slang front end with our own script,
``flow/synth.tcl``, which is the stock sequence with the clock-gate pass added
and one step ahead of the memory passes: an array written at several elements
in one cycle (a shift register, a tap set) becomes one flop per element. Left
to the memory passes, neighbouring elements of ``u_resp``'s group delays and
phases merged into 64-bit words named after their first element, and sign-off's
comparison with the RTL paired the wrong flops.
The settings are chosen for speed, because synthesis decides what the slow
corner can reach:

* ``ABC_AREA = 1``. The ORFS area script maps for delay on sky130hd, while the
  speed script's ``&nf`` turns the slicer's adders into long ``maj3`` chains.
* Kogge-Stone carry trees only in ``uqa_eq`` and its lanes, which hold every
  path that needs a fast adder, and the Brent-Kung default elsewhere, with
  the early ``abc -fast`` left in (empty ``SYNTH_ARGS`` and an empty
  ``ADDER_MAP_FILE``). Kogge-Stone everywhere cost a fifth more cells for
  slack that only the equalizer uses.
* ``SYNTH_HIERARCHICAL = 1`` with every module kept. Cells then keep their
  unit's name for the count, and equal registers in different lanes or
  synchronizers are not merged.
* ``ABC_CLOCK_PERIOD_IN_PS = 12500``, the core period.

Register groups with an enable are gated by Yosys ``clockgate`` ahead of flop
mapping, with ``sky130_fd_sc_hd__sdlclkp_4`` and at least four registers per
gate (a smaller group costs more in the gate than it saves). The pass ties the
gate's test enable low. The script marks the gates that the RTL instantiates,
then adds a ``scan_en`` input to every module on the way from the top to a new
gate and wires each new gate's ``SCE`` to it, so that the gate opens for shift
and follows its enable in every other cycle. A new gate is the only hold of its
registers: wired to ``test_mode``, as the root gates are, it stayed open in the
capture cycles of scan mode, and the gate-level ``scan`` run read 0 from every
register.

``flow/cell_count.py`` walks the module hierarchy of ``1_synth.v`` and writes
``reports/cell_count.txt`` by unit. The count holds logic cells, flops, latches
and clock gates, with inverters that drive logic. Buffers, inverters whose
every load is another inverter (pairs that act as a buffer), ties, taps and
fill are left out and listed apart.

Floorplan
---------

Core size
~~~~~~~~~

The outline is the one fixed at RTL freeze: 807 rows by 7,186 sites, a core of
3,305.56 x 2,195.04 um and a die of 3,427.92 x 2,320.16 um. ``flow/floorplan.tcl``
holds it as constants, because sized from the netlist
the reduced RTL of r12 gave a core 25 um narrower (3,280.26 um) and a die below
the frozen area. The derivation below is how the outline was found. It was a
1.5:1 rectangle of (cell area + SRAM area) / 0.46, taken from the synthesized
netlist once every flop had become its scan twin, so that the area was the one
placement would see. Taps came after the sizing and were left out of it.

For the netlist of the synthesis settings before freeze:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Cell area with scan flops
     - 868,044 um2
   * - SRAM area (8 x 683.10 x 416.54 + 479.78 x 397.50)
     - 2,467,020 um2
   * - Core area at 46%
     - 7,249,800 um2
   * - Core, 807 rows
     - 3,302.80 x 2,195.04 um (1.50:1)
   * - Die, with the routing margin
     - 3,425.16 x 2,320.16 um

The height is the whole number of 2.72 um rows nearest to the ideal whose top
lies 0.8 um (within 0.2 um) above a multiple of 6.9 um from the core origin,
because the record row's top edges lie a whole number of tiles below it, and
SRAM top edges on that grid route cleanly where 2.5 and 3.6 um did not. 807 rows give 2,195.04 um,
0.84 um above the grid. The width then holds the area. Should a netlist be too
small for the capture row (four SRAMs and five channels, 3,033.7 um) the core
is widened to it and the lower utilization shows in the report.

Around the core is a routing margin of 61.18 um in x (133 sites) and 62.56 um
in y (23 rows), where no cell is placed. It completes the channel ring of the
SRAMs that sit on the core's edges: their write ports on the outer side are
wired there.

SRAMs and channels
~~~~~~~~~~~~~~~~~~

The SRAMs are found by master name and told apart by instance name (``cap``,
``rec``) and placed with ``place_macro -exact``.

* The capture row (``u_cap0`` to ``u_cap3``, west to east, unmirrored) starts one
  channel from the west edge, with 60.26 um channels (131 sites) between the
  SRAMs and at both ends. Port 1's read data on the north side face the logic,
  and port 0's write bus runs in the strip below. The row sits 32.8 um above
  the core edge: four global-routing tiles (27.6 um), then 5.2 um, the least
  further lift that puts its top edges at 511.9 um in die coordinates, 1.3 um
  above an edge of the global router's 6.9 um tiles, which count from the die
  origin. The read port's pins on the top edge are 1.06 um
  tall on met4 and must lie inside one tile. With the tops 0.8 um into a tile
  (r14) the pins straddled the tile edge, and the global route found no
  vertical capacity for them in 104 tiles along the capture row. The preamble
  SRAM's top is lifted the same way. Rows are cut 5.2 um around every SRAM.
  Ten rows lie under the capture row, under a soft blockage, for buffers and
  antenna diodes. Until r28 the row sat 5.2 um above the
  core edge with no row under it. On r28, ``u_cap0``'s address nets then ran
  725 to 791 um of met1 in the global-route tiles across the core's south
  edge, round the SRAM, with no site for a buffer halfway. Those were the
  four capture misses at sign-off, 0.79 to 0.83 ns at ss. Global route takes
  met1 off this strip, as it does north of the record row (``flow/channels.tcl``).
* The record row (``u_rec0`` to ``u_rec3``, mirrored about the x axis) stands
  27.6 um (four global-routing tiles) inside the north and east edges, with a
  channel west of each SRAM. Port 1's read data face south into the logic.
  The strip north of the row holds eight rows and the strip east of it rows
  about 25 um long, both under soft blockages, for buffers and antenna diodes on the write port's pins
  (top edge) and ``u_rec3``'s port 1 pins (east edge). Until 3b1062e the row was
  flush with both edges, so those pins faced the routing margin: their nets ran
  long met1 or met2 there with no site for a buffer halfway (r23: ``u_rec3``
  ``addr0[7]`` 0.855 ns at ss over 793 um of met1), and antenna diodes for
  them fell 267 to 279 um from any row, beyond the legalizer's reach (r24,
  r25g: DPL-0036). This leaves a 300 um strip in the north-west corner for the
  register pins.
* ``u_pre`` stands on the channel above the capture row at 55% of the core
  width, east of the equalizer's area, lifted to the same top-edge grid.

Every channel, including the band above the capture row and the one below the
record row, is a soft placement blockage. The placer fills open channels with
logic, and global routing then overflows at their mouths. Repair buffers may
still go there. The central band between the two channels is 1,232 um tall.

Pins and power
~~~~~~~~~~~~~~

Pins are placed by name prefix in die coordinates: ``rx_*`` on the west edge in
the lower half of the central band, ``alloc_*`` in its upper half, ``reg_*`` on
the north edge west of the record row, and ``clk``, ``rst_n``, ``test_mode`` and
``scan_*`` within 150 um of the centre of the east edge. Horizontal pins use
met3 and vertical pins met2 and met4. Placement moves them along their band
once the cells are placed.

The grid has met1 rails, met4 straps of 1.6 um at a 27.14 um pitch and met5
straps of 1.6 um at 27.2 um, all run out to the die edge, where the chip grid
continues them (met5 on the west and east edges, met4 on the north and south).
The met5 straps cross every SRAM, and a macro grid drops vias onto the SRAM's
met4 supply ring (``vccd1``, ``vssd1``). Taps (``tapvpwrvgnd_1``) stand 14 um
apart in a checkerboard. Signals route on met1 to met4 and clocks on met3 and
met4.

Placement
---------

Placement runs at the slow corner with the functional constraints. Its repairs
use the synthesis don't-use list, so that the clock and delay cells stay free
for the clock tree and hold repair.

Every port first gets its own ``buf_4``. ``buffer_ports`` passes over inputs
under case analysis, so ``scan_en`` and ``test_mode`` are released for it, and
each tie load gets its own ``conb_1``, which keeps a free site on each side
because it breaks npc.2 beside some cells.

The units are guided into the data-flow order of the specification (Floorplan)
by where their cells start (``flow/guides.tcl``). The central band, between the
channels of the capture and record rows, is cut into columns from west to east:
the register port and ``csr``, ``sched``, the window queue and the capture writer
stacked north to south in the west column, then ``eq`` with ``u_pre`` under a
strip for ``rec``, then ``resp``. ``rec`` sat at the east end until r13, where its
record check reached ``sched`` across 2.3 mm and its write data the west record
SRAM across 2.9 mm. Under the middle of the record row both are about half as
far. The preamble registers of ``csr`` start in the ``eq`` column beside the
preamble SRAM, because its read data has half a cycle to reach them (-1.95 ns
from the north-west corner in r13). Each column's width and each unit's height within it is
its share of the cell area, which puts every guide at the band's mean density.
Every cell starts at its guide's centre, within a fifth of the guide's width and
height, cells of no unit at the band's centre, and global placement then runs
from there without its own initial placement. The pins move to their cells once
these are seeded. Left to the placer, r09 split ``resp`` between the north-west
and the middle of ``eq``, put ``csr`` in two places and ``sched`` several hundred
micrometres east of its pins. A spread start (each cell anywhere in its guide)
does not work: the placer takes its routability snapshot in the first
iteration, at 40% overflow, and returns to the scattered start after every
round of inflation.

``scan_en`` and ``test_mode`` then get a plain two-level buffer tree, one
``buf_4`` for the loads of each 100 um tile and one ``buf_8`` for the leaf
buffers of each 1,000 um tile. Left whole, the placement estimate of a net
with 14,000 pins reduces one huge tree for each of its loads, and that held
``repair_design`` for over 40 minutes.

The timing-driven global placement runs at a target density of 0.33. The
cells alone take 27% of the free area, so 0.33 spreads them over about 80% of
it. At 0.5 the logic packed into the middle of the central band, its east
third stayed empty, and met2 overflowed there, because only met1 to met4
carry signals. Both the timing-driven placement and CI's plain one are
routability-driven: the placer routes globally between rounds and inflates the
cells of overflowed tiles, by the router's own estimate
(``-routability_use_grt``), to at most twice their area and a local density of
0.6. The caps keep it from what an uncapped run did on a flat block, inflating
the cells until the core overflowed. On the frozen netlist in mode global the
estimate after placement fell from an overflow of 57,886 to 31,571 with it,
against 34,614 by the wire-density estimate (r09). On this netlist the placer
reports a divergence at about 19% overflow and returns to its snapshot of least
wirelength, which the legalizer then spreads. A smaller step limit
(``-max_phi_coef 1.03``) lets it converge to 10% overflow, but the estimate then
rose to 120,369 with routability and 130,221 without, so the stock step stays.
The nets are reweighted once, at 40% overflow, because each round repairs and
rebuffers the whole design, about 45 minutes at 140,000 instances.

After global placement the ``scan_en`` and ``test_mode`` trees are taken out
and built again by where their loads now are, because the first ones grouped
the loads by their seeds. Every net with 100 reset loads or more (the core
reset, 3,170 loads) gets the same two-level tree: left to ``repair_design``, the
core reset became a chain of about 60 buffers, 10 ns long, and recovery from it
failed by 3.3 ns (r10). The scan chains are stitched next (see Scan). The enable
flop of each root clock gate is then moved beside its gate, any buffer that
placement put between them is taken out, and the net is kept from repair,
because the gate's clock pin is early and the enable, which opens one cycle
ahead, only gets a cycle less the insertion delay. The enable's other loads
(the next scan register and any logic) move behind a ``buf_2`` beside the flop,
so that the kept net stays a few microns long; with the far loads on it, r06
saw slews of 1.7 to 2.3 ns there after the clock tree. A register that takes
an SRAM's read data alone moves beside its pin, since the data have half a
cycle. A register of an equalizer lane whose output leaves the lane moves
beside the cell that drives its D pin (150 registers, 9597379). Global
placement had put lane 1's product registers beside their loads in the shared
accumulator, 1.2 mm from the lane. Their data then crossed 15 wire buffers
(-0.13 ns after r17's detailed route), while the accumulator path had 7.9 ns
to spare. In the trial of runs/r18-eco2.rst the placed slack went from
-1.735 to +0.423 ns. Each port's own buffer then moves to the core edge
beside its pin (213 buffers). Global placement had pulled the register port's
output buffers to their flops, 300 to 776 um from their pins on the north
edge, and the hand-off timing model, which cannot hold a long wire behind an
output pin, then read ``reg_rdata[2]`` 0.23 ns earlier than the block (r18's
views): its buffer drove 0.126 pF of wire with 0.15 ns of wire delay to the
pin. The long wire now lies between the flop and the buffer, where repair
sees it. The database is then written (``3_1_place_gp.odb``) and repair runs in a
session of its own (``flow/place_repair.tcl``): in the placing session
``repair_design`` passed over every net that odb had built after global
placement, and 12,101 slew violations on the rebuilt trees and the lock-up
latch outputs stayed on the placed database, where a fresh session repairs
them all.

That session first gives each SRAM address and mask pin that a signal drives
(160 of them; the other 36, all ``wmask0``, are tied) a ``buf_16``, a ``clkinv_16`` and a
``clkinv_16`` of its own, in a line out from the SRAM edge beside it
(``flow/pin_drivers.tcl``, which lists them in ``reports/pin_drivers.txt``).
The SRAM Liberty allows 0.04 ns there, measured from 10% to 90%, where the
standard cells' tables run from 20% to 80%, so the timer reads a pin at 4/3 of
its driver's table slew. No buffer drives 0.030 ns at ss, and a ``clkinv_16``
does only with a fast input, which the middle inverter gives it. A
``buf_8``, ``clkinv_8``, ``clkinv_16`` line read 0.0409 ns at the worst pin
on the placement estimate, and this one 0.0391 ns (``u_pre`` ``addr0[2]``,
20 um from its driver after legalization). The inverters and the nets from
the ``buf_16`` on are kept from repair, and the ``buf_16`` stays free so that
``repair_design`` can buffer the long net in front of it. The cells of each
layer out from one SRAM edge are packed along it first, on the rows' sites,
each as near its pin as its neighbours leave room for; a cluster that would
move a cell more than a quarter of a ``clkinv_16`` width along the edge keeps
its wanted spots, and the legalizer stacks those a row out. On r34, which
aimed every line straight out from its pin, the two ``u_cap2`` ``addr1[0]``
and ``addr1[1]`` inverters, 6.1 um apart on the north edge against an
11.04 um cell, wanted one spot, and ``addr1[0]``'s went a row further out
(17.6 um from its pin; 11.4 um packed, on the same global placement).
Each tied pin's own ``conb_1`` moves beside it, in the first row or column
out from the edge: global placement had drawn those tie cells up to 356 um
away from their pins, and the global route's far-pin rule then gave the pin
a ``buf_8``, at 0.067 ns at ss on r34.

``repair_design`` follows with 20% slew and capacitance margin, since
the routed wires will be longer than the estimate. ``scan_en`` and
``test_mode`` are constants under the functional case analysis and
``repair_design`` leaves constant nets alone, so they are released again for it
to size their trees. ``repair_timing`` aims past zero by the placement margin
on the worst 20% of the violating endpoints, and detailed placement
legalizes.

CI runs the same stage with ``PLACE_MODE = global``: plain global placement,
the chains and detailed placement, without timing-driven passes, repair or
the global route. Its checks on constraints, macros and supplies then run in
minutes, while timing and congestion come from the full stage.

The reports are the worst paths of each group
(``report_checks -path_delay max -group_path_count 20``), worst slack and total
negative slack, electrical violations and utilization, a global route with its
congestion report as the congestion estimate (ten rounds of rip-up, where
the default fifty took over an hour), and a picture with the cells
coloured by unit (``reports/place.png``, legend beside it).

Setup margins
~~~~~~~~~~~~~

Each stage repairs setup to a margin that covers what it cannot see yet: the
clock tree until it is built, the difference between its own wire estimate
and the extraction, and the moves of legalization and hold repair. We measure
the first two on one routed database by timing it four times in mode ``func``
at the slow corner, each time with one stage's own view, and compare the
endpoints' slacks with the extracted timing (``make estimate-margins``,
``scripts/estimate_slacks.tcl`` and ``scripts/estimate_margins.py``).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - Clocks and parasitics
     - Stands for
   * - place
     - ideal clocks, placement (Steiner) estimate with ``layer_rc.tcl``
     - placement
   * - cts
     - propagated clocks, the same estimate
     - clock trees
   * - grt
     - propagated clocks, estimate along the database's saved guides
     - global route
   * - extracted
     - propagated clocks, OpenRCX with the kit's max rules and sign-off's vias
     - sign-off

The optimism of a stage is its slack less the extracted slack of the same
endpoint. The margin is read from the endpoints that the stage sees between 0
and 1 ns, the ones its repair would leave alone. The margins now in use were measured on r17's detailed route of the frozen
netlist (``5_2_route.odb`` of ``make signoff`` at 0621182, which r18 reused),
timed with the table fitted to r18's final route (``make estimate-margins
MARGIN_DB=...``):

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 10 10

   * - Optimism (ns)
     - Endpoints
     - 50th
     - 75th
     - 90th
     - 99th
     - Worst
   * - place, whole
     - 37
     - -0.05
     - -0.02
     - +0.58
     - +0.63
     - +0.63
   * - place, ideal less propagated clocks
     - 37
     - +0.03
     - +0.04
     - +0.39
     - +0.47
     - +0.51
   * - cts, wire estimate
     - 60
     - -0.08
     - -0.05
     - +0.23
     - +0.25
     - +0.26
   * - grt, wire estimate
     - 318
     - -0.94
     - -0.63
     - -0.31
     - -0.18
     - +0.12

The four endpoints that fail with extraction on that database had at most
+0.61 ns at the place view, +0.21 ns at the cts view and -0.48 ns at the grt
view. Each margin covers the 90th percentile of the stage's optimism and the
stage slack of every failing endpoint. Legalization moves cells by a few
microns after each repair (0.05 ns), and hold repair puts delay cells on short
paths that share an endpoint with a long one (0.05 ns until it has run,
0.03 ns after global routing); these two are not measured here.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 16 14

   * - Stage
     - Skew
     - Wire RC
     - Legalization
     - Hold buffers
     - Margin (ns)
   * - place
     - 0.40
     - 0.20
     - 0.05
     - 0.05
     - 0.70
   * - cts
     - 0
     - 0.25
     - 0.05
     - 0.05
     - 0.35
   * - grt
     - 0
     - 0.12
     - 0
     - 0.03
     - 0.15
   * - drt
     - 0
     - 0.03
     - 0
     - 0
     - 0.03

The windows hold few endpoints (37 at placement), so the percentiles are
coarse. The global-route view stays pessimistic for most endpoints, most
likely because it loads the short nets with about twice their capacitance
(see Wire parasitics), so the global-route repair does more than it needs
to. The detailed-route margin is not measured; the stage extracts as
sign-off does. These margins and the new table were tried to the detailed
route in r20 (global route -0.115 ns, detailed route +0.288 ns with
extraction) and have not yet been through a sign-off run.

The margins before them (1.40, 0.85, 0.23 and 0.03 ns) came from r08's routed
database, an earlier netlist with an unfinished and congested route and
unbalanced clock trees, timed with r08's table. There the 90th percentile of
the place view's optimism was +1.35 ns and that of the cts view +3.28 ns,
from nets that the congested route took far around.

Clock trees, routing and finishing
----------------------------------

From the clock tree on, every stage times the slow corner (``ss_100C_1v60``
with the maximum-RC fit) and the fast corner (``ff_n40C_1v95`` with the
minimum-RC fit) in one session, so that a repair sees both. The SRAMs' typical
view serves both corners. ``flow/corners.py`` writes the two wire RC sets of
the committed fit, to the kit's ``max`` and ``min`` OpenRCX rules (see Wire
parasitics). Each stage ends with a list of the endpoints under 3 ns
of setup slack (``flow/endpoint_slacks.tcl``), which the stage-margin check
reads.

Clock trees
~~~~~~~~~~~

The tree builder takes the clock buffers of ``build/flow/tech/clock_cells.txt``
with a ``clkbuf_16`` root, and clusters registers by 16 within 60 um so that the
leaf nets stay short. Clock gates and SRAM clock pins are macro sinks to the
builder, and they are clustered by 8 within 200 um (the default, 4 within
1,366 um on this die, gave clusters that spanned half the core). The root gates
of the plan stay at the roots of their trees, and they and their enable flops
are locked while the tree is built: left free, the builder moved each gate
towards its branch, 211 to 1,025 um from its flop (r08). The SRAM clock pins
stay on the tree. Their Liberty has no clock-tree path, so the builder balances
them as zero-latency sinks.

The builder's ``-balance_levels`` is obsolete in this OpenROAD version
(``CTS-0132``), ``-delay_buffer_derate 0`` still inserts all of its delay
buffers, and there is no insertion-delay target. Its latency balancer left the
mean arrivals of the groups below the clock gates of ``clk`` 7.8 to 9.9 ns at
the slow corner (r11). The trunks are therefore buffered every 400 um by
``repair_clock_nets`` and then ``flow/clock_balance.tcl`` balances the groups:
it maps every register and SRAM clock pin to its group (the sinks below one
gate, or below the port with no gate between), finds the top node of the
subtree that clocks each group alone, and puts a chain of ``clkbuf_2`` there
until the group's mean reaches the latest group mean of its clock. Ahead of
that balancing, each group of register clock pins over 0.21 ns at ss, within
40 um, gets a ``clkbuf_16`` of its own (``flow/eco_clock.tcl``, 9597379).
The builder had hung such pins on branch nets among the leaf buffers' inputs
and on wide leaves, and sign-off found 116 over 150 ps at tt in r16 to r18.
At the slow corner with max RC, 0.21 ns marks every pin over 140 ps at tt.
In the trial the step added 194 buffers for 345 pins, and a probe at tt on
placement parasitics found no pin over 150 ps, against 209. The first
pass counts cells at 0.18 ns and so falls short, and the second adds the rest
at the 0.158 ns a cell that the first pass gave. ``reports/cts_groups.txt``
lists every group. Once the tree is built, the constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the built tree's
mean arrival. Electrical repair, setup repair to the clock-tree margin and hold
repair at both corners with 0.1 ns to spare follow, with the delay cells of
``hold_buffers.txt`` now allowed. Latency and skew are reported one corner at a
time (``cts_latency_slow.txt`` and so on): with both corners loaded,
``report_clock_latency`` paired the fast corner's earliest sink with the slow
corner's latest.

Shift paths are only timed in mode ``scan``, where the tester drives the three
clocks together. A second session (``flow/scan_hold.tcl``) reads the scan
constraints and repairs hold at both corners. The flops' hold check on D has no
condition on the scan enable, so the functional paths between domains are
repaired there too, and the delay they get counts against the crossing bound in
mode ``func``.

Global route
~~~~~~~~~~~~

The cells take about a third of the free area, so the router keeps less room
for pin access than on a dense block: layer adjustments of 0.30 on met1, 0.20
on met2 and 0.05 on met3 and met4. The channels between the core and the die
edges hold no rows, so met1 was free there and the router's layer assignment
laid long horizontal runs on it: on r21's final route 113
nets ran over 50 um of met1 in the north channel and 88 in the south one, up
to 773 um, at about 0.9 ohm/um against 0.16 on met3. They made r21's ten
SRAM address slew misses (``u_rec3``'s ``addr0[5]``: 770 um of met1 over
``u_rec2``, 2.17 kohm in all, 0.957 ns at ss). ``flow/channels.tcl`` therefore
takes met1's capacity away north and south of the core, by global-route region
adjustment, ahead of the first global route, and the ECO's reroute reads it
too (e2b4cff). r23's global route (and trial r22g on r21's clock-tree
database, with the same figures) put 10,405 um of guides on met1 in the
channels where r21 had 99,610, with an overflow of 214 (r21: 275) and setup
-0.152 ns (r21: -0.113 ns); its antenna repair ended with 7 antenna nets.
The rule does not reach everything: the global-route cells that straddle the
core's edge keep their met1, and r23's ``net8556`` (``u_rec3``'s ``addr0[7]``)
ran 793 um there; ``u_rec3``'s ``addr1`` pins face the east channel, and their
nets ran 360 um down it on met2 (runs/r23-route.rst).

Routing obstructions in place of the adjustments (met1 north and south of the
core and under the capture SRAMs, met2 west and east of it; 0c3615b, and
e7e4ba9 with met2 left free beside ``u_rec3``) took every met1 guide out of
the channels and read overflow 205 and setup -0.087 ns at global route, and
on r24's route the ECO's buffer step reached every record address net. But
with them the global route's antenna repair stopped on diodes without a site
(``DPL-0036``; 1,245 antenna nets were left), in r24's global route and first
ECO pass and in trial r25g. The diodes that found no site belong to nets of
``u_rec3``'s north-edge pins and were put in the north channel, 267 to 279 um
from the nearest row, beyond the legalizer's reach of 500 sites (230 um). The obstructions were
therefore taken back out (runs/r22-trials.rst, runs/r24-route.rst). Long met1
runs also lie in the soft blockages beside the SRAM rows (``net8556`` on
r23g: 773 um just below ``u_rec2``), where the ECO's buffer step can reach
them.

From 3b1062e the record row stands 27.6 um inside the north and east edges
(Floorplan), so rows of sites lie beyond its outer pins. On r28's first global
route (trial r28a, runs/r28-route.rst) the antenna repair ended with one
antenna net, but the record address nets now ran met1 along the new strip:
``u_rec3``'s ``addr0[7]`` 773 um in the tiles across the core's north edge and
``addr1[5]`` 752 um in those across the row's top edge, with 11 and 30 antenna
diodes. fb31077 takes met1's capacity away over the strip too, from one tile
below the row's top edge to the die edge; the strip's rows take the diodes
that found no site in r24 to r26a. Those runs then went on met3.

The tree builder's clock-wire repair and the stage's own ``repair_clock_nets``
buffer with the weakest clock buffer, and the stage's call buffers long tree
nets, not only the port wires. On r21 a ``clkbuf_2`` from it (``wire18752``)
drove 280 to 320 um to the capture read registers: the clock-pin slew miss at
tt. On trial r28b (fb31077) ``clkbuf_1`` and ``clkbuf_2`` buffers from it drove
260 to 960 um, two of them the clock pins of ``u_rec0`` and ``u_rec1`` at
2.1 ns at ss, with hold at -0.178 ns on their address inputs. From da43d3e each
buffer that the stage's call adds is made a ``clkbuf_16`` (10 of 16 on r28).

After the stage's electrical repair, each SRAM input pin more than 150 um
from its net's driver gets a ``buf_8`` of its own, placed just off the SRAM's
edge, which drives that pin alone (e041590). The SRAM pins carry the small
gate area of the LEF copies, so each antenna round added about 11 diodes to
a long net that ends on one: 1,590 diodes on 99 SRAM nets after r28's global
route, up to 88 on one net after its first ECO pass. With the long wire,
those diodes took SRAM pins over the slew limit. On r28's clock-tree database
(trial r29g) the rule placed 272 buffers, all within 28.5 um of their pins,
and the diodes on SRAM nets fell to 97. The capture row's south-edge pins
had no site beside them until 3403ba9 gave that row rows under it (trial
r30g: 396 buffers, none left). Clock pins are left out, since the tree
builder balances them.

The wire from each clock port to its root
buffer spans half the die and is buffered every 400 um first. Global routing
runs ten congestion rounds and carries on with whatever overflow is left, so
that the first pass reaches the end. Setup repair of the worst endpoint
and hold repair use the global-route parasitics, and the design is then routed
again whole: in r08 the incremental reroute had not ended after 80 minutes at
an overflow of 46,000, where a whole route takes about 13. The clock nets lose the tree builder's double-spacing rule before
global routing: in this congestion the router lifted those rules a few nets at
a time and started its rounds again after each batch, for over 20 minutes and
407 nets without an end. Electrical repair runs on the placement estimate
ahead of routing, because on the routed estimate each new repeater reroutes its
region. Antenna repair runs up to five rounds with a 30% ratio margin; the SRAM
inputs are covered because the SRAM LEF copies carry a gate area. The kept
root-gate enable nets are freed for it alone, since it stops at a kept net.
Where the legalizer finds no site for some diodes (``DPL-0036``, 25 of about
10,000 in r08), the repair stops and leaves no global routes, so the stage takes
its diodes out and routes again. Two switches in ``flow.mk`` let a
pass reach the layout whatever its timing or antennas: ``GRT_TIMING_REPAIR=0``
and ``GRT_ANTENNAS=0``. r08 used both, and its record says so. They are part of
the stage's hash, and ``make signoff`` refuses a build with either (target
``closure-settings``), so a closure run always repairs.

Detailed route and finishing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing stays on met1 to met4, the stage's routing layers (the
router refuses layer options of its own), with a fixed seed. Its end iteration
(``DRT_END_ITER`` in ``flow.mk``) is the router's own 64; a smaller one bounds
a trial that does not converge (r08 ran three), and ``make signoff`` refuses
it. The violations left are reported in ``reports/drt_violations.rpt``. The database is
written before OpenRCX extraction, which drops the router's patches.

The ECO stage fixes what is left on the routed database. It extracts the fast
corner in a session of its own (the detailed-route stage has extracted the slow
one), reads both SPEFs and repairs electrical misses, setup without new
buffers and then hold, to a margin of 0.05 ns. Only new and resized cells may
move in legalization, since the others are locked around it, and they keep a
site free on each side. Every net with a new, moved or resized cell on it
loses its wires, and so does every net that a pin swap or a removed buffer
has moved to other pins, since its old wires would reach a pin of another
net. The incremental global route then writes ``5_3_eco_placed.odb``.

The incremental global route can send a rerouted net far round its pins. On
r28 the second pass gave ``u_eq/lanes[3].tap_choice[69]``, whose five pins lie
in a box of 158 um half perimeter, 105 guide boxes that sum to 1,414 um (16
boxes and 262 um after the detailed route), and its pins reached 1.059 ns at
ss. The same pass run again with the global-route stage's layer adjustments
set gave the same guides, so those are not the cause. ``flow/eco_detours.tcl``
therefore gives each rerouted signal net whose guides on met1 to met4 sum to
more than five times (its pin box's half perimeter plus one tile) new guides
in the form that the global router writes and reads back: a met3 trunk along
the pins' median tile row, a met2 spine in each tile column that holds a pin,
and the vias between them and at the pins. Clock nets and nets to an SRAM pin
keep their guides. The nets are listed in ``reports/eco_detours.txt``. In
trial r28d (runs/r28d-detour-guard.rst) a first form of the step took the
five pins of r28 under 0.70 ns. On r31's database the first ECO pass without
the step ended at setup -1.344 ns with a pin at 2.64 ns at ss; with the first
form it ended at -0.092 ns and 0.77 ns (runs/r31-signoff.rst).

The setup repair can stop on a net whose route the global router cannot hand
back as a tree (RSZ-0074). r31's second pass stopped so on ``u_eq/_02474_``,
with the detour step and without it, and also with the net and its cells set
dont_touch. With buffer removal off, the same repair ran through, so after
such a stop the setup repair runs again with ``-skip_buffer_removal``
(``reports/eco_setup_retry.txt``).

Sizing cannot hold the last setup misses through the reroute. On r31 they
were ``u_eq/lanes[3].u_lane/tap_sum_q[16]`` and ``[17]``: launched at 9.76 ns
of clock latency at ss from ``u_eq/lanes[3].tap_select[3]`` and ``[4]``, which
sit behind the tap-select clock gate, its balance chain of twelve
``clkbuf_2`` and a clock-slew buffer of the clock-tree stage, and captured at
8.32 ns. The data crosses the select fan-out (0.9 to 1.1 ns), the tap multiplexer, a
chain of eight wire buffers (2.2 ns) and the lane's adder (5.8 ns). The second
pass's sizing brought them to +0.058 ns and its reroute took them back to
-0.059 ns; repairing to a 0.20 ns margin instead gave +0.075 ns and
-0.058 ns (trial r33t, runs/r33t-eco2-skew.rst). The same registers keep
1.26 to 1.31 ns of hold slack at D over both corners of the ECO session, and
6.0 to 6.5 ns of setup slack on the paths that they launch. ``flow/eco_skew.tcl`` therefore gives a
capture register whose setup slack after the setup repair is under
``ECO2_SKEW_TARGET`` (0.15 ns; ``ECO_SKEW_TARGET`` for the first pass is 0,
off) a ``clkbuf_2`` in front of its clock pin, one per clock net within
40 um, when its hold slack at D is at least 0.40 ns at both corners of the
session, every path that it launches has at least 1.00 ns of setup slack, no
port lies in its data fan-in or fan-out (port registers keep the clocks
check's port skew bound), and it is a flip-flop. The hold repair comes after
it and sees the delayed clocks. Each candidate and what was done with it is in
``reports/eco_skew.txt``. On r31's first-pass database the step delayed
``tap_sum_q[16]`` to ``[18]`` of lane 3 with two buffers: setup +0.181 ns
after the repairs and +0.118 ns routed and extracted, hold +0.049 ns.

Both passes then move the port registers of ``clk`` toward the mean clock
arrival of all its registers (``flow/port_skew.tcl``), since the
specification's Clocking targets put them within 0.25 ns of it at ss and r33
ended at 0.306 ns. The tree builder and the group balancing keep group means
together, not single registers: on r34's detailed route the ``sched``
registers that take ``alloc_entry`` read 0.15 to 0.22 ns early, beside the
clock's root on the west edge, and ``u_eq`` ``lanes[1].tap_select[1]``, which
drives ``scan_out[5]``, 0.427 ns late. A register further from the mean than
``ECO_PORT_TARGET`` or ``ECO2_PORT_TARGET`` (0.15 ns, which leaves room for
the reroute) is moved. A late one gets ``clkbuf_2`` cells of its own beside
it, the first taking its clock from higher up its own subtree: from the input
net of the clock buffer that drives it, or of the one above that, through
plain clock buffers only (never a gate or an inverter). The step takes the
first level that brings the register within the target once the new cells'
0.157 ns each are counted back, with as few cells as keep it off the early
side. The register itself never hangs on the upper net: on r34, which moved
it there, ``tap_select[1]`` read 232.3 ps on its clock pin at tt, over
sign-off's 150 ps, since the upper net runs far from it. On r34's detailed
route the new rule gives ``tap_select[1]`` three cells two levels up
(-0.012 ns from the mean by the step's own estimate, where one level and one
cell leave +0.255 ns). An early one gets one ``clkbuf_2`` of its own in
front of its clock pin for each 0.157 ns of its lead. Arrivals are
the late ones at ss, and the port registers are those with a path from an
input other than a clock, reset, ``test_mode`` or ``scan_en``, or to an
output (82 on ``clk``). ``reports/eco_port_skew.txt`` lists each and what was
done. The hold repair follows and sees the moved clocks.

The detailed route runs in OpenROAD sessions of its own
(``flow/eco_route.sh``, ``flow/eco_route.tcl``). On r16 the router stopped
about 20% into its first iteration on a reset pin without access point
(DRT-1231), at a flop in ``u_sched`` that the ECO had not touched. A second
``detailed_route`` in the same session then leaves shorts that no iteration
repairs (161 on r15, 185 on r16), so the next session starts again from
the repaired database, with the stopping pin's net and the nets of every cell
within 2 um of it unrouted. After a clean route, each round of antenna repair
writes its database and the next session routes it. Up to five rounds run;
r16 went from 183 antenna nets to 24, 1, 2, 1 and 1, and the last one is
left to sign-off. ``ECO_REROUTE=all`` reroutes every net along its guides
instead, an option that was tried on r16 and not used.

Hold repair keeps the setup slack (no ``-allow_setup_violations``), and the
stage ends by extracting its routed database at both corners and timing it
(``flow/eco_check.tcl``, ``reports/eco_final.txt``). On r17 that gave setup
-0.058 ns and hold +0.040 ns, where r16's sign-off had found -0.788 ns.
``ECO_ELECTRICAL`` names electrical steps ahead of the repairs: ``clock``
gives register clock pins over the typical-corner clock slew limit clock
buffers of their own (``flow/eco_clock.tcl``); ``size`` and ``buffer`` work on
the nets with an input pin over 0.70 ns at ss (``flow/eco_slew.tcl``, which
lists each net and what it did in ``reports/eco_slew.txt``). On r17 all three
together made setup -0.501 ns and left a new slew miss at a buffer placed at
its loads' centroid (runs/r17-eco.rst): the long wire lay ahead of the new
buffer, whose input took the slow slew, and the new clock buffers moved the
latencies that setup and hold had been repaired against. The steps now work
as follows, and both passes run ``size buffer``:

* A signal net whose slow loads lie 250 um or more from the driver gets a
  ``buf_16`` halfway along its wire, and every load beyond that point moves
  to it. Halfway is the middle of the longest run of the net's route guides;
  where that lies on an SRAM, outside the core or within 10 um of either,
  it is the point nearest halfway along either L-shaped path from the driver
  to the slow loads that does not. A net with no such point is left as it is.
  With no met1 in the die-edge channels, such runs lie along an SRAM row's
  inner edge instead, with the middle of the run inside an SRAM's 10 um
  margin (``u_cap0``'s ``addr0[7]`` on trial r22g's global route: 704 um of
  met1 3 to 6 um above ``u_cap0``). The point then moves across the run, away
  from the SRAM, to the first place 12 to 30 um off it outside every margin
  (462.3, 498.4 um for that net). This was tried on r22g's global-route
  database as far as the plan (``reports/eco_slew.txt``); the buffer insertion
  itself stops with signal 8 in a session on the global-route database
  (``dpl::Opendp::pointOffMacro``), and works on a routed one.
* A signal net whose driver is no buffer or inverter and is over 0.70 ns on
  its own output pin gets its driver one drive strength up (step ``size``,
  within the synthesis cell set) or, where the family has no stronger cell,
  a ``buf_8`` beside the driver that takes every load (step ``buffer``). r21
  left ``u_eq/_16226_`` (``o211ai_4``) at 0.773 ns into 0.063 pF: the wire to
  the repeater that ``repair_design`` had placed 130 um away was routed with a
  58 um detour. Sizing up the drivers of its two slow inputs was tried on
  r21's final database first and took their slews from 0.52 and 0.49 ns to
  0.30 and 0.40 ns, but left its own output at 0.773 ns; the buffer beside it
  put the 0.063 pF behind a ``buf_8`` (0.052 ns at the old load on the old
  parasitics, which do not include the new buffer's wire).
* On a shorter net, or one without a place for a buffer, a buffer or inverter
  short of its family's strongest is sized up. Clock nets are only sized,
  whatever their length.
* A clock buffer short of the strongest that drives a register clock pin
  over 0.21 ns at ss is sized up too (step ``size``). 0.21 ns is the
  clock-tree stage's proxy for sign-off's 150 ps limit at tt. In r21 the clock
  net of the ten registers beside ``u_cap0``'s second read port had a
  ``clkbuf_2`` that the global-route stage's ``repair_clock_nets`` put on the
  clock wire: 0.628 ns at ss, under the 0.70 ns bar, and 403 ps at tt in
  sign-off. On r21's final database this rule picks that buffer alone (22
  register clock pins over 0.21 ns on two nets; the other net's driver is a
  ``clkbuf_16`` already). It came after r21 and has not yet been through a
  routed run.

The nets concerned are the SRAM address and data nets. On r20's detailed
route about 40 signal nets had pins over 0.75 ns at ss, nearly all into SRAM
pins 400 to 800 um from their driver, and r19 signed off with seven of them
open. Their routed wire runs beside the other bits of its bus: r19's
``net10020`` has 2.0 kOhm and 0.24 pF, of which 0.14 pF couples to two
neighbours, which the placement estimate does not see, so ``repair_design``,
which buffers by that estimate, leaves them. On r20's routed database the
step puts 24 buffers on such nets and sizes 17 drivers (runs/r20e-eco.rst).
Seven nets get nothing: the record address nets into the west edges of
``u_rec0`` and ``u_rec3``. Their driver sits in the gap west of the next
SRAM, and the wire climbs to the channel between the record SRAM row and the
die edge, runs 740 to 780 um along it and comes down to the pin. That channel
lies outside the core and has no site, so no buffer can go halfway; placed
there, legalization took the buffers back to their drivers, 380 to 400 um
away. The placement estimate cannot see this either, since its Steiner tree
runs straight through the SRAM.

The signal repairs (``repair_design`` and setup repair) keep to the synthesis
cell set: with the clock-tree cells allowed, ``repair_design`` put
``clkbuf_1`` and ``clkbuf_2`` cells on long signal nets (r19: 4.50 ns into
``u_rec3``'s ``addr1[3]``; r20: 1.58 ns out of ``wire18896``). Hold repair gets
the stage's list back, with its delay cells.

The first pass's reroute moves wires after its repairs: on r17 setup was
+0.083 ns after the repairs and -0.058 ns routed. The stage ``eco2`` therefore
repeats the pass, with the same scripts, on the first one's routed database
and extraction, in ``build/flow/eco2`` (``ECO2_ELECTRICAL``, by default
``size buffer``; it was ``size`` up to r20). Sizing alone on r17's ECO database took the nets with pins over
0.75 ns at ss from 19 to 8 with the slack unchanged, among them the rx_clk
net to the capture SRAMs (``u_cap0/wire24274``, 1.52 ns), which a
``clkbuf_2`` drove over 700 um. The finish stage reads the second pass's
database. On r18 (runs/r18-eco2.rst) the second pass ended the antenna
rounds at no net, where the first had left one, but its reroute took setup
from +0.090 ns after the repairs to -0.142 ns, against the first pass's
-0.058 ns. That path, into lane 1's product registers, crosses 15 wire
buffers because placement put the registers beside their loads, and each
pass's reroute takes its repair back. Most slew misses left at sign-off lie on
two nets into ``u_rec3``'s SRAM address pins, which carry 56 and 46 antenna
diodes.

Fill cells
(``fill_8`` down to ``fill_1``, no decap) close the rows, and the final
database, DEF and netlist are written. ``flow/gds.sh`` streams the DEF to GDS in
KLayout with the kit's cell and SRAM layouts, and writes the layer file for the
DEF's folder, since its LEF paths count from there.

``make views`` writes the hand-off views, one OpenROAD session per corner,
because with several corners loaded a timing model takes the slow delays.

Constraints
-----------

``constraints/uqa_func.sdc`` and ``constraints/uqa_scan.sdc`` each define the
three clocks and source ``constraints/uqa_common.sdc`` (uncertainty of 0.375 ns
setup and 0.05 ns hold, 5% derates early and late on cells and nets, 10% on the
SRAMs' delays and checks, ``sky130_fd_sc_hd__buf_4`` on every input, 20 fF on
every output, and a 0.75 ns slew limit, which the timer takes together with the
SRAM Liberty's 0.04 ns on their address and mask pins). Both read from the project root and both work before and
after the clock tree: with ``::clock_tree_built`` set the clocks are
propagated, and the port delays count from the mean register clock arrival
through the installed procedure ``at_mean_arrival``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - func
     - scan
   * - Clocks
     - clk 12.5 ns, rx_clk 24.414 ns, reg_clk 40 ns
     - all three at 50 ns, timed together
   * - Case analysis
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``alloc_*``
     - 5.6 ns in and out, on clk
     - 10 ns, on clk
   * - ``rx_*``
     - 9.8 ns in, on rx_clk
     - 10 ns, on rx_clk
   * - ``reg_*``
     - 20 ns in and out, on reg_clk
     - 10 ns, on reg_clk
   * - ``scan_in``, ``scan_out``
     - 5.6 ns in and out, on clk
     - 10 ns, on clk
   * - Resets
     - 0 ns on their own clock, bounded to 12.5 ns, hold cut
     - 10 ns on their own clock
   * - Crossings
     - clk to and from rx_clk and reg_clk bounded to 12.5 ns with
       ``-ignore_clock_latency``, hold cut
     - none, the clocks are related

The constraints' slew limit of 0.75 ns is the whole design's; the SRAM
address and mask pins are held to the 0.04 ns of the kit's SRAM Liberty,
which every stage reads as installed, and sign-off judges them there (no
``[[timing.macro_pin]]`` entry since r35). The scan ports carry no data in
functional mode and take the allocation port's budget there, since they sit on
the same clock.

Scan
----

Every flop becomes its scan twin (``scan_replace``) at the floorplan, and its
``SCE`` is tied to ``scan_en``. After global placement ``flow/scan_chains.tcl``
stitches eight chains of equal length (within one register). Each register's
domain is the clock port that its clock pin traces back to through buffers,
inverters and clock gates. Within a domain the registers are ordered in a
serpentine through 30 um bands, east-bound and west-bound in turn, which at
this register density gives the shortest shift wire, about 20 um a register.
Until bfeec84 the sort by band came first and the sort by x second, so the
registers were ordered by x alone: r09's shift hops had a median of 234 um and
3.31 m of wire, 29.6% of the net entries in overflowed gcells
(runs/r09-congestion.rst); the same registers in bands take 0.28 m. Each domain is cut into eight slices in
that order; the registers left over by the division go round the chains, so
that the lengths differ by one register at most. Chain k takes a third of clk
slice k, rx_clk slice k, the next third of its clk slice, reg_clk slice k and
the last third. ``rx_clk`` and ``reg_clk`` never meet in the design, so their
slices never touch either: the functional constraints bound no path between
them, and r07's placement, which put them side by side, read -1.39 ns on such
a shift path. Every ``scan_in`` and ``scan_out`` therefore meets a register of
``clk``, the clock on which the constraints budget the scan ports (r06 found
``scan_in[0]`` 3.03 ns short when its chain started on an ``rx_clk`` register). A
``sky130_fd_sc_hd__dlxtn_1`` lock-up latch on the launching register's clock
goes in at each of the four changes of domain, beside the launching register,
so that the tree clocks it with that register's cluster; the long wire is the
latch's output, which has half a cycle. Beside the receiving register, as in
r06 to r08, the latches were the latest sinks of every tree (10.1 ns on clk),
since their clock came from the far launching register's leaf. The register
before a change drives the latch, which the crossing rules read as a stage of
another clock, so it must be no synchronizer's first stage: a register that
samples another clock's register straight (through buffers only) and feeds only
the next stage's D, or one with a constant D (a reset synchronizer). Where the
serpentine order puts one there, it swaps places with the nearest register of
its run that is none (r08 failed crossings on ``u_window_queue.u_wptr.stage[4]``
there). Data registers that sample a held word under a handshake, such as
``u_regport.reg_rdata``, may stand there; the register-port domain has few
registers besides them. A chain ends on a ``clk`` register that has a reset, so
that ``scan_out`` is known after reset in functional mode, and that is no
synchronizer's first stage, which is a register with a register of another
clock in its data cone, or a constant there while a port drives its reset. The
tails are chosen before the cut, each the qualifying register nearest its
``scan_out`` port, because the output budget counts from the mean clock arrival
and leaves no room for a wire across the die: a tail at the end of its chain's
share of the clk list, as before, put a ``u_sched`` register at the west end on
``scan_out[6]`` and missed the budget by 0.95 ns after global routing (r12).
A chain's head takes ``scan_in``, so sign-off counts it among the port
registers, whose clocks must lie within 0.5 ns of their mean. A head behind
two clock gates swaps places with the nearest register of the chain's first
run that is behind at most one and is no synchronizer's first stage: r19's
head of chain 3, ``u_eq/taps[19][27]``, sat behind the unit gate of ``u_eq``
and its tap group's gate and came 0.625 ns after the mean. Each chain starts
behind its ``scan_in`` port buffer, and each ``scan_out`` port buffer leaves its
tie and takes the last register's output.

Checks
------

``scripts/check_floorplan.tcl`` reads the floorplan and placed databases and
prints a ``PASS`` or ``FAIL`` line for each rule:

* utilization at the floorplan stage within two points of 46%,
* SRAM count, rows, orientation (capture R0, record MX, preamble R0), edges,
  top edges on the 6.9 um grid, inside the core, on the 5 nm grid and fixed,
* 60 um between SRAMs, a soft blockage at every sample of a 50 um ring around
  each SRAM inside the core, at most 1% of the logic cells in the channels,
  and no cell under the capture row,
* every pin on its edge and band by prefix,
* eight chains traced from ``scan_in`` to ``scan_out`` through any repair
  buffers, equal within one register, every scan register on a chain, a
  lock-up latch at every change of domain, no chain ending on a first
  synchronizer stage and no synchronizer first stage driving a lock-up latch
  (found independently of the stitching script; on r08's final database the
  latter rule fails on ``u_window_queue.u_wptr.stage[4]``, as sign-off's
  crossings check did),
* the enable flop of every root clock gate within 20 um of its gate,
* signal routing layers met1 to met4 in the database, and the grid's straps on
  met1, met4 and met5 only.

``make check-floorplan-fault`` turns one capture SRAM by 180 degrees in a copy
of the placed database and expects the check to fail on its orientation.

``flow/ci_checks.tcl`` reads each mode's constraints on the placed database and
fails on a name that matches nothing, on any ``check_setup`` warning, on an
unconstrained path, on a ``check_placement`` error, on a macro outside the
core, off the grid, unfixed or overlapping, on an unconnected supply pin, and on
a supply net that ``check_power_grid`` finds open. ``make ci-flow`` runs it and
then sign-off's early checks on the placed database.

Every stage after placement ends with ``write_endpoint_slacks`` from
``flow/endpoint_slacks.tcl``. It lists each endpoint whose setup slack is under
3 ns in mode ``func`` at the slow corner, with that stage's own parasitics, in
``build/flow/reports/endpoints_<stage>.txt``. The place stage is older than the
list, so its list is read back from ``3_place.odb``. ``scripts/stage_margins.py``
(``make stage-margins``) compares the lists with the sign-off run's setup path
ends in every mode and corner. It fails on any endpoint that fails at sign-off
although some stage saw it above that stage's margin, and an endpoint missing
from a list counts as above 3 ns. It also gives, per stage, the worst and the
10th-percentile change from stage slack to sign-off slack, which the margins
under Setup margins must cover. ``make stage-margins-fault`` shows one endpoint
that fails at sign-off at 2.5 ns in the place list, and the check must fail and
name it. A slack that rounds up to the 3 ns limit is left out of a list (the
reader refused r08's place view on one at 2.99996 ns).

Sign-off's IR analysis feeds each supply net where the chip grid continues the
block's straps, as the specification gives: at both ends of every met5 strap on
the west and east die edges and of every met4 strap on the north and south
edges, on the strap's centre line half a strap width inside the edge.
``scripts/power_sources.tcl`` (``make power-sources``) writes those points from
the floorplan database to ``signoff/uqa.sources.toml``, which ``signoff/uqa.toml``
includes; the file is committed, since the outline is frozen, and
``make check-power-sources`` regenerates the points from the final database and
fails where they differ (it fails on r08's database, whose die is 2.76 um
narrower). About 20 met4 straps per net reach the north and south edges, since
the SRAM rows cut the rest.

``make own-checks`` runs the floorplan check again on the final database, the two
netlist simulations (see the verification document), the idle power ratio, the
RC correlation, the stage margins and the feed-point comparison, each to the end whatever the others gave.
``make own-faults`` runs each of them once on its bad input.

``scripts/rc_correlation.sh DB [RC_TCL]`` (``make rc-correlation``) checks the
per-layer wire RC that the flow estimates with (``build/flow/tech/layer_rc.tcl``
unless another file is given) against OpenRCX on a routed database, extracted
with the kit's maximum Calibre rules and the nominal via resistances, as
sign-off does. For every net routed over 100 um it builds two RC networks, one
from the SPEF and one from the same routed segments with the file's resistance
and capacitance per micron of each layer and its via resistances, both with the
slow-corner pin capacitance of every sink. The check compares the Elmore delay
from the driver to the worst sink and passes when the estimate is within 10% of
the extraction for at least 90% of those nets; a net that cannot be decoded or
matched counts as a miss. Its report gives the median error, the 90th
percentile of its size, the share within 10% and the correlation. ``make
rc-fit`` extracts both corners and writes ``flow/layer_rc_fit.tcl`` with the
fit described under Wire parasitics, and its report per corner adds the
residuals with the kit's table, a held-out figure and the error taken apart
net by net. ``make rc-correlation-fault`` halves the met2 capacitance of the
fit and expects the check to fail on its figure, at least 10 points under the
fit's own. ``make rc-correlation-placement`` and ``make rc-correlation-grt``
measure the placement estimate and the global-route estimate along the saved
guides (``RC_GRT_DB``, ``5_2_route.odb`` by default) on the same nets, each
also against the table on the routed segments, which leaves the topology.
