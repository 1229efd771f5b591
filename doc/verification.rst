=========================
Kaimai-TXS verification
=========================

The block is verified at three levels. A self-checking top-level testbench,
written from *Kaimai-TXS specification* and *Kaimai-TXS interface* against a
transaction-level reference model, drives every port. Unit tests in
``tests/`` measure the two latency bounds and the properties that the ports
cannot show, and one of them times the first replay read after a lone grant
at the block's ports. Two Murphi models check the replay protocol and its pipeline.
The netlists are then checked by equivalence, by a scan shift simulation
through every chain and by a four-state reset simulation.

Top-level testbench
===================

``tb/kaimai_txs_tb.sv`` holds a model of each PHY receiver, a model of the
receive layer (reorder window of 32 tags, CRC check, credit returns, delayed
acknowledgments, deliberate corruption and lost acknowledgments), an APB
driver that assumes no fixed access length, and the fabric driver.
``tb/kaimai_txs_model.sv`` is the reference model: CRC-16, header stamping,
weighted round robin, the stripe rule, the credit rule, the replay window and
the register map with its reset values.

Every run checks that each accepted flit is delivered exactly once, in order
within its VC, with the right header, tag, CRC and payload, that a replayed
copy equals its first copy, that no grant is made without a credit, and that
``fab_ready`` and ``slN_valid`` fall at the edges that the specification gives
after each reset.

====================  ====================================================================
run                   what it covers
====================  ====================================================================
``workload``          all eight VCs backlogged at the specification's clocks; prints
                      ``FIGURE link_load_pct`` and is the power workload
``grant_rate``        tx_clk at 0.8 ns, so the link is not the limit; prints
                      ``FIGURE grant_rate_pct``
``credits_weights``   credit loads, returns and grants together, exhaustion, weight shares,
                      and every grant predicted by the model with some VCs idle or out of
                      credit mid-turn
``ack_nack``          acknowledgments, NACKs and timeouts, an idle gap of 0.9 T, an
                      acknowledgment and a NACK in one cycle, a NACK during a replay, a NACK
                      in each cycle of a burst, short timeouts
``window``            the full window of 192 and the tag wrap, stale and out-of-window
                      acknowledgments, and the overtaking case from the message model
``masks``             sublink masks, a mask change with flits queued, all four masked
``resets``            each reset alone in mid-traffic, an access in the first cycle after
                      each, a tx reset at each offset from a grant and in mid-flit
``reset_min``         the resets at their minimum lengths, alone and together, in each
                      cycle of a transfer between clocks
``apb``               every register, unmapped addresses, presetn in each cycle of a write,
                      access to a domain in reset, random bus values while PSEL is low,
                      returns ignored while LINK_EN is low
``random`` (two)      randomized traffic at other clock ratios (tx_clk 1.6 and 1.05 ns,
                      pclk 7 and 13 ns)
====================  ====================================================================

Results, from the sign-off command's function checks on the commit that this
document was last changed with: every run passes, both figures read 100%, the
runs take about 2 s in the simulator together, lines are 100% covered (402 of
402) and branches 99.45% (182 of 183; the one arm left is the register file's
write condition, whose clock gate only opens on a write). Mutants: 30 of 30
caught over all modules and 19 of 20 in control logic.

The surviving mutant holds the APB slave's capture condition of the request
address at 1, so the captured address follows the bus in cycles where nothing
reads it. A test that drives random bus values while PSEL is low, and one that
breaks the APB rules between setup and access phase, showed no difference at
any port or in any register. We list it as a survivor that no port shows.

Not covered at the top level:

- The cycle in which an APB credit load lands, which no port shows. A load of
  0 during grants and exhaustion are checked exactly; a load during
  continuous returns is checked within bounds.
- A weight change in the middle of a turn, and counter saturation at 0xFFFF.
- The exact stripe order under saturation; a masked sublink going quiet is
  checked.
- The latency bounds, which the unit tests measure.
- Other FIFO depths than the design's 7, and the scan ports.
- For an access that straddles the start of a core reset, either outcome is
  accepted; accesses made entirely during the reset must give an error.

Counter clear
=============

