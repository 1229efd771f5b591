========================
Kaimai-TXS specification
========================

Kaimai-TXS is the transmit scheduler of one link of the GPU scale-up fabric.
Flits of 256 bits arrive from the fabric on eight virtual channels (VCs) and
wait in a queue for each VC. Every core_clk cycle the scheduler grants one VC
that has a flit, a credit and downstream room, chosen by weighted round robin.
The granted flit is stamped with the next 8-bit sequence tag and a CRC-16,
copied into the replay buffer until the receiver acknowledges it, and written
into the FIFO of one of four sublinks. Each sublink sends the flit as four
64-bit beats on the PHY's tx_clk.

The GPU carries 18 links, so the block is hardened once in ASAP7 at 850 MHz
and placed 18 times by the top. We keep it as one flat level, ``kaimai_txs``.
It places in under a minute, and a partition boundary would cut the credit
loop and the four clock-domain crossings without saving any run time.

The ports, the register map and the outcome of colliding requests are given
in *Kaimai-TXS interface*. This document gives the rules behind them, the
pipeline timing and the physical plan.

Units
=====

A flit moves from west to east through the units below, from the ingress
into the VC queue macros, then at its grant through the stamp stage into the
replay buffer and one egress FIFO, and from there through a gearbox on
tx_clk.

================================ ==================================================================
module                           function
================================ ==================================================================
``txs_ingress``                  port register, VC check, tail pointers and counts, ``fab_ready``
``txs_vc_queue``                 four 128x64 two-port macros behind ``txs_sram_2p``
``txs_credit_pool``              eight 10-bit credit counters
``txs_wrr_arb``                  weighted round robin over the eight VCs
``txs_sched``                    eligibility, grant, stripe, FIFO slot reservation, tag
``txs_stamp``                    read-data register, replay merge, VC and tag stamp, CRC-16
``txs_replay``                   window, acknowledgments, NACKs, timeout, two 256x128 macros
``txs_egress_fifo`` (4)          asynchronous FIFO, storage flops on core_clk, Johnson pointers
``txs_gearbox`` (4)              256-to-64 gearbox and sublink output registers on tx_clk
``txs_apb_regs``                 APB slave, register file, four-phase handshake into core_clk
wrappers                         ``txs_sync`` (two flops), ``txs_reset_sync`` (three flops),
                                 ``txs_clock_gate`` (ICGx1), ``txs_sram_2p``, ``txs_sram_1p``
================================ ==================================================================

``txs_sched`` contains the arbiter and the credit pool, because the credit
loop closes through all three in one cycle.

Clocks and modes
================

=========== ================================ =========== ============================ ==============
clock       pin                              frequency   relation                     setup uncert.
=========== ================================ =========== ============================ ==============
core_clk    ``core_clk``, northwest corner   850 MHz     reference, GPU clock spine   35.3 ps
tx_clk      ``tx_clk``, east edge            781.25 MHz  asynchronous, PHY PLL        38.4 ps
pclk        ``pclk``, north edge             100 MHz     asynchronous, APB            300 ps
shift_clk   all three clock pins             100 MHz     scan shift only              300 ps
=========== ================================ =========== ============================ ==============

Setup uncertainty is 3% of each period. Hold uncertainty is 10 ps for all
clocks. The table gives the standard grade. Release 1.4 adds a grade with
core_clk at 1 GHz on the same layout (section Speed grades).

The block has two modes:

* ``func``, with core_clk, tx_clk and pclk running independently.
* ``shift``, in which the test controller drives one 100 MHz clock onto all
  three clock pins, ``scan_en`` is held at 1 and the clock gates are open.
  The block has full scan in 16 chains.

Resets
======

Each domain has an active-low reset pin (``core_rst_n``, ``tx_rst_n``
and ``presetn``). Every register is reset synchronously, because ASAP7's scan
flops have no asynchronous reset. Each pin enters its domain through a
three-flop reset synchronizer:

* stage 1 samples the pin and may go metastable, so nothing else reads it.
* stage 2 (``rst_early_n``) clears the registered flags that admit transfers,
  which are ``fab_ready`` and the FIFO room flags.
* stage 3 (``rst_n``) resets the logic.

Because the flags are registered from stage 2, they fall at the same edge as
stage 3, and no port can accept a transfer while the logic behind it is in
reset. On release the flags rise only after both stages are high.

What each reset does alone
--------------------------

core_rst_n
   A core reset is a link reset. It empties the VC queues, clears the credit
   counters, the replay window and the sequence counter, and returns all
   core-domain registers to their reset values, so ``CTRL.LINK_EN`` is 0 after
   it. The egress FIFO pairs are reset too (write halves directly, read halves
   through the pair rule below), so the FIFOs are emptied. The gearboxes are
   on tx_clk and not reset, so each sublink finishes the flit it is sending.
   The read halves are held after the third tx_clk edge that follows core
   edge 3 (the fourth with a metastable sample). Up to and including that
   edge a sublink can start flits that its FIFO holds, and it sends each
   whole.
   The core side of the APB handshake is not reset, and it answers accesses
   with an error while the core domain is in reset. The first flit after the
   reset carries tag 0, so the receive layer must reset its expected tag with
   ``core_rst_n``.

tx_rst_n
   A tx reset clears the FIFO read halves and the gearboxes and holds all
   ``slN_valid`` low, which cuts any flit that was on a sublink. On the core
   side each write half enters reset through the pair rule. The write hold
   starts at core_clk edge 3 after tx edge 3 (edge 4 with a metastable
   sample), edge 1 being the first core_clk edge after tx edge 3. The read
   half is held from tx edge 4, and the write side sees that at the second
   core_clk edge after tx edge 4 (the third with a metastable sample). The
   scheduler grants that sublink nothing after the earlier of the two edges,
   which is edge 2 when tx edge 4 comes before edge 1, and clears its
   reservations and room flag at the next. Flits still in flight to it are
   dropped at the FIFO. Their copies stay in the replay buffer, so the
   receiver's NACK or the replay timeout recovers them. The queues, credits,
   window and registers are untouched. The stripe and arbiter pointers keep
   their values. Each sublink regains room on its own, so the four can
   return at different edges.

presetn
   A pclk reset clears the APB slave and the pclk side of the configuration
   handshake. ``presetn`` also enters the core domain through a synchronizer
   of its own, which resets the core side of the handshake and no register,
   so the configuration survives. After the release ``apb_ready`` stays low
   until the slave has seen the core side idle.

Egress FIFO pair rule
   Each half exports only its own reset request, and each request is
   synchronized into the other half. The write half is held in reset while
   the core reset (either stage) or the synchronized tx reset is low, and
   for 8 more core_clk cycles after that. The 8 cycles are longer than the 4
   from a grant to its FIFO write, so a flit granted before the reset is
   dropped rather than written into a FIFO that is coming out of reset. The
   read half is held while the tx reset is low or the synchronized write
   hold is high, and after a tx reset until it has seen the write hold. Each
   half clears its pointer only once it has seen the other half held,
   through a synchronizer that its own reset clears and never presets, and
   the write half leaves its hold only after that. A pointer therefore never
   jumps while the other half compares against it, and a reset neither
   starts a stale flit nor frees a slot. The write side reports no room until
   both halves are out of reset, and the write half always leaves reset
   first, so the read pointer is 0 when writing starts again. The scheme needs three tx
   periods inside the 8-cycle hold, so tx_clk must be above 3/8 of core_clk
   (318.75 MHz). The free-slot pulse into core_clk needs tx_clk below four
   times core_clk, because it can report at most one freed slot per core_clk
   cycle.

Assertion latency
-----------------

Edges are counted in the named clock, with edge 1 the first edge that
samples the pin low and edge R the first that samples it high again. The
synchronizer gives ``rst_early_n`` low after edge 2 and ``rst_n`` low after
edge 3, so the logic is in reset at edge 4. On release the logic runs from
edge R+3.

============== ============================================ ============================================
reset          assertion                                    release
============== ============================================ ============================================
core_rst_n     ``fab_ready``, room flags and FIFO write     logic runs from R+3, ``fab_ready`` high
               hold after edge 3, logic in reset at edge 4, after R+3, first transfer at R+4, write
               read halves held after the third tx edge     halves out after R+12, room again two
               after edge 3 (the fourth with a metastable   core_clk edges after the first core_clk
               sample)                                      edge that follows the third tx_clk edge
                                                            after R+12 (later with a metastable
                                                            sample), which is after R+17 or R+18 at
                                                            850 MHz core_clk and 781.25 MHz tx_clk
