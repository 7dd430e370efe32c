Sphalerite-UQA specification
============================

Sphalerite-UQA watches a DOCSIS upstream SC-QAM channel for a list of up to 64
modems. The MAC hands us every allocation of the upstream map. We pick out the
bursts of watched modems, capture their symbols, equalize each burst twice with a
freshly reset decision-feedback equalizer, and turn the converged taps and the
slicer error into a per-modem record: error energy for MER, amplitude and group
delay at 12 frequency bins, and a micro-reflection ratio. The host reads the
records over the register port. Ports, registers and the record layout are in
:doc:`interface`. The equalizer's schedule is in :doc:`equalizer`, and the
response arithmetic in :doc:`response`.

The block is one flat level named ``uqa``. At about 40,000 instances and nine
SRAMs a flat run fits in one session, and hardening the equalizer would add
abstracts and boundary budgets without moving the congestion away from the tap
file and the lanes.

Data flow
---------

::

   alloc_* --> sched --(window queue, clk to rx_clk)--> capture <-- rx_* symbols
                                                          | port 0 writes (rx_clk)
                                       cap0..cap3 (ping-pong: half 0 = cap0, cap1; half 1 = cap2, cap3)
                                                          | port 1 reads (clk)
          capture --(descriptor queue, rx_clk to clk)--> eq --> resp --> rec <--> rec0..rec3
                                                          ^                  ^
                                                    pre (preambles)   csr <-- regport <-- reg_*

A burst moves through the block as follows. ``sched`` matches an allocation
against the watch list and queues a window (modem, SID, IUC, start minislot,
length). ``capture`` waits for the window's start minislot, writes up to 1,024
symbols into a free half of the ping-pong buffer, and hands the half to the core
with the burst's descriptor (modem, SID, IUC, symbol count, half). The descriptor
travels only with the captured half, so a dropped window can never pair its
modem with another burst's symbols. ``eq`` copies the IUC's burst profile, resets
its taps, runs pass 1 over the half (preamble training, then decision-directed),
runs pass 2 over the same symbols with the taps it has, and accumulates the error
energy of the pass-2 payload. It then issues its record update, releases the half
and hands a snapshot of its taps to ``resp``. ``resp`` computes the response while
``eq`` goes on with the next burst, and issues the response update. ``rec`` folds
both updates into the modem's 32-word record by read-modify-write.

Some allocations never become bursts. ``sched`` drops and counts an allocation of
length 0 (a pending data grant, common in real maps). ``eq`` drops and counts a
burst with fewer captured symbols than its preamble plus one, releases the half,
and writes no record.

Each window and descriptor carries the SID of its allocation. ``rec`` compares it
with the watch-list entry's SID when the update reaches the record and drops the
update on a mismatch. A one-bit generation would not do: two SID writes while a
window waits restore the bit, and a stale burst would then be folded into the new
modem's record. A write of ``WATCH_SID`` also makes the record fresh, so the new
modem's first update starts from zero rather than from the old modem's totals.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Quantity
     - Format
     - Notes
   * - Symbol ``x``
     - 12 + 12 bit, signed
     - Integer LSB. The constellation unit ``u`` is 128 LSB.
   * - Decision ``a``
     - 4 + 4 bit, signed
     - In units of ``u``. QPSK +-4, 16-QAM +-2 and +-6, 64-QAM +-1, +-3, +-5, +-7.
   * - Tap ``w``, ``b``
     - 18 + 18 bit, signed
     - 1.0 = 2^15, range -4 to +4 less one LSB. Saturating.
   * - Filter accumulator
     - 38 bit, signed
     - In units of 2^-15 LSB. Every product and sum is exact.
   * - Equalizer output ``y``
     - 16 + 16 bit, signed
     - ``(acc + 2^14) >> 15``, arithmetic, saturated to 16 bits. Integer LSB.
   * - Error ``e``
     - 17 + 17 bit, signed
     - ``128 a - y`` per axis.
   * - Phase
     - 16 bit
     - 1/65,536 of a turn, wrapping.
   * - Amplitude, ratios
     - 16 bit, signed
     - 1/256 dB.
   * - Group delay
     - 16 bit, signed
     - 1/256 symbol.

