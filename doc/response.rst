Sphalerite-UQA response unit
============================

The response unit ``uqa_resp`` turns a snapshot of the equalizer's taps into the
response words of a record: amplitude, group delay and phase of the total
response ``E = W / (1 + B)`` at 12 bins, and the micro-reflection ratio with the
delay of the largest echo (see Response in :doc:`specification` and Records in
:doc:`interface`). It copies the 32 taps, two a cycle, and ``p``, rotates every
tap onto every bin on one lifting rotation lane, measures each bin's ``W`` and
``D`` with a vectoring CORDIC and a logarithm unit, and then searches the taps
for the largest echo. The logarithm and the echo search take turns on one
18 x 18 bit multiplier. One snapshot takes 804 to 900 cycles from the first copy
to the result.

This page gives the arithmetic exactly. The bit-exact model ``model/resp.py``
(``run_response``) follows it step for step, and the unit testbench compares the
RTL with the model on every output bit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``uqa_resp``
     - Snapshot register, read port, schedule, bin accumulator, mean and group
       delay passes, result registers, handshakes, and the shared multiplier.
   * - ``uqa_resp_lane``
     - Trivial rotation and three lifting shears, one tap a cycle.
   * - ``uqa_resp_cordic``
     - Vectoring CORDIC, 16 cycles a vector.
   * - ``uqa_resp_log``
     - ``20 log10`` of a magnitude, and the difference of a pair in 1/256 dB.
       Its interpolation runs on the shared multiplier.
   * - ``uqa_resp_echo``
     - Micro-reflection search: delay sequence, accumulators and the largest
       echo. Its products run on the shared multiplier.
   * - ``uqa_resp_booth``, ``uqa_resp_csa_tree``
     - Radix-4 Booth partial products and Wallace reduction to carry-save form,
       used by the lane's three shears and by the shared multiplier.

Handshakes
----------

The unit has one result register, and it doubles as working storage, so a new
snapshot is taken only when the previous result has gone to ``rec``.

The taps cross from ``eq`` over a read port of 72 bits rather than as a
1,152-bit bundle, because the bundle's wires crowded the route between the two
units. ``uqa_resp`` drives ``snap_index`` and copies ``snap_data``, the pair of
taps ``2 i`` and ``2 i + 1`` in the order ``w[0]`` to ``w[23]``, ``b[1]`` to
``b[8]``. Pair 0 is copied in the cycle that takes the snapshot and pairs 1 to
15 in the 15 cycles after it, so the whole copy takes 16 cycles. Every tap is
needed: the feedback taps give each bin's ``D[k]`` and the ``b[d]`` of the echo
search.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Behaviour
   * - ``snap_ready``
     - High for one cycle after the edge that copies the last pair. The copy
       starts when ``snap_valid`` is high and ``busy`` is low, and ``eq`` holds
       its taps until it sees ``snap_ready``.
   * - ``snap_index``
     - The pair being copied. It counts from 0 to 15 during the copy and rests
       at 0.
   * - ``busy``
     - Rises with the copy and falls at the edge where ``resp_upd_ready`` is seen
       with ``resp_upd_valid`` high. It therefore also covers the wait for ``rec``,
       which keeps the unit's clock running when the ready pulse comes.
   * - ``resp_upd_valid``
     - Rises when the micro-reflection result is in and falls at ``resp_upd_ready``.
       Every result output is a register that holds while it is high.
   * - ``resp_modem``, ``resp_sid``
     - The snapshot's own registers.
   * - ``resp_word_index``, ``resp_word``
     - The result as record words. ``rec`` drives the index of the word it is
       folding (its own fold register) and takes the word in the same cycle:
       word 5 holds ``p``, the echo delay and ``mr``, words 6 to 17 the group
       delay and amplitude of bins 0 to 11, and words 18 to 29 their phase, as
       in Records in :doc:`interface`. Every other index reads 0.

