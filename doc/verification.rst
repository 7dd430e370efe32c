Sphalerite-UQA verification
===========================

The top-level testbench ``uqa_tb`` (``tb/uqa_tb.sv``) checks the block ``uqa``
through its ports alone, against the specification (:doc:`specification`) and
the interface (:doc:`interface`). It never looks inside the design and needs no
knowledge of its units. Each run plays vectors that ``tests/gen_cases.py``
generates with the system model ``model/uqa.py``. The system model folds bursts
into records and keeps the registers and counters. It takes the equalizer
results from the equalizer model (``run_burst``) and the response from the
response model (``run_response``), so every record word is compared bit for bit.

Testbench
---------

The bench drives the three clocks from unrelated start offsets: ``clk`` at the
period given by ``+period_ns`` (12.5 ns), ``rx_clk`` at 24.414 ns and ``reg_clk``
at 40 ns. ``test_mode``, ``scan_en`` and ``scan_in`` stay at 0. The ``scan`` run is
the exception: its header puts the bench in scan mode, where ``test_mode`` is 1 and
the three clocks run in phase at 50 ns as the tester drives them (Modes in the
specification). ``scan_en`` stays at 0 there too, so nothing is shifted. Every run
starts with all three resets asserted for 300 ns.

Four processes play a run:

* The receiver process presents the symbol stream on ``rx_*``, one symbol every
  eighth ``rx_clk`` cycle at the full rate of 5.12 Msym/s. Each symbol can carry
  extra idle cycles. It numbers the minislots and keeps the count of symbols
  presented, which is the time base of the run.
* The allocation process offers each allocation once a given number of symbols has
  been presented, or when the command list releases it, and holds ``alloc_valid``
  until the entry is taken.
* The register host performs one access at a time with the four-phase request.
  Between accesses the address, data and ``reg_we`` are random, unless the command
  list fixes the address and data to drive while no request is up. A request
  withdrawn by a register-domain reset drops them at once, in the same step.
* The control process plays the command list: register accesses and their
  expected values, waits on the time base, resets, and the derived checks below.

A run with several phases stops the symbol stream between them, with
``rx_valid`` low, until the control process has made the checks of the phase
before. Without that pause the next phase's allocations would be counted before
the checks of the previous one read the counters.

While ``rx_valid`` is low the receiver inputs are random, and so is
``rx_minislot`` on symbols that start no minislot, so that a design that samples
them out of turn fails.

Monitors check the port rules of the interface in every cycle: ``alloc_ready`` is
low while ``rst_n`` is asserted, ``reg_ack`` and ``reg_irq`` are low while
``reg_rst_n`` is asserted, ``reg_ack`` comes only for a pending request, lasts
exactly one cycle and is never given while ``rst_n`` is asserted, and
``reg_rdata`` is 0 at the answer to a write. Because the core reset reaches the
register domain through a synchronizer, an answer already on its way may complete
in the first two ``reg_clk`` cycles of a core reset. In scan mode the raw reset acts
directly, and that allowance shrinks to the first edge. An access unanswered after 64
``reg_clk`` cycles outside a core reset counts as a hung host. A watchdog in
every run, set from the length of its stream, ends a run that hangs.

A run passes when its last line is ``BENCH PASS``. Every mismatch prints an
``ERROR`` line with the step of the command list, and the run then ends with
``BENCH FAIL``. The listing in ``build/bench/cases/NAME.lst`` explains each step.

Stimulus
--------