tx_rst_n       FIFO read data gone after tx edge 3,         gearbox runs from tx R+3, first grant to
               ``slN_valid`` low after tx edge 4, write     the sublink registered from 12 core_clk
               hold at core_clk edge 3 or 4 after tx edge   plus 4 tx_clk cycles after R, and by 16
               3, no grant to the sublink after that edge,  core_clk plus 7 tx_clk cycles
               or after edge 2 when tx edge 4 comes before
               edge 1
presetn        core side of the handshake in reset at core  slave runs from pclk R+3, first access
               edge 4, APB slave in reset at pclk edge 4    starts at pclk R+5
============== ============================================ ============================================

A flit on the fabric port can still move at edges 1 to 3 of a core reset. It
is accepted before the logic is in reset and is then flushed with the rest of
the link state at edge 4.

Minimum lengths
---------------

Each register is cleared by a single synchronous reset edge, so a pulse only
has to be sampled reliably. A pulse of two periods is sampled low at least
once without relying on a metastable first flop. The clearing that takes
longer (the FIFO pairs, the flits in flight and the APB handshake) is timed
by the logic itself and does not depend on the pulse length. All clocks are
assumed to be running.

============== ==================== ============================================= ======== =======
reset          needs                because                                       minimum  margin
============== ==================== ============================================= ======== =======
core_rst_n     2 core_clk periods   the 8-cycle write hold (9.4 ns) covers the    40 ns    17x
               (2.4 ns)             4-stage grant pipeline and spans more than
                                    3 tx periods, so the tx synchronizer sees it
tx_rst_n       3 tx_clk periods     stage 3 must stay low for 2 tx cycles so      20 ns    5x
               (3.9 ns)             that the core synchronizer sees it, and the
                                    flits in flight are left to the 8-cycle hold
presetn        4 pclk periods less  the pclk side drops its request only at pclk  40 ns    1.1x
               3 core_clk periods   edge 4 of the reset, and the core side, out
               (about 37 ns)        of reset three core_clk edges after the
                                    release, serves a request that it still sees
                                    high, so a write raised just before a
                                    shorter reset is performed after it
============== ==================== ============================================= ======== =======

Resets applied together need nothing more. A core reset during a tx reset, or
the reverse, only lengthens the hold of the FIFO pairs. The testbench applies
exactly the minimum lengths, alone and together, from a random state and at
each cycle of a transfer between clocks.

Flit header and CRC
===================

The header is the low word of the flit.

======== ======= ============================================================
bits     field   at the sublink
======== ======= ============================================================
[2:0]    vc      the VC of the queue that held the flit
[7:3]    len     carried unchanged
[15:8]   seq     sequence tag, stamped at grant
[31:16]  crc     CRC-16 of the stamped flit, stamped at grant
[255:32] payload carried unchanged
======== ======= ============================================================

The flit is queued by ``fab_vc``. When the header's vc field differs, the
mismatch is counted (``VC_MISMATCH_COUNT``) and the field is overwritten with
the queue's VC before the replay write and the CRC. Without the overwrite, a
receiver that returns credits by the header field would move a credit from
one pool to another.

The CRC uses the polynomial 0x1021 with initial value 0xFFFF, no reflection
and no final XOR. The message is the 256 bits of the stamped flit with the crc
field taken as zero, fed one bit at a time from bit 0 to bit 255. In serial
form each bit ``b`` gives ``fb = crc[15] ^ b`` and
``crc = {crc[14:0], 1'b0} ^ (fb ? 16'h1021 : 16'h0000)``. The RTL computes
the same result in parallel in one cycle.

The check value is the CRC of the all-zero flit, 0xF14C. The reference
model's vectors in ``tests/cases/crc_vectors.txt`` add single set bits, which
fix the bit order:

================= ========
message           CRC
================= ========
all zero          0xF14C
bit 0 set         0xB7A2
bit 8 set         0xDDEF
bit 255 set       0xE16D
================= ========

Grant pipeline
==============

Everything runs on core_clk. Edge 1 is the first edge that samples the input
in question.

===== ==================================================== ===================================
cycle fresh flit                                           NACK and replay
===== ==================================================== ===================================
0     arbiter picks VC v. Grant, tag and sublink           NACK sampled at edge 1
      registered at edge 1
1     queue read address from the grant register,          window check, no grant at edge 2
      read at edge 2
2     queue data out, vc and seq stamped, S2 at edge 3     grants from edge 1 drain
3     replay buffer written from S2 at edge 4, CRC,
      S3 at edge 4
4     FIFO entry written from S3 at edge 5                 first replay read at edge 5
5                                                          replay data out, S2 at edge 6
6                                                          CRC, S3 at edge 7
7                                                          first replayed FIFO entry at edge 8
===== ==================================================== ===================================

The replay buffer holds each stamped flit with its crc field at zero.
Replayed flits leave the buffer and re-enter the pipeline at S2, so one CRC
unit serves both paths and a replayed flit goes out with the header and CRC
it was first sent with. Only a fresh flit in S2 writes the replay buffer. A
replayed flit is not written back. Replay reads can then run back to back,
and the single port does not see a read and a write in one cycle. The first
replay read waits until no granted flit can still write the buffer (none in
the grant register, none one cycle older and no fresh flit in S2), which
puts it at edge 5 at the latest, and at edge 3 when no granted flit is in
flight.

Each grant and each replay read reserves one slot in the chosen sublink's
FIFO at the edge that registers it, and the slot is freed when the read side
has taken the flit and that fact has crossed back into core_clk. The
scheduler counts the slot free at the third core_clk edge after the first
core_clk edge that follows the flit's first beat (later with a metastable
sample), and can grant into it from the next edge. A flit in flight
therefore always has room.

The credit loop closes in one cycle. The credit, queue-count and FIFO-room
flags are registered, and each next value is computed for both outcomes of
the grant. The loop path is flags, eligibility, the 8-way arbiter, the grant
register and the select of the next flags, about 600 ps of the 1.14 ns left
after uncertainty.

Credits
=======

Each VC has a 10-bit counter, updated at each core_clk edge::

   count_next = clamp((load ? load_value : count) + inc - grant, 0, 1023)

A load from ``CREDIT[v]`` replaces the count, returns of the same cycle add to
the loaded value, and a grant of the same cycle is still spent. The return
field ``rx_crd_inc`` is registered at edge 1 and added at edge 2, and the APB
load value is registered in the core domain before it reaches the counter, so
neither crossing nor port ends in the credit loop. Credits are spent once, at
the first grant of a flit. A replay spends none.

While ``CTRL.LINK_EN`` is 0 the block ignores credit returns, acknowledgments
and NACKs. After a core reset, software loads the credits and then sets
``LINK_EN``, and the receive layer must have flushed its state before the
load. Returns from traffic before the reset then cannot reach the new
counters.

Weighted round robin
====================

The arbiter holds a pointer ``p`` (0 to 7) and a run count ``r``. The weight
``W[v]`` of VC v is ``WEIGHT[v]`` (1 to 15), and 0 acts as 1. A VC is
eligible when all of these hold:

* ``LINK_EN`` is 1.
* no replay is running or pending, and no NACK was registered this cycle.
* fewer than 192 flits are outstanding or in flight.
* the VC has a queued flit and a credit.
* at least one unmasked sublink has room.

In a cycle with an eligible VC, the winner ``w`` is the first eligible VC
among ``p, p+1, ..., p+7`` (mod 8). The run length is ``used = r + 1`` when
``w = p`` and 1 otherwise. If ``used >= W[w]`` the pointer moves on
(``p = w + 1 mod 8``, ``r = 0``), else it stays (``p = w``, ``r = used``).
With no eligible VC, ``p`` and ``r`` hold. Both are 0 after reset. A VC with
weight W thus takes up to W grants in a row before the next VC is offered,
and a VC that runs dry gives up the rest of its turn.

Striping
========

A stripe pointer ``s`` (0 to 3) picks the sublink for each flit, fresh or
replayed. The flit goes to the first sublink among ``s, s+1, s+2, s+3``
(mod 4) that is unmasked and has room, and ``s`` moves to one past the chosen
sublink. A sublink has room while its reservations are below ``FIFO_DEPTH``
and its FIFO write half is out of reset.

Masking a sublink in ``SUBLINK_MASK`` (for lane repair) stops new writes to
it. Flits already reserved in its FIFO are written and sent. With all four
sublinks masked there is no grant and no replay read, and flits wait in the
queues.

Replay
======

Window
------

