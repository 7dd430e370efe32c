Clock-domain crossings
======================

``uqa`` has three asynchronous clock domains: the core on ``clk``, the receiver on
``rx_clk`` and the register port on ``reg_clk``. The core talks to each of the
other two, and the receiver and the register port never meet. Every signal that
leaves its domain starts at a flop, and every signal that arrives is either
synchronized or is a word that a synchronized level or pointer says is stable.
This page lists the crossings, explains the reset scheme that keeps both sides
of each crossing consistent, and shows why the multi-bit crossings are safe.

Crossing list
-------------

Stages are the number of flops in the receiving domain. "Clear" names what
empties the receiving side when the sending domain is reset. The receiving
side is also reset by its own domain's reset unless the table says "none".

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 24 7 27

   * - Signal
     - From
     - To
     - Scheme
     - Stages
     - Receiving side cleared by
   * - ``core_in_reset``
     - clk
     - rx_clk
     - level, no reset (``u_rx_sees_core``)
     - 2
     - none: it is the clear
   * - ``core_in_reset``
     - clk
     - reg_clk
     - level, no reset (``u_reg_sees_core``)
     - 2
     - none: it is the clear
   * - ``rx_in_reset``
     - rx_clk
     - clk
     - level, no reset (``u_core_sees_rx``)
     - 2
     - none: it is the clear
   * - ``reg_in_reset``
     - reg_clk
     - clk
     - level, no reset (``u_core_sees_reg``)
     - 2
     - none: it is the clear
   * - ``rx_sees_core``, ``reg_sees_core``
     - rx_clk, reg_clk
     - clk
     - acknowledge, no reset (``u_core_reset``)
     - 2
     - none
   * - ``core_sees_rx``
     - clk
     - rx_clk
     - acknowledge, no reset (``u_rx_reset``)
     - 2
     - none
   * - ``core_sees_reg``
     - clk
     - reg_clk
     - acknowledge, no reset (``u_reg_reset``)
     - 2
     - none
   * - window queue write pointer
     - clk
     - rx_clk
     - Gray, 5 bits
     - 3
     - ``clear_from_core`` (read pointer)
   * - window queue read pointer
     - rx_clk
     - clk
     - Gray, 5 bits
     - 3
     - ``clear_from_rx`` (write pointer)
   * - window queue entries
     - clk
     - rx_clk
     - 70-bit words behind the write pointer
     - 0
     - not needed
   * - descriptor queue write pointer
     - rx_clk
     - clk
     - Gray, 3 bits
     - 3
     - ``clear_from_rx`` (read pointer)
   * - descriptor queue read pointer
     - clk
     - rx_clk
     - Gray, 3 bits
     - 3
     - ``clear_from_core`` (write pointer)
   * - descriptor queue entries
     - rx_clk
     - clk
     - 36-bit words behind the write pointer
     - 0
     - not needed
   * - ``full[1:0]``
     - rx_clk
     - clk
     - level per half (``u_full_seen``)
     - 3
     - see Capture buffer ownership
   * - ``done[1:0]``
     - clk
     - rx_clk
     - level per half, no reset (``u_done_seen``)
     - 3
     - see Capture buffer ownership
   * - capture busy
     - rx_clk
     - clk
     - level (``u_busy_seen``)
     - 3
     - counted, then ignored
   * - late, overrun and long events
     - rx_clk
     - clk
     - toggle, no reset (``uqa_cdc_event``)
     - 2 + 1
     - suppressed after the drop count
   * - ``req_level``
     - reg_clk
     - clk
     - four-phase request (in ``uqa_csr``)
     - 3
     - ``clear_from_reg``
   * - ``req_level``
     - reg_clk
     - clk
     - csr storage clock wake (``u_req_seen``)
     - 2
     - none
   * - ``req_we``, ``req_addr``, ``req_wdata``
     - reg_clk
     - clk
     - words held while ``req_level`` is high
     - 0
     - not needed
   * - ``ans_level``
     - clk
     - reg_clk
     - four-phase answer (in ``uqa_regport``)
     - 3
     - ``clear_from_core``
   * - ``ans_rdata``
     - clk
     - reg_clk
     - word held while ``ans_level`` is high
     - 0
     - not needed
   * - ``irq``
     - clk
     - reg_clk
     - level (in ``uqa_regport``)
     - 2
     - reset of either side
   * - capture buffers ``u_cap0`` .. ``u_cap3``
     - capw_clk
     - capr_clk
     - SRAM, port 0 written and port 1 read
     - 0
     - ownership handshake