All three control outputs come from flops. With the root clock gate the clock
starts one cycle after ``snap_valid`` rises, and that cycle is simply lost. The
snapshot, result and pipeline registers have no reset. The controls do.

The result crosses to ``rec`` over this word port of 37 wires. As a bundle of
576 result bits and ``mr``, echo and ``p`` it ran into ``rec``'s word
multiplexer anyway, so the multiplexer now sits beside the result registers
and ``rec`` keeps its timing: it folds words 5 to 29 and then ``SUMMARY``, one a
cycle.

Schedule
--------

A step counter starts at 0 on the copy of the last pair and drives a fixed schedule. The lane
reads one tap a step for steps 0 to 383. Bin ``k`` occupies steps ``32 k`` to
``32 k + 31``. Its first 24 slots read ``w[(p + slot) mod 24]`` and the last 8
read ``b[1]`` to ``b[8]``. Starting at ``w[p]`` makes the twiddle index of slot
``s`` simply ``(11 - 2k) s mod 24``, because whole turns drop out.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Event
   * - 0 to 383
     - Lane issue. The 32-way multiplexer reads the tap into the read register,
       the trivial rotation follows, and the tap reaches the accumulator 8 steps
       after issue.
   * - ``32 (k + 1)``
     - ``W[k]`` is complete in the accumulator, and the CORDIC loads it.
   * - ``32 (k + 1) + 8``
     - ``D[k]`` is complete and moves to the hold register.
   * - ``32 (k + 1) + 16``
     - The CORDIC loads ``D[k]`` and hands over ``W[k]``'s magnitude and angle.
   * - ``32 (k + 2)``
     - ``D[k]``'s angle gives ``phase[k]``. The bin level from the log unit enters
       the amplitude register five steps later.
   * - 416
     - The echo search takes over the read port and reads ``w[p]``.
   * - 419 onward
     - Echo search, 13 steps for each delay with a tap and 1 for each without,
       then the winner again, the CORDIC and the log unit on ``c`` and ``w[p]``.
   * - 424 to 444
     - Mean of the 12 bin levels, one quotient bit a step.
   * - 425 to 436
     - Group delays, one bin a step.
   * - 445 to 456
     - The mean is subtracted from each bin level.

The search covers 23 delays with a tap for ``p <= 15``, plus one for each ``p``
above 15 (delays 1 to 8 past the last tap still have ``b[d]``). A snapshot
therefore takes ``789 + 12 max(0, p - 15)`` cycles from the copy of the last
pair to ``resp_upd_valid``, and 15 more from the cycle that takes the
snapshot. Bins are complete by step 422 and the passes end at step 456, well
before the search can end.

The search starts at step 416 rather than right after the lane because it
shares its multiplier with the logarithm. The last bin's logarithm asks for
the multiplier at step 418, and the search issues its first product six steps
after it starts, at step 422 or later, so the two never meet. The logarithms of
``c`` and ``w[p]`` at the end follow the search's last product. The unit
testbench checks that no cycle has a request from both.

Cycle budget
------------

The unit works on one snapshot at a time and is busy from the take until
``rec`` has folded the result. When ``eq`` finishes its next burst before that,
it waits with its taps held (specification, Data flow), and the descriptor
after it waits too. The budget of one snapshot is therefore the time ``eq``
needs for the next burst, from ``snap_ready`` to its next ``snap_valid``.

That time is ``(2 N + p + 3) S + 3`` cycles from the descriptor (see
:doc:`equalizer`), plus about three cycles to leave the finished burst and take
the descriptor, with ``S`` = 6 at four lanes. When the bursts of one modem follow
each other back to back at 5.12 Msym/s, a new descriptor arrives only every
15.625 ``N`` cycles, the capture time of its burst, and that is the budget
instead whenever it is the longer.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Case
     - ``eq`` for the next burst
     - Bursts back to back
   * - Shortest accepted burst, ``N = P + 1`` with ``PRE_LENGTH`` = 0 (``N`` = 1)
     - 36 to 174
     - 16
   * - Shortest accepted burst of the bench's profiles (``N`` = 32)
     - 408 to 546
     - 500
   * - Workload bursts (576 to 1,024 symbols)
     - 6,936 to 12,450
     - 9,000 to 16,000