One amplitude grid serves training, slicing and feedback. DOCSIS keeps the mean
power of its constellations nearly equal, so on the grid where 64-QAM lies at
+-1 to +-7, QPSK lies at +-4 and 16-QAM at +-2 and +-6 (mean energy per axis 16, 20
and 21 ``u^2``). Preamble decisions are therefore +-4, and feedback taps trained
on the preamble have the right scale for 16-QAM and 64-QAM payload. Every decision
is a small integer, so its products are shifts and adds.

Equalizer
---------

The equalizer is a decision-feedback equalizer with 24 T-spaced complex
feed-forward taps ``w[0..23]`` and 8 complex feedback taps ``b[1..8]``. The main
tap position ``p`` comes from ``CTRL.MAIN_TAP``. At burst start every tap is 0 but
``w[p]`` = 1.0 (2^15 + j0).

For a burst of ``N`` captured symbols and a profile with preamble length ``P``, the
burst is dropped (``CNT_SHORT``) when ``N < P + 1``. Otherwise the equalizer runs
``2 N + p`` symbol slots. In slot ``n`` the symbol ``x[n mod N]`` enters the delay
line for ``n < 2 N`` (zero after), and the output of slot ``n`` is the estimate of
symbol ``o = n - p``. Slots with ``o < 0`` make no decision. Output ``o`` belongs to
pass ``q = o / N`` and estimates symbol ``m = o mod N`` of the burst.

Each pass sees only its own symbols: in the filter sum and in the tap update, a
delay-line entry that belongs to another pass than the output it is combined with
counts as zero, and so does a decision of another pass. The two passes therefore
behave exactly as if each were run alone with zeros before and after the burst,
except that the taps carry over. Because the tail of pass 1 overlaps the head of
pass 2, both passes together take ``2 N + p`` slots and not ``2 (N + p)``.

Filter and decision, for output ``o`` of pass ``q`` (symbol ``m``)::

   acc  = sum over k of w[k] * x[m + p - k]  -  128 * sum over j of b[j] * a[m - j]
   y    = sat16((acc + 2^14) >>> 15)          per axis
   a[m] = preamble symbol m (+-4 per axis)     if m < P
        = slice(y, MOD)                        otherwise
   e[m] = 128 * a[m] - y                       per axis

where ``x[i]`` is 0 outside 0 to ``N - 1`` and ``a[i]`` is 0 for ``i < 0``. The
preamble symbol ``m`` is symbol ``PRE_OFFSET + m`` (mod 4,096) of the preamble store.
``slice`` per axis is:

* QPSK: +4 if ``y >= 0``, else -4.
* 16-QAM: +6 if ``y >= 512``, +2 if ``0 <= y < 512``, -2 if ``-512 <= y < 0``, -6 if ``y < -512``.
* 64-QAM: ``2 floor(y / 256) + 1``, limited to -7 to +7.

The complex products are exact. Each lane uses the three-multiplier form from
the DSP48 article on complex multipliers, with the data as ``xr + j xi`` and the
tap as ``wr + j wi``::

   k1 = xi * (wr + wi)            12 x 19 bit
   pr = (xr + xi) * wr - k1       13 x 18 bit
   pi = (xr - xi) * wi + k1       13 x 18 bit

The pre-adders grow each operand by one bit, so nothing is truncated and the
result equals the four-multiplier product. Each multiply is two pipeline stages:
Booth partial products and a carry-save tree, then the final adders.