The three resets ``rst_n``, ``rx_rst_n`` and ``reg_rst_n`` are asynchronous
inputs and go through ``uqa_reset_hold``. ``test_mode`` is static.

Resets
------

Each domain's raw reset asserts its local reset (``core_rst_n``,
``rx_rst_n_local``, ``reg_rst_n_local``) at once, and the same event sets the
domain's ``in_reset`` flop. That flop is the level the partners see. A partner
passes it through two flops without reset and uses the result twice: as a
synchronous clear of its own side of every crossing with that domain
(``clear_from_core``, ``clear_from_rx``, ``clear_from_reg``), and as the
acknowledge that goes back. The domain releases only after its raw reset has
gone through the usual two-flop synchronizer and every acknowledge has then
stayed high for ``HOLD`` cycles in a row.

Because the partner works from the held level and not from the raw pin, a
short pulse is never lost. Take a 12.5 ns pulse on ``rst_n``. A plain two-flop
copy in the receiver would sample it only if a 24.4 ns ``rx_clk`` edge fell
inside the pulse, so one time in two the receiver would miss it and keep
reading a window queue whose writer had just emptied it. With the held level,
the simulated sequence is:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Time (ns)
     - Event
   * - 0
     - ``rst_n`` falls. ``core_in_reset`` rises, ``core_rst_n`` falls.
   * - 12.5
     - ``rst_n`` rises. ``core_in_reset`` stays high.
   * - 46.7
     - ``clear_from_core`` rises in the receiver at its second ``rx_clk`` edge.
       The receiver empties its side of both queues, drops the burst being
       captured and clears ``full``.
   * - 59.5
     - The receiver's acknowledge reaches the core.
   * - 70.8
     - ``clear_from_core`` rises in the register domain. Answers are withheld.
   * - 84.5
     - The register domain's acknowledge reaches the core.
   * - 297.0
     - Both acknowledges have been steady for 16 core cycles. ``core_rst_n``
       and ``core_in_reset`` are released.
   * - 339.7
     - The receiver sees the level fall and stops clearing.
   * - 350.8
     - The register domain stops clearing.

The same scheme gives 275 ns for a 24.4 ns ``rx_rst_n`` pulse and 304 ns for a
40 ns ``reg_rst_n`` pulse, most of it the ``HOLD`` count.

Every signal that crosses from a domain passes through one flop more than that
domain's reset level. The clear therefore reaches the receiving logic before
any change that the reset causes, such as a pointer jumping back to zero. A
partner keeps clearing until it sees the level fall, which happens only after
it has acknowledged, so there is no gap between the two sides. The acknowledge
flops have no reset, so two domains in reset at once still see each other and
neither waits forever.

Acknowledge hold
~~~~~~~~~~~~~~~~

A second reset that arrives just after a release can find the acknowledge still
high from the first one, while the partner has already seen the release and
stopped clearing. The partner's clear falls at most three partner periods
after the release, and that reaches our acknowledge at most three of our own
periods later. The release synchronizer takes at least one of our cycles
before the count starts, and the count must see the acknowledge low before it
ends, so ``HOLD >= 3 T_partner / T_own + 2``. The same count also outlasts a
partner that stops clearing so briefly that we never see the gap, because the
partner clears again within three of its periods of the second reset. The last example in the reset simulation shows the case: a
second ``rst_n`` pulse 20 ns after the first release sees the stale
acknowledge fall and waits for a fresh one, releasing at 610 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Domain
     - Partners
     - Bound on ``HOLD``
     - ``HOLD``
   * - clk
     - rx_clk, reg_clk
     - 3 x 40 / 12.5 + 2 = 11.6
     - 16
   * - rx_clk
     - clk
     - 3 x 12.5 / 24.414 + 2 = 3.5
     - 8
   * - reg_clk
     - clk
     - 3 x 12.5 / 40 + 2 = 2.9
     - 4

Each reset alone
~~~~~~~~~~~~~~~~

``rst_n`` alone
  Every core unit is reset, with the watch list, profiles, counters and the
  fresh flags. The receiver clears the read side of the window queue, the
  write side of the descriptor queue, ``full`` and the burst being captured,
  so both halves return to capture. The register domain withholds answers and
  keeps a pending request, which the core takes once after its release.
  ``alloc_ready`` is low until the release. Preamble and record SRAMs keep
  their contents.

