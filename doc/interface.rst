Sphalerite-UQA interface
========================

This is what a user of ``uqa`` sees at its ports and in its registers. A testbench
written from this page and from the number formats in the specification
(:doc:`specification`) should be able to check every result of the block.

Ports
-----

Every data and control input is registered at the port before any logic, and every
output comes straight from a flop. Inputs are sampled on the rising edge of the clock
named in the table. The resets, ``test_mode`` and the scan inputs are not registered.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 80 MHz (12.5 ns).
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``rx_clk``
     - in
     - 1
     -
     - Receiver symbol clock, 40.96 MHz (24.414 ns).
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - Receiver-domain reset, active low.
   * - ``rx_valid``
     - in
     - 1
     - rx_clk
     - One symbol on ``rx_i`` and ``rx_q`` in this cycle. At most one symbol in
       any eight ``rx_clk`` cycles (5.12 Msym/s).
   * - ``rx_i``, ``rx_q``
     - in
     - 12 each
     - rx_clk
     - Symbol, two's complement. The constellation unit ``u`` is 128 LSB
       (see Number formats in the specification).
   * - ``rx_ms_start``
     - in
     - 1
     - rx_clk
     - Qualified by ``rx_valid``. This symbol is the first of minislot ``rx_minislot``.
   * - ``rx_minislot``
     - in
     - 32
     - rx_clk
     - Minislot number, read only when ``rx_ms_start`` and ``rx_valid`` are high.
   * - ``alloc_valid``
     - in
     - 1
     - clk
     - An allocation entry is offered. Held, with ``alloc_entry``, until the entry
       is taken.
   * - ``alloc_ready``
     - out
     - 1
     - clk
     - The entry is taken in a cycle where ``alloc_valid`` and ``alloc_ready`` are both high.
   * - ``alloc_entry``
     - in
     - 64
     - clk
     - SID [63:50], IUC [49:46], start minislot [45:14], length in minislots [13:0].
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 25 MHz (40 ns).
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-domain reset, active low.
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Access request. Held high until ``reg_ack``, then low for at least one cycle.
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 for a write. Held with ``reg_req``.
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - Word address. Held with ``reg_req``.
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data. Held with ``reg_req``.
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - High for exactly one cycle when the access is complete.
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid in the cycle of ``reg_ack`` of a read. Zero in the cycle of
       ``reg_ack`` of a write.
   * - ``reg_irq``
     - out
     - 1
     - reg_clk
     - High while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: root clock gates open, reset synchronizers bypassed.
       Must be 0 in functional use.
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable (scan mode only).
   * - ``scan_in``
     - in
     - 8
     - clk
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 8
     - clk
     - Scan chain outputs. Low in the RTL, where the chains are not yet stitched.

Allocation port
~~~~~~~~~~~~~~~

``alloc_ready`` is low while the core is in reset and for the cycles that the
reset release takes (see Resets below). It also drops once ``sched``'s own
buffer is full, or while the receiver domain is in reset and a matched window
waits to enter the queue, so an allocation is never lost inside the block.
``sched`` holds a window register, a match register and a three-entry queue
ahead of the window queue (16 entries). Offered at full rate, with every window
waiting for a start far ahead, 21 matched allocations are taken before
``alloc_ready`` falls. When
``CTRL.ENABLE`` is 0 allocations are still taken and counted, but none matches.

An allocation matches watch-list entry ``e`` when the entry is enabled, its SID
equals the allocation's SID, and bit IUC of its IUC mask is set. When several
entries match, the lowest index wins. A matching allocation of length 0 is
counted in ``CNT_ZERO`` and dropped. Any other match queues a window carrying the
modem number ``e``, the SID, the IUC, the start minislot and the length.

When the queues ahead of it are empty, a window reaches capture 4 ``clk`` cycles
after the edge that takes its allocation, and then 5 ``rx_clk`` edges later, or 6
when a synchronizer resolves late. The first symbol it can meet is the one sampled
at that last edge, 150 to 200 ns after the take. A window whose start minislot
begins sooner is late.

Receiver port and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