The unit needs, per snapshot, 16 cycles of copy, ``789 + 12 max(0, p - 15)``
cycles to ``resp_upd_valid`` and about 30 cycles for ``rec`` to fold the 26 words
when it is free (counted from its pipeline, not measured): about 835 cycles, and up to 931 for ``p`` = 23. Before the tap
copy became a transfer and the logarithm moved onto the shared multiplier it
needed about 788 to 884. The lane and the result passes end at step 456. It is
the micro-reflection search, 13 steps for each delay with a tap, that takes the
schedule past 800 steps.

So the unit fits the workload's bursts eight times over or more, and it does not fit the
shortest bursts at all. ``eq`` waits on it for every burst shorter than about 59
to 66 symbols whose descriptor is already queued, and a stream of back-to-back
bursts of one modem shorter than 54 to 60 symbols (51 to 57 before) arrives
faster than the unit can follow, so it fills both capture halves and ends in
overruns. The ping-pong length rule of the specification does not cover that
case. Every bench run passes with the schedule above. How close its runs of short
bursts come to the limit has not been measured.

Bin rotations
-------------

For bin ``k`` the tap at index ``m`` is multiplied by ``exp(j 2 pi n / 24)`` with
``n = (11 - 2k)(m - p) mod 24`` for ``w`` and ``n = (11 - 2k) j mod 24`` for
``b[j]``. This is the specification's twiddle with its minus sign folded in.

We split ``n = 6 q + r`` with ``r`` from -2 to 3, so the residual angle
``theta = 15 r`` degrees lies between -30 and +45 degrees. The trivial rotation by
``j^q`` swaps and negates components and widens them to 19 bits. The residual is
applied by three shears::

   x1 = (x * 2^11 + a * y  + 2^10) >>> 11
   y1 = (y * 2^11 + s * x1 + 2^10) >>> 11
   x2 = (x1 * 2^11 + a * y1 + 2^10) >>> 11        result x2 + j y1

with ``a = round(-tan(theta / 2) 2^11)`` and ``s = round(sin(theta) 2^11)``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``r``
     - ``theta``
     - ``a``
     - ``s``
   * - -2
     - -30 deg
     - 549
     - -1,024
   * - -1
     - -15 deg
     - 270
     - -530
   * - 0
     - 0
     - 0
     - 0
   * - 1
     - 15 deg
     - -270
     - 530
   * - 2
     - 30 deg
     - -549
     - 1,024
   * - 3
     - 45 deg
     - -848
     - 1,448

Both coefficients fit 12 bits, which makes six Booth digits each.

This is the textbook factorization with ``(c - 1) / s`` and ``s``. The form with
``c`` and ``(1 + s) / c`` rotates by ``theta + 90`` degrees and needs coefficients
up to 2.41 for 45 degrees. Ours stay below 0.71, so the intermediate values never
exceed the rotated vector's own bound of ``sqrt(2) 2^17`` and 19 bits suffice
everywhere. Note that 45 degrees needs no care in either form. The main tap always
has ``n = 0`` and passes exactly.

Each shear is two pipeline stages. The first forms the Booth partial products of
the coefficient against the 19-bit operand, adds the shifted addend and the
rounding constant, and reduces everything to a sum and a carry row of 30 bits.
The second adds the two rows. The negation bits of the partial products sit in
the addend's low 11 bits, which are zero.

The accumulator sums the rotated taps in 24 bits per component.
``W[k] = sum of w rotated`` starts from 0, and ``D[k]`` starts from ``2^15``
(the ``1 +`` of the feedback response). With full-range taps ``|W|`` stays below
``24 sqrt(2) 2^17``, about ``2^22.1``.