Release 1.3 made the five event counters write-to-clear (*Kaimai-TXS
specification*, section Event counters). Release 1.3 built the change and its
tests as patches of the 1.2 RTL, model and testbench (commit 273596a). From
release 1.4 the clear is part of ``rtl/``, and the patched model, the patched
testbench and the run list with ``counter_clear`` are the locked files in
``tb/``. ``design.json`` gives the sign-off command the twelve locked runs,
eleven from release 1.2 and ``counter_clear`` (seed 10). The ``apb`` run
writes the counters at random, and the model takes those writes as clears.

Model
-----

The model derives each counter from its own count of events: flits with a
header mismatch, acknowledgments and NACKs outside the window, and replays
started by a NACK. It does not time the replay timer, so timeouts come from
the latest ``TIMEOUT_COUNT`` reading, as in release 1.2. For each counter
the model keeps the events taken away by clears since the core reset, and a
counter reads as its events less that number, saturated at 0xFFFF. A
completed write to a counter takes away every event so far, which is exact
when no event of that counter is in flight.

Test plan
---------

The run ``counter_clear`` checks every register read against the model after
each step.

===============================  ======================================  ===================================
check                            stimulus                                passes when
===============================  ======================================  ===================================
clear after counting             2 to 9 events of each counter, then a   the cleared counter reads 0 and the
                                 write of random data to each, in        other four as the model gives
                                 random order
counting after a clear           2 to 9 more events of each counter      every counter as the model gives
write to STATUS and the other    all ones to ``STATUS``, every RW        no error but at the unmapped
registers                        register written with its value, four   addresses, and the counters
                                 unmapped addresses                      unchanged
clear at the edge of an event    an event of the counter at every        the second read equals the edges
                                 core_clk edge, and a read, the          with an event after the clear, and
                                 clearing write and a read, each timed   the final count is as the model
                                                                         gives
clear at saturation              65,576 acknowledgments outside the      ``ACK_IGNORED_COUNT`` reads 0xFFFF,
                                 window                                  then 0, then counts again
write during a core reset        a write to each counter inside a core   each ends with ``apb_slverr``, and
                                 reset of 44 pclk cycles                 the counters count from 0 after it
===============================  ======================================  ===================================

The trains of events for the edge check are these:

- For ``VC_MISMATCH_COUNT`` the fabric driver offers a flit with a wrong
  header at every edge while the link runs.
- For ``ACK_IGNORED_COUNT`` and ``NACK_IGNORED_COUNT`` an acknowledgment or
  a NACK outside the empty window comes at every edge.
- For ``REPLAY_COUNT`` a NACK of the oldest of six outstanding flits comes
  at every edge, with the timer off.
- For ``TIMEOUT_COUNT`` the timer is loaded with 1 while six flits are
  outstanding and none is acknowledged, so it expires at every edge.

No port shows the core_clk edge at which the core side performs an access.
The bench starts each of the three accesses after three idle pclk cycles, so
the request is registered at the first rising pclk edge of the setup phase,
and notes the core_clk count at that edge. The core side performs each of
them the same number of edges later, so the clear edge lies exactly as many
edges after the first read's sample as the two notes differ, plus one. The
second read must then equal the edges between the clear and its own sample,
one less than the difference of their notes. A clear that lost to the event,
or that counted it after clearing, reads one more. The first read gives what
the clear took away, from which the model predicts the count after the
train. For the trains that the bench drives it checks that every cycle from
before the first read to after the last had an event. The timeout train is
checked through ``REPLAY_COUNT``, which counts the same starts.

The sign-off list runs ``counter_clear`` at seed 10 and the specified clocks.
Outside that list the run also passes at seeds 1 to 13 and with pclk from
4.1 to 20 ns and tx_clk from 0.8 to 1.6 ns.

Results
-------

From the sign-off command's function checks in run 2026-12-24-signoff18 at
commit 8e46d0a, on the folded RTL under both configurations:

===============================  ============================================================
check                            result
===============================  ============================================================
bench                            12 of 12 runs pass at core_clk 1.000 ns and at 1.1765 ns,
                                 both goals at 100%
gate-level runs                  the same runs on the synthesized and final netlists pass at
                                 both periods