Error quantization and LMS. Per axis, the error is quantized to
``eq = 0`` if ``e = 0``, else ``sign(e) 2^min(floor(log2 |e|), 7)``. The step shift ``s``
is ``TRAIN_SHIFT`` for ``m < P`` and ``TRACK_SHIFT`` otherwise. With
``round_s(v) = (v + 2^(s-1)) >>> s`` for ``s > 0`` and ``v`` for ``s = 0``::

   w[k] = sat18(w[k] + round_s(eq[m] * conj(x[m + p - k])))        k = 0..23
   b[j] = sat18(b[j] - round_s(128 * eq[m] * conj(a[m - j])))      j = 1..8

per axis of the complex result, with ``x`` and ``a`` of the same pass as output
``o``. The products are shifts: ``eq`` is a signed power of two per axis.

Fixed latencies. A decision reaches the next decision within 4 cycles
(decision register, feedback term, subtract, slice, decision register), so only
``a[m - 1]`` is in the loop and the terms of ``a[m - 2]`` to ``a[m - 8]`` are summed
during the slot. The error of output ``o`` is applied to the tap file during
slot ``o + p + 2``: in cycle ``j`` of slot ``n`` the lanes read tap group ``j``, use it
for output ``n - p``, and write it back updated with the error of output
``n - p - 2``. The output of slot ``n`` therefore uses every error up to that of
output ``n - p - 3``. The feedback taps follow the same rule. The reference model
processes slots in exactly this order.

MER. For outputs of pass 2 with ``m >= P``, the error energy
``min(|er|, 255)^2 + min(|ei|, 255)^2`` is summed into ``LAST_ENERGY`` (32 bits,
saturating). The payload count is ``N - P``.

Sizing. ``LANES`` (top-level parameter, 4 or 5) sets the slot to
``S = ceil(24 / LANES)`` cycles: 6 at four lanes, or 80 MHz / 6 = 13.33 Msym/s.
Two passes over a full-rate 5.12 Msym/s burst need 10.24 Msym/s, so about 23% is
left for per-burst overhead. Three lanes (S = 8, 10.0 Msym/s) would miss that, so
only 4 and 5 lanes are allowed, and the cell count of the first synthesis chooses
between them. ``EQ_CYCLES`` counts the cycles from the first to the last decision
of a burst, which is ``2 N S - S + 1`` with the overlapped passes, so
``EQ_DECISIONS / EQ_CYCLES`` is exactly ``1 / S`` per cycle for any burst length.

Response
--------

``resp`` takes a snapshot of all 32 taps and ``p``, two taps a cycle over 16
cycles, while ``eq`` holds its taps. The response shown to the host
is the equalizer's total response ``E = W / (1 + B)``, where ``W`` and ``B`` are the
feed-forward and feedback responses. Feedback taps cancel postcursor echoes, so a
response from the feed-forward taps alone would miss an echo that LMS has split
between ``w`` and ``b`` (for a channel ``1 + 0.1 z^-2`` the taps may settle at
``w[p+2] = -0.05``, ``b[2] = 0.05``, which reads as -26 dB from ``w`` alone).

For bins ``k = 0..11`` at ``f = (2k - 11) / 24`` of the symbol rate::

   W[k] = sum over m of w[m] exp(-j 2 pi f (m - p))      twiddle index (2k - 11)(m - p) mod 24
   D[k] = 1 + sum over j of b[j] exp(-j 2 pi f j)       twiddle index (2k - 11) j mod 24

Every twiddle is a multiple of 15 degrees from a 24-entry table. Removing the
main tap's bulk delay ``p`` keeps neighbouring bins from turning by 180 degrees.
The rotations use the lifting form from the same article, after a trivial
rotation by a multiple of 90 degrees so that the remaining angle is within 45
degrees. A CORDIC gives magnitude and phase of ``W[k]`` and ``D[k]``. The
amplitude of bin ``k`` is ``20 log10 |W[k] / D[k]|`` less the mean over the 12 bins,
and its phase is ``arg W[k] - arg D[k]``.