A minislot is 16 symbols. A burst of a watched modem starts with the preamble of
its profile, read from the same superstring that the run writes into the preamble
store, and continues with random payload of the profile's modulation on the
common amplitude grid. It passes through the modem's channel, gets a gain of 0.9
to 1.1, a carrier phase of at most 0.3 rad and white Gaussian noise at 30 dB below
the mean symbol energy, and is rounded to 12 bits. Symbols of unwatched modems
fill the gaps. The phase is kept small because the block has no carrier recovery.
The main tap starts at 1.0 and moves about 0.005 a symbol during training, so a
64-QAM burst with a phase error near 1 rad does not converge within a 64-symbol
preamble and its MER says nothing about the block.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 14 16 34

   * - IUC
     - ``PRE_OFFSET``
     - ``PRE_LENGTH``
     - ``MOD``
     - Shifts (train, track)
     - Use
   * - 1
     - 1,000
     - 32
     - QPSK
     - 9, 11
     - short burst (N = P)
   * - 2
     - 1,000
     - 31
     - QPSK
     - 9, 11
     - boundary burst (N = P + 1)
   * - 5
     - 0
     - 32
     - QPSK
     - 9, 11
     - QPSK payload
   * - 6
     - 100
     - 64
     - 16-QAM
     - 9, 11
     - 16-QAM payload
   * - 9
     - 300
     - 64
     - 64-QAM (2)
     - 9, 12
     - 64-QAM payload
   * - 10
     - 4,050
     - 96
     - 64-QAM (3)
     - 9, 12
     - preamble wrapping at 4,096
   * - 11
     - 600
     - 16
     - QPSK
     - 9, 11
     - short bursts (32 and 64 symbols)

The channels are flat, ``1 + 0.1 z^-2`` (the echo of the design review), a
precursor channel ``(0.08 - 0.03j) z + 1 + 0.05j z^-3``, ``1 + 0.12j z^-1`` and
``1 - 0.08 z^-4 + (0.05 + 0.03j) z^-7``. The last phase of ``channels`` adds a
strong echo, ``1 + (0.44 + 0.55j) z^-1``, at a gain of 2. That gives a large
``b[1]`` against the main tap, so the reflection ratio moves with a single partial
product of the echo term (mutant 6 under Mutants that survive).

Outcomes decided by construction
--------------------------------

The model follows the order of events and not their timing, so every run is built
so that the order is certain for any implementation that meets the
specification. The bounds used come from the equalizer's schedule: from the
descriptor's arrival it holds a half for at least ``2 N S + 3`` core cycles with
``S`` = 5, and it issues its update within ``(2 N + p) 6 + 3`` cycles plus 3 us of
overhead. The generator asserts each margin.

* A reset "with both halves busy" is asserted 32 symbols (6.25 us) into the second
  of two back-to-back 128-symbol bursts. The equalizer then holds the first half
  for at least 16 us, and capture is filling the other.
* A register request "pending at the reset" is raised 2 ns after a ``reg_clk`` edge
  and the reset follows 3 ns later, so the port samples the request only after the
  reset has asserted. The outcome is then fixed: across a core reset the access is
  performed once after it, and across a register-domain reset it is withdrawn. For
  the in-flight case the reset waits two edges more, and the answer must be
  discarded.
* Host writes that must land before or after an update are placed in the middle of
  the equalizer's hold time of the burst.
* A register-domain reset that meets a write may find it withdrawn or already in the
  core, and both are allowed. What is never allowed is the write landing anywhere
  else, so ``reset_reg`` accepts the old or the new value at the written address and
  insists that a second register keeps its value, while the host drives that second
  register's address from the moment the request is withdrawn.
* ``CNT_BYPASS`` has an upper bound where a run makes it exact. In the last phase of
  ``same_modem`` each burst stands alone, and the host polls ``SUMMARY`` only after the
  equalizer update has landed (the bound above). The one write in flight that a read
  can then meet is the response update's ``SUMMARY``. A write stays in flight for two
  or three core cycles (the SRAM timing under Record update in the specification),
  while two host reads are at least two ``reg_clk`` cycles apart (the answer comes a
  cycle after the request at the earliest, and the request then stays low for a
  cycle), which is more than six core cycles. So each response update serves at
  most one host read, and eight bursts give ``CNT_BYPASS`` of at most 8.