coverage                         lines 100%, branches 99.47% (187 of 188; the arm left is
                                 the register file's write condition, reached only by a clock
                                 edge in scan mode)
sign-off mutants                 100% caught over all modules, 19 of 20 in control logic (the
                                 survivor of release 1.2)
===============================  ============================================================

Under the ram256 derivative's configurations (run 2026-12-24-ram3, and run
2026-12-24-signoff20 for the release) the same bench passes on its RTL and
netlists, with the same coverage (187 of 188 branches, the same arm left).
Its draw of mutants differs, because ``txs_replay`` changed: 29 of 30 are
caught over all modules and 19 of 20 in control logic. The new survivor
holds ``near_limit & grant_valid`` at 0 in ``window_full``, so the window
closes one grant late and 193 flits can be outstanding. The locked bench
never grants back to back into the limit. The unit test ``window_limit``
sends 200 flits with no acknowledgment and requires exactly 192 outstanding;
it passes on the RTL, and ``window_limit_near`` runs it on a copy of
``txs_replay`` with that mutant, which it rejects with 193. The sign-off
draw still counts the mutant as a survivor, because the unit test is not a
bench of the top.

In release 1.3 an own test took every mutant of the lines that the patch
added, and an equivalence proof closed its one survivor (commit 273596a).
Neither was carried to the folded RTL, so in 1.4 those lines are judged by
the run ``counter_clear``, the unit test ``clear_reset`` and sign-off's draw
of mutants, which puts few of its 50 there.

Not covered
-----------

- A write during a core reset is refused and clears nothing, but the
  counters are in reset then or one edge later, so no port can show whether
  it cleared. The run checks the error and that the counters count after the
  reset. For the same reason the mutant that drops the core-ready term from
  the strobe would survive the testbench; release 1.3 proved it equivalent.
- The exact clear edge rests on equal handshake latencies for accesses with
  equal idle time before them. The simulator models no metastability, so
  this holds in every run. In silicon a synchronizer can take one edge more,
  which moves the edge but not the rule at it.
- Saturation is checked on ``ACK_IGNORED_COUNT`` alone. A clear in the same
  cycle as the start of a core reset is not driven by the run. The unit test
  ``clear_reset`` drives it for each counter (section Unit tests).

Unit tests
==========

========================  ====================================================================
test                      what it checks
========================  ====================================================================
``credit_latency``        a credit return sampled at edge 1 gives a grant at edge 3 (bound 4)
``nack_latency``          a NACK in each phase of back-to-back grants reaches the first replayed
                          FIFO write within 8 cycles (worst 8)
``replay_data``           a NACK with 10 flits outstanding is replayed back to back with the
                          stored data, and the replay port never sees a read and a write together
``reset_meta``            late-resolving first stages of the core reset synchronizer, forced at
                          random; no ``fab_ready`` is high while the ingress is held in reset
``clear_reset``           a write to each event counter performed at each core_clk edge from -3
                          to 7 of a core reset (edge 1 ends the cycle in which ``core_rst_n``
                          falls). Writes up to edge 2 clear and complete normally, later ones
                          end with ``apb_slverr``, every counter reads 0 after the reset, and
                          reads performed from R+3 on complete normally
``fifo_reset``            two egress FIFO pairs (depths 7 and 4) with their reset synchronizers
                          and gearboxes, wired as in the top, with core_clk at 850 MHz and
                          tx_clk at 781.25 MHz and at 0.39 and 3.95 times core_clk. After
                          traffic that leaves both pointers at a non-zero state, a lone 40 ns
                          core reset at every 5 ps of the tx_clk period starts no flit on the
                          idle sublink, and a lone 20 ns tx reset at every 5 ps of the core_clk
                          period frees no slot. The flits written after each reset arrive in
                          order with every beat
``fifo_reset_1ghz``       the same with core_clk at 1 GHz
``timeout_grant_block``   every credit at 1023, every queue kept non-empty and no
                          acknowledgment, ``REPLAY_TIMEOUT`` 10 to 40: no grant is registered
                          at the edge after a timer expiry (31 expiries inside a grant stream)