Bins 11 and 0 are neighbours across the band edge, because the response of
T-spaced taps repeats every symbol rate. Each group delay is the central
difference of its two neighbours' phases, ``-(phase[k+1] - phase[k-1]) / (2 pi / 6)``
symbols with indices modulo 12 and the difference wrapped to half a turn. A flat
channel therefore reads zero group delay for any ``p``.

The micro-reflection ratio is the largest echo of the channel estimate relative
to its main path. The channel is ``(1 + B) / W``, and to first order in the echoes
its tap at delay ``d`` relative to the main path is
``h[d] = b[d] - w[p + d] / w[p]`` (with ``b[d] = 0`` outside 1 to 8 and ``w`` zero
outside 0 to 23). The ratio is ``max over d != 0 of |b[d] w[p] - w[p+d]|^2 / |w[p]|^2``
in dB, with the delay ``d`` of that maximum. The exact arithmetic, widths and
rounding are in :doc:`response`.

Watch list
----------

``sched`` holds the 64 watch-list entries in flip-flops. Entry ``e`` is modem
``e``, and it holds the SID, its enable bit, the IUC mask and the fresh flag of
the modem's record. The SID and IUC of the allocation at the head of the queue
are sent to all 64 entries, every entry compares them in one cycle, and the
lowest matching entry is encoded in the next (see Timing budgets).

The entries have a single read port, which serves host reads of ``WATCH_SID``
and ``WATCH_IUC`` and the SID check of ``rec``. The port reads a 16-bit word,
either the SID word (SID, enable bit and fresh flag) or the IUC mask. We read it
in banks of eight entries: an 8:1 select inside each bank, then an 8:1 select
of the eight bank words. The wide part of the read tree stays inside its bank,
and only 8 x 16 bits cross to the final select. ``WATCH_IUC[21]`` (0x012B), for
example, is the IUC word of slot 5 in bank 2. Every bank has its own copy of the
registered slot select (and of the SID or IUC choice), loaded on the same requests
as the bank select, so that each copy drives only the select of its own bank. With
one register for the whole list, the r13 run lost 4.6 ns to the select's buffer
tree and read tree, and the fresh-flag clear missed by 2.18 ns.

``rec`` names the modem in the cycle in which it picks an update or a host record
access. The port registers that entry, and in the next cycle the check compares the
entry's SID and reads its fresh flag. An update that passes the check of a fresh
record clears the flag one cycle after the check, from a register in ``rec``. In r13
the read, the compare in ``rec`` and the clear back in ``sched`` formed one path
across the two units (2 mm apart), which missed by 2.18 ns. The late clear is never
seen, because ``rec`` picks nothing in the check cycle, so its next check comes
after the clear has landed. The host's view of ``WATCH_SID`` carries no fresh bit.
The check always gets the port, because the record sweeps follow each other with no
gap, so host reads never delay an update. A host read asked for in the same cycle
waits for the next cycle that ``rec`` leaves free. That costs one core cycle, or two
when the record unit's clock is just starting, which the register port's latency
(not fixed, see :doc:`interface`) absorbs.

Record update
-------------

``rec`` owns the four record SRAMs (modem ``m`` in SRAM ``m[5:4]``, address
``{m[3:0], word[4:0]}``). It reads on port 1 and writes on port 0, one word a cycle.
The SRAM gives read data after the falling edge, so a read has half a cycle and
its write follows one cycle later. When two updates of one modem follow each
other, the second sweep's read of a word can come before the first sweep's write
of it has landed, so a bypass compares each read address with the writes in flight
and takes the newest data. After a short burst, one modem's equalizer update can
issue right behind its previous burst's response update, and both touch
``SUMMARY``: that is the case the bypass serves.