* Where the order is truly free, the run checks an invariant or accepts each
  allowed outcome (listed with the runs).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``workload``
     - Seven back-to-back bursts of 576 to 1,024 symbols at 5.12 Msym/s, four modems
       (one in each record SRAM) with QPSK, 16-QAM and 64-QAM payload on echo
       channels, each burst at least 0.81 of the one before, minislot numbers
       wrapping at 2^32, two unwatched allocations per burst
     - Every record word and counter against the model, no overrun. Prints
       ``FIGURE eq_msym_s`` from ``EQ_DECISIONS`` and ``EQ_CYCLES`` after the first
       (1,024-symbol) burst and ``FIGURE capture_overruns``
     - Data flow, ping-pong length rule, sizing, R4, C2
   * - ``idle``
     - Eight armed entries and a disabled one, 60 allocations of unwatched SIDs, of
       a watched SID with its IUC masked, of the disabled entry and of length 0
     - Only ``CNT_ALLOC`` moves, no record, interrupt or unit activity
     - Matching rules, idle definition
   * - ``reset_core``
     - Three core resets with both halves busy and two windows queued: 1 us with a read
       of ``CTRL`` pending and an allocation held through it, one core cycle (12.5 ns)
       with a write pending, and one core cycle placed 4 ns after an ``rx_clk`` edge, so
       that it ends before the next one. The watch list is programmed again with the
       same SIDs after each.
     - The read returns the reset value and the write lands after the reset. Every
       register at its reset value, records fresh, ``CNT_ALLOC`` 1 from the held
       allocation. The following bursts alone make up the records. After the third
       pulse both sides of every crossing agree: the window queue takes 16 to 20
       allocations and then holds the port, two back-to-back bursts go into the two
       halves, and no late, overrun or reset-drop count appears.
     - Resets, R1, R2, C3, C4
   * - ``reset_rx``
     - Two receiver resets with both halves busy and two windows queued: 1 us with a
       read pending, then one ``rx_clk`` cycle with a write pending. An allocation in
       the first core cycle after the first release, a register request in the first
       ``reg_clk`` cycle.
     - The first burst, held by the equalizer, completes. The burst in capture and
       the two windows count three ``CNT_RESET_DROP`` per reset. Later bursts
       correct, the register port unaffected. Then six short receiver resets of 5,
       12.5 and 24.4 ns, 2 to 22 ns after an ``rx_clk`` edge, each with two windows
       queued: exactly two drops each, no late window, and the bursts after them
       correct.
     - Resets, R1, C3
   * - ``reset_reg``
     - Two register-domain resets: 1 us with a read inside the block, then one
       ``reg_clk`` cycle with a write of ``IRQ_ENABLE`` raised just before it
     - Both withdrawn, no stale answer to the request raised in the first cycle after
       the release, the write not performed, traffic and ``reg_irq`` unaffected. Then
       26 writes of ``PROFILE_A[14]``, each cut by a register-domain reset 40 to 240 ns
       after its request in 8 ns steps: the write lands once or not at all, and
       ``PROFILE_A[15]``, whose address the host drives after the withdrawal, keeps
       its value
     - Resets, R2
   * - ``same_modem``
     - 41 pairs of 32-symbol bursts of one modem. The second of each pair is slowed
       so that its equalizer update follows the first one's by 560 to 1,200 cycles
       in 16-cycle steps.
     - ``CNT_BYPASS`` above 0, the record after 82 bursts against the model. Then eight
       single bursts, with the host polling ``SUMMARY`` through each response update:
       ``CNT_BYPASS`` at most 8, the record against the model
     - Record update, where requests meet, R12
   * - ``long_short_long``
     - Bursts of 1,024, 256 and 640 symbols back to back, then 256. Then the same
       sequence behind an 80-symbol lead burst that the equalizer still holds when
       the long burst starts, so the long burst lands in the other half
     - Exactly one overrun (the third burst), ``OVERRUN`` raised and ``reg_irq`` high,
       the fourth burst correct, W1C clears the interrupt. The same again for the
       other half: one more overrun and every record correct, so capture never
       writes the half that the equalizer reads
     - Ping-pong length rule, R4
   * - ``errors``
     - Zero-length grants, a burst of ``N = P`` and one of ``N = P + 1``, a late window
       followed by one due at the same symbol, a window starting inside a burst, a
       1,120-symbol grant, 24 late grants while no minislot starts
     - ``CNT_ZERO``, ``CNT_SHORT``, ``CNT_LATE``, ``CNT_LONG`` and interrupts. Each record
       holds only its own modem's bursts. The window queue stops taking allocations
       after 16 to 20 and loses none.
     - Allocation port, capture rules, R3, R8
   * - ``reassign``
     - One 64-symbol burst for each of 20 entries spread over the list, all 20
       windows offered at once, SIDs shared by a disabled and an enabled entry, by
       two enabled entries and by two entries with different IUC masks. Then entry 3
       written from SID A to B to C while one burst of A is equalized, one is
       captured and a third window waits, allocations of A and B, two bursts of C.
     - Each burst in the record of the lowest enabled entry whose mask holds its IUC,
       no other record touched, no window lost from the full queue. Six stale updates
       counted, the record fresh at once and then holding only C's bursts, the other
       entry's record unaffected.
     - Matching rules, fresh records, SID check, R9, C4, C5
   * - ``regport``
     - Reads of every register, a distinct value written to every profile and
       watch-list register and read back, field and clamp writes, writes to
       read-only and unmapped addresses, profile, main tap and preamble writes while a
       burst is equalized, record writes before an update and reads during it, an IUC mask
       written while allocations of its SID are matched, W1C and RC accesses
     - Reset values, stored fields, ignored writes, ``CAPTURE`` contents, the
       outcomes of the interface's table of conflicts
     - Register map, where requests meet
   * - ``channels``
     - 320-symbol bursts of QPSK, 16-QAM and 64-QAM on ``1 + 0.1 z^-2`` and on the
       precursor channel, a flat channel at main tap 6, then a flat channel and an
       echo at main tap 8, then ten QPSK bursts on the strong echo at delay 1
     - Records bit-exact, MER of every burst before the strong echo above 27 dB,
       group delay of the flat channels within 1/8 symbol in all 12 bins
     - Equalizer, response, R5, C1, C2
   * - ``scan``
     - Scan mode: ``test_mode`` 1, all clocks in phase at 50 ns. Bursts of two modems,
       a raw core reset of 1 us with a read pending, a raw receiver reset with two
       windows queued, a raw register-domain reset with a read in flight, then more
       bursts
     - Records and counters against the model. ``alloc_ready`` high within two
       ``clk`` edges of the core's release and no ``reg_ack`` after the first edge of
       the core reset, because each raw reset acts directly. The held read performed
       once, two reset drops, the withdrawn read never answered
     - Modes, resets in scan mode