Tags are 8 bits. The first flit after a core reset carries tag 0 and each
fresh grant adds one, modulo 256. The window holds the outstanding tags, from
``base`` (the oldest unacknowledged flit) to the newest. Grants stop while
192 flits are outstanding or in flight (``WINDOW_MAX``).

The limit comes from the receiver and the link. Flits on different sublinks
overtake each other, so the receiver takes a tag as new when it lies within a
reorder window of 32 tags from its expected tag, and as a copy otherwise. A
flit can be passed by at most 4 x (``FIFO_DEPTH`` + 1) - 1 later flits held
in the other FIFOs and gearboxes, which is 31 at the largest depth, so 32
tags cover the worst overtaking.

A replayed copy must never fall into the reorder window. Two effects put the
expected tag ahead of a replayed copy of tag t:

* the receiver can hold every flit of the window while their
  acknowledgments are still on the way back, so the expected tag can be a
  whole window ahead of ``base``.
* a late acknowledgment can end a replay while copies are still in the
  FIFOs. Grants resume, and up to 31 fresh flits granted after the copy can
  reach the receiver before it.

The copy is therefore seen with the expected tag up to window + 31 past t.
It stays outside the reorder window only if window + 31 + 32 <= 256, so the
window is at most 193, and we use 192. A window of 224, which covers the
first effect alone, lets the old copy of tag 0 be taken for tag 256 (case
``model_window_overtake`` in ``tests/cases``).

The replay buffer has 256 entries addressed by tag, so a full window leaves
64 of them unused.

Rules
-----

* An acknowledgment of tag t inside the window frees all flits up to and
  including t, and ``base`` becomes t + 1. Outside the window it is counted in
  ``ACK_IGNORED_COUNT`` and ignored.
* A NACK of tag t inside the window replays from t to the newest flit.
  Outside the window it is counted in ``NACK_IGNORED_COUNT`` and ignored. A
  registered NACK blocks the grant of the next edge whatever its tag, and the
  window check only decides whether a replay starts.
* When an acknowledgment and a NACK arrive together, the acknowledgment is
  applied first and the NACK is checked against the window it leaves.
* A NACK during a replay restarts the replay from its tag. An acknowledgment
  during a replay that passes the replay pointer moves the pointer to the new
  ``base``. One that frees all outstanding flits ends the replay.
* New grants stop while a replay runs and resume at the edge after the last
  replay read. A timer expiry blocks the next grant in the same way as a
  NACK.
* The timer counts ``REPLAY_TIMEOUT`` core_clk cycles (1024 after reset, 0
  turns it off). It counts only while ``LINK_EN`` is 1 and the window is not
  empty. It reloads on the grant that makes the window non-empty, on an
  acknowledgment that frees a flit and when a replay starts, and it expires
  exactly ``REPLAY_TIMEOUT`` cycles after the last reload. The replay then
  starts from ``base`` and ``TIMEOUT_COUNT`` counts it. A timer loaded with
  0 reloads instead of expiring, so turning the timeout on later does not
  start a replay at once. A value written while the timer counts takes
  effect at its next reload. 0 turns the timer off at once, and a later
  non-zero value starts a full count.
* The window registers count a flit from the edge after its grant is
  registered. An acknowledgment or NACK of the tag still in the grant
  register (which the receiver cannot have seen) is outside the window.
* Each replay start, by NACK or timeout, counts in ``REPLAY_COUNT``.

Holding the timer while the window is empty keeps an idle gap from expiring
on the first flit after it.

Model checking
--------------

We model-checked the replay rules in Murphi before the replay RTL was
written, with two models at the smallest size at which requests collide.
Both keep each tag relative to the window base, so states that differ only
by a shift of all tags are one state. ``make model`` runs them, together with
variants that must fail.

========================= ============================================ ============= =========================
model                     size                                         result        left out
========================= ============================================ ============= =========================
``model/txs_messages.m``  8 tags, window 5, reorder window 2, one      32.3 M        credits, VCs, payload,
                          overtaking flit, 4 sublinks of one flit,     states, 143 s masks, resets, pipeline
                          2 returns in flight                                        timing
``model/txs_pipeline.m``  8 tags, window 4, 2 sublinks of 2 FIFO       64,645        masks, tx reset,
                          entries, one rule for each core_clk edge     states, 92 s  credits and WRR, the
                                                                                     receiver
========================= ============================================ ============= =========================

In the message model flits can be lost, corrupted or overtaken and returns
can be lost, and a message that a state does not expect is an error. It
checks that no old flit is taken as new, that delivery is in order and that
no flit is freed before delivery. The pipeline model has each register of
the grant and replay path, with only the stalls described above, and takes
the returns as free inputs. It checks the single port, the replayed data,
the FIFO depth and the NACK bound of 8 edges.

Each fault the models found became a case in ``tests/cases``:

============================== ============================================== ==================================
case                           found                                          decision
============================== ============================================== ==================================
``model_window_overtake``      a replayed copy passed by a fresh flit after   ``WINDOW_MAX`` 192, not 224
                               a late acknowledgment is taken as new
``model_window_alias``         window plus reorder window over 256 aliases    run that must fail, checks the
                               a replayed copy (window 7)                     receiver check
``model_replay_write_back``    a replayed flit written back meets the read    only a fresh flit in S2 writes
                               of a later tag on the single port              the buffer
``model_nack_grant_block``     a NACK that does not block the next grant      a registered NACK blocks the
                               lets its buffer write meet the first read      next grant, whatever its tag
``model_timeout_grant_block``  the same for a timer expiry                    an expiry blocks the next grant
``model_replay_start_latency`` one more cycle before the first replay read    first replay read at edge 5
                               puts the FIFO write at edge 9
============================== ============================================== ==================================

Writing the message model also fixed what the receiver can send. Besides
tags in the window, it can acknowledge the tag just behind the window (a
stale acknowledgment) and NACK the next tag to be granted (it waits for a
flit that has not been sent). Any other tag is unreachable in the model. The
block treats both of these as outside the window and counts them, so the
ignore counters can rise in normal operation.

Event counters
==============

Five 16-bit counters in the core domain count events for software, which
reads them over APB (offsets 0x010 to 0x020 in *Kaimai-TXS interface*). Each
counts at most one event per core_clk edge and saturates at 0xFFFF. A core
reset clears all five.

======================== ============== ===================================================
counter                  module         event
======================== ============== ===================================================
``VC_MISMATCH_COUNT``    txs_ingress    a flit moves whose header vc field differs from
                                        ``fab_vc``
``ACK_IGNORED_COUNT``    txs_replay     an acknowledgment outside the window
``NACK_IGNORED_COUNT``   txs_replay     a NACK outside the window left by the
                                        acknowledgment of the same cycle
``REPLAY_COUNT``         txs_replay     a replay starts, by NACK or timeout
``TIMEOUT_COUNT``        txs_replay     the timer expires with no NACK inside the window
                                        in the same cycle
======================== ============== ===================================================

Acknowledgments and NACKs are ignored and not counted while ``LINK_EN`` is 0
(section Credits).

Clear by write
--------------

In release 1.2 the counters were read-only. A write to them was ignored
without an error, and only a core reset cleared them, which also takes the
link down. Release 1.3 makes them read and write-to-clear, as a metal-only
change on the base layers of release 1.2.

A write of any value to a counter's offset completes without an error and
clears that counter at the core_clk edge at which the core side of the APB
handshake performs the write. That is the edge at which a write to any
other register takes effect. The register file decodes the write into a
one-cycle strobe for each counter (``cnt_clear[4:0]``, bit 0 to
``txs_ingress`` and bits 1 to 4 to ``txs_replay`` in register order), so a
write clears one counter and leaves the other four alone. Each counter takes
the first case that holds at an edge:

======== ============================================ ===========
priority case                                         next count
======== ============================================ ===========
1        core reset (``rst_n`` low)                   0
2        clear strobe of this counter                 0
3        event and count below 0xFFFF                 count + 1
4        otherwise                                    count
======== ============================================ ===========

An event at the edge of the clear is therefore lost, and the counter counts
again from the next edge. The strobe is taken from the register file's write
strobe, which needs the core domain out of reset (both stages of its reset
synchronizer high). A write that reaches the core side while the core domain
is in reset ends with ``apb_slverr`` and clears nothing. The counters are in
reset then or one edge later, so the two cases cannot be told apart at the
ports. Reads, saturation, the core reset and every other register are as in
release 1.2, and a write to ``STATUS`` is still ignored without an error.

Latency bounds
==============