The fold adds in one cycle, from the old word (SRAM data or a bypass) to the write
data register. ``SUMMARY`` is two 16-bit counts with the carry between them cut,
and the totals saturate, so the high half depends on the low half's carry. We form
the high half for both carries and pick one with the low half's carry, and the
word decode that picks the addend comes from flags registered with the word. In
r13 the decode and the two halves in series missed by 1.74 ns (``fold_word`` to
``rec_din0``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 12.5 ns
     - sched, eq, resp, rec, csr, read side of the capture buffers, record and
       preamble SRAMs
   * - ``rx_clk``
     - 24.414 ns
     - receiver input registers, minislot compare, capture writer, port 0 of cap0..cap3
   * - ``reg_clk``
     - 40 ns
     - register port handshake, interrupt output

The three clocks are mutually asynchronous. Each domain has its own active-low
reset, asserted asynchronously inside its own domain and released through a
two-flop synchronizer. A reset of one domain alone must leave the others running
and every crossing consistent, and two natural schemes both fail:

* If the copy of a reset in another domain asserts asynchronously, the
  receiving side's pointers and ownership levels clear at any moment, for example
  0.1 ns before its clock edge, while the logic that samples them is not reset.
* If the copy is a plain two-flop level, a 12.5 ns reset pulse can fall between
  two 24.4 ns edges, and only one side of the crossing is cleared.

So each reset is held until the other domains acknowledge it. Domain A's reset
level (raw reset, or held) is synchronized into each partner B through two flops,
where it drives a synchronous clear of B's side of the A to B crossings for as
long as it is seen. That synchronized level is also B's acknowledge, synchronized
back into A. A leaves reset only when its raw reset is released and every partner
acknowledges. A partner keeps clearing until it sees A's level fall, so there is
no gap between the two sides however short the pulse. Signals that cross from A
(pointers, ownership levels, the capture busy level) pass through one flop more
than A's reset level, so the clear always reaches B's logic before any change that
the reset caused. The acknowledge flops have no reset of their own, so two domains
in reset at once cannot wait on each other. ``clk`` talks to ``rx_clk`` and
``reg_clk``; these two do not talk to each other.

In scan mode (``test_mode`` = 1) the synchronizers and the acknowledge are
bypassed and each raw reset acts directly.

The burst being captured when ``rx_rst_n`` asserts is counted by the core: capture
holds a busy level from taking a window until it hands over the descriptor or
drops the burst, and because that level crosses through one flop more than the
reset level, the core still sees it high when its clear begins.

Capture buffer ownership uses a four-phase level handshake per half. Capture
raises ``full[h]`` when it hands half ``h`` over. The core raises ``done[h]`` when
``eq`` has finished with the half (or dropped its descriptor). Capture drops
``full[h]`` on seeing ``done[h]``, and the core drops ``done[h]`` on seeing
``full[h]`` low. Capture writes a half only while ``full[h]`` and the synchronized
``done[h]`` are both low. After an ``rx_rst_n`` the core still holds and finishes a
half that ``eq`` is reading, and capture cannot take it until ``done[h]`` has risen
and fallen. After a ``rst_n`` nothing reads the halves, and both sides clear.

The register request and its answer cross as held words qualified by a
four-phase level handshake (request level up, answer level up, request down,
answer down), with both levels reset to 0.

Clocking
--------

Each clock enters on its own edge of the die and runs as one trunk to the
middle of its logic, where the tree builder branches it. ``clk`` enters the
west edge in the middle of the central band, between the receiver and
allocation pins, next to ``rst_n``. Its five root gates sit 790 to 1,440 um
from the west edge, beside their enable flops, and the tree's root among them,
so the trunk is about 1 mm long. Until r13 ``clk`` entered at the centre of the
east edge, and its trunk crossed 2.4 mm of the band (2.7 ns at the slow corner). ``rx_clk``
enters on the west edge at y = 818 um, 250 um from the capture writer's gate,
and ``reg_clk`` on the north edge at x = 390 um, above ``regport``. Trunk wires
are buffered every 400 um.

.. list-table::
   :header-rows: 1
   :widths: 12 34 20 18 16

   * - Clock
     - Root gates (sinks below each)
     - Synthesis gates
     - Ungated registers
     - SRAM clock pins
   * - ``clk``
     - ``u_eq_gate`` (2,611), ``u_resp_gate`` (588), ``u_rec_gate`` (242),
       ``u_capr_gate`` (105), ``u_csr_gate`` (34)
     - 256 (168 of them on ``clk`` itself)
     - 289
     - 14 (record SRAMs, ``u_pre``, capture port 1)
   * - ``rx_clk``
     - ``u_capw_gate`` (9)
     - 11
     - 49
     - 4 (capture port 0)
   * - ``reg_clk``
     - none
     - 2
     - 21
     - none

A root gate is fixed where placement put it, 8 to 11 um from its enable flop,
because its enable has one cycle less the insertion delay between the gate's
clock pin, which is at the top of its tree, and the registers below it. The
tree builder treats every clock gate and SRAM pin as a macro sink: it builds
one tree for them and a separate tree for the registers on the same net, and
puts delay buffers in front of the shallower branches. The SRAM Liberty gives
``clk0`` and ``clk1`` as plain clock pins (6.9 fF, 0.978 ns minimum pulse width,
1.956 ns minimum period) with no clock-tree path, so the builder counts no
insertion delay inside the macro and balances the pins like register clock
pins. Inputs are sampled on the rising edge (setup 0.103 ns, hold -0.056 ns) and
``dout`` changes 0.383 to 0.529 ns after the falling edge, at the typical corner
with the SRAMs' 10% derate on top. The builder's balancing is coarse on
``clk``, so the flow then aligns the mean arrival of every group of sinks (the
sinks below one gate, or below the port with no gate between) to the latest
group of the same clock by short buffer chains at the top of each group's own
subtree.

Targets at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Insertion delay
     - Spread of group means
     - Registers on port paths
   * - ``clk``
     - at most 10.5 ns
     - 0.2 ns
     - within 0.25 ns of the mean of all registers
   * - ``rx_clk``
     - at most 6 ns
     - 0.2 ns
     - within 0.3 ns of the mean
   * - ``reg_clk``
     - at most 4 ns
     - 0.2 ns
     - within 0.3 ns of the mean

The port bars come from sign-off's ``clocks`` check, which holds the registers
on port paths to 2% of the period or 300 ps of the mean arrival at every
corner. For ``clk`` 2% is 250 ps, and we take the smaller figure so that the
fast corner, where the tree is about three times quicker, has room too.

The insertion delay of ``clk`` follows from its deepest branch: about 1.5 ns of
trunk, 1.1 ns of tree to the root gates, 1.1 ns through a root gate driving its
long output wire, 1.3 ns of tree to a synthesis gate, 0.3 ns through that gate
and 1.3 ns of leaf tree, or about 7 ns before any balancing. The bar of 10.5 ns
leaves a root gate's enable 12.5 - (10.5 - 3) = 5 ns from a flop placed beside
the gate.

Recovery from a reset synchronizer bounds the skew between the synchronizer
and the registers it resets. The core reset leaves ``u_core_reset`` at the west
end and reaches registers across the die through about 10.3 ns of buffered net
at the slow corner. With 0.78 ns from clock to output, 0.39 ns of recovery
time and 0.375 ns of uncertainty, a 12.5 ns cycle leaves 10.95 ns, so a reset
register may be clocked at most about 0.6 ns before the synchronizer. That
margin only holds while no hold buffers sit on the reset net: removal checks
against registers clocked much later than the synchronizer add them, which is
one more reason to keep the group means together.

Modes
-----

There are two modes, ``func`` and ``scan``. In ``scan`` the tester drives ``clk``,
``rx_clk`` and ``reg_clk`` in phase at 50 ns (20 MHz), the SDC defines the three
clocks with the same names at that period and times them together,
``test_mode`` = 1 holds the root clock gates open and bypasses the reset
synchronizers, and ``scan_en`` selects shift and opens the other gates. Scan is full: eight chains of equal
length (within one flop), stitched by placement after global placement, ordered
by clock domain with a ``sky130_fd_sc_hd__dlxtn`` lock-up latch where a chain
changes domain. No chain ends on a synchronizer's first stage. SRAM inputs are
not observed.

Clock gating and idle power
---------------------------

Idle means the watch list is armed, allocations arrive, and none matches. Then
only the allocation registers, the match pipeline, the minislot compare and the
crossings' synchronizers may switch. Each of ``eq``, ``resp``, ``rec``, ``csr``
storage, the capture read side and the capture writer sits behind its own clock
gate at the root of its domain's tree. The enable of a root gate comes straight
from a flop placed beside the gate, with no logic after it, and opens one cycle
before the unit's first active edge: the gate's clock pin is early, so its enable
gets a full cycle less the insertion delay. Register groups with an enable (tap
groups, delay line, watch-list entries, profiles) are gated by the synthesis
clock-gate pass. Every gate is a ``sky130_fd_sc_hd__sdlclkp``. A root gate has its
test enable on ``test_mode``, as the plan gives for every gate. A gate of the
synthesis pass has its test enable on ``scan_en`` instead, because it replaces
the enable logic of its registers and is their only hold: on ``test_mode`` it
stayed open in the capture cycles of scan mode, every gated register loaded on
every edge, and the gate-level ``scan`` run read 0 from every register (the
netlist simulation stopped at its first read, command 17). The target is standard-cell power in idle of at most 15% of the
sustained workload.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 16 16

   * - Instance
     - Macro
     - Content
     - Port 0 (RW)
     - Port 1 (R)
   * - ``u_cap0`` .. ``u_cap3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - two buffers of 1,024 symbols
     - rx_clk, capture
     - clk, eq, host debug reads
   * - ``u_rec0`` .. ``u_rec3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - 64 records of 32 words
     - clk, rec writes
     - clk, rec reads
   * - ``u_pre``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - preamble superstring
     - clk, host
     - clk, eq

The capture buffers are the only SRAMs with two clocks. A half is written only
while capture owns it and read only while the core owns it, so no address is
written and read at once. The SRAM Liberty is typical only, so it carries a 10%
derate, and figures that rest on it are estimates.

Floorplan
---------

The core is a 1.5:1 rectangle whose area is the synthesized standard-cell and
macro area over 0.46. With 2.47 mm2 of SRAM (eight 683.1 x 416.5 um macros and one
479.8 x 397.5 um) and about 0.55 mm2 of cells, that is near 6.6 mm2, about 3,140 by
2,090 um. The outline is fixed at RTL freeze.

RTL freeze is declared at the commit that carries this paragraph, with the RTL of
commit 301f799. Synthesis of that RTL gives 109,273 counted cells (114,486
instances), 0.87 mm2 of cells after scan replacement and 2.47 mm2 of SRAM, so
the frozen outline is:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core, 1.5:1 at 46% utilization
     - 3,305.56
     - 2,195.04
     - 7,255,836
   * - Die (core plus a routing margin of 61 to 63 um on each side)
     - 3,427.92
     - 2,320.16
     - 7,953,323

Any later RTL change needs a reason from a report, a review or a failing test,
given in its commit.

The floorplan has three bands, with data flowing from west to east.

* South band: the four capture SRAMs in one row (4 x 683 um + five 60 um channels
  = 3,032 um), unmirrored, so that port 1's read data on the north side face the
  logic and port 0's write bus runs in the south channel from the capture writer
  at the west end. The write side runs on the 24.4 ns clock and can afford the
  detour, and the read side has half a cycle to a register beside each SRAM.
  The row stands 32.8 um above the south edge (four global-routing tiles and
  5.2 um), so that rows of sites lie under its write port's pins for buffers
  and antenna diodes; 5.2 um above it, those pins faced the routing margin.
* North band: the four record SRAMs in one row towards the east edge, mirrored
  about the x axis, so that port 1's read data face south into the logic and port
  0's write bus runs north of the row. The row stands 27.6 um (four global-routing
  tiles) inside the north and east edges, so that rows of sites lie beyond its
  outer pins for buffers and antenna diodes; flush with both edges, those pins
  faced the routing margin, where nothing can be placed. That leaves a strip of
  about 300 um at the north-west corner for the register pins.