``rx_rst_n`` alone
  Capture, its port registers and ``full`` are reset. The core clears the
  write side of the window queue and the read side of the descriptor queue,
  and counts what was dropped (see below). While the clear lasts, the window
  queue is not ready, so ``sched`` holds its next window and, once its own
  buffer is full, lowers ``alloc_ready``. Windows matched during the reset are
  therefore delayed rather than dropped. A half that the equalizer holds stays held,
  because the core's ``done`` level keeps it from capture until the equalizer
  releases it.

``reg_rst_n`` alone
  ``uqa_regport`` is reset, so ``reg_ack`` and ``reg_irq`` are low and the
  request level falls. The csr sees ``clear_from_reg``, finishes an access it
  has already started and discards its answer.

In scan mode (``test_mode`` = 1) each local reset is its raw reset pin and each
clear is the partner's raw reset pin, so every flop is controlled directly from
a reset port.

Multi-bit crossings
-------------------

Queue pointers
  The write and read pointers cross in Gray code, so at most one bit changes at
  each increment and a sample taken during a change reads either the old or
  the new value. A pointer only jumps by more than one step when its own
  domain is reset or cleared. A reset reaches the partner's clear one flop
  before the jump, and a clear happens only while the partner itself is in
  reset, so the jump is never used.

Queue entries
  The storage of both queues sits in the writing domain and is read through a
  mux into a register of the reading domain. An entry is written at the same
  edge that advances the write pointer, and the reader sees the pointer three
  of its own edges later, so the entry has been stable for at least two
  reading periods when the register loads it. The register loads only when an
  entry has just become visible or the previous one is taken, so it does not
  toggle while the queue is idle. The ``set_max_delay`` on the storage to
  register path keeps the mux well inside one reading period. The mux select
  comes from the reader's pointer and loaded flops alone, because the entry to
  load is the next one exactly when the register holds one. The clear and the
  pointer compare only open the register. In r13 they also drove the select of
  the descriptor queue, which missed by 1.14 ns.

Register request and answer
  ``req_we``, ``req_addr`` and ``req_wdata`` are held from before ``req_level``
  rises until after it falls, and ``ans_rdata`` likewise around ``ans_level``.
  The receiving side samples them only after its three-flop level has risen.

Ownership levels
  ``full[h]`` and ``done[h]`` are independent single bits. Nothing is decoded
  from two of them together.

Capture buffers
  A half is written only while capture owns it and read only while the core
  owns it, so port 0 and port 1 never touch the same address across the two
  clocks. Host debug reads are the exception that the specification allows:
  they may read a half while capture fills it and get whatever it holds.

Capture buffer ownership
------------------------

Capture raises ``full[h]`` when it hands half ``h`` over, at the same edge as
it writes the descriptor into the queue. The core raises ``done[h]`` when the
equalizer takes that descriptor. Capture drops ``full[h]`` when it sees
``done[h]``. The core drops ``done[h]`` once the equalizer has released the half
and it sees ``full[h]`` low. Capture writes a half only while its own
``full[h]``, the synchronized ``done[h]`` and its own current burst all leave
it free.

Two details differ from the plain four-phase handshake. ``done[h]`` rises at
the take rather than at the release, so a half that the equalizer is reading
stays protected after a receiver reset has cleared ``full[h]``. Capture's copy
of ``done`` has no reset, so it shows that half as held from the first cycle
after the receiver reset ends. And ``done[h]`` may only fall after the core has
seen ``full[h]`` high, or has seen the receiver reset that cleared it. Without
that rule a short burst, released at once, could finish the handshake before
the core's copy of ``full[h]`` had risen, and capture would wait forever.

After a core reset the core forgets every half and capture clears ``full``, so
both halves are free. After a receiver reset:

* a half whose descriptor was still queued is free at once, because the core
  never took it and the queue is cleared;
* a half that the equalizer holds stays held until it is released, then
  ``done[h]`` falls and capture may use it again.

Receiver reset drop count
~~~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle of ``clear_from_rx`` the core adds up the windows in the
window queue as the writer sees them, the descriptors in the descriptor queue
that the equalizer has not taken, and the capture busy level, and sends the sum
to ``CNT_RESET_DROP`` on ``ev_reset_drop``. All three cross through one flop
more than the reset level, so they show the receiver's state from before the
reset. Capture raises busy at the edge where it takes a window for a burst and
drops it at the edge where it writes the descriptor, so a window is counted
once whether it was still queued, being captured or waiting as a descriptor.
For example, a receiver reset in the middle of a burst with one more window
queued adds 2.