Both bounds count core_clk edges, with edge 1 the edge that samples the input
and the bound the number of the edge that registers the result. They hold
without contention, which means the VC has a queued flit, a free sublink has
room and no replay is running.

================================ ============================== ===== ======== =================
from                             path (edge numbers)            bound measured unit test
================================ ============================== ===== ======== =================
credit return on ``rx_crd_inc``  registered 1, counted 2,       4     3        ``credit_latency``
to the grant register            grant 3
NACK on ``rx_nack_seq`` to the   grants blocked 2, last buffer  8     8        ``nack_latency``
first replayed FIFO write        write 4, replay read 5, S2 6,
                                 S3 7, FIFO write 8
================================ ============================== ===== ======== =================

The unit tests use back-to-back grants and a NACK in each phase of the
pipeline, and each has a variant with one more cycle that must fail. The
unit test ``replay_wait`` times the first replay read after a lone grant, at
the block's ports: with the NACK or timer expiry at the edge that registers
the grant, or one edge later, the replayed copy follows the fresh flit by 3
cycles, as section Grant pipeline gives.

Memories
========

============== ====================== ===== ================ =====================================
use            macro                  count size (um)        organization
============== ====================== ===== ================ =====================================
VC queues      ``fakeregfile_128x64`` 4     8.36 x 33.6      one 64-bit slice of the flit each,
                                                             address {VC, slot}, 16 slots per VC
replay buffer  ``fakeram_256x128``    2     16.72 x 84       one 128-bit half of the flit each,
                                                             address = sequence tag
============== ====================== ===== ================ =====================================

Both ports of the VC queue macros run on core_clk. Both macro types have
their pins on the west edge on M4 and only a typical timing view, so they
carry a 10% derate and timing figures that rest on them are estimates.
We write the simulation models of both macros, because the platform's
register-file model has the wrong ports and its RAM model ORs a write into the
old data.

Size estimate and FIFO depth
============================

The estimate was about 53,000 cells, more than half in the egress FIFOs,
whose storage flops sit on core_clk (256 x ``FIFO_DEPTH`` x 4, so 7,168 flops
at depth 7). ``FIFO_DEPTH`` moves the size most. The table compares the estimate
with the first synthesis of the full RTL (``make synth`` at depth 6 and
``make synth-depths`` at 4 to 7, SS corner, before scan insertion).
Synthesis optimizes across unit borders, so a cell is counted where it was
placed. The FIFO read multiplexer lands mostly in the gearboxes.

=================================== ============ ========= ========= =========
unit                                estimate     depth 4   depth 6   depth 7
=================================== ============ ========= ========= =========
``txs_ingress``                     2,650        789       784       786
``txs_vc_queue`` (glue)             macros       256       256       257
``txs_sched``, arbiter, credits     4,240        1,503     1,535     1,535
``txs_stamp``                       6,360        1,578     1,582     1,574
``txs_replay`` (glue)               2,120        794       784       785
``txs_egress_fifo`` (4)             29,150       4,534     6,740     7,851
``txs_gearbox`` (4)                 5,300        4,938     5,359     6,146
``txs_apb_regs``                    2,650        716       706       699
reset synchronizers                 530          20        20        20
top-level glue                      \-           993       1,027     1,037
**total cells**                     **53,000**   16,121    18,793    20,690
flops                               \-           6,758     8,862     9,914
cell area (um2)                     7,000        2,919     3,661     4,051
=================================== ============ ========= ========= =========

Depth 5 gives 17,297 cells. The egress FIFOs and gearboxes together are 59
to 68% of the cells, as planned, but the total at depth 7 is 2.6 times below
the estimate. Each FIFO entry has its own clock gate, so a storage bit is a
single flop with no enable multiplexer, and the stamp stage and the control
units came out far smaller than planned. The SLVT share is 0.8 to 1.0% at
every depth.

Rule for ``FIFO_DEPTH``. Any depth from 4 to 7 sustains the link rate and
crosses safely, because the pointers are Johnson counters of ``FIFO_DEPTH``
bits that count modulo twice the depth and change one bit a step. The depth
is therefore set for size alone, to the value from 4 to 7 whose synthesized
count comes nearest 53,000. Each step of depth adds 1,150 to 1,900 cells, so
no depth in the range comes near. The rule picks 7 (20,690 cells, 32,000
short), and ``FIFO_DEPTH`` is 7 from here on. No logic is added to reach the
estimate.

Floorplan
=========

The data flows from west to east, so the core is a wide rectangle at a
starting utilization of 52%, about 2:1 when the cell area allows it.
Utilization counts the macros, and counts each flop at the area of the scan
flop that replaces it. The floorplan script computes the outline from the
synthesized netlist, rounded up to whole rows and sites, and the outline is
fixed at RTL freeze.

=============================== ======================= =======================
quantity                        estimate                synthesis, depth 7
=============================== ======================= =======================
standard cells (scan flops)     7,000 um2               4,774 um2
macros (4 x 8.36 x 33.6 and     3,933 um2               3,933 um2
2 x 16.72 x 84)
core area at 52%                21,024 um2              16,743 um2
height at 2:1                   102.5 um                91.5 um
core height                     103 um                  103.14 um (the floor)
core width                      204 um                  162.32 um
aspect                          2.0:1                   1.6:1
die (2.16 um margin)            208.3 x 107.3 um        166.64 x 107.46 um
=============================== ======================= =======================

The core height does not go below 103 um. A replay macro is 84 um tall and
sits flush with the south edge of the core. Above it come a 2 um halo and a
band of at least 14 um of rows with their taps, 100 um in all, and the floor
of 103 um keeps 3 um of margin for the rows and the macro to snap to the
placement grid. With the height at the floor the band above the replay
macros is 17.1 um. Below the estimate the height stays at the floor and the
width follows from the area, so the synthesized design gives a core of about
1.6:1 rather than 2:1. The first placement (at depth 6) measured 54.0%
utilization, inside the band of 49 to 57% that the floorplan check allows.

The outline is fixed at RTL freeze: die 166.644 x 107.46 um (17,907.6 um2),
core 162.324 x 103.14 um (16,742.1 um2). After the tree, repair and routing
the core is 57.4% full (run 2026-12-23-signoff8).

::

    north: core_clk (west end)    pclk, presetn, core_rst_n, apb_* (30-50%)
    +-------+--------------+--------------+------+--------------+--------------+---+
    |       |  VC queue    |              |      |              | egress 0 gb0 |   | sl0_*
    | fab_* |  macros      | credit, WRR, |stamp |              |--------------|   |
    | pins, |  [Q] 10 [Q]  | sched,       | CRC, |  14 um rows  | egress 1 gb1 |   | sl1_*
    | in-   |   6 um gap   | replay       | S2,  | [R]  12  [R] |--------------|   | tx_clk
    | gress |  [Q]    [Q]  | control,     | S3   | [R]      [R] | egress 2 gb2 |   | tx_rst_n
    |       |  pins east   | APB regs     |      | [R]      [R] |--------------|   |
    |       |              |              |      | pins west    | egress 3 gb3 |   | sl3_*
    +-------+--------------+--------------+------+--------------+--------------+---+
    south:        scan_* (22-33%)   rx_* (34-50%)
    x:      0.18 W                                0.52 W

* The four VC queue macros stand in two columns of two from 18% of the core
  width, with a 10 um channel between the columns for the pins of the west
  column and a 6 um gap between the rows. They are mirrored so that their
  pins face east toward the scheduler and stamp stage. The ingress bus crosses
  them on M6.
* The two replay macros stand side by side on the south edge from 52% of the
  core width, 12 um apart, with their pins facing west toward the stamp stage.
* Each egress FIFO and its gearbox form a slab at the east edge, level with
  its sublink's pins. Sublink 0 is the northernmost, and ``tx_clk`` and
  ``tx_rst_n`` sit at the middle of the east edge.
* Pins sit on the edge that faces their logic: west 268 (fabric), east 262
  (sublinks, ``tx_clk``, ``tx_rst_n``), north 85 (clocks, resets, APB) and
  south 83 (returns and scan). Pins are on M4 on the east and west edges and
  on M5 on the north and south edges, with room to spare on all four edges.
* Signals route on M1 to M7. M8 and M9 carry power only.

Port buffers
------------