Capture compares the oldest queued window with the minislot numbers that arrive
with ``rx_ms_start``. Minislot numbers are compared modulo 2^32, as
``(rx_minislot - start)`` read as a signed number.

* When a minislot starts whose number equals the window's start, the burst begins
  with that symbol. It ends just before the first symbol of minislot
  ``start + length`` or of any later minislot, or after 1,024 symbols. A burst cut
  at 1,024 symbols is counted in ``CNT_LONG`` (interrupt ``LONG``) and processed as
  a 1,024-symbol burst.
* When a minislot starts whose number is later than the window's start, the window
  is late. It is dropped and counted in ``CNT_LATE`` (interrupt ``LATE``), and the
  next window is compared at the same symbol.
* A window whose start arrives while another burst is still being captured is
  late in the same way.
* When a window starts and neither half of the capture buffer is free, the burst
  is dropped and counted in ``CNT_OVERRUN`` (interrupt ``OVERRUN``).
* A window that reaches capture while a late chain runs at its start minislot
  may be compared in that chain and start its burst, or be judged at the next
  minislot start and dropped as late. The outcome for such a window is free. It
  depends on how many windows were ahead of it and when it arrived, and the
  data are right either way.

Bursts of one modem may follow each other back to back, the second starting in
the minislot where the first ends. Symbols with ``rx_valid`` low are skipped and
take no buffer space.

Ping-pong length rule
~~~~~~~~~~~~~~~~~~~~~