* Central band, about 1,100 um tall: the capture writer and ``sched`` at the west
  end by the receiver and allocation pins, ``eq`` in the middle above the capture
  row with its tap file, delay line and lanes together at a lower placement
  density, ``u_pre`` beside ``eq``, then ``resp`` and ``rec`` toward the east under
  the record row, and ``regport`` and ``csr`` in the north-west below the register
  pins.

Every SRAM has pins on all four sides, so each sits in a ring of channels at
least 60 um wide with soft blockages in them. Signals route on met1 to met4. The
grid has met1 rails, met4 vertical straps and met5 horizontal straps, and met5
straps cross every SRAM to reach its met4 supply pins. The block is fed where the
chip grid continues its straps, at the met5 ends on the west and east edges and
the met4 ends on the north and south edges, and IR analysis uses those points as
sources, with 8 mW for each SRAM. The drop target is 3% of 1.8 V per rail.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Edge
     - Ports
     - Place
   * - West, central band, lower part
     - ``rx_*``
     - beside the capture writer
   * - West, central band, middle
     - ``clk``, ``rst_n``
     - between ``rx_*`` and ``alloc_*``
   * - West, central band, upper part
     - ``alloc_*``
     - beside ``sched``
   * - North, west corner
     - ``reg_*``
     - the 300 um strip west of the record row
   * - East, centre
     - ``test_mode``, ``scan_*``
     - the central band