Late, overrun and long events from capture are toggles that cross through two
flops and an edge register, three flops in all, like the pointers. An event
that arrives after the first cycle of the clear belongs to a window that the
drop count has already counted, so it is suppressed.

Capture
-------

Capture runs on ``rx_clk`` with its writer on ``capw_clk``. The port registers
sample ``rx_*`` on every symbol. At each minislot start the oldest window is
compared with the minislot number, as ``(rx_minislot - start)`` read as a
signed number:

* equal, and no burst in progress: the burst starts with this symbol in a free
  half. Capture prefers the half it did not use last, so bursts alternate
  between halves while the equalizer keeps up. With no free half the window is
  dropped as an overrun;
* later than the start, or equal while a burst is in progress: the window is
  dropped as late;
* earlier: the window waits.
* a window that reaches capture while a late chain runs at its start minislot
  may be compared in that chain and start its burst, or be judged at the next
  minislot start and dropped as late. The outcome for such a window is free. It
  depends on how many windows were ahead of it and when it arrived, and the
  data are right either way.

After a window is dropped or started, the next window is compared with the
same minislot number in the following ``rx_clk`` cycle. With one symbol in
eight cycles, seven windows can be dropped at one minislot start and an eighth
can still start its burst with that symbol. A new symbol ends the chain, and any window that was still
to be compared is judged at the next minislot start, where a window that should
have started at the old one is dropped as late.

A burst ends at the first minislot start at or after ``start + length``. It is
also cut when a 1,025th symbol arrives, in which case it is handed over with
1,024 symbols and counted in ``CNT_LONG``. A burst of exactly 1,024 symbols that
ends normally is not counted. The descriptor, and ``full`` for its half, go out
when the end is seen, that is with the first symbol after the burst. The next
burst can start with that same symbol, which is how back-to-back bursts of one
modem are captured.

An overrun drops the window without starting a burst, so a later window can
start as soon as a half is free.

Clock gates
-----------

Each root gate is a ``uqa_clock_gate`` whose enable comes straight from a flop
placed beside it. The flop samples the unit's wake condition, so the gate opens
one cycle after the condition appears, and every unit is built to accept a
clock that starts one cycle late.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Gated clock
     - Root
     - Enable flop
     - Wake condition
   * - ``eq_clk``
     - clk
     - ``eq_on``
     - descriptor queued, ``eq`` busy, update or snapshot pending
   * - ``resp_clk``
     - clk
     - ``resp_on``
     - snapshot pending, ``resp`` busy, response update pending
   * - ``rec_clk``
     - clk
     - ``rec_on``
     - either update pending, host record request, ``rec`` busy
   * - ``csr_clk``
     - clk
     - ``csr_on``
     - register request level, after two flops
   * - ``capr_clk``
     - clk
     - ``capr_on``
     - ``eq`` wake condition, capture debug request
   * - ``capw_clk``
     - rx_clk
     - ``capw_on``
     - burst in progress, or a window queued

Two points need care. The descriptor queue pops only when ``eq_on`` is high,
that is on an edge that reaches the equalizer, because ``desc_ready`` may be
high while the equalizer's clock is stopped. Capture compares a window only if
it was already visible in the previous cycle, so the writer's clock is running
at the edge that writes the burst's first symbol and at the next edge, where
the SRAM takes the write and the chip select returns high.

The preamble SRAM's host port (port 0) runs on the ungated ``clk``, because the
csr drives it from flops without a wake condition that the top could see in
advance. Port 1 runs on ``eq_clk``.

Limitations
-----------

* The windows that the drop count and the events see are consistent only as
  far as the synchronizers resolve in the same cycle. If capture takes a window
  within a metastability window of the core edge that starts the count, that
  window can be counted twice or not at all.
* A late-window chain longer than the gap between two symbols is cut short as
  described under Capture. Maps that queue more than seven late windows at one
  minislot start at the full symbol rate will see windows dropped as late one
  minislot after the start that should have begun them.
* While ``rx_rst_n`` is held, no window can enter the queue, so a long receiver
  reset back-pressures the allocation port.