CORDIC
------

The CORDIC takes a vector of two 24-bit components and works on 26 bits, the
input shifted left by two guard bits. The angle register ``z`` counts in
``2^-20`` turn.

* Load: if ``x < 0`` both components are inverted bit by bit and ``z = 2^19``
  (half a turn), otherwise ``z = 0``. Inverting instead of negating costs a
  quarter of an input LSB.
* Iterations ``i = 0`` to 14: if ``y >= 0`` then ``x += y >> i``, ``y -= x >> i``
  and ``z += A[i]``, otherwise the opposite signs. Both shifts use the old ``x``
  and ``y`` and round half up, through the adders' carry inputs.
* ``A[i] = round(atan(2^-i) / (2 pi) 2^20)``, from 131,072 down to 10.

After 15 iterations ``x`` holds ``K |v|`` with ``K`` near 1.6468, and ``z`` the
angle modulo one turn. ``K`` is the same for every vector, so it cancels in every
ratio that we report. ``x`` stays below ``2^25``.

Logarithm
---------

The log unit gives ``L(m) = 20 log10(m)`` in units of ``2^-14`` dB for a 25-bit
magnitude ``m`` (plus a constant that cancels). With ``e`` the position of the
leading one, the 24 bits below it are split into a 5-bit segment index, an 8-bit
fraction ``f`` and a dropped remainder::

   L = 98,642 e + T[index] + ((S[index] f + 128) >> 8)