MER floor and flat group delay
------------------------------

The noise is 30 dB below the mean symbol energy. The slicer error of a converged
equalizer holds that noise, the LMS excess error and the rounding of the input and
output, which is near 70 dB down and does not count. We allow the excess error to
be as large as the noise itself, which gives the floor of 30 - 3 = 27 dB. The
errors are clipped at 255 per axis before they are squared, which can only raise
the MER. MER is formed as the interface gives it, from ``LAST_ENERGY``, the
payload count in ``LAST_INFO`` and the modulation's mean energy.

A flat channel has zero group delay at any main tap. The faults of design-review
case R5 read 3 symbols (neighbouring bins turned by 180 degrees) or 4 symbols, so
a limit of 1/8 symbol (32/256) separates them from the tap noise of a converged
equalizer, which stays below 1/25 symbol.

The figure ``eq_msym_s`` is ``EQ_DECISIONS / (EQ_CYCLES x 12.5 ns)`` after the
1,024-symbol burst, in Msym/s. The bench also checks that ``EQ_CYCLES`` equals
``2 N S - S + 1`` for ``S`` of 5 or 6.

Decisions where the specification is silent
-------------------------------------------

* Reserved bits of the read-write registers read 0 (``CTRL`` keeps [12:8] and [0],
  ``PROFILE_A`` [21:0], ``PROFILE_B`` [11:8], [7:4] and [1:0], ``WATCH_SID`` [31]
  and [13:0], ``WATCH_IUC`` [15:0], the interrupt registers [6:0]).
* ``CNT_BURSTS`` counts every equalizer update issued, including those that ``rec``
  later drops as stale. ``CNT_MATCH`` does not count zero-length allocations.
* ``RECORD`` is set by every update folded into a record. The bench reads it only
  where at least one update has landed since it was last cleared.
* The SID check compares the 14-bit SID alone, not the entry's enable.
* The burst in capture when ``rst_n`` asserts is not counted, because the core's
  counters are in reset while capture drops it. ``CNT_RESET_DROP`` reads 0 after a
  core reset.