``timeout_off``           ``REPLAY_TIMEOUT`` 100, turned off 80 cycles after a grant and set to
                          300 some 200 cycles later: the replay starts exactly 300 cycles after
                          the 300 takes effect, and none before
``replay_wait``           the whole block, tx_clk at the core_clk period: flit A alone, then flit
                          B alone, and a replay of A started by a NACK at each edge from B's
                          ``fab_valid`` on (15 trials) or by a timer expiry at each edge around
                          B's grant (``REPLAY_TIMEOUT`` 12 to 30). From the first trial in which
                          B leaves first, d edges after its grant, A's copy starts at the
                          sublink ports max(3, d + 1) cycles after B and B's copy one cycle
                          after A's; in the earlier trials B leaves after the replay
========================  ====================================================================

Each has a variant that must fail with its own message: the credit return
delayed two cycles, the FIFO write observed one cycle late, one bit of every
replay read corrupted, the RAM wrapper driven with a read and a write in one
cycle, the ready flags taken from the synchronizer's first stage, and the five
counters forced to keep their value through the core reset
(``clear_reset_kept``). The FIFO tests fail with the egress FIFO of release
1.7 (``fifo_reset_early``, stale flits after 8% of the core resets at
781.25 MHz and 61% at 0.39 times core_clk), with the read hold synchronizer
preset by the core reset (``fifo_reset_preset``, at 0.39 times core_clk
only) and with the read half of 1.7 (``fifo_reset_read``, a slot freed at
3.95 times core_clk). The timer tests fail with the grant block taken from
the NACK alone (``timeout_grant_block_open``) and with the timer holding its
count while the timeout is 0 (``timeout_off_frozen``), as they do with the
replay unit of release 1.7. The replay wait test fails with the register of
the previous cycle's grant taking its reset value whenever the core reset is
off (``replay_wait_late``): with the NACK or the expiry at the edge of B's
grant, A's copy starts 1 cycle after B instead of 3, and B's copy 2 cycles
after A's.

The simulator samples every synchronizer ideally, so ``fifo_reset`` covers a
late-resolving synchronizer only as far as the 5 ps sweep moves each crossing
across the capture edge. Resets that fall together at controlled phases,
pulses shorter than the minimum lengths and the depths 5 and 6 are not
driven, and a model of the scheduler's room count stands in for the
scheduler.

``clear_reset`` runs the register file, the reset synchronizers,
``txs_ingress`` and ``txs_replay`` at the specified clocks, with events of all
five counters until the reset pin falls. Each write is aimed at its edge from
the handshake latency, and the run fails when a trial misses its edge. The
first read after the release is aimed at R+1 to R+5 in turn, and must end with
``apb_slverr`` before R+3. The log gives one line per trial.

The unit tests do not cover the weight rule, stripe order, masking, the
window limit or the tag wrap, which the top-level testbench covers.

Netlist checks
==============

- Equivalence of the placed, scan-stitched netlist with the RTL, with
  ``scan_en`` at 0 and the scan outputs removed (``make equivalence``, in CI),
  and the same proof on the final routed netlist (``make
  equivalence-final``, in ``make signoff``), because the chains are stitched
  again after the clock tree.
- Chain check (``make check-chains``), on the database after the tree and on
  the routed one: 16 chains within one flop of each other, every scan flop in
  one chain, a lockup latch exactly where a chain changes tree, and each chain
  ending on a flop that reset clears and that is no synchronizer's first
  stage. It also reports the links by class (same leaf, other leaf of one
  tree, other tree). ``make check-chains-bad`` runs the restitch with a chain
  put out of balance and with a chain ending on an egress FIFO entry, and both
  must fail.
- Scan shift simulation (``make scan-sim``): the chains are traced from each
  ``scan_in`` to its ``scan_out`` through buffers, scan flops and lockup
  latches, and a pattern is shifted through all 16 chains with one clock on
  the three clock pins. A broken chain and a stuck scan enable are rejected.
  Lockup timing is not visible in a zero-delay simulation; only the chain
  trace checks the lockups' structure.
- Four-state reset simulation (``make xprop-sim``): the netlist starts from
  all-X, the resets are applied at their minimum lengths, and no control
  output may be unknown after them. A netlist with a cut reset is rejected.