Every signal port but the three clocks meets one buffer beside its pin: an
input's net reaches only the buffer's input, and an output's net is driven
only by the buffer's output. The buffer lies within 10 um of its pin
(Manhattan, centre to centre), and the pin net is dont_touch, so that no
repair, hold fix, restitch or ECO splits the net or removes the buffer;
repair may still size the buffer, and hold repair may make it an HB delay
cell. The reason is the hand-off models. A model gives the wire from an
input pin to its first cell as pin capacitance, which the top's driver sees
whole, while in the block the wire's resistance shields part of it, and a
pin net that repair has split hides delay ahead of the model's first arc. A
pin wire of 10 um is about 2 fF, which the model check's allowance on an
input covers (*Kaimai-TXS integration notes*, Timing models).

The flow buffers the ports before global placement, and the placer draws the
buffers toward their loads. A step after global placement, ahead of the
placement's repair, moves each buffer back to the row place nearest its pin,
and gives a new buffer to a port whose net meets anything else (an inverter
pair of the placer's repair, a flop, several cells). In release 1.2 as first
built, 451 of the 676 ports had their first or last cell over 10 um from the
pin, up to 160 um, and the shift model at FF missed the model check at
``tx_rst_n`` (run records 2026-12-23-signoff12 and 2026-12-23-ports1).

Spare cells
-----------

The block is placed 18 times on the GPU, so a fault found after tape-out must
be mendable in the metal layers alone. The base layers therefore hold
clusters of spare cells, each of the same twelve cells:

============== ===================== ===== ==========================================
type           cell                  count reason
============== ===================== ===== ==========================================
NAND2          NAND2x1_ASAP7_75t_R   2     a term added to or taken from a condition,
                                           and with the second a three-input AND
NOR2           NOR2x1_ASAP7_75t_R    2     the same for OR terms
inverter       INVx1_ASAP7_75t_R     2     the polarity of a condition and of its
                                           complement
AOI21          AOI21x1_ASAP7_75t_R   1     an enable with a bypass, or a select, in
                                           one cell where NAND and NOR take three
OAI21          OAI21x1_ASAP7_75t_R   1     the same with the other polarity
XOR2           XOR2x2_ASAP7_75t_R    1     a comparison or a parity or CRC bit
buffer         BUFx2_ASAP7_75t_R     1     a rerouted net that runs far, or delay on
                                           a hold miss
flop           SDFHx1_ASAP7_75t_R    1     a state bit or pipeline stage
ties           TIELOx1_ASAP7_75t_R,  3     low, high and low, on a net each
               TIEHIx1_ASAP7_75t_R
============== ===================== ===== ==========================================

The flop is the scan flop that most of the design's registers become after
scan insertion (8,214 of 9,914 are SDFHx1_ASAP7_75t_R), so a spare flop takes
the design's synchronous reset through a NOR or AND gate on its D pin and can
join a chain through its SI and SE pins. It is the largest cell of the
cluster, and a fix that needs new state is the rarer kind, so a cluster has
one. The gates are RVT like most of the logic. Every input is on the first
tie net, except that the AOI21, OAI21 and XOR2 gates take one net on each
input. The AOI21 and OAI21 M1 input pins nest, and with all three on one net
the router filled the notch between them against the deck's V0 width rule
(V0.M1.AUX.3). With both XOR2 inputs on one net the router passed the net
through one input pin with two vias, whose M1 patches break the same rule
(run record 2026-12-23-vias1). A cluster lies in one row, 5.18 um long, and
takes 1.40 um2.

Every register must lie within 20 um (Manhattan, centre to centre) of every
cell of some cluster. The clusters stand on a checkerboard grid of 15 um
pitch over the core, where each point reaches every point within 15 um, and
each grid point moves to the nearest row. A point that falls on a macro,
more than half a pitch from any row, is dropped, and a cluster is then added
wherever a point of the rows is still more than 15 um from a cluster's
centre: at the core's edges, beside and between the macros and in the
channels between them. Half the cluster's length (2.4 um) and the moves of
legalization fit in the 5 um left to the rule. At the floorplan of release
1.2 this gives 63 clusters, 40 on the grid and 23 added, and 882 cells
(88.2 um2), 1.76% of the 5,010 um2 of standard cells at placement against a
limit of 2.0%. The spares count in the utilization and apart from the hold
cells.

The ties of each cluster drive every input of its cluster, the flop's clock
included, and every output is left open. Gates, ties and tie nets are
dont_touch, so that no repair sizes, buffers or removes them. The flops are
not, because the tree builder stops on a dont_touch flop, but their clock
is the tie, so no tree and no scan chain reaches them. A metal fix clears
the mark on the cells that it rewires. Names follow ``spare_cNN_TYPE_K``
(``spare_cNN_tie_K`` for the ties and ``spare_cNN_tie_K_net`` for their
nets, because sign-off's extraction leaves a net without parasitics where it
has an instance's name). The
clusters are inserted after global placement, so that legalization makes
room for them, and the final list of spares (name, type, cell and place)
is written with the hand-off views.

Clock plan
==========

Flops and clock buffers are LVT, listed first in the synthesis and flow
settings. With RVT clock cells the core_clk insertion would exceed 350 ps.

core_clk enters at the northwest corner, but most of its sinks, the FIFO
storage flops and the replay macros, lie near the east edge. The plan was a
hand-built trunk on M6 and M7 running east, with the west and middle sinks
tapped off it on the way. We measured the tree builder's own tree first, with
LVT buffers of BUFx8 and up, clock wires priced on M5 and a skew bound, and it
met both targets with margin (266 ps insertion and 36 ps skew at SS in run
2026-12-23-signoff7), so the trunk was not built. Every gated net is built by
the tree builder with the rest of the tree.

The macros hang on the register tree rather than a separate tree. Their clock
pins are taken off before the tree is built, and each macro then gets a clock
buffer of its own that is moved up the tree one level at a time until the
macro is clocked no later than the mean of the registers. This took the
core_clk skew from 105 to 55 ps and the hold buffers at the macro pins from
1,380 to 552.

============================== ========== =========
figure (SS corner)             target     limit
============================== ========== =========
core_clk insertion from pin    300 ps     350 ps
tx_clk insertion from pin      300 ps     350 ps
skew within each clock         60 ps      80 ps
============================== ========== =========

Skew is the spread of clock arrival over all register and macro clock pins
of one clock, at each corner. Gated branches are balanced with free ones, so
the tree builder builds each gated net below a trunk tap, and short branches
are padded before timing repair.

* Clock gates (ICGx1, test enable on ``scan_en``) gate each FIFO entry, the
  wide pipeline registers (port register, S2, S3) and the register file.
* shift_clk is one clock over all three trees, so the 80 ps skew limit binds
  it as well. The tx_clk and pclk trees are padded at their roots to about
  300 ps, the insertion of core_clk. This keeps tx_clk inside 350 ps and the
  sublink path inside its budget, which is 1280 - 512 - 38.4 = 729.6 ps for
  insertion, clock-to-output and wire after the output delay and uncertainty.
* The 16 chains are balanced to within one flop and ordered by tree. Where a
  chain passes from one tree to another it goes through a lockup latch
  (DLLx1) on the launching clock.
* In shift, the scan flop's D pin is still timed, because its hold arc has no
  condition. The crossings from tx_clk and pclk into core_clk become
  same-clock paths there. They end on synchronizers and held-data registers
  with setup slack to spare, which take the shift hold buffers, and no
  crossing ends in the credit loop.
* The flow's constraints leave ``scan_en`` free, since the timer passes no
  clock through a clock gate whose test enable is held at 1. Only the
  sign-off shift mode holds ``scan_en`` at 1.
* Hold buffers are tagged by cause as they are inserted (cross-tree in shift,
  macro pins, same domain), so the account for each mode and corner is read
  from the routed database against the budget of 8% of standard-cell area.

Power plan
==========

The grid has M1 and M2 rails on every row, M5 and M6 straps at a pitch of
5.4 um, M7 straps 0.544 um wide at a pitch of 2.7 um, and M8 and M9 straps
1.6 um wide at a pitch of 10.8 um over the whole block. The macros' M4 rails
are reached from M5 straps over them at 2.16 um. The supply pins are the M9
straps, on which the top lands its grid.

The M7 straps are not in the plan. Without them the vias from M6 straight to
M8 broke the deck's V6 spacing rule in 4,446 places, and the drop was 1.22%.
With them the layout is clean and the drop is 0.445% (run
2026-12-23-signoff7). They take a share of M7 that signal routing did not
use (4.4% of its tracks).

The static drop limit of 2% per rail applies to the sum of the block's drop
and the top's. We take 0.5% in the block (3.5 mV at 0.7 V) and leave 1.5% to
the top grid. The block's figure is computed at the workload's power, with
2.0 mW for each 256x128 macro and 1.2 mW for each 128x64 macro.

Throughput
==========

The link carries 781.25 M flits/s (four sublinks of 64 bits at 781.25 MHz,
four beats a flit). The scheduler grants up to 850 M flits/s, so the link is
the limit in normal operation. The testbench reports two figures, and both
must reach 99%:

========================= ====================================================
figure                    measured as
========================= ====================================================
``link_load_pct``         flits sent on all sublinks in steady state, as a
                          share of 781.25 M flits/s, at the specified clocks
``grant_rate_pct``        flits sent per core_clk cycle in steady state, with
                          tx_clk fast enough that the link is not the limit
========================= ====================================================

Speed grades
============

The block has two speed grades, which differ only in the frequency of
core_clk. The standard grade runs it at 850 MHz, and every figure elsewhere
in this document is given for that grade. The second grade runs it at 1 GHz.
Both grades have the same outline (die 166.644 x 107.46 um), the same pin
placement and pin order, the same registers and the same function. One
layout is signed off under the constraints of both grades.

=============================== ================ ================
figure                          850 MHz          1 GHz
=============================== ================ ================
core_clk period                 1.176 ns         1.000 ns
setup uncertainty (3%)          35.29 ps         30 ps
hold uncertainty                10 ps            10 ps
``fab_*`` input and output      530 ps (45%)     450 ps (45%)
delay
``rx_*`` input delay            590 ps (50%)     500 ps (50%)
=============================== ================ ================

The constraints round each port budget up to the next 10 ps, which turns
529.4 and 588.2 ps into 530 and 590 ps at 850 MHz. tx_clk (781.25 MHz,
1.28 ns), pclk, shift_clk and their port budgets are the same in both grades.
The hold uncertainty and the minimum port delays do not change either, so the
grades differ in their setup checks only.

Figures in time
---------------

The scheduler grants at most one flit per core_clk cycle. At 1 GHz it offers
1,000 M flits/s against 781.25 M flits/s of link capacity, so the link is
still the limit, and both figures of section Throughput must reach 99% in
each grade. To measure ``grant_rate_pct`` at 1 GHz, tx_clk must run above
1 GHz, because the link carries one flit per tx_clk cycle.

Every latency, hold and timer in this document is a count of cycles and
stays the same in both grades. A latency bound of N edges takes N core_clk
periods from the edge at which the receive layer launches the input, which
is the edge before edge 1. The figures that follow from the period are:

======================================== ============ ============ ======================
figure                                   850 MHz      1 GHz        rule
======================================== ============ ============ ======================
grant rate                               850 M        1,000 M      one flit per cycle
                                         flits/s      flits/s
credit return to grant register          4.71 ns      4.00 ns      4 cycles
NACK to first replayed FIFO write        9.41 ns      8.00 ns      8 cycles
credit loop, time left after setup       1.14 ns      0.97 ns      period less setup
uncertainty                                                        uncertainty
credit loop (about 600 ps), share of     53%          62%          600 ps over the time
that time                                                          left
egress FIFO write hold                   9.41 ns      8.00 ns      8 cycles
lowest tx_clk (pair rule)                318.75 MHz   375 MHz      3/8 of core_clk
highest tx_clk (free-slot pulse)         3.4 GHz      4 GHz        4 x core_clk
``core_rst_n`` sampled low reliably      2.35 ns      2.00 ns      2 cycles
margin of the 40 ns ``core_rst_n``       17x          20x          40 ns over 2 cycles
minimum
first grant to a sublink after           19.2 ns      17.1 ns      12 core_clk and 4
``tx_rst_n`` release, earliest                                     tx_clk cycles
first grant to a sublink after           27.8 ns      25.0 ns      16 core_clk and 7
``tx_rst_n`` release, latest                                       tx_clk cycles
default replay timeout                   1.20 us      1.02 us      1024 cycles
======================================== ============ ============ ======================

The PHY's 781.25 MHz lies inside the tx_clk range of both grades, and the
first grants after ``tx_rst_n`` are given at that frequency. The reset
minimums at the pins (40, 20 and 40 ns) hold for both grades. The reset value
of ``REPLAY_TIMEOUT`` is the same in both grades, so software that wants the
standard grade's timeout at 1 GHz writes 1205 in place of 1024.

Constraints
-----------

The constraints of both grades are generated from one source with the
core_clk period as the parameter. ``constraints/kaimai_txs.sdc`` is the
850 MHz grade and ``constraints/kaimai_txs_1ghz.sdc`` the 1 GHz grade, and
each has a ``_shift`` twin for scan shift. Scan shift runs all three trees on
shift_clk, so the two shift twins time the same paths against the same
figures.

Besides the clock and the port budgets, the period sets four bounds, and
each is one core_clk period in its grade:

====================== ============================================ =========== ========
bound                  paths                                        850 MHz     1 GHz
====================== ============================================ =========== ========
reset pins             ``core_rst_n``, ``tx_rst_n`` and             1,176.47 ps 1,000 ps
                       ``presetn`` into their synchronizers
core_clk to tx_clk     FIFO entries, write pointers, write hold     1,176.47 ps 1,000 ps
tx_clk to core_clk     read pointers, tx reset request, read hold   1,176.47 ps 1,000 ps
pclk to core_clk       APB handshake request and held data          1,176.47 ps 1,000 ps
====================== ============================================ =========== ========

A Johnson pointer moves one bit per step of its source clock. A bit whose
path is longer than one source period could still be in flight when the next
bit changes, and the receiving side could then sample a code that the pointer
never held. core_clk is the faster clock of every crossing in both grades,
so one core_clk period bounds both directions, and the bound must follow the
grade. A path of 1,150 ps, for example, meets the 850 MHz bound but would be
unsafe at 1 GHz. The reset pins and the APB handshake are bounded by the
period of the fastest clock that samples them, which is core_clk as well.
The bounds from core_clk into pclk (10 ns) and from tx_clk into pclk
(1.28 ns) follow other clocks and are the same in both grades.

Compact derivative
==================

The GPU places the block 18 times. The standard outline starts at 52% and is
56.4% full when routed, and its rows outside the macros and halos end about
47% full. The compact derivative is the same design in an outline of the
same height and 13.2% less area, for a top that wants the area back: 18
instances give back 42,408 um2 (18 x 2,356.0 um2). It is a second layout of
the same level, and the standard block keeps the outline of section
Floorplan.

The RTL (``FIFO_DEPTH`` 7), registers, function, memories, clocks, modes,
testbench, both grades' constraints, the scan plan (16 balanced chains), the
port buffer rule, the spare plan and every limit but the die area stay as
they are. The layout is built under the 1 GHz constraints and signed off
under both grades, as the standard block's is. The module is still
``kaimai_txs``. Its configurations, ``signoff/kaimai_txs_compact.toml``
(850 MHz) and ``signoff/kaimai_txs_compact_1ghz.toml`` (1 GHz), differ from
the standard ones only in the die goal (at most 15,560 um2) and in the
build files they read.

Outline
-------

=============================== ============================ ============================
quantity                        standard block               compact derivative
=============================== ============================ ============================
core                            162.324 x 103.14 um          140.4 x 103.14 um
sites by rows                   3,006 by 382                 2,600 by 382
core area                       16,742.1 um2                 14,480.9 um2
die (2.16 um margin)            166.644 x 107.46 um          144.72 x 107.46 um
die area                        17,907.6 um2                 15,551.6 um2
aspect                          1.57:1                       1.36:1
utilization at the start        52.2%                        60.4%
=============================== ============================ ============================

The height cannot fall. A replay macro is 84 um tall, and with its halo and
a 14 um band of rows above it the floor is 103 um, as in section Floorplan.
The width follows from the routed contents of the standard block (5,394.0
um2 of cells, 3,932.5 um2 of macros and about 85 um2 of taps), which fill
65.0% of a 2,600-site core. A core of 130.356 um (die 14,480 um2) would be
70.0% full routed with the same contents, over the standard block's own
ceiling of 65%, so the derivative keeps 2,600 sites. At the start the
netlist gives 4,811.5 um2 of cells, each flop counted at the area of its
scan flop, and 60.4% of the core with the macros.

Region budget
-------------

The cells of each function, measured on the routed standard block (final
database of run 2026-12-24-signoff18, region report):

================================================= =========
function                                          um2
================================================= =========
egress FIFOs and gearboxes (storage, read         3,790.4
multiplexers, pointers, clock gates)
scheduler, credit pools, stamp, replay control    644.8
APB registers                                     119.2
ingress and VC queue logic                        206.9
port buffers                                      50.2
clock tree                                        171.9
hold buffers                                      51.8
other repair buffers                              198.9
top-level glue, reset synchronizers, lockups      71.7
spares                                            88.2
total                                             5,394.0
================================================= =========

The derivative's floorplan has five vertical regions, from west to east. The
rows of a region are its core area outside the macros and their 2 um halos,
and the pin bands are the 6 um soft bands in front of the macros' pin edges.
At the flow's placement density (0.62) with the pin bands taken out, the
regions hold:

============ ============== ======== ========= ========== =============================
region       x (um)         rows     pin bands at 0.62    planned contents
============ ============== ======== ========= ========== =============================
ingress      0 to 8.15      840.8    0         521        ingress, fabric port buffers
queues       8.15 to 38.71  1,292.8  392.3     558        APB registers and glue above
                                                          and below the queues
scheduler    38.71 to 66.74 2,891.2  907.2     1,230      scheduler, credit pools,
                                                          stamp, replay control, part
                                                          of the FIFO storage
replay pair  66.74 to       1,530.7  504.0     637        FIFO storage in the band
             116.14                                       above the pair and the channel
egress       116.14 to      2,502.6  0         1,552      FIFO storage and gearboxes,
             140.4                                        one slab per sublink
total                       9,058.1  1,803.5   4,498
============ ============== ======== ========= ========== =============================

The egress alone needs 3,790 um2 and its region holds 1,552 um2 at 0.62, so
the FIFO storage fills the egress region and spills west over the pair and
into the scheduler column, as it does in the standard block. The budget as a
whole is short: 4,498 um2 at 0.62 against 4,811.5 um2 at the start. The
placer therefore runs above 0.62 outside the pin bands and places cells in
the soft bands. The first placement (run 2026-12-24-compact1) measured,
with the pin bands counted and without them:

============ ========= =============== =================
region       cells     density         without pin bands
============ ========= =============== =================
ingress      582.2     69.2%           69.2%
queues       632.3     48.9%           70.2%
scheduler    1,424.5   49.3%           71.8%
replay pair  715.3     46.7%           69.7%
egress       1,783.9   71.3%           71.3%
============ ========= =============== =================

Every region lies within 3 points of the others, so no region is
overfilled against the rest, and the egress cells lie where the budget
puts them (1,649 um2 in the egress region, 606 over the pair, 1,025 in the
scheduler column and 499 west of it).

Replay pair
-----------

Two arrangements of the replay RAMs were open. We keep the standard block's:
both RAMs with their pins facing west, 12 um apart.

* Both RAMs face the replay control and the stamp stage, so the east RAM's
  267 signals cross only the west RAM (17 um of M6) and its pin band lies in
  the channel.
* An abutted, mirrored pair saves 12 um of width, 1,032 um2 of macro
  footprint. 672 um2 of that is the channel's rows, which hold FIFO storage
  already, so 360 um2 of rows would be gained. The east RAM's pins would then
  face the egress, and its 504 um2 pin band would take egress rows, so the
  egress would lose more than it gains. Its 267 signals would also cross both
  RAMs.
* The macro grid, halos and pin access are those that routed clean in the
  standard block.

Over the pair only M6 runs horizontally, because the RAMs block M1 to M4 and
M8 and M9 carry power. The RAMs' 84 um hold 1,313 M6 tracks, of which the 32
M6 supply straps take 212, which leaves 1,101 free. In the routed standard
block 378 nets cross the west RAM on M6, 218 the east RAM and 42 both. With
the same arrangement and data flow the derivative was expected at about the
same count, 34% of the free tracks (about 560 would have crossed an abutted
pair). Its first placement gave 517, 328 and 148 nets with pins on both
sides over the RAMs' rows, and its routed layout has 452, 291 and 29 nets on
M6 across the west RAM, the east RAM and both, at most 41% of the free
tracks.

Clocks and grid
---------------

The derivative keeps the standard block's clock tree settings and grid. The
core_clk paths to the egress sinks are shorter, so insertion falls (264.6 ps
at SS against 281.5 ps). The static drop has two nodes, estimated and
checked apart:

* A VC queue macro draws its current through its own M5 straps at 1.08 um,
  which the outline does not change, so it stays near the standard block's
  2.79 mV at 1 GHz. The first run read 2.83 mV (0.405%).
* The cells draw about a third more current for each um2 of row, so from the
  standard block's 1.54 mV they were expected near 2.1 mV. The first run read
  3.07 mV (0.439%), in the channel between the replay RAMs, where the macro
  grids keep the core straps 1.8 um from each RAM and one core M5 strap feeds
  the channel's 8 um rails under FIFO storage at 74%.

Both are within the block's 0.5% share. Two grids with more margin for the
cells were tried (run record 2026-12-24-compact1) and not kept, so the
margin on the cells is 0.43 mV at 1 GHz.

Own-check bands
---------------

* Utilization after placement: 57.3 to 65.3%, which is 3 points under and
  5 over the 60.4% start, as the standard block's 49 to 57% are around 52%.
* Routed ceiling: 66.5%. It is the macros, the taps and the rows outside
  macros and halos at the placement density, (3,932.5 + 85 + 0.62 x
  9,058.1) / 14,480.9. The same rule gives 65.9% for the standard block,
  whose ceiling stays at 65%.

Ram256 derivative
=================

The GPU's memory plan keeps the replay buffer of each link block in one
single-port RAM of 256 words by 256 bits, ``fakeram7_256x256``, so that one
macro type and one memory test setup serve every link. The ram256
derivative is the compact derivative with its two 256x128 replay RAMs
replaced by one such RAM. It is a third layout of the level ``kaimai_txs``,
in the compact outline and with the compact abstract's pins, so that a top
built on the compact derivative changes only the views it reads. The
standard block and the compact derivative stay as they are.

Everything of the compact derivative but the replay storage stays: the RTL
of every other unit, registers, function and latency bounds, the testbench,
the four VC queue macros, clocks, modes, the grades' constraint source, the
scan plan, the port buffer rule, the spare plan, the outline (core 140.4 x
103.14 um, die 144.72 x 107.46 um) and every pin of the abstract. The
sequence tag addresses the one RAM as it did the pair, and the RAM is
written at grant and read on replay, never both in one cycle.

The define ``TXS_REPLAY_RAM256``, set only in the derivative's design
descriptions (``design_ram256.json``, ``design_ram256_1ghz.json``), selects
one instance ``u_replay.u_sram`` of the 256-bit wrapper
``txs_sram_1p_wide`` in place of ``u_sram_lo`` and ``u_sram_hi``. The
wrapper keeps the port assertion. The derivative has its own netlist, scan
stitch, equivalence proof and constraints (``constraints/kaimai_txs_ram256*.sdc``,
written by the same generator with the replay RAM's master as a parameter),
and its configurations are ``signoff/kaimai_txs_ram256.toml`` (850 MHz) and
``signoff/kaimai_txs_ram256_1ghz.toml`` (1 GHz).

The macro
---------

============================ =================================== ===================================
figure                       fakeram_256x128 (pair)              fakeram7_256x256
============================ =================================== ===================================
size                         16.72 x 84 um each, 2,809 um2       33.25 x 84 um, 2,793 um2
signal pins                  267 each, west edge, M4             523, west edge, M4
pin pitch                    0.288 um (every sixth M4 track)     0.144 um (every third M4 track)
pin span                     0.05 to 83.6 um                     ``rd_out`` 0.05 to 36.8 um,
                                                                 ``wd_in`` 39.7 to 76.5 um,
                                                                 address, enables, clk to 83.7 um
blocked layers               M1 to M4                            M1 to M4
timing arcs                  typical view only                   the same tables
energy of one access         one table each                      the same table
power taken for the drop     2.0 mW each                         4.0 mW
============================ =================================== ===================================

Both Liberty views come from the same generator, with equal timing tables,
so the RAM's setup, hold and clock-to-output are those of the pair and its
figures are estimates, with the 10% macro derate of the grades' constraints.
One access of the 256x256 RAM costs what one 256x128 access does, so the
sign-off power of the replay storage about halves. That rests on the fake
model. The drop analysis takes 4.0 mW for the RAM, the pair's two 2.0 mW,
because one access moves the same 256 bits as the pair did.

The RAM is written from S2 (``u_stamp.s2_body`` and ``s2_header``, on the
gated S2 clock), and replayed flits return into S2, so all 523 RAM signals
stay in the stamp column west of the RAM. ``wd_in[31:16]``, the CRC field,
are tied low, because the CRC is written as zero.

Placement of the RAM
--------------------

The RAM stands flush with the south edge, pins facing west into the stamp
column, with its origin on the 8-row step that gives the router access to
its M4 pins. Its pin edge lies exactly midway between two M5 tracks, as the
VC queues' edges do, because its pins have their pitch. At the compact west
RAM's place (pin edge at x = 70.902 um in the die) an M5 track runs 6 nm
inside the edge, the alignment that gave 631 router violations at the
queues' pins. The RAM therefore stands at x = 72.468 um in the die (70.308
um from the core's west edge): 1.296 um (three steps of 0.432 um, which lie
on both the site grid and the M5 track grid) east of the compact west RAM,
so that the core M5 straps stand nearer the first rows beside both RAM
edges (see Clocks and grid below), plus the sites that put
the pin edge 24 nm from the M5 tracks on both sides.

The pin band in front of the RAM is 12 um wide, twice the pair's 6 um. Each
256x128 band gave 125 M5 tracks (6 um at 0.048 um) to 267 pins, 0.47 tracks
a pin, and routed with no violation. The same share for 523 pins is 245
tracks, 11.8 um, so the band is 12 um (250 tracks). It takes 1,008 um2 of
rows, as the pair's two bands did.

Region budget
-------------

The five regions of the compact derivative stay, with the replay region
now the rows above the one RAM. The channel's rows and the east RAM's go to
the egress region, which starts 10.6 um further west. At the flow's
placement density with the pin bands taken out, the regions of the first
placement (run 2026-12-24-ram2) hold:

============ ============== ======== ========= ========== =============================
region       x (um)         rows     pin bands at 0.62    planned contents
============ ============== ======== ========= ========== =============================
ingress      0 to 8.15      840.8    0         521        ingress, fabric port buffers
queues       8.15 to 38.71  1,292.8  392.3     558        APB registers and glue above
                                                          and below the queues
scheduler    38.71 to 68.31 3,052.7  1,411.2   1,018      scheduler, credit pools,
                                                          stamp, replay control, part
                                                          of the FIFO storage
replay       68.31 to       638.5    0         396        FIFO storage above the RAM
             105.56
egress       105.56 to      3,593.6  0         2,228      FIFO storage and gearboxes,
             140.4                                        one slab per sublink
total                       9,418.4  1,803.5   4,721
============ ============== ======== ========= ========== =============================

The derivative has 360 um2 more rows than the compact one (9,418.4 against
9,058.1 um2) and the same pin band area. The egress region holds 2,228 um2
at 0.62 against the compact's 1,552, so less FIFO storage spills west. The
first placement measured 65.6% in the ingress, 67.3% in the queues and
68.1% in the scheduler column outside the pin bands, 66.9% above the RAM and
67.4% in the egress. Of the 3,779 um2 of egress cells, 2,217 lie in the
egress region, 387 above the RAM and 1,175 west of it.

Crossing of the RAM
-------------------

Over the RAM only M6 runs horizontally, because the RAM blocks M1 to M4 and
M8 and M9 carry power. Its 84 um hold 1,313 M6 tracks, of which the 32 M6
supply straps take 212, which leaves 1,101, as over the pair. No RAM signal
crosses the RAM. What crosses is S3's write bus into the egress FIFOs (256
data and about 40 control nets) and the nets of the FIFO storage west of the
RAM, now over 33 um. The first placement gave 322 nets with pins on both
sides over the RAM's rows (29% of the free tracks), against 517 across the
compact west RAM, and the routed layout (run 2026-12-24-ram3) has 228 nets
on M6 across the RAM, 20.7% of the free tracks, against 452 across the
compact west RAM.

The first global route of this placement (run 2026-12-24-ram2) was read
over the pin band and the RAM before any detailed route (``make
LAYOUT=ram256 guide-density``): on M4 to M7 in the
band the mean demand is 5 to 23% of the free tracks and the highest gcell
75% (M4), and over the RAM M6 takes 30% on the mean and 78% at most, with no
gcell over 100% in either area. The router's own tightest area lies over a
VC queue.

Clocks and grid
---------------

The derivative keeps the compact derivative's clock tree settings and grid.
The RAM's one clock pin, at its northwest corner, times 256 write-data pins
and the address. The write bus comes from the S2 flops on the gated S2
clock, and its hold at FF counts under the macro-pin cause of the hold
account. The RAM hangs on the register tree, as each RAM of the pair did.

The first run (run 2026-12-24-ram1, RAM five sites east of the compact west RAM)
read its worst drop on the cells, 3.26 mV (0.466%) at 1 GHz, on the first
rail east of the RAM. The macro grid keeps the core M5 straps 1.8 um from
the RAM, so the strap pair at 105.06 um ran only above the RAM, and the rows
from 106.42 um were fed by the pair at 110.46 um, 4.2 um of M1 and M2 rail.
Moving the RAM 1.296 um east puts those rows 2.9 um from their strap and
the rows west of the RAM 3.2 um from theirs. The VC queue node keeps the
compact derivative's 2.83 mV, and the RAM, at the pair's power density, is
fed by its own M5 straps at 2.16 um.

Own-check bands
---------------

* Utilization at the start: 60.2%, 4,807 um2 of cells with each flop at its
  scan flop's area and 3,916.6 um2 of macros.
* Utilization after placement: 57.2 to 65.2%, 3 points under and 5 over the
  start.
* Routed ceiling: 68.0%, the macros, the taps and the rows outside macros
  and halos at the placement density, (3,916.6 + 85 + 0.62 x 9,418.4) /
  14,480.9.

Sublink flit counters
=====================

There is one counter for each sublink, ``SUBLINK_FLITS[0]`` to
``SUBLINK_FLITS[3]`` at offsets 0x024 to 0x030 (*Kaimai-TXS interface*,
section Register map). Lane repair reads them to see that a masked sublink
has drained and that the others carry its share.

Events
------

A counter counts at each core_clk edge at which S3 hands a flit, granted or
replayed, to its sublink's FIFO. The event term of sublink N is
``fifo_wr_valid & (fifo_wr_sublink == N)``, taken straight from S3's
registers in ``u_stamp`` with no register of its own. The count therefore
moves at the edge of the FIFO write, which is edge 5 of a fresh flit's
grant pipeline and edge 8 after a NACK for the first replayed flit (section
Grant pipeline). It counts
whether or not the sublink's write half is held in a tx reset. Each counter
takes the first case that holds at an edge:

======== ============================================ ===========
priority case                                         next count
======== ============================================ ===========
1        core reset (``rst_n`` low)                   0
2        a write to this counter, performed by the    0
         core side at this edge
3        event and count below 0xFFFF                 count + 1
4        otherwise                                    count
======== ============================================ ===========

As for the event counters (section Event counters), the clear is taken from
the register file's write strobe, which needs the core domain out of reset.
A write that reaches the core side during a core reset ends with
``apb_slverr`` and clears nothing, and a pclk reset leaves the counters as
they are.

The event term must not be registered near the counters. A register there
would make the count one edge late, and a clear at edge E would then drop the
flit written at E-1 and count the one written at E, which it must drop.

RTL
---

The 64 counter flops, ``u_apb_regs.sublink_flits[63:0]``, sit in the APB
register bank next to its read mux. Each counter has its own clock gate,
``u_apb_regs.g_flits[N].u_flits_gate``, enabled by its event, its clear or
the core reset, and the flops are scanned like every other register. Only the
four event terms travel from the stamp column to the bank. The bank's index
decode, clears and read mux take indexes 9 to 12.

The increment and saturation of a counter is a ripple of about 16 gates in
one core_clk cycle, so the 1 GHz grade binds.

Test plan
---------

The locked bench knows no counters, so their checks are patches to it and
to its model (``tb/model.patch`` and ``tb/bench.patch``), which make applies
to copies in the build folder and which every configuration's bench runs.

======================================= ============================================= ===============================
check                                   shows                                         run by
======================================= ============================================= ===============================
bench steps in ``masks``, ``resets``,   counts of each sublink against the model,     ``make sim`` and sign-off's
``counter_clear``, ``window`` and       a clear at an edge with a FIFO write exact    ``bench`` under each
``apb``                                 to the edge, saturation, accesses during a    configuration
                                        core reset, the new offsets
sign-off's ``mutants``                  mutants of the RTL, the counters included,    sign-off under each
                                        fail a run of the bench                       configuration
bench patch refused                     a patch whose context does not match the      ``make bench-sources-bad`` in
                                        bench stops the build and leaves no copy      CI
======================================= ============================================= ===============================

The results are given in *Kaimai-TXS verification*, section Sublink flit
counters.