* A window that reaches capture while a late window is dropped is compared at the
  same symbol, and so is every further late window. 24 late windows queued while no
  minislot starts are all dropped at the next one.
* The window queue holds 16 entries, and up to four more allocations may be inside
  the input and match pipeline, so ``alloc_ready`` must drop after 16 to 20
  allocations are taken.

Outcomes left open
------------------

* An allocation taken in the first core cycle after an ``rx_rst_n`` release can
  meet the core's clear of the window crossing, which lasts until the core sees the
  receiver's reset level fall. ``reset_rx`` accepts either outcome: the burst
  captured and folded, or one more ``CNT_RESET_DROP``. It decides which from the
  record's ``SUMMARY`` and checks every other word against that branch.
* In the ``regport`` IUC mask case each allocation can match either entry. The run
  checks the sums of ``BURSTS`` and ``RESPONSES`` over both records and
  ``CNT_MATCH``, not the contents of either record.
* Host reads during an update must return the word before or after the update.
* ``CNT_BYPASS`` is checked only in ``same_modem``, above 0 and then at most 8 in its
  last phase, because its value depends on the response latency. An equalizer update meets the previous response
  update of its modem in ``rec`` only when the two issue within about 30 cycles of
  each other (measured on the current design by sweeping the spacing in 6-cycle
  steps). The 16-cycle steps of ``same_modem`` therefore hit it at least once for
  any response latency from 560 to 1,200 cycles, which holds the 804 to 900 cycles
  of a snapshot given in :doc:`response`, but not outside that range.

Not checked
-----------

* A host write to a counter in the same cycle as an event, and to ``IRQ_STATUS`` in
  the same cycle as an event on the same bit, cannot be placed in one cycle from the
  ports. They are not checked.
* The results of a burst whose preamble word is written while it is equalized are
  undefined. ``regport`` rewrites the word with its own value, which keeps them
  defined, so a design that read a torn word would pass.
* A write that has already reached the core when ``reg_rst_n`` asserts must
  complete, but the port cannot tell when it has. The sweep in ``reset_reg``
  accepts both outcomes at every point and checks only that the write lands at its
  own address or nowhere, so a design that dropped such a write would pass.
* No run reads ``WATCH_SID`` or ``WATCH_IUC`` in a cycle in which ``rec`` takes
  the watch list's read port for a check. A probe bound into the bench, counting
  the cycles in which ``csr`` waits on a watch-list read with ``wl_rvalid`` low,
  found none in the twelve runs of the RTL of ae3824c, so a port that handed the
  host the checked entry in that cycle would pass. The ``sched`` and ``csr`` unit testbenches put
  the two requests in one cycle and check that the check gets the port and the
  host read waits for the next one.
* Scan shifting and ``scan_out`` are not exercised. The ``scan`` run holds ``scan_en``
  at 0 and checks only the functional rules of scan mode.