- The sign-off command also runs the testbench on the synthesized and final
  netlists from random and all-ones starts.

CRC register points
-------------------

The sign-off command's RTL check pairs the registers of the final netlist with
those of the RTL by name and proves each next-state function. On the release
netlist it decided 30891 of its 30907 compare points and left 16 to 20,000
random cycles. These are the next states of ``u_stamp.s3_flit[16]`` to
``[31]``, the CRC-16 field that the stamp stage writes into S3. Each of these
bits is the parity of 103 to 125 bits of ``s2_body`` and ``s2_header``, forced
to 0 in reset. Synthesis rebuilds every parity as a tree of XOR gates and full
adders (238 full adders serve as three-input XORs in these cones), with subterms
shared between bits, while the RTL has one reduction for each bit. The two sides
then share almost no internal nets, and a miter of two differently grouped wide
parities is a hard case for a SAT search with a conflict limit, so the check
stops before it decides.

We close these points with a step of our own, ``make equivalence-points``. It
cuts the RTL reference and the netlist at every register, pairs the registers by
name as sign-off does, and proves 19 compare points with the equivalence check,
with ``scan_en`` held at 0:

- the next state of each of the 16 bits, taken from the flop's own function of
  D, scan enable and scan input, with the scan input left free
- the enable, test and clock pins of their clock gate ``u_stamp.u_s3_gate.u_icg``

The clock pin of each of the 16 flops must also reach that gate through buffers
alone. The proof is combinational, so it holds for every register state, not
only for those reached from reset. Only a proof of all 19 points passes, and an
undecided or timed-out proof fails. ``make equivalence-points-bad`` runs the same
proof on a copy of the netlist in which the gate before the D pin of
``s3_flit[20]`` has two inputs swapped (``tests/cases/points_bad_swap.sed``). It
passes only when the proof finds a difference with a witness at that point.

In run 2026-12-23-signoff10 the proof on the final routed netlist proved 19 of
19 points, and the bad copy was found to differ at ``next_state[20]`` with a
witness.

Sign-off's own report still lists the 16 points as resting on random cycles,
because its check is not changed. The latch inside the clock gate is a library
cell and is not opened by this step.

Spare cells
-----------

The spare clusters (*Kaimai-TXS specification*, section Floorplan) add gates
and flops that the RTL lacks, with every input tied and every output open.
Sign-off needs no entry for them: ``equiv``, ``rtl``, ``structure``, LVS and
``gatesim`` read the netlist and the layout that hold them and pass without
an allowance, and their leakage is in the power figure. This was seen in runs
2026-12-23-signoff12, 2026-12-23-signoff13 and 2026-12-23-signoff15.

Our own check, ``make check-spares`` (placed database, in CI) and ``make
check-spares-final`` (final database, in ``make signoff``), reads the spares
from the database against the list that the insertion wrote. It fails on a
spare that is missing, unplaced or of another cell, an input that floats or
is driven by anything but a tie of its own cluster, an output that is read,
a gate or tie without dont_touch, a cluster without its planned count of
each type, a register farther than 20 um from every cell of each whole
cluster, and spares over 2.0% of standard-cell area. ``make
check-spares-bad`` removes a spare gate, moves the cluster that alone reaches
the most registers by 40 um, and leaves one input floating, and each must
fail. The scan shift simulation and the chain check pass over the spare
flops, which no chain holds.

Port buffers
------------

Our own check, ``make check-ports`` (placed database, in CI) and ``make
check-ports-final`` (final database, in ``make signoff``), reads every signal
port but the clocks from the database and the constraints. It fails on a pin
net that meets more than one cell, or any cell but a buffer (BUF, or an HB
delay cell that hold repair sized it to) on the port's side, a buffer that
is not placed or lies over 10 um from its pin, and a pin net that is not
dont_touch. It writes each port, its buffer and their distance to the
stage's report folder. ``make check-ports-bad`` moves an input's buffer 30
um away, adds an inverter on an input's pin net, makes an output's buffer an
inverter and clears the mark on an output's pin net, and each must fail
beyond what the intact database gives. The model check (``make
check-models``) is what the rule serves; it is run on the final views in
every ``make signoff``.