98,642 is ``20 log10(2) 2^14`` rounded. ``T[i]`` is the exact value of
``20 log10(1 + i / 32) 2^14`` plus half of the segment's largest interpolation
error (the chord's error plus one fraction LSB for the truncated bits), rounded
once at the end. The chord runs through the exact, unrounded values at both ends
of the segment. ``S[i]`` is the difference of the rounded exact values at both
ends. The raise centres the error
on zero, and within an octave ``L`` is off by at most 17 units (0.001 dB). The
octave constant adds 0.4 units per octave, which cancels in a pair of similar
magnitudes. A magnitude of 0 reads as 1.

The product ``S[index] f`` is formed on the shared 18 x 18 bit multiplier, with
``T[index] 2^8 + 128`` and ``98,642 e 2^8`` as two extra rows, so that the sum of
its two registered rows is ``L`` scaled by ``2^8``. The sum stays below ``2^30``,
and the unit keeps bits 29 to 8.

A pair of logarithms becomes a level in 1/256 dB::

   level = sat16((L1 - L2 + 32) >> 6)

that is, rounded half up and saturated to -32,768 to 32,767.

Bins
----

For each bin the CORDIC measures ``W[k]`` and then ``D[k]``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Arithmetic
   * - Bin level
     - ``level[k] = sat16((L(|W|) - L(|D|) + 32) >> 6)`` in 1/256 dB.
   * - Phase
     - ``phase[k] = ((zW - zD + 8) mod 2^20) >> 4``, 1/65,536 turn.
   * - Mean
     - ``mean = floor((sum of level[k] + 6) / 12)``, which rounds half up. We add
       ``12 * 32,768`` to make the dividend positive and divide by 12 one bit a
       step (20 steps), then remove the offset again.
   * - Amplitude
     - ``amp[k] = sat16(level[k] - mean)``.
   * - Group delay
     - ``gd[k] = (64 - 3 d) >>> 7`` with ``d = phase[k+1] - phase[k-1]`` as a signed
       16-bit wrap and indices modulo 12. This is ``-d 6 * 256 / 65,536`` rounded
       half up, in 1/256 symbol, and lies within +-768.

The phase and amplitude registers are shift registers. Bins enter at the top in
order, the group delay pass rotates the phases once around while filling the
group delays, and the mean pass rotates the levels once around while subtracting
the mean.

Micro-reflection
----------------

``w[p]`` is read once and held. Each delay is visited in the order -1, +1, -2, +2
and so on up to +-23. A delay is skipped when neither ``w[p + d]`` (0 to 23) nor
``b[d]`` (``d`` from 1 to 8) exists. For every other delay::

   acc = -(w[p+d] * 2^15) + (2^14 + j 2^14) + b[d] * w[p]      complex, 37 bits
   c   = sat18(acc >>> 15)                                    per component
   q   = c_re^2 + c_im^2                                      36 bits

where the rounding constant ``2^14`` is added to each component, a missing ``w[p + d]`` or ``b[d]`` counts as 0 and ``sat18`` limits to
-131,072 to 131,071. The delay with the largest
``q`` wins, and the first one visited keeps a tie, which gives the smallest
``|d|`` and then the negative delay. The register starts at ``q = 0`` with delay
0, so a snapshot without any echo reports delay 0.

All products run on the shared 18 x 18 bit Booth multiplier in three stages:
the Booth tree, the carry-propagate adder, and the accumulation into the real
part, the imaginary part or ``q``. A delay takes four products and the two squares, 13
cycles in all, because the squares wait for their accumulators.

When the search ends, the winner's ``c`` is formed again and goes to the CORDIC,
followed 16 cycles later by ``w[p]``, both multiplied by 8 to use the CORDIC's
range::

   mr = sat16((L(K |8 c|) - L(K |8 w[p]|) + 32) >> 6)

which is ``10 log10(|c|^2 / |w[p]|^2)`` in 1/256 dB. The echo field is the
winner's delay as a 6-bit signed number. Two cases need a defined value.

* When ``w[p] = 0``, ``mr`` is +32,767 and the delay is that of the largest
  ``|w[p + d]|``, found as usual.
* When ``w[p]`` is not 0 and there is no echo at all, ``c = 0`` reads as
  magnitude 1, so ``mr`` is about -124.75 dB for ``|w[p]| = 1.0`` and lower for
  larger main taps. The delay is 0.

The saturation of ``c`` to 18 bits matters only for an echo larger than 4.0 in
tap units, where ``mr`` is already above +12 dB for a unit main tap.

Accuracy
--------

The table compares the model with floating point (``reference_response`` in the
model, double precision), as ``$PYTHON_EXE tests/unit/resp/accuracy.py`` prints it. Errors are
in the LSB of each field: 1/256 dB for amplitude and ``mr``, 1/256 symbol for
group delay and 1/65,536 turn for phase. The echo channels are equalized with the
truncated inverse in ``w``, with the exact inverse in ``b``, or split between
them.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Channel
     - amp
     - gd
     - phase
     - mr
     - mr (dB)
     - delay
   * - flat, ``p`` = 6
     - 0
     - 0
     - 0
     - -
     - -124.75
     - 0
   * - ``1 + 0.1 z^-2``, ``w`` only
     - 0.15
     - 0.39
     - 0.51
     - 0.14
     - -20.00
     - +2
   * - ``1 + 0.1 z^-2``, ``b`` only
     - 0.11
     - 0.39
     - 0.57
     - 0.14
     - -20.00
     - +2
   * - ``1 + 0.1 z^-2``, split
     - 0.07
     - 0.40
     - 0.56
     - 0.46
     - -20.00
     - +2
   * - two echoes, ``w`` only
     - 0.94
     - 0.41
     - 1.75
     - 0.38
     - -13.98
     - +3
   * - two echoes, ``b`` only
     - 1.00
     - 0.47
     - 1.27
     - 0.38
     - -13.98
     - +3
   * - two echoes, ``b`` only, ``w[p]`` = 0.5 at 30 deg
     - 0.81
     - 0.47
     - 1.55
     - 0.38
     - -13.98
     - +3
   * - 500 random snapshots, peak
     - 1.32
     - 0.59
     - 4.57
     - 4.63
     -
     -
   * - 500 random snapshots, RMS
     - 0.43
     - 0.29
     - 1.00
     - 1.07
     -
     -

The two-echo channel is ``1 + 0.2 exp(j) z^-3 - 0.05 z^-7``. The random snapshots
have a main tap of gain 0.5 to 1.5 at any angle and Gaussian taps elsewhere with
a standard deviation of 0.003 to 0.03. The largest errors come from bins near a
notch, where ``|W|`` is small, and from weak echoes, where the integer rounding
of ``c`` dominates. In one snapshot of the 500 two echoes lay so close that the
rounding of ``c`` changed the winning delay.

Verification
------------

``tests/unit/resp/run.sh`` first compares every constant table written in the
RTL (segments, arctangents, shear coefficients) with the model's, because an
entry off by one unit would show in the rounded results only now and then. It
then lints the unit with Verilator, builds the testbench ``tb_resp`` into
``build/resp/unit`` and runs it in well under a minute.
``gen_vectors.py`` writes the vectors with the model: the flat channels, the
``1 + 0.1 z^-2`` channel in its three equalizations at ``p`` = 6, 0 and 15, an
all-zero snapshot, a cancelled echo, and 40 random snapshots (typical taps,
full-range taps, and ``w[p] = 0``). In the cancelled echo ``w[p + 2]`` nearly
cancels ``b[2] w[p]`` with a large imaginary ``b[2]``, so ``c`` is a few LSB while
each of its products is large, and an error of a few LSB in one product moves
``mr`` by decibels. It was added because the block's mutants showed a fault in
the negation of one Booth digit of the shared multiplier that only rounding
revealed, in one random snapshot here and in no run of the block's bench. The bench clocks the unit through a model of the root clock gate,
lets ``rec`` take each result after a random delay, and checks every output bit,
that results hold while valid, the one-cycle ``snap_ready``, that every pair
of the snapshot is copied before it, and four schedule
rules inside the unit: the CORDIC is never loaded while busy, the logarithm and
the search never ask for the multiplier in the same cycle, every bin level
arrives before the mean pass, and the search ends after the last pass. It prints
``PASS uqa_resp`` and exits with a non-zero status on any mismatch. The RTL
itself holds four assertions, one for each register that stands for a decode or
a copy of another (the search's factor selects, the CORDIC's count copies, the
accumulator's first-step flags and the group delay's phase difference). The
bench is built with ``--assert``, so it stops on any of them.

``tests/unit/resp/synth.sh`` runs the generic synthesis and a sky130 mapping with
the typical-corner library, keeping the hierarchy so that each module is counted.

Size and timing
---------------

The block's synthesis (``make synth``) counts 26,948 cells for ``u_resp`` in the
netlist of the frozen RTL. The table splits that count by module with the
block's own counting rule, as ``flow/cell_count.py build/flow/1_synth.v
'uqa_resp$uqa.u_resp' FILE`` gives it, and sets the unit's present netlist
beside it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Module
     - Cells, frozen RTL
     - um2, frozen RTL
     - Cells
     - um2
     - Main content
   * - ``uqa_resp`` itself
     - 5,299
     - 57,433
     - 6,337
     - 63,765
     - 1,177-bit snapshot, 598 result bits, 32-way read multiplexer, bin
       accumulator, passes, controls
   * - ``uqa_resp_lane``
     - 9,449
     - 49,626
     - 9,449
     - 49,626
     - three 19 x 12 bit shears
   * - ``uqa_resp_echo``
     - 6,904
     - 36,827
     - 1,492
     - 11,421
     - delay sequence, accumulators, largest echo (and, before, its multiplier)
   * - Shared multiplier
     - (in echo)
     - (in echo)
     - 5,593
     - 24,875
     - 18 x 18 bit Booth tree with two extra rows
   * - ``uqa_resp_log``
     - 3,928
     - 21,330
     - 904
     - 6,815
     - segment table, pair registers (and, before, a 14 x 10 bit Booth tree)
   * - ``uqa_resp_cordic``
     - 1,368
     - 9,166
     - 1,368
     - 9,166
     - two 26-bit and one 20-bit adder with shifters
   * - Total
     - 26,948
     - 174,382
     - 25,143
     - 165,669
     -

The Booth and carry-save trees made up 16,258 of the 26,948 cells (lane 8,274,
echo 5,155, logarithm 2,829). The block's mapping builds them almost entirely
from ``nand2``, ``nand3`` and inverters: the tree of one shear has 360
``nand2_1``, 148 ``inv_1`` and 88 ``nand3`` cells and no XOR. A plain
``abc -liberty`` mapping of the same unit uses XOR and XNOR cells and needs
less than half the cells for about the same area. ``tests/unit/resp/synth.sh``
maps the unit alone in that way, with every module kept and the typical-corner
Liberty:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Module
     - Cells, frozen RTL
     - um2, frozen RTL
     - Cells
     - um2
   * - ``uqa_resp`` itself
     - 3,840
     - 72,436
     - 4,565
     - 79,191
   * - ``uqa_resp_lane``
     - 2,850
     - 37,381
     - 2,850
     - 37,381
   * - ``uqa_resp_echo``
     - 2,569
     - 31,663
     - 1,217
     - 12,620
   * - Shared multiplier
     - (in echo)
     - (in echo)
     - 1,196
     - 16,944
   * - ``uqa_resp_log``
     - 1,445
     - 17,395
     - 693
     - 6,997
   * - ``uqa_resp_cordic``
     - 1,024
     - 8,625
     - 1,024
     - 8,625
   * - Total
     - 11,728
     - 167,499
     - 11,545
     - 161,756

The frozen RTL is that of 301f799, synthesized with the flow of 5018b34, which
gives r09's counts exactly. The present RTL is that of 73e1750. In the same
synthesis ``u_eq`` grows by 1,642 cells (to 58,307), for the snapshot's read
multiplexer, and ``u_rec`` shrinks from 2,122 to 1,595, having given its word
multiplexer to ``uqa_resp``. The block counts 108,710 cells (113,986 instances,
769,264 um2) against 109,273 (114,486, 772,517). The flops stay where they were, about 2,900: the snapshot
copy is still needed because ``eq`` goes on with the next burst, and each result
register is held once, in ``uqa_resp``, and read by ``rec`` through the word
port.

The other parallel datapaths stay. The lane takes a tap every cycle for 384
steps with three dependent shears, so one shear used three times would add about
770 cycles. That is well past the budget, past the response update's "about
1,000 cycles" after the equalizer's (Records in :doc:`interface`), and past the
1,200 cycles up to which the ``same_modem`` run is sure to meet the bypass
(:doc:`verification`). The CORDIC iterates in
15 of every 16 cycles during the bins, which leaves the logarithm nothing to
borrow, and the logarithm's one large part was its multiplier. The lane's shears
are idle during the search and could take the search's products, which would
leave the shared multiplier to the logarithm alone and let the search start
right after the lane again. That needs an 18 x 18 product from two 19 x 12
shears and a new phase plan for the search, and is not done.

Every stage holds at most one carry-propagate adder of up to 37 bits, or a Booth
tree. The longest paths are the CORDIC iteration (shifter, 26-bit adder, load
multiplexer) and the echo accumulation (target selection, 37-bit adder). A quick
timing check of the mapped netlist at the slow corner, with fan-out buffering and
no placement, found them 0.4 ns short of 12.5 ns before sizing and met after it,
with under 0.2 ns to spare. The area-oriented mapping turns much of each
Kogge-Stone adder back into short ripple segments, which is where the time goes.
The shared multiplier adds a multiplexer for its operands ahead of its Booth
tree. The unit alone, mapped for delay at the slow corner and repaired with
OpenROAD's ``repair_design`` and ``repair_timing`` (wire-load RC, no
placement), has a worst slack of +0.01 ns on the lane's second shear adder,
against -0.20 ns for the frozen RTL in the same check. Paths that leave the unit
are not in that check: the snapshot runs from ``uqa_resp``'s index register
through ``eq``'s multiplexer back to the copy, and the word port from ``rec``'s
fold register through ``uqa_resp``'s word multiplexer back to ``rec``'s write
register, so each crosses the gap between two units twice in one cycle.

