# Sphalerite-UQA

Sphalerite-UQA is the upstream SC-QAM modem quality analyzer of a handheld
DOCSIS return-path meter. It watches the upstream map for up to 64 modems,
captures their bursts, equalizes each burst twice with a freshly reset
decision-feedback equalizer (24 feed-forward and 8 feedback taps, LMS on a
quantized error), and keeps a record per modem: error energy for MER, amplitude
and group delay at 12 bins, and a micro-reflection ratio. It is one flat level,
`uqa`, on sky130hd with nine SRAMs, closed at 80 MHz at ss, 1.60 V, 100 C.

![routed layout, release run r33 (met1 to met4)](runs/r33-layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and records are in [doc/interface.rst](doc/interface.rst), and the
review findings with the runs that cover them are in
[doc/design_review.rst](doc/design_review.rst).
The notes for the parent level that integrates the block are in [doc/integration.rst](doc/integration.rst).
The technology set-up that the next block runs with the same flow is in [doc/flow_setup.rst](doc/flow_setup.rst).

## Targets and results

Figures name the run that made them. Runs are recorded in [runs/](runs/).

| Target | Goal | Measured | Run |
|---|---|---|---|
| Equalizer throughput (`bench_eq_msym_s`) | at least 13.3 Msym/s | 13.34 | r03 at c8caf1d, `test=workload` |
| Capture overruns in the workload | 0 | 0 | r03 at c8caf1d, `test=workload` |
| Testbench | every run passes | 17 of 17 items | function checks on the RTL of e016921 |
| Mutants | 26 of 30, 14 of 20 in control | pass: 28 of 30 caught on 12b61f1 and d6b8a22, 27 on c07acaf, 6 now by `channels`; 10 survives but `make proofs` shows it cannot change an output; 11, one bit of the slicer's quantized error, survives the check but `make proofs` shows it cannot change an output; 29 is proved by `make proofs` and by the check when its time limit allows (not on c07acaf), listed in doc/verification.rst; control 20 of 20 caught, 3 equivalent | function checks on the RTL of e016921 |
| Coverage | 90% of lines and branches | 99.8% lines, 98.9% branches | r03 at c8caf1d; clean-clone CI at 4f11a9a |
| Size after synthesis | about 40,000 instances (ceiling 80,000 cells) | 102,631 counted cells, 107,523 instances (freeze: 109,273 and 114,486) | r15, RTL of e016921; freeze at 301f799 |
| Frozen outline | 1.5:1 at 46% | core 3,305.56 x 2,195.04 um (7,255,836 um2), die 3,427.92 x 2,320.16 um (7,953,323 um2) | floorplan of 301f799 |
| Early sign-off (constraints, taps) | pass | pass | r04; clean-clone CI run at 160194c |
| Placed setup slack at ss_100C_1v60 | no worse than -0.63 ns | +0.101 ns (TNS 0, hold +0.392 ns) | r08, placement at 211b586 |
| Setup after the clock tree, mode func | no violation | -0.911 ns (TNS -3.48); after global route -0.529 ns (TNS -8.67); after the detailed route -0.199 ns (TNS -0.59) with extraction; after the two ECO passes +0.118 ns (r28: -0.470, -0.145 and +0.167 ns after the detailed route) | r33 release run (equal to r31 through the first ECO pass) |
| Hold after the clock tree, func and scan | no violation | +0.054 ns (func); +0.022 ns after global route; +0.049 ns after the ECO passes | r33 |
| Global-route overflow | 0 before detailed routing | 226 after repair (a miss); r28 184; r21 275; r19 301; r15 252; r09 89,178. The detailed route ends with 0 violations all the same | r33 (as r31); r28; r21; r19; r15; r09 |
| Placed setup slack | no worse than -0.63 ns | +0.364 ns (TNS 0, hold +0.371; r28 +0.497), repaired to the margin of 0.70 ns with the refitted table | r33 (as r31) |
| Gate-level runs on the synthesized and final netlists (sign-off `gatesim`) | every run passes | every run passes (24 of 24 items) | r33 release run |
| Detailed-route violations | 0 | 0 after the detailed route, after both ECO passes' routes and after each of their antenna rounds; sign-off `routing`, `lvs` and `antenna` pass, `drc` passes (3 of 3) | r33 release run |
| Whole sign-off run, routed GDS, both modes | SIGNOFF PASS | r35: **SIGNOFF OPEN**, 28 checks pass, sdc is open on its `tool:` rows, and record wrote its figures (`--record`). r33: **SIGNOFF PASS**: 30 checks pass (drc, lvs, routing, antenna, slack, clocks, electrical, ir, record among them); frozen, rebuilt, levels and faults have nothing to judge (runs/r33-release.rst). r31: SIGNOFF FAIL on setup at ss | r35 (runs/r35-release.rst); r33 release run (`make signoff` at 3ab4794 from an empty build folder; pending list of 66d7cda) |
| Setup and hold at sign-off, both modes, every corner | no violation | r35: every slack item passes (48 of 48), setup +0.1324 ns at ss, hold +0.0275 ns at ff. r33: every slack item passes (48 of 48): setup +0.1177 ns at ss in mode func (`u_eq` lane 3 tap sums, with the second ECO pass's clock delay on three of their registers), hold +0.0298 ns (tt). r31: setup -0.0588 ns; r28: +0.168 ns | r35; r33 release run |
| Clocks at sign-off | port registers within 0.5 ns of the mean (sign-off), clock-pin slew at most 150 ps at tt | r35: every clocks item passes (22 of 22), clock-pin slew at most 126.03 ps at tt. r33: every clocks item passes (22 of 22): port skew 0.306 ns for `clk` at ss, clock-pin slew 129.6 ps at tt. r34: the port skew items pass, and the clock-pin slew fails at tt (232.3 ps at `u_eq/lanes[1].tap_select[1]`) | r35; r33 release run; r34 |
| `clk` port registers about the mean (specification, Clocking) | within 0.25 ns at ss | r35: 0.1401 ns at ss (0.0968 ns at tt, 0.0888 ns at ff), met. r33: 0.306 ns (a miss); r34: 0.1387 ns at ss (0 of 82 over; 0.0921 ns at tt, 0.0854 ns at ff) | r35; r33; r34 |
| SRAM address and mask slew (the kit's Liberty) | at most 0.04 ns | r35: address pins 0.0384 ns at ss (`u_cap0` `addr1[1]`), 0.0253 ns at tt, 0.0193 ns at ff; the tied `wmask0` pins at most 0.0012 ns; none of 196 over, and sign-off's electrical check holds all of them to 0.04 ns. r34: address pins 0.0470 ns at ss (`u_cap2` `addr1[0]`), the tied `wmask0` pins up to 0.0673 ns (9 of 36 over). r33: 0.505 ns at ss (`u_rec2` `addr0[8]`), a miss. | r35 (`make sram-pins`); r34 |
| Electrical at sign-off (slew, capacitance, fanout) | every item passes at every corner | r35: every electrical item passes (19 of 19), the SRAM address and mask pins at 0.04 ns. r33: every electrical item passes (19 of 19): worst slew at ss 0.505 ns (`u_rec2` address, limit 0.75 ns); r28 had 9 pins over | r35; r33 release run |
| RTL against the netlist (sign-off `rtl`) | pass | passes on the final netlist (7 of 7 items) | r33 release run |
| Scan shift through every chain | 8 chains return their input | r35: 8 of 8. r33: 8 of 8 on the routed netlist; the floorplan check traces all 8 chains (13,938 of 13,938 scan registers; its tracer stopped at a hold delay cell on r31, fixed in c5d0ecf) | r35 (`make netlist-checks`); r33 (`make own-checks`) |
| Control outputs known after reset (four-state) | all known | all known | r35 and r33, routed netlist |
| Idle power ratio | at most 15% | r35: 10.46%. r33: 10.37% (tt, nominal extraction; register and input activity of the RTL idle and workload runs, mapped onto the final netlist, with the power tool propagating the combinational activity; r28 9.59%) | r35 and r33 final databases (`make power-ratio`, `make own-checks`) |
| RC correlation | within 10% for 90% of nets over 100 um | r35: 75.1% of 20,850 nets (a miss, listed; median error -0.52%, Pearson 0.992). r33: 75.3% of 20,901 nets (a miss, listed; median error -0.44%, Pearson 0.990; r31 75.3%, r28 74.9%) with the table fitted to r18's route, on a route its fit never saw | r35 and r33 final databases |
| Stage margins | no endpoint over its stage margin fails | 0 on r35 and r33 (r31: 2) | r35 (`make stage-margins`); r33 (`make own-checks`) |
| Static IR drop | at most 3% per rail | 0.450% (8.10 mV) on VDD and 0.455% (8.18 mV) on VSS, with feeds at the strap ends on the die edge | r33 release run (`ir`) |

## Closed and open

Closed: the specification and review table, the bit-exact reference models of
the equalizer and the response unit, the full RTL with all nine SRAMs, the
top-level testbench (all runs pass), mutants and coverage, the lane count
(`LANES` = 4), and RTL freeze. RTL freeze is declared with the RTL of 301f799
and the frozen outline above (doc/specification.rst, Floorplan). Its last two
changes had reasons from reports: each capture SRAM's read data now go into a
register beside it before the selection (the capture read path of r05 to r08,
and the specification's rule), and synthesis keeps one flop per element of a
register array, so that sign-off's `rtl` check pairs the right flops (r06).
Later RTL changes need a reason from a report, a review or a failing test.

The first pass to GDS (r08) has run: placement, clock trees, scan hold repair,
global and detailed routing, fill, GDS, `make views` and the whole
`signoff run signoff/uqa.toml` in both modes at every corner, with the
project's own checks on the routed database. It is dirty on purpose. Global
routing ran without its timing and antenna repair, and detailed routing stopped
after two iterations. `signoff/pending` lists every failing check and own-check
miss with its figure and cause.

The frozen netlist (r09) was placed, given clock trees and routed globally,
with an overflow of 89,178. Its congestion analysis (runs/r09-congestion.rst,
`make congestion`) traced 29.6% of the overflowed entries to scan shift nets,
from a sort that ordered each domain's registers by x alone; the chains now
follow 30 um bands. Unit guides seed the placement in the specification's
data-flow order. On the frozen netlist the two took the overflow after the
clock trees to 89 and the wire from 19.3 to 10.8 m (r10). The placement builds
the scan_en, test_mode and reset nets as trees by position and repairs in a
session of its own; the core reset had been a chain of about 60 buffers, and
recovery from it now has 3.5 ns to spare (r12).

The implementation review (doc/design_review.rst, Implementation review) led
to RTL changes after freeze, each with the r09 congestion report as its reason:
one arbitrated read port on the watch table, read in banks; the tap snapshot
over a 72-bit port, two taps a cycle; the result to `rec` a word a cycle; the
logarithm on the echo search's multiplier; two folds in `u_eq`. Function,
registers, records and throughput are unchanged, and the function checks pass
on the merged RTL (bench, coverage, mutants). The cycle budgets and cell
accounting of `u_eq` and `u_resp` are in doc/equalizer.rst and doc/response.rst.
The per-layer RC is fitted to OpenRCX extraction and the stage margins are
measured (runs/r08-rc-fit.rst), the specification has a Clocking section and
the clock-tree stage balances the gate groups (r11), and `make signoff` refuses
a build with a first-pass switch set.

r12 and r13 take that RTL through global routing; r13 ends at -2.84 ns on 361
endpoints. Grouped by register family (runs/r13-ports.rst), most of them start
at a select or control register that fans out across a wide unit. The RTL of
e016921 duplicates those registers per lane and per bank, registers the record
check's fresh-flag clear, and moves decodes and adds a step ahead where the
cycle budgets leave room; the function checks pass on it. The placement moves
every register that takes an SRAM's read data alone beside its pin, `clk` and
`rst_n` enter on the west edge, and the floorplan holds the frozen outline
with the SRAM tops 1.3 um into a global-route tile (r14 found that 0.8 um put
the top-edge pins across a tile edge). r15 on that RTL ends global routing at
-0.90 ns on 37 endpoints, hold -0.07 ns and an overflow of 252.

r16 rebuilds r15 from an empty build folder and repeats its figures exactly
up to the detailed route. Its ECO stage now routes in OpenROAD sessions of its
own (runs/r16-eco.rst): a stop on DRT-1231 restarts from the repaired
database with the stopping pin's nets unrouted, and nets moved by pin swaps or
removed buffers are rerouted too. The ECO route and its five antenna rounds all
ended at 0 router violations, and the first whole sign-off run on the current
RTL ran on r16's GDS (`make signoff` in a new worktree with an empty build
folder). LVS, routing, gatesim on the final netlist, rtl, crossings, IR and
every function check pass.

r18 (runs/r18-eco2.rst) adds a second ECO pass, which repeats the repairs on
the first pass's routed database and sizes up the drivers of slow nets. It
ran `make signoff` at 0621182 in a new worktree whose build folder held r17's
stages up to the detailed route, so the ECO, finish, sign-off and own-check
steps ran from that point. Antenna, drc, LVS, routing, gatesim, rtl,
crossings, IR, power and every function check pass on its GDS. So do the
own checks for scan shift, four-state outputs, idle power (8.63%), stage
margins, the final floorplan and the power sources.

r19 (runs/r19-signoff.rst) is `make signoff` at 0ce3b80, whose placement moves
the equalizer lanes' output registers beside their drivers and whose
clock-tree stage gives slow register clock pins clock buffers of their own
(9597379). It ran in a new worktree whose build folder held the stages up to
global route of r18's trial of that commit. Setup no longer degrades through
the ECO reroutes: +0.219 ns after the detailed route, +0.232 ns after both
ECO passes, and every slack item of sign-off passes in both modes at every
corner. The clock-pin slew at tt passes. Antenna, drc, LVS, routing, gatesim,
rtl, crossings, IR, power and every function check pass on its GDS.

r20 (runs/r20-rc-refit-trial.rst) tried three changes of 04add1e to the
detailed route: the per-layer RC table refitted to r18's final route (74.7% of
nets within 10% there, against 47.4% with r08's table), setup margins
measured again with it (0.70, 0.35, 0.15 ns), and each port's buffer moved
beside its pin. The scan stitching of 40595e1 swaps a chain head that sits
behind two clock gates, the cause of r19's port-skew miss. The ECO's slew
steps of 82dd703 put a buffer halfway along each long slow net where a site
exists, and the ECO's signal repairs no longer use clock-tree cells
(runs/r20e-eco.rst).

r21 (runs/r21-signoff.rst) is the flow at 82dd703 from an empty build folder
through the whole sign-off run: `make drt` (at 98b7ba1, whose stage inputs up
to the detailed route are the same), then `make eco` and `make signoff` at
82dd703, then `make views` and `make check-views`. Its thread counts differ
between those steps. Port skew now passes, every slack item passes in both
modes at every corner (setup +0.191 ns, hold +0.0525 ns), and so do antenna,
drc, LVS, routing, gatesim, rtl, crossings, IR, power and every function
check. The views' model check passes at every corner, since the port buffers
sit beside their pins.

After r21, the flow gained a channel rule at global route and two ECO steps
(runs/r22-trials.rst, runs/r23-route.rst, runs/r24-route.rst). The cause of
r21's SRAM address slew misses is in the router's layer assignment: it laid
long horizontal runs on met1 (about 0.9 ohm/um, against 0.16 on met3) in the
channels between the core and the die edges, where no cell uses it (201 nets
over 50 um on r21's final route; 770 um and 2.17 kohm into `u_rec3`'s
`addr0[5]`). The global route now takes met1's capacity away north and south
of the core by region adjustment (e2b4cff). The ECO puts a `buf_8` beside a
complex driver that is slow on its own pin (r21's `u_eq` miss), moves a
halfway buffer that would fall within an SRAM's margin 12 to 30 um off it,
and sizes up the `clkbuf_2` behind r21's clock-pin misses (2cc69e5, 835e278).
r23 ran that flow from an empty build folder in one invocation through the
detailed route (setup +0.198 ns, 0 violations) and into the first ECO pass,
and was stopped there. The rule does not reach three record address nets:
one runs 793 um of met1 in the global-route cells that straddle the core's
north edge (0.855 ns after the detailed route), and two come down the east
channel on met2 to `u_rec3`'s east-edge pins (0.716 and 0.756 ns). Routing
obstructions in place of the adjustments (r24, trial r25g) cleared the
channels, but the global route's antenna repair then stopped on diodes with
no site within reach (`DPL-0036`, 1,245 antenna nets left), and they were
taken out again, so the flow at the current commit is 2cc69e5's. r23's first
ECO pass was started again from its detailed route at c983638 and stopped
after its first antenna round, since it could not end in the time left.

r28 (runs/r28-route.rst) was the whole sign-off run before r31. It ran `make
signoff` from an empty build folder. The record row now stands 27.6 um
inside the north and east edges, so that rows of sites lie beyond its
outer pins for buffers and antenna diodes (3b1062e). Global route takes met1
off the strip north of the row (fb31077). Each buffer that the global-route
stage's `repair_clock_nets` adds is now a `clkbuf_16` (da43d3e): it had used
`clkbuf_1` and `clkbuf_2` on tree nets of up to 960 um, the cause of r21's
clock-pin miss. The run was stopped twice after its global route, for the
second and third of these changes, and each time went on from there. Every
slack item passes (setup +0.168 ns, hold +0.0509 ns), and so does every
clocks item. No record SRAM pin is over the slew limit any more. Nine slew
misses at ss remain. Four are `u_cap0` address pins at 0.79 to 0.83 ns, on
nets that run round the SRAM with 725 to 791 um of met1 guides along the
core's south edge, where no buffer can sit. Five
are pins of one `u_eq` net at 1.059 ns, which the second ECO pass's
incremental reroute sent on a detour. r28's sign-off reads SIGNOFF FAIL
because its clocks check found a pending row with nothing left under it;
that row is removed. On r28 the SRAM nets carried 1,590 antenna diodes after
the global route and up to 88 on one net after the first ECO pass, since
the SRAM pins' LEF gate area is small. e041590 puts a `buf_8` beside each
SRAM input pin more than 150 um from its driver. Trial r29g
(runs/r29g-pin-buffers.rst), on r28's clock-tree database, took the diodes on
SRAM nets to 97 and setup at global route from -0.145 to -0.109 ns. It has
not yet been through a detailed route or sign-off.

Closed since r21: the clock-pin slew at tt (r28 passes every clocks item),
and the record SRAM address slews.

r31 (runs/r31-signoff.rst) was the whole sign-off run before r33. It ran `make
signoff` from an empty build folder at 9cf1b9b: the current floorplan with the
SRAM pin buffers and the lifted capture row. Through the detailed route it
equals trial r30g in every figure (setup -0.199 ns there). Its ECO stage was
started again at later commits, and the fourth attempt (8407424) went through
both ECO passes and the whole sign-off run. Two findings came from the ECO.
Without new guides for the nets that its incremental global route detours,
the first pass ended at -1.344 ns with a pin at 2.64 ns at ss; with them it
ended at -0.114 ns and 0.76 ns. And the second pass stopped in
`repair_timing` with RSZ-0074 at one `u_eq` net, with or without those
guides; it now runs the setup repair again without buffer removal after that
stop (which removed no buffer in any pass). Its sign-off reads SIGNOFF FAIL: slack fails on setup at ss (-0.0588 ns on two endpoints), electrical only on its stale pending row (every electrical item passes, so r28's nine slew misses are gone), and record because `runs/signoff.csv` still holds r28's figures; the other 27 checks pass.

r33 (runs/r33-release.rst) is the release run: `make signoff
FLOW_THREADS=10 THREADS=12` in a fresh clone at 3ab4794 with a build folder
that began empty, in one invocation of 189 minutes, fast-forwarded during its
detailed route to 66d7cda (which changes no stage input: documents, runs and
the pending list). Through the first ECO pass it equals r31: its 69 stage reports there match r31's but for three global-route run times, and the first pass's routed database is the same bytes.
Its second ECO pass gives the three `u_eq` lane 3 tap-sum registers that the
setup repair left under 0.15 ns a clock buffer of their own
(`flow/eco_skew.tcl`, trial r33t, runs/r33t-eco2-skew.rst), and ends at setup
+0.118 ns routed. **`signoff run` reads SIGNOFF PASS**: 30 checks pass, every
slack item among them (setup +0.1177 ns at ss, hold +0.0298 ns at tt), and
frozen, rebuilt, levels and faults have nothing to judge. `make views` wrote
every view. The project's own checks on the same run: scan shift 8 of 8,
four-state, idle power 10.37%, stage margins, the final floorplan check and the
power sources pass; RC correlation fails (75.3% within 10%, target 90%).

r34 (runs/r34-release.rst) was one layout run from a fresh clone with an
empty build folder, for three changes. Every stage, the views and their check
read the kit's SRAM Liberty as installed, with its 0.04 ns slew limit on the
address and mask pins, and the placement stage drives each address pin from a
`buf_16`, `clkinv_16`, `clkinv_16` line beside it (`flow/pin_drivers.tcl`).
The SRAMs' 10% derate covers their setup and hold checks. Both ECO passes move
the `clk` port registers toward the mean clock arrival (`flow/port_skew.tcl`).
The placement ran at ad702ce (after three stopped attempts), the later stages
through the detailed route at the same stage inputs, and `make signoff
FLOW_THREADS=10 THREADS=12` from there with the ECO scripts of 40523fc and the
finish stage of 2d53d31, which joins the supply pins of kept cells. Its
sign-off reads SIGNOFF FAIL: 27 checks pass (slack with setup +0.1679 ns at
ss and hold +0.0171 ns at tt, electrical, drc, lvs, routing, antenna and ir
among them), clocks fails on one clock-pin slew at tt, sdc on the SRAMs'
early check derate (the run started before that item's `tool:` row was
written), and record on the excepted endpoints (546 against r33's 558 in
`runs/signoff.csv`). That figure counts both modes and moves with the
antenna diodes on the nets that the exceptions reach, since the timer counts a
diode's pin as an endpoint: r34 has two on reset nets, 2 x 273
(runs/r35-release.rst, Excepted endpoints).

r35 (runs/r35-release.rst) is one layout run from a fresh clone of 201ea72
with an empty build folder (`make drt` and `make finish` at
`FLOW_THREADS=10`), then the whole sign-off run at 02eae0d, which changes no
stage input. It fixes what r34 left. Each tied `wmask0` pin's tie cell now
moves beside it at placement (global placement had drawn them up to 356 um
away, and the global route then buffered them), the pin drivers' cells are
packed along each SRAM edge so that two close pins no longer aim at one spot,
and the port step gives a late port register `clkbuf_2` cells of its own from
up its subtree instead of hanging it on the upper net. Every SRAM address and
mask pin meets the kit's 0.04 ns at every corner: the address pins read
0.0384, 0.0253 and 0.0193 ns at ss, tt and ff, the mask pins at most
0.0012 ns (`make sram-pins`). Sign-off's `[[timing.macro_pin]]` entry is gone,
so its electrical check holds all 196 to 0.04 ns. The SRAM checks carry the
derate (library setup 0.1133 ns and hold -0.0504 ns at every corner), and the
`clk` port registers lie within 0.1401 ns of the mean at ss (0.0968 ns at
tt, 0.0888 ns at ff; target 0.25 ns). Its sign-off reads **SIGNOFF OPEN**:
28 checks pass, among them slack (setup +0.1324 ns at ss, hold +0.0275 ns at ff), clocks, electrical, drc, lvs, routing, antenna and ir; record wrote its figures and compared none (`--record`). The sdc check's two items are open on their `tool:` rows: it
reads the SRAMs' early check derate of 0.90 as one that helps, though every
SRAM hold value is -0.056 ns, so it raises the requirement. A second try
with signoff 1.6d on r34's database gave the same, and the timer's derated
lines of `make sram-pins` stand in (that script fails when the checks are
not derated). `runs/signoff.csv` now holds r35's figures (`--record` in the
same run). The global route read -1.416 ns, all of it on six endpoints
behind one hold delay cell that the route's hold repair put in front of a
buffer feeding a scan data pin and the lane 3 tap sums; the first ECO pass
recovered them by sizing. Release 1.0 stays on r33 and its tag; r35 is the
newest layout.

Open: RC correlation, 75.3% of nets over 100 um within 10% on r33 (target
90%). Four different fits have missed it (the flow's first table, a refit of
totals, a wire-delay fit, a refit to r18's route with Huber weights), and no
per-layer table reached 90% on any route, since coupling makes up about half
of a net's capacitance. It stays listed in `signoff/pending`. Since the
specification signs the design off only when sign-off passes and the
project's own checks pass on the same run, **the block is not signed off**,
although the `signoff` command reads SIGNOFF PASS; the release goes on from
r33's database. Also open, each listed in `signoff/pending` or below: the
views' comparison with derates fails on every figure, since the Liberty
model carries no derates (doc/integration.rst, Checks); the overflow before
detailed routing (226 on r33 as on r31, 184 on r28) misses its goal of 0,
though the detailed route ends with 0 violations; the hold delay cells that
scan mode puts on functional crossings from `rx_clk`; insertion and group
means off the Clocking targets (not measured since r11); the SRAM clock pins
carry antenna diodes (33 on `u_cap3`'s `clk0` at r30g's detailed route,
while every clocks item passes). The size is far above the planned 40,000
instances (corrected planned size about 110,000). Most of the excess comes
from the synthesis recipe's area script, which maps adder trees to NAND
gates.

Release 1.0 is tagged `v1.0` on the commit that records r33: its README,
runs/r33-release.rst and `signoff/pending` come from that run.

Figures come from the runs named in the table, at the commits their records
give (r03 at c8caf1d, r04 at 99ae263, r05 at 160194c, r06 from the placement of
94775cc with the later stages of b3c2721, r07 at 41d2bf3, r08 with the trial
netlist of 4a507e3, placement at 211b586, routing scripts of bda78b4 and
8aa6920, sign-off in a checkout of bda78b4; r09 with the synthesis of b5e623c
and the stages of 9e27603; r10 with that synthesis and the stages of 8da2b9b;
r11 on r09's placement with the clock-tree stage of d6aae6d; r12 with the RTL
of ac67679 and the stages of d6a9e27; r13 with that RTL and the stages of
03e5918; r14 with that RTL and the stages of 2d3acf7; r15 with the RTL of
e016921 and the stages of 4151e93; r16 with that RTL, the stages of 4151e93
through detailed routing, the ECO stage of f8129d7, the finish stage and the
whole sign-off run of 2e8a178; r18 with the stages of r16 through detailed
routing and the ECO, finish, sign-off and own-check steps of 0621182; r19
with the stages to global route of r18's trial of 9597379 and the later
steps of 0ce3b80; r20 with the stages of 04add1e to the first ECO pass;
r20e with the ECO scripts of 82dd703, f4a2614 and 35f944a; r21 with the
stages to the detailed route of 98b7ba1 and the later steps of 82dd703; r22g at e2b4cff on r21's clock-tree database; r22e with the ECO of
2cc69e5 on r21's detailed route; r23 at 2cc69e5 from an empty build folder;
r23g and r24 at 0c3615b (r24 from b75e6ee, with the same stage inputs) on
r23's clock-tree database; r25g at e7e4ba9 on the same; r28 with the stages
to the clock tree of 3b1062e and the later steps of da43d3e, sign-off with the
feed points of e0634b7, from an empty build folder; r29g at e041590 on r28's
clock-tree database; r30g at 3403ba9's flow with r28's synthesis; r28d with
the ECO scripts of fae316f on r28's first-pass database; r31 at 9cf1b9b from
an empty build folder through the detailed route, ECO attempts at fae316f and
49e1817, and the ECO passes, finish, sign-off and views at 8407424; r33t with
the second ECO pass of 3ab4794 on r31's first-pass database; r33 at 3ab4794
from an empty build folder in one invocation, with the pending list of
66d7cda; r34 from an empty build folder, at ad702ce through the detailed
route, with the ECO of 40523fc, the finish stage of 2d53d31 and the pending
list of 40523fc; r35 from an empty build folder at 201ea72 through the
finish stage, sign-off with the configuration and pending list of 02eae0d).

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator 5, KLayout and the sky130A kit in `$PDK_ROOT`. `build/` is where every
result goes.

Test command (CI runs it through `.ci/run`):

    make ci

It runs `signoff run signoff/uqa.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its own checks, `signoff run --early` on the
placed database, and the floorplan check with its deliberately failing copy.

`make signoff` builds the block from a clean checkout to GDS and runs the whole
`signoff run signoff/uqa.toml` and the project's own checks (`make own-checks`:
floorplan rules on the final database, scan shift and four-state netlist
simulations, idle power ratio, RC correlation, stage margins; `make own-faults`
runs each on its bad input). `make sram-pins` reports the SRAM address and mask
slews at each corner on the views' parasitics, and fails unless the SRAM
setup and hold times carry their derates. `make views` writes the hand-off views, and
`make check-views` compares the abstract's pins with the GDS labels and the
Liberty models' port timing with the block's own (last on r33's database). On r08's
database the commands of both targets ran as separate steps, because its stages
ran with the first-pass switches (runs/r08-third-pass.rst). Those switches are
now make variables in the stages' hashes, and `make signoff` refuses a build
that sets any of them (`make closure-settings`). r16 ran `make signoff` in a
new worktree whose build folder began empty. r18 ran it in a new worktree
whose build folder already held the stages up to the detailed route, and
then ran `make views` and `make check-views`. r19 ran it in a new worktree
whose build folder held the stages up to global route, and then ran
`make views` and `make check-views`. r21 ran the flow from an empty build
folder, in three make steps with different thread counts (`make drt`,
`make eco`, `make signoff`), and then ran `make views` and
`make check-views`. r28 ran `make signoff` from an empty build folder at one
thread count (10). It was stopped twice after its global route and started
again at a later commit, and went on from the global route each time. `make
views` and `make check-views` ran on its final database. r31 ran it from an empty build folder through the
detailed route and was started again from there at later commits for its
ECO stage. r33 ran `make signoff` from an empty build folder in one
invocation at one thread count (10 for the flow, 12 for the sign-off run),
with `make views` and `make check-views` alongside once its final database
was written.