Via pairs on a pin
------------------

Sign-off's DRC deck runs on 38 of the die's 187 windows of 10 um, drawn by a
seed. Other draws (``signoff run --only drc --seed N``) on the first layout
of release 1.2 with port buffers found the deck's V0 width rule
(V0.M1.AUX.3) broken at two places that the default draw missed, both on
XOR2x2 input pins where the router had landed two VIA12 one above the other
and patched the M1 between them (run record 2026-12-23-vias1). The flow's last
routing stage, ``flow/eco_vias.tcl``, finds every such pair in the routed
layout, moves the cell that owns the pin two sites, legalizes it with every
other cell locked and routes its nets again. Our own check, ``make
check-via-pairs`` in every ``make signoff``, reads the whole final DEF and
fails on any pair left, on a DEF without a NETS section and on one whose nets
it cannot read; ``make check-via-pairs-bad`` adds one pair to a copy of the
DEF, which must fail. The pattern is the one seen at the deck's markers; a
break of the rule of another shape would not be found by it, and the deck
itself still judges only its windows.

Hold against sign-off
---------------------

``make hold-compare`` reads sign-off's worst hold and output hold endpoint
of each mode and corner from the report of its run and times each one in the
router, loaded as the own hold account loads it. Every line gives both
slacks and their difference, and differences over 1 ps are counted. The
causes of those differences on release 1.1 are in run record
2026-12-23-holdcompare1 and on release 1.2 in the records of runs
2026-12-23-signoff12, 2026-12-23-signoff13 and 2026-12-23-signoff15. ``make hold-compare-bad`` feeds it a report item
without a slack and an endpoint that the layout lacks, and both must fail.

Counter-clear ECO
-----------------

Release 1.3 built the counter clear as a metal-only ECO and checked it with
an own equivalence of the 1.2 and ECO netlists, which proved every point
equal but the D inputs of the 80 counter flops (commit 273596a, run
2026-12-24-signoff16). From release 1.4 the clear is part of the RTL and is
synthesized with the rest, so sign-off's ``equiv`` and ``rtl`` checks judge
it under both configurations, and the own check is no longer built.

Protocol models
===============

``model/README.rst`` describes the two Murphi models, their sizes, what they
leave out and what they found. The message model found that the window, the
receiver's reorder window and the largest overtaking between sublinks must
together stay within 256 tags, which set the window limit to 192. Each
counterexample is a case in ``tests/cases/`` and a phase of the testbench.

Sublink flit counters
=====================

The four sublink flit counters (*Kaimai-TXS specification*, section Sublink
flit counters) are checked by steps that ``tb/model.patch`` and
``tb/bench.patch`` add to the locked model and bench, which make applies to
copies in the build folder. ``make sim`` builds the patched bench and runs
its twelve runs at 850 MHz, and every configuration's ``bench`` runs them.
No run is added, because the bench holds twelve (*Kaimai-TXS design review*,
section Release 1.7).

Model
-----

For each sublink the model counts the flits that its receiver saw since the
core reset, outside a receiver flush, and the flits that clears took away. A
counter reads as the difference, saturated at 0xFFFF. A clear with the link
quiet takes away every flit seen so far. A tx reset makes all four counters
unknown to the model, because a flit handed to a FIFO and then dropped counts
in the block but reaches no receiver. The bench then reads the counters and
hands the model the writes that no receiver saw. ``check_registers`` compares
the counters only when the model knows them and the link is quiet.

Bench steps
-----------

=================== ================================================ ==============================================
run                 step                                             passes when
=================== ================================================ ==============================================
``window``          grants back to back into the limit, with tx_clk  exactly 192 fresh flits arrive and ``STATUS``
                    at 0.68 of the core_clk period and no            shows 192 outstanding
                    acknowledgment
``masks``           reads before each mask change, each counter      every read equals the model, and the counters
                    cleared alone in random order and followed by 5  do not move while every sublink is masked
                    to 12 flits, and a NACK with every sublink
                    masked
``resets``          a clear, 40 flits and a pclk reset               the counts equal the model before and after
                                                                     the pclk reset