The equalizer holds a half for two passes, ``2 N S + 3`` core cycles for a burst
of ``N`` symbols (about 0.15 us a symbol at four lanes), while capture fills the
other half at 0.195 us a symbol. A burst is lost when it starts while both halves
are held. With back-to-back bursts this happens when a burst is shorter than
about 0.77 of the one before it. Workloads that keep each burst at least 0.8 of
the one before it see no overrun, as long as the bursts are long enough for the
response unit. That unit takes a new tap snapshot only once the record update of
the one before has been written, and until then the equalizer waits with the
finished burst and takes no new descriptor. Back-to-back bursts of one modem
shorter than about 54 to 60 symbols therefore fill both halves and end in overruns
whatever their ratio (see Cycle budget in the response unit's document).

Register port
~~~~~~~~~~~~~

An access starts in the first cycle in which ``reg_req`` is seen high once the
handshake of the access before has ended. The address, ``reg_we`` and
``reg_wdata`` are taken in that cycle. The latency is not fixed. Counted from the
edge that first samples ``reg_req`` high to the edge that raises ``reg_ack``, an
idle block takes:

* 6 to 8 ``reg_clk`` cycles for registers, the watch list and unmapped addresses,
* 6 to 9 for ``PREAMBLE``,
* 7 to 10 for ``CAPTURE``,
* 8 to 10 for ``RECORD``.

Under traffic an access takes up to 20 cycles, when a record access waits behind
an update. Only one access is outstanding.

``reg_ack`` is never given while ``reg_rst_n`` is asserted. The core reset reaches
the register domain through a two-flop synchronizer, so an answer already on its
way can still be given in the first two ``reg_clk`` cycles after ``rst_n`` asserts,
and none is given after that until the core's reset ends. A request that is held
while the core is in reset is performed exactly once after the core's reset ends.
A register-domain reset withdraws the request, and any answer that was on its way
is discarded. A request still high when ``reg_rst_n`` is released starts a new
access, so a write that had already reached the core is performed again.

Registers
---------

Addresses are word addresses on ``reg_addr``. Unmapped addresses read 0 and ignore
writes, and so do the bits outside a register's fields (``PROFILE_B`` [3:2], for
example). Read-only registers ignore writes unless stated. Every register returns to
its reset value on a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x55514131
     - Block identifier.
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x00000600
     - [0] ENABLE, match allocations. [12:8] MAIN_TAP, position ``p`` of the main tap
       (0 to 23). A write of a value above 23 stores 23.
   * - 0x0002
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] OVERRUN, [1] LATE, [2] LONG, [3] SHORT, [4] RESET_DROP, [5] RECORD,
       [6] STALE. Each bit other than RECORD is set by the event that its counter
       counts.
       RECORD is set when a response update has been written to a record. Writing
       1 clears a bit. An event in the same cycle wins.
   * - 0x0003
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``.
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] EQ_BUSY, [1] RESP_BUSY, [2] REC_BUSY.
   * - 0x0008
     - ``CNT_ALLOC``
     - RC
     - 0
     - Allocations taken.
   * - 0x0009
     - ``CNT_MATCH``
     - RC
     - 0
     - Windows queued.
   * - 0x000A
     - ``CNT_ZERO``
     - RC
     - 0
     - Matching allocations of length 0, dropped.
   * - 0x000B
     - ``CNT_LATE``
     - RC
     - 0
     - Late windows, dropped.
   * - 0x000C
     - ``CNT_OVERRUN``
     - RC
     - 0
     - Bursts dropped because both halves were held.
   * - 0x000D
     - ``CNT_LONG``
     - RC
     - 0
     - Bursts cut at 1,024 symbols.
   * - 0x000E
     - ``CNT_SHORT``
     - RC
     - 0
     - Bursts of fewer than ``PRE_LENGTH + 1`` symbols, dropped by the equalizer.
   * - 0x000F
     - ``CNT_RESET_DROP``
     - RC
     - 0
     - Windows, descriptors and bursts in capture dropped by a receiver-domain reset.
   * - 0x0010
     - ``CNT_STALE``
     - RC
     - 0
     - Updates dropped because the entry's SID no longer matches.
   * - 0x0011
     - ``CNT_BURSTS``
     - RC
     - 0
     - Bursts equalized (equalizer updates issued).
   * - 0x0012
     - ``CNT_BYPASS``
     - RC
     - 0
     - Record words whose read was served from a write still in flight.
   * - 0x0013
     - ``EQ_CYCLES``
     - RO
     - 0
     - Core cycles from the first to the last decision of the last burst, inclusive.
   * - 0x0014
     - ``EQ_DECISIONS``
     - RO
     - 0
     - Decisions made in both passes of the last burst (``2 N``).
   * - 0x0040 + 2i
     - ``PROFILE_A[i]``
     - RW
     - 0
     - Burst profile of IUC ``i`` (0 to 15). [11:0] PRE_OFFSET, first preamble
       symbol in the preamble store. [21:12] PRE_LENGTH, preamble symbols ``P``.
   * - 0x0041 + 2i
     - ``PROFILE_B[i]``
     - RW
     - 0
     - [1:0] MOD: 0 QPSK, 1 16-QAM, 2 and 3 64-QAM. [7:4] TRAIN_SHIFT and [11:8]
       TRACK_SHIFT, the LMS step shifts ``s`` for training and decision-directed symbols.
       At the nominal signal level the loop converges with TRAIN_SHIFT 9 or 10 and
       TRACK_SHIFT 11 or 12. Shifts of 10 and 12 read within 1 dB of the
       channel's SNR. A training shift of 7 diverges (flat channel at 60 dB SNR,
       exact initial taps, 96-symbol preamble: the error grows from 1 to 200 LSB
       during the preamble and the record reads an MER of 19 dB). Other values
       are not characterized.
   * - 0x0100 + 2e
     - ``WATCH_SID[e]``
     - RW
     - 0
     - Watch-list entry ``e`` (0 to 63), which is modem ``e``. [13:0] SID, [31] ENABLE.
       A write sets the entry's record fresh (see Records).
   * - 0x0101 + 2e
     - ``WATCH_IUC[e]``
     - RW
     - 0
     - [15:0] IUC mask.
   * - 0x1000 to 0x10FF
     - ``PREAMBLE[j]``
     - RW
     - kept
     - Preamble store, 16 QPSK symbols a word. Not cleared by reset.
   * - 0x2000 to 0x27FF
     - ``CAPTURE[h][i]``
     - RO
     - kept
     - Captured symbol ``i`` of half ``h`` at 0x2000 + 1024 h + i. I in [23:12], Q in
       [11:0], [31:24] zero.
   * - 0x8000 to 0x87FF
     - ``RECORD[m][w]``
     - RW
     - kept
     - Word ``w`` of modem ``m``'s record at 0x8000 + 32 m + w.