* That every clock gate is open in scan mode can be seen only in timing. A gate
  held to its enable starts its unit one cycle later (the enable flop opens it one
  cycle before the unit's first edge), and no rule of the specification fixes the
  latency of the units, so a ``test_mode`` pin of a root gate that is stuck at 0
  passes every run.
* The bypass of the receiver's reset hold in scan mode is not checked from the scan
  run. Without it the receiver stays in reset about nine ``rx_clk`` cycles after
  ``rx_rst_n`` rises, and only a window that reached capture within those cycles
  would show it, but the specification gives no latency from allocation to capture.
  The same fault also releases the receiver early in functional mode, which the
  short receiver resets of ``reset_rx`` catch.
* The latency from allocation to capture that the interface gives (Allocation
  port) is counted from the RTL and is not checked by any run. The runs offer their allocations
  at least a minislot ahead of their start minislots, or after them for late
  windows, so a design that took several times longer would pass.
* No run disables an entry by a ``WATCH_SID`` write of the same SID while an update
  of its modem is in flight. The check ignores the ENABLE bit in the RTL and in the
  system model alike, but a design that dropped such an update as stale would
  pass.

Mutants that survive
--------------------

Sign-off's ``mutants`` check on the RTL of e016921 (the r15 RTL) left four
survivors: 6, 10, 11 and 29. The figures below come from
``signoff run signoff/uqa.toml --only lock,design,bench,coverage,mutants -j 3
--out build/signoff/function`` on commit 12b61f1, whose RTL is that of e016921.
It caught 28 of the 30 drawn in the design (one of them by a hung run) and 20 of
20 in control, and passes its bars. The same command on c07acaf, with the same
RTL and bench, caught 27 of 30 and 20 of 20, because its proof of mutant 29 ran
out of time. The check alone on d6b8a22 (``--only mutants -j 3``, again the same
RTL and bench) took 389 s, caught 28 of 30 and 20 of 20, proved mutant 29 and
left 10 and 11 as survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Mutant
     - Change
     - Check on 12b61f1
     - Own answer
   * - 6
     - The shared multiplier's Booth negate stuck at 0 in digit 1's ``minus``
       (``uqa_resp_booth``)
     - Caught by ``channels``
     - Strong-echo phase of ``channels`` (854164a)
   * - 10
     - The CORDIC's ``active`` stuck at 1 in its ``done`` term
     - Survivor
     - Proved equivalent (``make proofs``)
   * - 11
     - Bit 5 of the slicer's ``error_imag_q`` inverted at the flop output
       (``uqa_eq_slicer``, the ``$dff`` of line 131)
     - Survivor
     - Proved equivalent (``make proofs``)
   * - 29
     - ``~bits[0]`` stuck at 1 in the ``two`` term of digit 5 of a lane multiplier
       (``uqa_eq_mult``, 18 by 13 bits)
     - Proved equivalent
     - Proved equivalent (``make proofs``)

Mutant 6 changes the negated echo product ``b_im[d] w_im[p]`` by (2m + 1)
times 4, where m is 0, ``b_im[d]`` or twice it, as digit 1 of ``w_im[p]``
selects. In the other runs ``b[d]`` is small, so the echo term ``c`` moves by
about an LSB at most and the reflection ratio rarely changes. The strong echo
of ``channels`` gives ``b_im[1]`` of 5,100 to 5,600, and the system model with
the fault changes word 5 of records 27, 29 and 31 by one LSB. The bench fails on
exactly those three reads (steps 333, 397 and 461).

The check's own proof of mutant 29 stops after a fixed CPU time. It proved the
mutant in two of the four runs made on this RTL and left it a survivor in the
two that ran beside another job, so the mutant can come back. The term only
changes for the digit ``101``, where ``one`` is set and takes priority.

``tests/proofs/run.sh`` (``make proofs``) builds a miter of the module against a
copy in which Yosys's ``mutate`` changes the cell that the check names, found by
its type and source position, and ABC's PDR decides it from a start of zeros
with any inputs (asynchronous resets act at the clock edge). Each proof has a
bad input, a mutant of the same expression that does change an output, which
must give a counterexample. A proof that is not decided within its bound fails.
The bound is 300 s, and 900 s for the error path of mutant 11, which runs ABC's
register correspondence before PDR.

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 30 16

   * - Mutant
     - Module
     - Verdict
     - Bad input
     - Verdict
   * - 10
     - ``uqa_resp_cordic``
     - Proved, about 20 s
     - The count compare of the same term stuck at 1
     - Differs in frame 2
   * - 29
     - ``uqa_eq_mult``
     - Proved, about 10 s
     - ``~bits[2]`` of the other product term stuck at 1
     - Differs in frame 0
   * - 11
     - ``uqa_eq_slicer`` and six ``uqa_eq_update`` pipelines, under the rules
       below
     - Proved, about 225 s
     - The same bit stuck at 0
     - Differs in frame 6
   * - 11
     - The rules, on ``uqa_eq``
     - Proved, about 1 s
     - The state test that clears one update mask bit at the start of a burst
       stuck at 1
     - Broken in frame 176

A miter of the whole equalizer does not decide mutant 11. The copies differ
inside ``uqa_eq`` in the first slot of every burst (Faults the ports cannot
show), so such a miter needs about 14 cycles of the equalizer's schedule to show
that no output changes. After ABC's register correspondence 8,418 flops remained,
and signal correspondence over up to 8 frames merged fewer than 50 more. Yosys's
``equiv_induct`` with 14 steps, on ``uqa_eq`` with its lanes and feedback terms
cut out, did not finish its first step in 28 minutes, and ``equiv_simple`` with
14 steps reported the tap registers unproven before it was stopped.

We therefore prove it in two parts, both in ``tests/proofs/error_path.sv``. The
first is a miter of the slicer and the six update pipelines as the equalizer
connects them (``uqa_eq_error_path``). Its inputs are free, but they must keep
three rules. An error is loaded two cycles after a decision, with no decision in
the cycle between, except in the first slot of a burst. While the pipelines hold
an error loaded in a first slot, the data that they registered is zero. No
energy is summed from a square formed while such an error was held. Once a rule
is broken, every output of the wrapper reads 0 in both copies, so the miter
counts only the runs that keep the rules. PDR proves it in about 225 s after
register correspondence. Without that step PDR was still at frame 5 after 300 s.

The second part proves on the original ``uqa_eq``, from a start of zeros and with
all its inputs free, that the slicer and the pipelines always see inputs that
keep the rules, with ``slot_now.init`` as the first slot (``uqa_eq_error_env``).
PDR decides this in about a second.

The two parts make the equivalence, by an argument that is written here and not
checked by a tool. Nothing else in the equalizer reads the slicer's error or the
pipelines' registers. The outputs of the error path are registers, so they depend
only on the inputs of earlier cycles. If both equalizers agree up to a cycle, the
mutated error path has seen inputs that keep the rules, so its outputs agree in
that cycle, and so does the rest of the equalizer in the next one.

The rules are not idle. With the data rule left out, a one-lane version of the
miter gives a counterexample in frame 3, which is the first slot's error reaching
a step. The bad input of the rules, a mask bit that keeps its value into the first
slot, breaks the data rule after a burst and a new start.

Faults the ports cannot show
----------------------------

Mutation runs with two different draws left seven faults that no stimulus
exposes. Each leaves every output unchanged under legal inputs where the interface
defines it, or only moves an internal event by a fraction of a unit's latency. We
keep the reasoning here so that a later change of the design can be checked
against it.

* Bit 5 of the slicer's ``error_imag_q`` inverted at the flop output
  (``uqa_eq_slicer.sv``). The register holds its value between loads, and the
  inverted output also feeds that hold path, so the stored bit toggles at every
  held edge. At four lanes the register is loaded in cycle 4 of a slot and read in
  cycle 0 of the next, after exactly one held edge, and the two inversions cancel.
  The first slot of a burst is the exception. Its cycle-0 load follows the check
  state, any number of held edges after the last decision, so the update
  pipelines' error registers and the clipped error can differ from the original's
  there. That slot's tap updates read data masked to zero, which makes the step
  zero for any error, and its energy load is off, so no output changes. At five
  lanes it is read in the cycle right after its load, with no held edge
  between, and the fault would show. The bench cannot set ``LANES``, so this is a question for the equalizer's
  design, not for its stimulus: the fault is invisible only because of the slot
  length. ``make proofs`` proves that it changes no output at four lanes
  (Mutants that survive).
* The enable of the equalizer's ``feedback_imag`` accumulator stuck at 1
  (``uqa_eq.sv``). It then also adds the feedback products of the tap groups
  outside 1 to 4, whose taps and symbols are tied to zero, and keeps adding while
  the equalizer is not running. Group 1 overwrites the accumulator before every
  load that a decision uses, and the load in the first slot of a burst belongs to
  no output, so no decision, error or tap changes.
* The window queue's output register reloaded whenever it is not waiting for a
  new entry, instead of only when a new entry appears (``uqa_cdc_fifo.sv``). While
  the queue looks empty the register then follows the head slot of the storage,
  and that slot is written at least two ``rx_clk`` edges before its pointer is
  seen, so the register holds the right window when it becomes valid. After a
  clear the pointer is seen no sooner than two edges later, with the same result.
* The ``test_mode`` pin of the response unit's root clock gate stuck at 0, which
  shows only as the one-cycle latency described under Not checked.
* The clock pin of the ``csr`` storage gate inverted (``uqa_clock_gate.sv``). The
  storage registers then take a write at the falling edge inside the decode cycle
  instead of at its end, half a cycle earlier, and every read sees the same value.
* Bit 8 of the response lane's ``s2_carry`` set while the lane is disabled
  (``uqa_resp_lane.sv``). The lane is disabled only before the first tap of a
  response and after the last one, and what leaves the lane then reaches the bin
  accumulator outside its enabled steps, so no bin changes.
* ``reg_rdata`` loaded in every cycle except the answer instead of only in the
  answer (``uqa_regport.sv``). The answer word is stable for at least two
  ``reg_clk`` cycles before the answer level is seen, so ``reg_rdata`` is the same in
  the cycle of ``reg_ack``. It differs only outside that cycle, where the interface
  leaves it undefined.

Checks on the gate netlist
--------------------------

Two gate-level simulations run on the netlist that ``write_verilog`` gives for a
stage database, without taps, fill and decaps. They use Icarus Verilog with the
kit's functional cell models, in which only the flops and latches carry a delay
(``UNIT_DELAY=#1``), so clock trees and logic settle before any register changes.
The kit's SRAM models are used with their memory declared early, which Icarus
needs, and with access printing turned off. Icarus compiles the 135,000
instances in about ten seconds, while a Verilator build had not finished after a
quarter of an hour.

``tests/netlist/scan_shift.sh`` puts the block in scan mode with ``scan_en`` high
and drives the three clocks together at 50 ns. It shifts a pseudo-random stream
of twice the longest chain plus 100 bits into every ``scan_in`` at once. Each
``scan_out`` must return its own stream exactly, delayed by the chain length in
``reports/scan_chains.txt``. The script searches the delay without assuming it
and reports, per chain, the measured and expected lengths and the mismatches.

``tests/netlist/four_state.sh`` starts every flop unknown and holds the three
resets for 1 us with the clocks at their functional periods. After the release,
``alloc_ready``, ``reg_ack``, ``reg_irq`` and ``scan_out`` must be 0 or 1 by core
cycle 200 and stay so through cycle 400. Other outputs that are still unknown are
listed for information. The stitching ends every chain on a register with a
reset that is no first synchronizer stage, and on r08's routed netlist every
control output was known after reset.

``tests/netlist/run_faults.sh`` writes two bad copies of the netlist and expects
each check to fail on its own copy. In the first, the middle flop of chain 3 takes
its scan input from chain 5, and the scan check must name chain 3 alone. In the
second, ``u_regport/req_level`` loses its reset, and ``reg_ack`` must stay unknown.

Only shifting is simulated: no capture cycle, no scan-mode reset and no SRAM
access. Zero-delay logic checks connectivity and order, not shift timing, which
is left to the ``scan`` mode of the timing sign-off.

Idle power
----------

``scripts/power_ratio.py`` (``make power-ratio``) compares the standard-cell
power of the idle run with that of the sustained workload. The testbench runs
``test=idle`` and ``test=workload`` on the RTL under Verilator with SAIF tracing,
through a small wrapper that cuts a run at a given time. Verilator counts
activity from time zero, so each window is the difference of two runs cut at its
start and at its end. We use 50 to 400 us of the idle run, where an allocation
arrives every two minislots and nothing is captured, and 300 to 1,100 us of the
workload run, where one burst is always in capture while another is in the
equalizer. Synthesis keeps the hierarchy and names each register after its RTL
bit, so the activity of registers and SRAM pins is renamed to the netlist and
read with ``read_saif`` onto the final database at the typical corner, with
parasitics from an OpenRCX extraction with the kit's nominal rules. The timer
propagates the rest. The ratio of standard-cell power (the sequential,
combinational and clock groups of ``report_power``) must be at most 15%, and at
least 80% of the pins that the RTL activity can reach must be annotated. The
windows are fixed times for the current vectors and must be chosen again when
the vectors change.

``make power-ratio-fault`` gives the workload's activity as the idle run's, and
``make power-ratio-fault-gates`` holds every clock gate open. Both must fail.