``resets``          a tx reset 0 to 13 cycles after a single flit's  no counter reads below the flits its receiver
                    transfer, and one 0 to 7 cycles ahead of a       saw, the writes that no receiver saw equal the
                    single flit's grant                              first copies dropped, and at least one trial
                                                                     ahead of a grant drops a first copy
``apb``             0x034 and 0x038 among the unmapped offsets,      errors only at unmapped offsets, and random
                    random accesses to indexes 3 to 12               writes to the counters taken as clears
``counter_clear``   each flit counter cleared alone in random order  each reads above 0 before its clear and 0
                    after 20 to 40 flits                             after, and the others are unchanged
``counter_clear``   the flit train below                             every timed read agrees with one offset,
                                                                     at least one clear lands on a FIFO write,
                                                                     and the counter saturates
``counter_clear``   four writes and a read of the counters during a  each ends with ``apb_slverr`` (read data 0),
                    core reset of 40 pclk cycles, after 40 flits     and the counters count from 0 after it
=================== ================================================ ==============================================

The bench takes the first copy of a flit as dropped by a tx reset when the
flit reaches its receiver more than half the replay timeout after its
transfer, because only a timeout replay brings it that late. It expects that
many writes that no receiver saw in each trial.

The flit train checks a clear at an edge with a FIFO write and saturation
on one sublink chosen at random. Three sublinks are masked, tx_clk runs at
exactly four times core_clk and the fabric keeps the queues backlogged. The
bench does four rounds of a timed read, a timed clearing write and a timed
read, waits for more than 65,535 flits after the last clear, then reads
(0xFFFF expected), clears and reads again. One open sublink takes only about
7 flits in 9 cycles, so the edges with a FIFO write are found from the
arrival times at the receiver. At this clock ratio an access and a flit's way
from its FIFO write to the receiver take fixed numbers of edges, so the
bench tries every offset from 0 to 60 edges between a request and the
arrivals and requires one offset that explains all ten reads. A read returns
the writes before its edge, and a clear drops the write at its own edge. A
clear that lost to the write, or that counted it, fits no offset.

Own mutants
-----------

The counters came in release 1.7 as an ECO, whose own mutants of the lines
that its RTL patch added (``make eco-mutants``, 157 of 160 killed and 3
equivalent) run at commit 7d6af2a. Since release 1.8 the counters are part
of the RTL, and sign-off's ``mutants`` judges them with the rest of it.

Results
-------

=================================== ==================================================================
check                               result
=================================== ==================================================================
``make sim``, 850 MHz               12 of 12 runs pass on the RTL of release 1.8
sign-off function checks under      ``lock``, ``design`` (12 runs), ``bench`` (12 of 12, both goals at
every configuration of run          100%), ``coverage`` (lines 425 of 425, branches 195 of 196) and
2026-12-26-signoff23                ``mutants`` (30 of 30 over all modules, 19 of 20 in control) pass
``make bench-sources-bad``          a patch whose first context line is changed is refused, and no
                                    patched copy is put in place
=================================== ==================================================================

The branch left uncovered is the register file's write condition, whose
clock gate opens only on a write. The one survivor in control is number 103,
``u_apb_regs.start`` held at 1, the capture condition of the request address
and the survivor of release 1.2 (section Top-level testbench).

Not covered
-----------

- The tx reset steps of ``resets`` are exact only in total. Each trial checks
  the sum over the four counters of the writes that no receiver saw, and
  that no counter reads below its receiver, but not which counter held a
  dropped write. Whether a first copy was dropped is itself inferred from
  its arrival time.
- Older checks of the locked bench fail at some other seeds and clock
  ratios, as they do on the unpatched RTL. The runs are judged at their
  listed seeds and clocks only.
- The clear at an edge with a FIFO write is checked at tx_clk four times
  core_clk, and saturation on the one sublink of the train.
- The unit test ``clear_reset`` is not patched, so a clear of a flit counter
  in the cycle in which a core reset starts is not driven. The
  ``counter_clear`` step checks writes made entirely during the reset.
- Sign-off's DRC judges its own draw of windows, so a window that no draw
  reached was not judged.