After global route the r13 implementation record found the paths below failing
inside the unit. Each was shortened without a change in any cycle of the
schedule:

* The search's factor selects (``select_tap``, ``select_point``, ``select_term``
  and ``select_minus``) are registered from the next phase, so that the phase
  decode and its buffer tree no longer sit ahead of the shared multiplier's
  Booth tree. The path from ``phase`` to ``held_sum`` and ``held_carry`` failed
  by up to 1.27 ns at 61 endpoints, and about 3 ns of it was decode and
  fan-out.
* The read port registers the tap that the 32-way multiplexer selects
  (``read_data``, 36 flops) instead of the 5-bit index ahead of it. The index
  logic and the multiplexer now share one cycle, and the lane's trivial rotation,
  whose negation is a 19-bit carry chain, has the next cycle to itself. The path
  from ``read_index`` to the lane's ``first_re`` and ``first_im`` failed by up to
  1.50 ns, with about 1.9 ns of index buffering and 2.4 ns of multiplexer ahead
  of about 6 ns of negation and wire.
* The search's accumulation adder (``base + product``, 37 bits) is a
  carry-select adder split at bit 19, with the upper 18 bits formed for both
  carries. The path from ``p_target`` into ``acc_re``, ``acc_im`` and ``square``
  failed by up to 0.66 ns at 12 endpoints, and 9.6 ns of it was the ripple of
  that adder. The target select itself took about 0.6 ns.