Timing budgets
--------------

At the slow corner (ss, 1.60 V, 100 C) a full adder or a 4:1 mux takes about
1.2 ns. A core cycle of 12.5 ns leaves about 11.4 ns after 0.375 ns uncertainty and
5% derate, less about 0.2 ns for scan flops: eight such levels. Each lane
multiply therefore takes two stages, and the watch-list match takes two (compare,
then priority encode). The allocation input arrives 5.6 ns into the cycle and
leaves 12.5 - 5.6 = 6.9 ns, and ``alloc_ready`` has 6.9 ns, so both go straight to or
from a flop. The receiver has 24.4 - 9.8 = 14.6 ns and the register port
40 - 20 = 20 ns. SRAM read data leave the macro half a cycle after the rising edge,
so they are registered before any logic. The four capture SRAMs span about
3,000 um of the south band, so each has a read-data register of its own beside
it, and the selection among them follows in the next cycle. A capture read thus
takes two cycles from address to data, for the equalizer and for host debug
reads alike. Every crossing and asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of at most one core period (12.5 ns),
with hold cut.

Ping-pong length rule
---------------------

Strict ping-pong has a hold-time rule as well as a rate rule. ``eq`` holds a half
for ``2 N + p`` slots of ``S`` cycles plus a few cycles of overhead, about 0.15 us a
symbol at four lanes, while the next burst fills the other half at 0.195 us a
symbol. A burst is lost when it starts while both halves are held. With
back-to-back bursts of lengths ``N1``, ``N2``, ``N3``, the third is lost when the
equalizer still holds the first half at the end of the second burst, that is when
``0.15 N1 > 0.195 N2`` or ``N2 < 0.77 N1``. The overrun is counted and raises an
interrupt. Letting pass 1 trail the writer through the half, with the write count
crossing as a Gray pointer, would remove the rule; it is a later option.