RC counters are 32 bits and wrap. Reading does not change them. A write of any
value clears the counter.

The preamble store holds one long QPSK superstring. Symbol ``t`` (0 to 4,095) is in
word ``t / 16``, bits ``2 (t mod 16)`` (I) and ``2 (t mod 16) + 1`` (Q). A bit of 0
is +4 ``u`` and a bit of 1 is -4 ``u`` on its axis. Symbol indices wrap at 4,096.

Records
-------

Each watched modem ``m`` has a 32-word record. The equalizer's update (at the end
of pass 2) writes words 0 to 4, and the response update writes words 0 and 5 to 29.
When the response unit is free, the response update has been written about 835
cycles after the equalizer's update is issued, and up to 931 for a main tap at 23
(see Cycle budget in the response unit's document). Words 30 and 31 are written 0
by a fresh record's first update and are otherwise left alone.

.. list-table::
   :header-rows: 1
   :widths: 8 18 54 20

   * - Word
     - Name
     - Fields
     - Written by
   * - 0
     - ``SUMMARY``
     - [15:0] BURSTS, equalizer updates folded in (wraps). [31:16] RESPONSES,
       response updates folded in (wraps).
     - both, read-modify-write
   * - 1
     - ``LAST_ENERGY``
     - Error energy of the last burst's pass-2 payload.
     - equalizer
   * - 2
     - ``LAST_INFO``
     - [10:0] payload symbols ``N - P``. [14:11] IUC. [26:16] captured symbols ``N``.
     - equalizer
   * - 3
     - ``TOTAL_ENERGY``
     - Sum of ``LAST_ENERGY`` over the bursts folded in, saturating at 2^32 - 1.
     - equalizer, read-modify-write
   * - 4
     - ``TOTAL_SYMBOLS``
     - Sum of payload symbols, saturating at 2^32 - 1.
     - equalizer, read-modify-write
   * - 5
     - ``REFLECTION``
     - [15:0] micro-reflection ratio, signed, 1/256 dB. [21:16] delay of the largest
       echo in symbols from the main tap, signed. [28:24] main tap position ``p``.
     - response
   * - 6 + k
     - ``BIN[k]``
     - Bin ``k`` = 0 to 11. [15:0] amplitude, signed, 1/256 dB relative to the mean of
       the 12 bins. [31:16] group delay, signed, 1/256 symbol.
     - response
   * - 18 + k
     - ``PHASE[k]``
     - [15:0] phase of bin ``k``, 1/65,536 of a turn. [31:16] zero.
     - response

MER is not formed in hardware. For a burst of modulation with mean symbol energy
``Es`` (in ``u^2``: 32 for QPSK, 40 for 16-QAM, 42 for 64-QAM), the host computes
``MER = 10 log10(Es 16384 n / E)`` from an energy ``E`` and its symbol count ``n``
(16,384 = ``u^2`` in LSB^2).

Fresh records
~~~~~~~~~~~~~

A record is fresh after a core reset and after any write to its ``WATCH_SID``.
While it is fresh, host reads of it return 0. The next update to it, of either
kind, takes every old word as 0 and writes all 32 words, then the record is no
longer fresh. Host writes to a fresh record are performed but leave it fresh, so
they read back as 0 and the next update overwrites them.

An update carries the SID of the allocation that started its burst. When the
update reaches the record, ``rec`` compares that SID with the entry's SID at that
moment. If they differ, the update is dropped and counted in ``CNT_STALE``
(interrupt ``STALE``). A reassigned entry therefore never mixes two modems, even
when its SID is written twice while bursts of the old modem are in flight.

The check ignores the entry's ENABLE bit. When an entry is disabled by a
``WATCH_SID`` write of the same SID, an update of a burst already in flight is
still folded in. The write made the record fresh, so that update starts it from
zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host access and an update on one record SRAM
     - ``rec`` serves one request at a time: a host access, or a whole update sweep.
       At a sweep boundary a waiting host access goes first, then an equalizer
       update, then a response update. A host read waits at most one sweep (32
       cycles) plus its own access. A host write served before an update is seen
       by that update's read-modify-write, and a host read served after an update
       sees its writes.
   * - Two accesses of one record back to back (updates or host accesses)
     - The second one's reads see the first one's writes, also while those are
       still in flight (the bypass, counted in ``CNT_BYPASS``).
   * - Host write to ``WATCH_SID`` and an update of that modem
     - The update is checked against the SID as it stands one cycle after ``rec``
       picks it. A write that lands after the check lets that sweep finish, but
       the record is fresh again, so the old modem's words are never read or
       folded into the new modem's record. The check clears the flag one cycle
       after it compares, and a write that lands at the end of the check cycle or
       of the next one wins over that clearing.
   * - Host write to ``WATCH_SID``, ``WATCH_IUC`` or ``CTRL.ENABLE`` while
       allocations are matched
     - The write takes effect between two allocations. An allocation is matched
       wholly against the entries and ``ENABLE`` before the write or wholly after
       it. Windows already queued keep the SID they were matched with. An
       allocation is matched when it leaves ``sched``'s three-entry queue for the
       match stage, which can be long after its take while the window queue is
       full, so an allocation taken before a write can be matched after it.
       ``CNT_ZERO`` counts an allocation as it leaves the match stage, and
       ``CNT_MATCH`` counts its window as it enters the window queue.
   * - Host read of ``WATCH_SID`` or ``WATCH_IUC`` while ``rec`` looks up an entry
     - ``rec`` has priority on the watch list's read port. The host read waits one
       or two core cycles and returns the entry as it stands then.
   * - Host write to the preamble store while a burst of that preamble is equalized
     - The order is free. That burst may read either value of the word, so its
       results are undefined. Write preambles while their IUCs are masked off.
       Host reads have a port of their own and never wait for the equalizer.
   * - Equalizer finishes a burst while ``resp`` still works on the one before
     - The equalizer holds its taps, stays busy and takes no descriptor until
       ``resp`` has taken the new snapshot, which it does once its own record
       update has been written. Capture goes on filling the free half (see
       Ping-pong length rule).
   * - Host write to a burst profile or ``CTRL.MAIN_TAP`` while in use
     - The equalizer copies the profile and ``MAIN_TAP`` when it starts a burst. A
       write takes effect from the next burst.
   * - Host read of ``CAPTURE`` while capture writes or the equalizer reads
     - The equalizer has priority on the read port. The host read waits for a free
       cycle. The value is whatever the buffer holds then (order free against capture).
   * - Host write to ``IRQ_STATUS`` and an event on the same bit
     - The event wins and the bit stays set.
   * - Host write to a counter and an event
     - The write wins, and the counter reads 0.

Resets
------

Each clock domain has its own reset, asserted asynchronously. A domain leaves
reset only after every domain that it talks to has seen the reset and cleared its
own side of their crossings (see Clocks and resets in the specification). A reset
of one domain leaves the other two running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Registers, watch list, profiles, counters and interrupts return to reset
       values. Every record becomes fresh. The window queue and the descriptor
       queue are emptied on both sides. The burst being captured is dropped and both
       halves return to capture. The equalizer, response and record units stop.
       ``alloc_ready`` is low. A register access held by the host is answered once,
       after the reset ends. The preamble store and the record SRAMs keep their
       contents.
   * - ``rx_rst_n`` alone
     - Capture, its timebase and its counters of the current burst return to idle.
       The burst being captured and every queued window are dropped, as are
       descriptors not yet taken by the equalizer. The core counts each of these in
       ``CNT_RESET_DROP``. A half that the equalizer holds stays held until the
       equalizer releases it. Symbols are ignored during the reset.
   * - ``reg_rst_n`` alone
     - ``reg_ack`` and ``reg_irq`` are low. A pending request is withdrawn and its
       answer discarded. A write that had already reached the core completes.

After any reset ends, an access in the first cycle is served normally: the first
allocation offered with ``alloc_ready`` high is taken, the first symbol with
``rx_valid`` is captured if a window is due, and a request raised in the first
``reg_clk`` cycle is answered.