* The phase difference ``phase[k+1] - phase[k-1]`` of the group delay pass is
  registered one step ahead (``phase_change``). During the pass the phases
  rotate, so the register takes ``phase[2] - phase[0]`` then. The path from
  ``phase`` into ``gd`` failed by up to 0.59 ns at 3 endpoints, and it was three
  chained adders: the difference, the factor 3 and the offset of 64. No bin phase
  enters in the pass or in the step before it (the last one enters at step 416),
  and an assertion in the unit checks that the register holds the difference in
  every step of the pass.
* The CORDIC's iteration counter has two copies (``count_x`` and ``count_y``),
  loaded and advanced exactly like ``count``, one for the shifter and rounding
  bit of each adder. The path from ``count`` into ``x`` and ``y`` failed by up to
  0.34 ns at 5 endpoints, a buffer tree ahead of two 26-bit shifters and then a
  26-bit ripple. Each copy counts on its own output, so synthesis cannot merge it
  with ``count``, and an assertion checks that the copies equal ``count``.
* The bin accumulator's first step of ``W`` and of ``D`` is decoded a step
  ahead into ``bin_first_w`` and ``bin_first_d``. The path from ``step`` into
  ``acc_re`` and ``acc_im`` failed by up to 0.16 ns at 2 endpoints, with the
  decode of ``step`` and its buffer ahead of the 24-bit adder.

The block's synthesis of these changes (``make synth`` at 62371d3) counts
25,621 cells and 168,039 um2 for ``u_resp``, against 25,143 cells and
165,669 um2 for ac67679. The unit has 63 more flops: 36 for the read register
in place of the 6 of the index and its zero flag, 16 for the phase difference,
8 for the counter copies, 7 for the factor selects and 2 for the first-step
flags. ``uqa_resp_echo`` grows by 99 cells, mostly the second upper sum of its
adder, and ``uqa_resp_cordic`` by 52. The paths have not yet been through
placement and routing with this RTL, so the record's slacks above are those
before the changes.
