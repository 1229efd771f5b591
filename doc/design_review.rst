=========================
Kaimai-TXS design review
=========================

The plan of Kaimai-TXS was reviewed twice against the requirements before any
design work, by working concrete cases through it. The first review covered
budgets, clocking, power, the floorplan and the pipeline (rows 1 to 14). The
second looked again at the replay protocol and the resets (rows 15 to 19). Rows
20 to 30 are findings on the first signed-off layout and its hand-off views,
and later sections hold those of each release, rows 57 to 71 the 1 GHz grade of
release 1.4, rows 72 to 92 the compact derivative of release 1.5, rows 93 to
109 the ram256 derivative of release 1.6 and rows 110 to 123 the sublink flit
counters of release 1.7. Each row gives the failing case, the
fix now in the design, the flow or the documents, and the test or run that
covers it. A cover marked *planned* is not built yet.

Testbench runs are the ``+test=`` runs of ``tb/kaimai_txs_tb.sv`` (``make
sim``). Unit tests are the runs in ``tests/`` (``make test``), each with a
bad variant that must fail. Model runs are those of ``make model``. Sign-off
items are checks of the sign-off command on the routed database.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - In shift one clock drives all three trees. Their insertion delays
       (300, 150 and 100 ps) would give shift_clk a skew of 200 to 260 ps
       against the 80 ps limit, and cross-tree paths are timed in shift
       because the scan flop's D hold arc has no condition.
     - serious
     - The tx_clk and pclk roots are padded to the core_clk insertion.
       Crossings into core_clk end on synchronizers and held-data registers,
       and the APB load value is registered in the core domain before the
       credit counters.
     - Own clock check (``flow/measure_clocks.tcl``, ``make own-checks``)
       on the routed database: shift_clk skew 33.0, 23.2 and 21.5 ps at SS,
       TT and FF in run 2026-12-23-signoff8. Sign-off ``slack`` in shift at
       FF: +3.7 ps in that run.
   * - 2
     - With ``scan_en`` held at 1, the timer passes no clock through a clock
       gate, so about 7,000 gated flops get no shift hold repair in the flow
       and fail at sign-off.
     - serious
     - The flow's constraints leave ``scan_en`` free. Only the sign-off shift
       mode holds it at 1.
     - The flow's shift hold pass (``flow/post_cts.tcl``) runs with
       ``scan_en`` free. The hold account of run 2026-12-23-signoff8 holds 74
       shift buffers, 6 of them from the hold ECO.
       Sign-off ``slack`` in shift passes at SS, TT and FF in that run. A
       probe with the router's timer on the placed database found the same
       hold-timed register pins with ``scan_en`` free and held at 1 (20,408
       of 20,680 data pins; the other 272 are macro inputs), so the trap does
       not show in the flow's own timer, and no flow report checks for it.
   * - 3
     - Replayed flits re-enter at S2, and S2 wrote the single-port replay
       buffer. A NACK with several flits outstanding made the write-back of
       tag t collide with the read of t+2, and wrong data left with a fresh,
       valid CRC.
     - serious
     - Only a fresh flit in S2 writes the replay buffer.
     - Unit tests ``sram_conflict`` (the single-port model fails on a read
       and a write in one cycle) and ``replay_data`` (replayed data checked
       against the first copy). Model runs ``pipeline`` and
       ``pipeline_write_back`` (the write-back must fail). ``ack_nack``
       run.
   * - 4
     - With a two-flop reset synchronizer and a registered ready, flits were
       accepted at edges where the reset was already on its way, and lost.
       The FIFO room flags lagged in the same way.
     - serious
     - ``fab_ready`` and the room flags are cleared from an earlier stage of
       the reset synchronizer than the logic, and the specification gives
       the assertion latency (see also row 16).
     - ``resets`` and ``reset_min`` runs (core reset in mid-traffic and in
       each cycle of a flit's way to the sublink, with the fabric offering
       flits).
   * - 5
     - A tx reset alone left the core-side FIFO reservations stale. Kept,
       they blocked the sublink for good (link load 75 to 84%). Cleared
       carelessly, flits in flight overfilled the FIFO, one tag was sent
       twice and another lost.
     - serious
     - The write-half reset clears that sublink's reservations and room at
       once, flits in flight to it are dropped at the FIFO and recovered by
       replay, and the minimum tx reset covers the grant-to-write pipeline.
     - ``resets`` run (tx reset at each offset from a grant, then link load
       back to 99%) and ``reset_min`` run (tx reset at its minimum length in
       each tx_clk cycle of a flit's crossing). The receive model checks that
       each tag is delivered once.
   * - 6
     - A core reset alone restarted tags at 0 while the receiver expected 40,
       so the new flit 40 was taken for the old one and its acknowledgment
       freed 41 flits.
     - serious
     - A core reset is a link reset, and the receive layer resets its
       expected tag with ``core_rst_n`` (integration notes). Only tx resets
       are recovered by replay.
     - ``resets`` run with a core reset in mid-traffic and the receive model
       reset with it.
   * - 7
     - The block was sized for the whole 2% IR-drop limit at its pins,
       but the top's drop adds to it (1.3 to 2.7% on tops in this kit).
     - serious
     - The block takes 0.5% per rail (3.5 mV at 0.7 V) as its locked limit,
       and the integration notes leave 1.5% to the top.
     - Sign-off ``ir`` at 0.5%: 0.445% in run 2026-12-23-signoff8.
   * - 8
     - With RVT clock cells, or a trunk that reaches the east before the west
       sinks branch off, the core_clk insertion comes to 344 to 375 ps
       against 350 ps.
     - serious
     - LVT flops and clock buffers. The west and middle sinks are tapped off
       the trunk on its way east, and each trunk segment has a budget.
     - Own clock check on the routed database, at SS, TT and FF with
       derates: core_clk insertion from the pin 285.0 ps at SS in run
       2026-12-23-signoff8.
   * - 9
     - Under a hand-built trunk, gated nets were not balanced with free ones
       (84 ps of skew with 72 gates on this kit).
     - moderate
     - The tree builder builds each gated net below a trunk tap, and short
       branches are padded before timing repair.
     - Own clock check on the routed database: core_clk skew 33.0 ps at SS
       and 18.4 ps at FF in run 2026-12-23-signoff8. The tree builder built
       every gated net, since no hand-built trunk was needed.
   * - 10
     - A pclk-only reset split the configuration handshake. A toggle
       handshake replayed a phantom write with a reset data bus, and a
       four-phase one completed the first access after release on a stale
       acknowledgment.
     - moderate
     - Four-phase handshake. ``presetn`` is synchronized into the core domain
       and resets the core side of the handshake but no register, and
       ``apb_ready`` stays low after the release until the core side is idle.
     - ``apb`` run with ``presetn`` in each pclk cycle of a write, then a
       write in the first cycle after release, checked against the reference
       model. ``resets`` run (presetn in mid-traffic).
   * - 11
     - A timer reloaded only on acknowledgments and replays expired on a flit
       granted after a long idle gap.
     - moderate
     - The timer is held while the window is empty and reloads on the grant
       that makes it non-empty.
     - ``ack_nack`` run with an idle gap of 0.9 times the timeout, then one
       flit with a normal acknowledgment delay and no replay.
   * - 12
     - Blocking grants only after the window check put the first replayed
       FIFO write at 9 cycles against a bound of 8.
     - moderate
     - A registered NACK blocks the next grant whatever its tag. Latencies
       count from the sampling edge to the edge that registers the grant or
       writes the FIFO.
     - Unit test ``nack_latency`` (8 edges, its bad variant at 9 must fail)
       and ``credit_latency`` (3 edges against 4). Model runs
       ``pipeline_nack_late`` and ``pipeline_slow_start``, which must fail.
   * - 13
     - The polynomial and initial value alone do not fix the order of the 256
       message bits, so the testbench and the RTL could disagree.
     - moderate
     - Bit 0 first, bit 255 last, crc field taken as zero, and a check value
       in the specification.
     - Reference-model vectors in ``tests/cases/crc_vectors.txt`` (all zero,
       single bits at 0, 8 and 255). The testbench checks the CRC of each
       flit it receives in all runs.
   * - 14
     - At 2:1 and 52%, a smaller cell area gave a core under 100 um high and
       less than 14 um of rows above an 84 um replay macro.
     - moderate
     - The core height stays at 103 um or more and the width follows from the
       area.
     - ``make check-floorplan`` (``flow/check_floorplan.tcl``): core height,
       row band above each replay macro (17.1 um placed), taps in each row.
       ``make check-floorplan-bad`` shows it rejecting a bad macro placement
       among other bad inputs.

The first review also recomputed these and found them sound: credit return to
grant in 2 to 3 cycles, the one-cycle credit loop (about 600 ps of 1.14 ns),
the macro read paths, Johnson pointers at depths 4 to 7, egress throughput at
every depth, pin counts on every edge, M6 tracks over the macros, the port
budgets and a hold-buffer estimate near 6% of standard-cell area (which needs
a cell area near 7,000 um2). The first synthesis gives 4,774 um2 of cells at
depth 7, counting scan flops, so that margin is smaller than estimated, and the account on the
routed database will settle it. The first review also accepted the 255-flit
window, which the second review showed to be unsafe (row 15).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - Sublinks overtake each other, so the receiver must accept tags out of
       order. With a 255-flit window and 8-bit tags, a replayed old flit
       falls among the tags the receiver takes as new, and is accepted as
       new.
     - serious
     - The receiver reorders within 32 tags (integration notes). Grants
       first stopped at 224 (224 + 32 = 256). The message model then showed
       that a replayed copy can also be passed by up to 31 fresh flits after
       a late acknowledgment ends the replay, so grants now stop at 192
       (192 + 32 + 31 <= 256).
     - ``window`` run (grants stop at the window limit, tags outside the
       window across the tag wrap). Its overtaking phase plays case
       ``model_window_overtake``: a timeout replay of a full window is ended
       by a late acknowledgment while one sublink is delayed, 31 fresh flits
       follow, and the receiver with a reorder window of 32 must take no old
       copy as new. Model runs ``messages`` (passes at the scaled window) and
       ``messages_window6`` and ``messages_window7`` (must fail with an old
       flit taken as new).
   * - 16
     - ``fab_ready`` and the room flags were driven from the first stage of
       the reset synchronizer, which can be metastable.
     - serious
     - Three-stage reset synchronizer. The flags come from stage 2 and the
       logic from stage 3.
     - Unit test ``reset_meta`` (``tests/tb_reset_meta.sv``). It applies
       random core reset pulses while flits are offered on random VCs, lets
       the first stage resolve one edge late at random on each assertion and
       release, and checks every cycle that no ``fab_ready`` bit is high and
       no flit moves while the ingress logic is in reset. Its variant
       ``reset_meta_stage1`` takes the flag reset from stage 1 and must fail.
       ``resets`` and ``reset_min`` runs. Sign-off ``crossings`` passes in
       run 2026-12-23-signoff8.
   * - 17
     - A flit whose header vc differs from ``fab_vc`` is queued and charged
       by ``fab_vc`` but returned by the header's VC, so a credit moves from
       one pool to another.
     - moderate
     - The header vc is overwritten with the queue's VC before the replay
       write and the CRC.
     - The mismatch stimulus of the testbench (``mismatch_per_mille``)
       offers mismatched headers in the ``workload``, ``apb`` and ``random``
       runs (2%, 30% and 5% of flits). Each delivered header is checked
       against the reference model, credits are returned by the delivered
       header's VC, and ``VC_MISMATCH_COUNT`` is compared at the end.
   * - 18
     - A tx reset in the middle of a flit leaves the far receiver counting
       beats from the wrong place, so it misframes every later flit.
     - serious
     - A low ``slN_valid`` discards a partial flit and the next valid beat is
       a header (interface and integration notes).
     - The tx reset mid-flit checks of the ``resets`` run, with tx resets in
       mid-traffic and at each offset from a flit's grant. The receive model
       discards partial flits by the framing rule and counts them, and fails
       the run if ``slN_valid`` drops mid-flit without a tx reset or is high
       while the tx domain is in reset. The ``reset_min`` run adds a tx reset
       in each tx_clk cycle of a flit's crossing.
   * - 19
     - Acknowledgments and credits from before a core reset were applied to
       the new traffic.
     - serious
     - The receive layer flushes before credits are loaded, and the block
       ignores returns, acknowledgments and NACKs until ``CTRL.LINK_EN`` is
       set.
     - The ``apb`` run's phase "returns, acks and NACKs while LINK_EN is
       low" sends credit returns, acknowledgments and NACKs before
       ``LINK_EN`` is set and checks that no credit, counter or window
       changed. ``resets`` run (core reset in mid-traffic, then the start-up
       order). ``reset_min`` run (resets from a random state with noise on
       all inputs).

Sign-off and hand-off
=====================

These rows come from reading the reports, records and scripts of the first
signed-off layout (run 2026-12-23-signoff8) and its hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 20
     - The locked limits did not hold the outline, so a later run could grow
       the die without any check failing, while the top had already planned
       18 instances of it.
     - moderate
     - The locked limits hold the outline at RTL freeze as a goal,
       ``die_area_um2`` at most 17,907.6 (die 166.644 x 107.46 um), and the
       floorplan script keeps that outline.
     - Sign-off ``lock`` (the project's copy equals the locked one) and
       ``goals`` (17,907.6 um2 measured) in run 2026-12-23-signoff9, and ``lock`` in every
       CI run.
   * - 21
     - The hold-buffer account booked each buffer by the tag that the repair
       pass gave it, so the 5,091 functional-pass buffers on scan links were
       counted as same-domain functional hold. It skipped every cell without
       a tag, and 99 hold cells have none: 80 buffers that the first setup
       repair after the tree inserted while it mended hold, and 19 port
       buffers that hold repair sized up to HB cells. The account read
       6.34% where 6.49% are placed.
     - moderate
     - The account follows each hold cell to the pins that it protects and
       books it as a scan link (within or across trees), a macro pin or a
       functional pin, whichever pass inserted it, for each mode and corner
       on sign-off's parasitics. Every HB cell and every cell with a hold
       tag or hold name is in it, and a hold cell without ``hold_cause``
       fails the check with its name. The flow now tags the hold buffers of
       the setup repairs after the tree and the cells that hold repair sizes
       up to hold cells.
     - Own hold account (``flow/measure_hold.tcl``, ``make own-checks``,
       ``doc/hold_account.rst`` from ``make hold-account``) in run
       2026-12-23-signoff9: 5,874 cells, 6.44% of standard-cell area, none
       untagged, in func and shift at SS, TT and FF. On the signoff8
       database it read 5,925 cells and 6.49%, and failed on 99 untagged
       cells. ``make own-checks-bad`` shows it rejecting a hold
       cell stripped of its tag, a hold buffer cut from its driver and a
       budget under the placed area.
   * - 22
     - The own checks dropped what they could not read. A register cut off
       from its tree, or an unclocked macro clock pin, had no clock arrival
       and was left out of the skew, so the clock check passed with a
       smaller skew. A hold buffer with no readable slack counted as not
       needed. The placement checks skipped unconstrained endpoints whose
       names did not parse or match, and took any answer of the placement
       check that was not a number as a pass.
     - moderate
     - Every sink, buffer or figure that a check cannot read fails it with
       its name. Sinks without a net stay in the list, macro clock pins are
       taken from the Liberty views, and the clock-tree stage stops on a
       sink without an arrival (every sink has one there on the tree
       stage's database, so the layout is unchanged). Bad cases now write
       their own reports and must fail for their own reason, not for one
       that the intact database already gives.
     - ``make own-checks-bad``: a register with its clock pin cut, a replay
       macro with its clock pin cut and a hold buffer cut from its driver
       each fail by name. ``make place-checks``, ``place-checks-bad`` and
       ``check-floorplan-bad`` pass as before.
   * - 23
     - The functional hold pass put 5,748 buffers into a design of 20,654
       synthesized cells. 5,153 hold cells sit on scan links, because the
       chains are stitched before the tree exists and 7,950 of the 9,898
       links join flops on different leaf nets, where the clock derates
       are only partly given back. 3,946 of those endpoints met hold before
       repair and were buffered for the repair's 8 ps margin, and each got a
       whole HB1xp67 (15 ps at FF). 4,439 cells (261.10 um2) are needed in
       no mode at no corner.
     - minor
     - No design change for the release. After the release, an area-recovery
       job would first restitch each chain after the tree so that it visits
       one leaf's flops together, then measure the margin again. Ordering by
       clock arrival and spreading the links would gain little (0.9 ps of
       tree skew and 1.2 um of link at the median).
     - Run 2026-12-23-holdcount (``flow/hold_count.tcl`` on the signoff8
       database with the hold buffers taken out, fast corner, placement
       parasitics), with samples of each endpoint class.
   * - 24
     - The README gave the insertion of core_clk and tx_clk at SS only, and
       the skew of core_clk and shift_clk only, so a worse figure at another
       corner or on another clock would not have shown.
     - minor
     - Each clock figure of the README is the worst over SS, TT and FF,
       with its corner named, for the insertion of core_clk and tx_clk and
       the skew of core_clk, tx_clk, pclk and shift_clk, from a clean
       ``make signoff``.
     - Run 2026-12-23-signoff9 (``make signoff`` from a clean checkout with an empty
       build folder): SIGNOFF PASS, own checks at SS, TT and FF.
   * - 25
     - The hand-off SDC of both modes were copies of the project's
       constraints, which source the sign-off helper by its install path for
       the mean clock arrival (``at_mean_arrival``). A top that reads them
       stops at the first budget, and one that leaves the helper out times
       the fabric, return, APB and scan ports against no reference.
     - serious
     - ``make views`` writes the hand-off SDC from the project's
       constraints and the final database. Each budget that counts from the
       mean arrival names a register clock pin that stays within 1 ps of the
       mean at SS, TT and FF on sign-off's parasitics, and the means are
       given in comments. The build stops unless the timer's ``write_sdc``
       of the hand-off file equals that of the project's, but for those
       pins.
     - ``make check-handoff-sdc`` reads each file at SS, TT and FF with only
       the hand-off netlist, SPEF and libraries, and fails on an unknown
       command, any message of the timer while reading, a selection that
       matches nothing, a loaded file, an untimed endpoint (``check_setup
       -unconstrained_endpoints``) and a port without a timed path. All six
       sessions pass. ``make check-handoff-sdc-bad`` (seven bad copies) and
       ``make handoff-sdc-bad`` (two bad inputs of the build) must fail.
   * - 26
     - The hand-off had one timing model per corner, written from the
       functional constraints only, on the router's extraction. The top had
       no model of the shift mode for its own scan chains, and the router's
       extraction, with about 10% more net capacitance than sign-off's,
       moved port slack by -38 to +13 ps against sign-off's and flattered
       hold by up to 13 ps on a port.
     - serious
     - One model per mode and corner (``kaimai_txs_func_ss.lib`` to
       ``kaimai_txs_shift_ff.lib``), each in a session of its own, on
       sign-off's parasitics of the final layout. In the shift model each
       clock pin has its own clock, so that every arc and each insertion
       belongs to the pin whose tree clocks its register.
     - ``make check-models``: each model in a wrapper with the block's port
       budgets against the flat routed block, every port's setup and hold
       slack and each clock pin's insertion, within 1 ps plus the lumped-pin
       share on inputs (largest difference 6.51 ps, at SS, in run 2026-12-23-signoff9). ``make
       check-models-bad`` (an arc cut out of the func SS model).
   * - 27
     - The abstract was written by the router and never held to the layout,
       so a pin that moved or went missing, a supply pin off M9 or a routed
       layer left open would reach the top unseen.
     - moderate
     - None to the abstract. It was found to match the final DEF and GDS:
       166.644 x 107.46 um, 698 signal pins by name, layer, edge and
       position, ``VDD`` and ``VSS`` as 15 M9 straps each, and every wire
       and GDS shape on M1 to M9 under its obstructions.
     - ``make check-abstract`` reads the LEF with the technology LEF alone in
       a router session, against the final DEF, and what that reader took
       against the final GDS with KLayout. ``make check-abstract-bad`` (a
       pin moved, a pin removed, the M6 obstruction removed, a cut-off file)
       must fail in both parts.
   * - 28
     - The hand-off views were build products only. Nothing held the files
       that a top would take to the layout that sign-off judged, and a
       rebuild could change them unseen.
     - moderate
     - The abstract and the six timing models are committed under
       ``views/`` as generated files (``make views``, ``make
       views-commit``), and ``make signoff`` builds the views before the
       sign-off run. The GDS, SPEF, netlist and SDC stay build products.
     - Sign-off ``rebuilt`` (``[[rebuilt]]`` entries for the LEF and the
       models) in runs 2026-12-23-signoff9 and 2026-12-23-release1.
   * - 29
     - The integration notes did not say what of the hand-off was checked,
       gave no power or hold-buffer figures, and described the SDC copies
       that source the sign-off helper.
     - minor
     - *Kaimai-TXS integration notes* cover orientation, supplies and the
       top grid, the drop share and power, clocks, resets, the receive
       layer's rules, scan, the hold-buffer account, the macros and the
       hand-off files with their checks, each figure with its run.
     - No test reads the notes. Their figures come from runs 2026-12-23-signoff9 and
       2026-12-23-release1 and the hand-off checks of those runs.
   * - 30
     - No run had judged the block against the release bars, with nothing
       open and the faults planted that only a release plants.
     - moderate
     - Release 1.0 (*Kaimai-TXS release notes*, Release 1.0) from a clean checkout:
       ``make signoff`` and then ``signoff run --release`` on the same
       build.
     - Runs 2026-12-23-signoff9 and 2026-12-23-release1, both SIGNOFF PASS, with the own and
       hand-off checks passing.

Release 1.1
===========

These rows come from the hold-buffer account and the hold-count record of
release 1.0, from sign-off's ``rtl`` notes on its final netlist, and from the
flow's repair settings.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 31
     - The testbench, its reference model and its run list could change with
       the layout work, and the open items stood beside the sign-off
       configuration, where a locked list now also stands for the testbench.
     - minor
     - The locked testbench files are copied unchanged, and the open-items list
       is ``tb/pending``. It is empty.
     - Sign-off ``lock`` in every CI run and in runs 2026-12-23-signoff10 and
       2026-12-23-release2. The bench runs, unit tests, scan shift simulation,
       gate-level runs, coverage and mutants are those of 1.0.
   * - 32
     - The chains were stitched at placement, before the tree, so 7,948 of
       9,898 links joined flops on different clock leaves, where the derates
       are given back only on the shared clock path. The repair buffered them
       for its margin: 5,153 of the 5,874 hold cells sat on scan links.
     - serious
     - The chains are stitched again after the tree, leaf by leaf along a walk
       down each tree, with the rules of 1.0 (16 chains within one flop,
       ends cleared by reset, lockup latches between trees, ports unchanged).
       The placement stitch runs over 6 um tiles, which the leaves follow.
     - ``make check-chains`` (after the tree and routed: 9,403 links within a
       leaf, 493 across leaves, 2 across trees) and ``make check-chains-bad``
       (a chain out of balance, a chain ending on a flop without reset); the
       scan shift simulation on the final netlist; sign-off ``equiv`` and
       ``rtl``. Run record 2026-12-23-restitch1.
   * - 33
     - The equivalence proof ran on the placed netlist only, while the chains
       now change after placement.
     - moderate
     - ``make equivalence-final`` proves the final routed netlist equal to the
       RTL with ``scan_en`` held at 0.
     - ``make signoff`` (run 2026-12-23-signoff10).
   * - 34
     - Sign-off's ``rtl`` leaves 16 of 30,907 compare points
       (``u_stamp.s3_flit[16]`` to ``[31]``, the CRC field) to 20,000 random
       cycles, and no document of 1.0 said so.
     - moderate
     - ``make equivalence-points`` cuts the reference and the netlist at their
       registers and proves the next state of those 16 bits and the pins of
       their clock gate, for every register state.
     - ``make equivalence-points`` and ``make equivalence-points-bad`` (a gate
       input swapped in the cone of bit 20 is found) in run
       2026-12-23-signoff10; *Kaimai-TXS verification*, CRC register points.
   * - 35
     - Every hold repair kept a set margin (8 ps after the tree, 4 ps in the
       routed ECO) that no run had measured.
     - moderate
     - The margins come from ``make measure-margin``, each endpoint's slack in
       the repair's view against sign-off's parasitics: 8.5 ps after the tree
       (99th percentile near the margin, restitched layout) and 3.5 ps for the
       trim and the ECO (trimmed layout).
     - Run records 2026-12-23-margin1 and 2026-12-23-margin2; ``make
       measure-margin`` and ``make measure-margin-bad`` in every ``make
       signoff``.
   * - 36
     - A quarter of the hold cells were needed in no mode at no corner, and the
       account's test took each cell alone, so a pair in series looked spare
       twice.
     - moderate
     - A trim stage on the routed database removes hold buffers judged
       together along their paths, times the result in both modes at SS, TT
       and FF before it keeps the removal, and puts back what misses.
     - ``make hold-trim-bad`` (a removal at -30 ps is rejected by the verify
       step); the hold account's count of cells needed in no reading. Run
       record 2026-12-23-trim1.
   * - 37
     - The hand-off views, notes and release record described the layout of
       1.0.
     - minor
     - Views rebuilt and recommitted, integration notes, hold account, README
       and release note from the release build.
     - Sign-off ``rebuilt`` and every hand-off check in runs
       2026-12-23-signoff10 and 2026-12-23-release2.
   * - 38
     - The base layers of release 1.1 hold no spare cells, so a fault found
       after tape-out needs new base-layer masks for all 18 placements.
     - major
     - 62 clusters of twelve cells (two NAND2, two NOR2, two inverters, AOI21,
       OAI21, XOR2, buffer, scan flop and tie) on a 15 um checkerboard grid
       with clusters added beside and between the macros, inserted after
       global placement, inputs tied, outputs open, gates dont_touch. Plan in
       *Kaimai-TXS specification*, section Floorplan.
     - ``make check-spares`` in CI and ``make check-spares-final`` in every
       ``make signoff`` (presence, placement, ties, open outputs, types per
       cluster, 20 um reach of every register, area); ``make
       check-spares-bad`` (a spare removed, a cluster moved out of reach, an
       input floating). Run 2026-12-23-signoff11.
   * - 39
     - With spares in the layout, the restitch after the tree stopped on a
       spare inverter that drives nothing, which it took for a buffer of the
       old scan links (ODB-0362), and it would have freed every spare flop's
       SI pin. The chain, clock-sink and hold scripts counted the spare flops
       as registers of the trees.
     - moderate
     - Every such script leaves out cells named ``spare_*``.
     - ``make check-chains`` (16 chains of 619 to 620 flops after the tree and
       on the routed database) and ``make check-spares-final``, in run
       2026-12-23-signoff11.
   * - 40
     - The placement check failed every spare flop as an unclocked register,
       because its clock is tied low.
     - minor
     - The check accepts an unclocked register pin only on a spare flop whose
       clock net is its cluster's tie net. The first insertion left the flops'
       clock pins open (their signal type is CLOCK, not SIGNAL), which this
       check failed.
     - ``make place-checks`` and ``make place-checks-bad`` in CI.
   * - 41
     - The trim and the routed hold ECO judged hold on the router's
       extraction, which flattered shift at FF by more than its 99th
       percentile: release 1.1 met hold in sign-off by +0.13 ps while the own
       account read -1.50 ps.
     - major
     - The trim and the ECO read sign-off's own extraction of each layout
       (``--only parasitics`` on the layout's DEF), and the ECO runs in rounds
       at FF, TT and SS until a round adds nothing, with a margin of 2.5 ps.
     - Run 2026-12-23-signoff11: hold met in sign-off and in the own account
       in both modes at SS, TT and FF; ``make hold-trim-bad``; ``make
       measure-margin`` on the 1.2 layout.
   * - 42
     - The own account read the constraints before the parasitics, so the port
       budgets counted from a reference register chosen on clock latencies
       without wires (1.87 ps of the 1.64 ps gap at shift FF), and it took
       the worst hold of one path group only.
     - moderate
     - Parasitics first, then constraints; the least slack over every path
       group.
     - Run record 2026-12-23-holdcompare1; ``make hold-compare`` and ``make
       hold-compare-bad`` in every ``make signoff``.
   * - 43
     - The hold account printed a negative slack beside a PASS that judged
       only the hold cells' area.
     - minor
     - The account gives the budget verdict and the hold verdict in columns of
       their own, and a missed hold fails the own checks.
     - ``make own-checks-bad`` with a hold uncertainty of 60 ps (hold missed,
       area inside the budget).
   * - 44
     - The two timers pick the port budgets' reference register among tens of
       registers at the mean clock arrival whose early arrivals spread by up
       to 3.9 ps, and their per-register latencies differ by up to 0.08 ps, so
       the pick, and with it a port path's hold reading, can differ by up to
       1.9 ps.
     - minor
     - No change to the constraints, whose budgets the specification counts
       from the mean arrival. The trim and ECO margin of 2.5 ps covers the
       difference.
     - ``make hold-compare`` in run 2026-12-23-signoff11, which traces any
       difference over 1 ps in the run record.
   * - 45
     - The repository held compiled Python of the CRC point proof, a build
       product with no generator note.
     - minor
     - Taken out, and ``__pycache__`` is ignored.
     - ``git ls-files`` lists no ``__pycache__``.
   * - 46
     - The shift model at FF missed the model check at ``tx_rst_n`` by 0.19
       ps (4.35 ps off the flat block against 4.16 ps allowed), and the
       models read hold on long-wire inputs up to about 7 ps better than flat.
       The placer had drawn the port buffers up to 177 um inward to their
       loads and its repair had split the long pin nets; the model lumps the
       pin wire into the pin capacitance.
     - moderate
     - After global placement every port buffer goes back beside its pin,
       a port whose net meets anything else gets a new one, and the pin nets
       are dont_touch (*Kaimai-TXS specification*, section Floorplan, Port
       buffers).
     - Run record 2026-12-23-ports1: every model within 0.84 ps of the flat
       block. ``make check-ports`` and ``make check-ports-bad`` in CI, ``make
       check-ports-final`` in every ``make signoff``.
   * - 47
     - Sign-off's SS, TT and FF parasitics of a layout are the same file, so
       every corner is timed on one set of wire RC.
     - minor
     - No change. The sign-off command's help (timing, corners and
       parasitics) gives ASAP7 one set of extraction rules; the corners differ
       by their libraries. The margin report says so where it finds the files
       equal.
     - ``make measure-margin``, whose report compares the fast and typical
       files byte for byte.
   * - 48
     - Sign-off's DRC deck judges 38 of the die's 187 windows. Other draws of
       windows on the first layout of release 1.2 with port buffers found the
       V0 width rule (V0.M1.AUX.3) broken twice: the router had passed a net
       through an XOR2x2 input pin with two vias and patched the M1 between
       them, once in the stamp stage's logic and once on a spare XOR2 with both
       inputs on one tie net. A third pin of the same shape lay in a window that
       no draw reached.
     - major
     - The spare XOR2 takes one tie net on each input. A last routing stage
       moves the cell of every such pin two sites and routes its nets again;
       routing the net alone gave the same vias back.
     - Run record 2026-12-23-vias1 (draws of windows before and after); ``make
       check-via-pairs`` and ``make check-via-pairs-bad`` in every ``make
       signoff``.
   * - 49
     - Release 1.2 asks for 99.5% of branches covered, as in 1.1, but 1.1 read
       99.45% (182 of 183) and its documents rounded it up. The one arm left
       is the implied else of ``else if (write_strobe)`` in the APB register
       file (``txs_apb_regs``): the file's clock gate opens only on
       ``write_strobe | ~rst_n`` or on ``scan_en``, so with the reset released
       a clock edge reaches that arm only in scan mode, which the functional
       bench does not drive.
     - minor
     - No change: the RTL is frozen and the bench locked, so the target
       cannot be met in this release. The figure is listed as missed in the
       README and the release note.
     - Sign-off's coverage check in runs 2026-12-23-signoff15 and
       2026-12-23-release5 (its list of uncovered arms names only this one).

Release 1.3
===========

These rows come from the change of the five event counters to write-to-clear
and from its tests on the patched design.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 50
     - Software can clear the five event counters only with a core reset,
       which takes the link down, so a monitor must keep every last reading
       and count from it.
     - minor
     - A write of any value clears one counter at the core_clk edge at which
       the core side performs it, ahead of an event at that edge. A write
       refused with ``apb_slverr`` during a core reset clears nothing
       (*Kaimai-TXS specification*, section Event counters, and *Kaimai-TXS
       interface*, section Register map). The strobes are built from spare
       cells as a metal-only change (``eco/rtl.patch``).
     - Run ``counter_clear`` of the patched testbench, the sign-off
       command's function checks on ``eco/design.json`` (``make
       eco-function``) in CI.
   * - 51
     - The clear lands at a core_clk edge that no port shows, and the RTL and
       testbench of release 1.2 are frozen. A test that reads a counter back
       after a write in a quiet link cannot tell a clear that wins over an
       event at its edge from one that loses to it or counts it, and the
       sign-off command's draw of 50 mutants puts at most a few in the added
       lines.
     - moderate
     - The change, the model and the testbench stay patches that make applies
       to copies in the build folder. The testbench times a read before and
       after the clearing write from the pclk edge of each request, with an
       event at every edge, and the model keeps the events that clears took
       away. An own mutant test takes every mutant of the added lines.
     - ``make eco-sim``, ``make eco-mutants`` (142 of 143 fail; the one left
       drops the core-ready term, which no port can show), ``make
       eco-mutant-proof`` (that mutant proved equivalent from reset, and a
       visible one found different), ``make eco-mutants-bad`` and ``make
       eco-sources-bad``, all in CI.
   * - 52
     - The clear must reach the 18 placed copies of a taped-out block, which
       only a change of the metal layers can do. Synthesis of the patched RTL
       would give a new netlist, and the router would place new cells.
     - major
     - The ECO merges each counter's clear into its synchronous reset: in the
       1.2 netlist the core reset reaches every counter bit through gates that
       feed that counter alone, so the 90 reset pins of those gates move to a
       net of each counter and polarity, driven by 21 spare cells that decode
       the write (``flow/eco_clear.tcl``). No cell is added, removed, moved or
       resized, and the spares keep their names.
     - Sign-off's ``frozen`` check under ``signoff/kaimai_txs_eco.toml``
       (cells added, removed, moved and resized all 0), its ``equiv`` check
       against the synthesized patched RTL and its ``rtl`` check, and the own
       equivalence of the 1.2 and ECO netlists (``make equivalence-eco``,
       80 counter D inputs differ and every other point is proved equal, two
       bad inputs rejected).
   * - 53
     - The router moves wires that are in its way, the clock trunks too, so a
       plain incremental route would change nets that the ECO does not touch.
     - moderate
     - For the route of the touched nets, every other routed net is held as a
       special net whose shapes are its own wires, and gets its wiring back
       after (``flow/eco_route.tcl``).
     - ``make check-held-wiring``: cells, pins and supply wiring equal and
       every net outside the ECO's list unchanged; a moved clock wire and a
       list without one touched net are rejected.
   * - 54
     - The base's repair of a via pair on a pin moves the cell, which a
       metal-only change cannot, and routing the net again gives the same
       pair back.
     - moderate
     - A touched net with a pair is routed again with a blockage on the via
       layer over both cuts of the pair, removed after the route.
     - ``make check-via-pairs`` on the whole ECO DEF. The router landed no
       pair on the ECO's nets, so the repair is shown on the final database
       of the bd121f6 build, whose three nets carried the pattern: a plain
       reroute left one pair, one round with the blockage left none (run
       record 2026-12-24-eco1).
   * - 55
     - After an ECO, the spare check would fail every spare it used, and the
       hand-off list would not say which spares are left.
     - minor
     - The ECO writes the list of spares in use with the net each drives and
       its inputs. The spare check holds those to the list and checks every
       other spare as in 1.2, and the hand-off list marks the used ones.
     - ``make check-spares-final`` and ``make check-spares-used-bad`` (a list
       without one used spare, and one with an unused spare added, are
       rejected) on the ECO layout.
   * - 56
     - Sign-off's DRC judges one draw of windows, which may miss the windows
       of the rerouted wires.
     - moderate
     - Further draws judge the windows that hold rerouted wires until each
       has been judged once (``make eco-drc-draws``).
     - Run record 2026-12-24-eco1 lists the 15 windows and the draws that
       reached each: seeds 1 to 56, all passing, judged every one of them.

Release 1.4
===========

These rows come from the plan of the 1 GHz grade, from three faults that a
review of that plan found (rows 61, 62 and 66), and from the builds of the one
layout for both grades. The rows of release 1.3 stand as history: the patches,
the metal ECO and the checks that rows 50 to 56 name were folded into the RTL
or taken out in this release, and stay at commit 273596a.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 57
     - The counter clear of 1.3 stood as a patch that make applied to copies,
       so a new layout built from ``rtl/`` would lose it, and the locked
       testbench is now that of 1.3.
     - major
     - The patch is folded into ``rtl/``, the locked testbench, model and run
       list of 1.3 are copied in, and ``design.json`` runs the twelve locked
       runs. The 1.2 base and the 1.3 ECO leave ``make signoff``; their ECO
       tools are removed, with a line in the release note.
     - Sign-off's ``lock``, ``bench``, ``gatesim``, ``equiv`` and ``rtl``
       checks under both configurations (runs 2026-12-24-signoff18, 2026-12-24-release8 and 2026-12-24-release9), and in CI ``make
       function`` and ``make function-850``.
   * - 58
     - A clear in the same cycle as the start of a core reset was not driven
       by any test of 1.3.
     - minor
     - A unit test of the register path drives the clearing write of each of
       the five counters at each core_clk edge from 3 before to 7 after the
       reset's first sampling edge, and the first access after the reset.
     - ``make test``: ``clear_reset`` (55 trials, the same-cycle case hit for
       every counter) and its twin ``clear_reset_kept``, which models counters
       that keep their value through the reset and must fail.
   * - 59
     - The specification gave every figure at 850 MHz only, so a top at 1 GHz
       could not read its budgets, latencies in time or reset figures.
     - moderate
     - *Kaimai-TXS specification* and *Kaimai-TXS interface* have a section
       Speed grades: the clock, budgets, hand-off SDC and the figures derived
       from the period for each grade. Latencies stay in cycles.
     - The bench runs at 1.000 ns under ``signoff/kaimai_txs_1ghz.toml``,
       gate-level runs included (both throughput goals at 100%), and the
       unit tests' latency bounds in cycles.
   * - 60
     - The plan's lowest tx_clk of the FIFO pair rule, "about 330 MHz" at
       850 MHz, is not what the rule gives: three tx periods inside the
       8-cycle write hold of 9.41 ns need a tx period under 3.137 ns, which is
       318.75 MHz. The 40 ns ``core_rst_n`` minimum was given as 16 times
       2.4 ns where the two periods are 2.35 ns (17 times).
     - minor
     - The specification derives each such figure from its rule for each grade:
       318.75 MHz at 850 MHz and 375 MHz at 1 GHz, and the reset margins 17x
       and 20x. The design is unchanged; the PHY's 781.25 MHz lies inside
       both ranges.
     - *Kaimai-TXS specification*, section Speed grades, figures in time.
   * - 61
     - Bounds set from the core_clk period (the reset pins, the pointer
       crossings between core_clk and tx_clk both ways, pclk into core_clk)
       would stay at 1,176 ps in a 1 GHz SDC made by changing the clock alone.
       A Johnson pointer bit on a 1,150 ps path meets that bound but can be
       sampled a step behind the next bit at 1 GHz.
     - major
     - Both grades' SDCs are written from one source with the period as the
       parameter, and each of the four bounds is one core_clk period of its
       grade.
     - ``make check-grades``: the two grades' SDCs differ only in the nine
       graded lines, each at its grade's value from the locked limits, and
       the shift files match; ``make check-grades-bad`` rejects an extra
       exception in the 1 GHz file and a 1 GHz file with an 850 MHz bound
       left in. Sign-off's ``crossings``, ``exceptions`` and ``sdc`` under both
       configurations.
   * - 62
     - The model check set the clocks with a typed 850 MHz period, so it would
       time the 1 GHz models against the wrong clock.
     - minor
     - The check reads ``create_clock``, ``set_clock_uncertainty`` and the
       core_clk port budgets from the grade's SDC (row 71). The hold account and the margin report read the flow's
       SDC, which is the 1 GHz grade's.
     - ``make check-models`` at 1 GHz (the six models within 0.88 ps of the
       flat block) and ``make check-models-bad``.
   * - 63
     - The own checks of hold, clocks and cells run under one grade only.
     - minor
     - The grades' SDCs differ only in setup figures: the period, the setup
       uncertainty, the maximum port delays and the maximum-delay bounds.
       Hold uncertainty, minimum delays and every hold exception are the
       same, and hold between clocks is not checked, so every hold reading is
       the same at both grades. The own checks run under the 1 GHz grade; the
       hold comparison with sign-off runs against each grade's report.
     - ``make check-grades`` (the proof of the identity), ``make hold-compare``
       under each grade in ``make signoff``.
   * - 64
     - New multicycle or false paths inside one clock.
     - none
     - None is added: the exceptions are those of 1.3 in both grades.
     - ``make check-grades`` (no extra exception), sign-off's ``exceptions``.
   * - 65
     - Synthesis, placement, the tree and the repairs must close 1 GHz. At
       850 MHz the block had 159.5 ps of setup, so at 1 GHz it would have
       about 0 without new work.
     - major
     - Every stage runs under the 1 GHz SDC. Placed timing at SS with ideal
       clocks, scan flops, clock gates, OCV and uncertainty left +36.0 ps
       (no failing path); the closest classes were arithmetic (the credit
       pool counters' adders) and control (the replay's flags). After the
       route the worst path at SS is a control path from
       ``u_egress3.write_hold`` into ``u_replay.active``, and at TT and FF a
       port path from ``fab_vc`` into the ingress occupancy counters. No
       change of placement rules, threshold or RTL was needed.
     - Sign-off's ``slack`` under both configurations: setup +49.3 ps at
       1 GHz and +161.2 ps at 850 MHz, hold +4.21 at shift FF under both ps.
   * - 66
     - The plan sized the core from the netlist's cell area at 52%
       utilization. With a new netlist that gives another outline: one more
       site of width breaks the die goal of both locked files and moves the
       pins.
     - major
     - The core (162.324 x 103.14 um) and die (166.644 x 107.46 um) are fixed
       figures in ``flow/floorplan.tcl``, and the utilization at the start is
       reported (52.2%). The pin placer, left to itself, moved 503 of the 698
       signal pins by up to 29.1 um on the new placement, so every pin is
       placed from the 1.3 abstract in ``views/1.3``.
     - ``make check-pins``: the new abstract equals the 1.3 one in size and
       in every pin's layer and shapes; ``make check-pins-bad`` rejects a
       moved pin and a wider outline. Sign-off's goal on the die area.
   * - 67
     - At the 1 GHz workload the VC queues' drop reached 0.506% of the supply
       against the block's 0.5% share (run record 2026-12-24-grade1).
     - moderate
     - The M5 straps over the four 128x64 macros stand at 1.08 um instead of
       2.16 um; a model of the grid with the macros' current alone put the
       gain at 38%.
     - Sign-off's ``ir`` under both configurations: 0.398% at 1 GHz and 0.350% at 850 MHz.
   * - 68
     - The fill places decaps after the route, and the router may have laid
       M1 in an empty site that a decap then covers: sign-off's LVS found one
       net shorted to a DECAPx10 (run record 2026-12-24-grade2).
     - major
     - After the last repair, the decaps that reach signal M1 are replaced by
       plain fillers (``flow/decap_conflicts.py``, ``flow/decap_swap.tcl``).
     - Sign-off's ``lvs`` and ``routing`` under both configurations.
   * - 69
     - The router's last whole-layout step left 3,101 M1 spacing faults after
       one hold ECO round that its iterations had not shown, and the via pair
       repair of one build left two open nets that only the final
       extraction caught.
     - major
     - The repair stages run the router again while it reports violations
       and stop on any left (``flow/route_clean.tcl``). The via pair repair
       tries a cell at further places on alternate sides.
     - Sign-off's ``routing`` and ``lvs``; the stage logs of run
       2026-12-24-grade4.
   * - 70
     - The top needs constraints of the grade it runs.
     - moderate
     - ``make views`` writes a hand-off SDC for each grade and mode.
     - ``make check-handoff-sdc`` reads all four at SS, TT and FF with only
       the hand-off views; ``make check-handoff-sdc-bad`` and ``make
       handoff-sdc-bad`` on the 1 GHz files.
   * - 71
     - The model check still set the ``fab_*`` and ``rx_*`` budgets of its
       wrapper as typed 850 MHz figures, so at 1 GHz every fabric model slack
       read 80 ps under the flat block's, and the first clean run, at commit
       39f394b, failed it (run 2026-12-24-signoff17).
     - moderate
     - The budgets are read from the grade's SDC like the clocks, and a
       missing budget stops the check.
     - ``make check-models`` in run 2026-12-24-signoff18.

Release 1.5
===========

These rows come from the plan of the compact derivative, from five faults
that a review of that plan found (rows 88 to 92), and from its first builds
(run record 2026-12-24-compact1). The standard block is not changed.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 72
     - The derivative needs limits and configurations of its own, and a
       configuration must include the locked limits of its name.
     - serious
     - ``signoff/kaimai_txs_compact.toml`` and
       ``signoff/kaimai_txs_compact_1ghz.toml`` include their locked limits
       and the common settings, with the derivative's build files and views.
     - Sign-off's ``lock`` under all four configurations.
   * - 73
     - With a second outline, any coordinate of the standard block left in a
       script would place the derivative's macros, pins or grid wrongly.
     - serious
     - Outline, macro places, pin moves, placement density, grid pitches and
       the own checks' bands come from ``flow/layout_standard.mk`` or
       ``flow/layout_compact.mk``. The scripts find macros by master and pins
       by the reference abstract, and the derivative's build, views and
       configurations are its own.
     - Both layouts built from one checkout by ``make signoff`` (run
       2026-12-24-signoff19); the floorplan check on each.
   * - 74
     - A flow change for the derivative could move the standard block's
       layout, which is the file of release 1.4 only at 8 threads.
     - serious
     - ``make check-standard-def`` compares the standard final DEF with the
       digest of 1.4 (``49f57a2ed13819b9838069d95e18b80a``) in every ``make
       signoff``.
     - ``make check-standard-def`` and ``make check-standard-def-bad`` (a
       flipped cell) in run 2026-12-24-signoff19; the working build of run
       2026-12-24-compact1.
   * - 75
     - CI built only the standard block's placement, so a change that breaks
       the derivative's floorplan would land unseen.
     - moderate
     - CI places the derivative and runs its floorplan, scan, spare and port
       checks and ``signoff run --early`` on its placed database (``make
       compact-place`` and the rest).
     - CI.
   * - 76
     - The derivative's pins must keep the standard block's edges, order and
       west and east places, which the standard pin check (every shape
       equal) cannot judge.
     - serious
     - ``flow/check_pins.py --derivative`` holds the derivative's abstract to
       the standard one: west shapes equal, east shapes moved with the edge,
       north and south in the reference order on their edge line, core_clk
       in the west tenth.
     - ``make LAYOUT=compact check-pins``; ``check-pins-bad`` rejects a
       moved west pin and two swapped north pins.
   * - 77
     - The bad input of the point proof named a gate of the standard
       netlist, so on the derivative it changed nothing and the check was
       not seen to fail (run 2026-12-24-compact1).
     - moderate
     - Each layout has its own cases. The derivative's swaps the D and SI
       nets of ``u_stamp.s3_flit[20]``, found by register name.
     - ``make LAYOUT=compact equivalence-points-bad``.
   * - 78
     - The drop has two nodes, the VC queues behind their own straps and the
       rows, and sign-off gives only the worst of both.
     - moderate
     - ``make check-drop-nodes`` reads sign-off's drop map for the VC queue
       macros, the replay macros and the cells apart, each against 0.5%.
     - ``make check-drop-nodes`` under both grades of both layouts, and
       ``check-drop-nodes-bad``.
   * - 79
     - The first drop map of the derivative put the cells at 3.07 mV
       (0.439%), twice the standard block's, in the channel between the
       replay RAMs, where one core M5 strap feeds 8 um rails.
     - moderate
     - Two grids were tried and dropped (run record 2026-12-24-compact1): a
       pair moved 2 um west read 0.526%, and core M5 straps at 2.7 um left
       an open pin in a hold ECO. The grid stays the standard block's.
     - Sign-off's ``ir`` and ``make check-drop-nodes`` at 1 GHz and 850 MHz
       (run 2026-12-24-signoff19). Open: 0.06 points of margin.
   * - 80
     - Closure of a denser layout: timing at placement and global route,
       clocks, hold budget and the router's last step.
     - moderate
     - Judged at placement (+45.2 ps at SS with ideal clocks) and global
       route (+63.4 ps, no overflow over the pair) before the detailed
       route. No path failed, so no class needed a fix.
     - Sign-off's ``slack`` and ``clocks``, the own clock check and hold
       account under both grades (run 2026-12-24-signoff19).
   * - 81
     - The notes of release 1.4 named run 2026-12-24-signoff17, which ran
       commit 39f394b and failed two own checks, as the run of the release's
       build and the source of its results.
     - minor
     - They name run 2026-12-24-signoff18 (commit 8e46d0a) for the build and
       each figure's run.
     - Release notes, section Release 1.4; verification notes.
   * - 82
     - Two layouts recording into ``runs/signoff.csv`` at once could lose a
       row.
     - minor
     - ``make signoff`` builds the layouts side by side and their recording
       sign-off runs take turns.
     - Run 2026-12-24-signoff19's record, with the rows of all four
       configurations.
   * - 83
     - Spares, scan and port buffers must keep the plan's figures in the
       smaller rows.
     - moderate
     - The spare plan, the chains and the port buffers are placed by query.
     - ``make LAYOUT=compact check-spares`` (57 clusters, 1.58% of cell
       area, 17.3 um reach), the chain check (16 chains of 619 to 620 flops)
       and ``check-ports`` (5.8 um); CI.
   * - 84
     - The region budget must be read against the first placement, not
       only written down.
     - moderate
     - ``make region-report`` gives the cells of each function in each
       region and the M6 crossings of the replay pair, from any stage's
       database.
     - Region report of the first placement and of the routed layout (run
       record 2026-12-24-compact1).
   * - 85
     - The region report could read a database with no macros or cells
       unplaced and report zeros.
     - minor
     - It stops with a failure on a missing database, missing or unplaced
       macros and unplaced cells.
     - Seen to fail on each of these inputs when it was written.
   * - 86
     - The routed ceiling of the standard block (65%) would leave the
       derivative, at 65.0% with the contents of 1.4, no room.
     - moderate
     - Its ceiling is derived: macros, taps and the rows outside macros and
       halos at the placement density, 66.5% (*Kaimai-TXS specification*,
       section Compact derivative).
     - ``make own-checks`` under the derivative (64.8% routed).
   * - 87
     - Pins of the north edge keep their order but not their place, so the
       APB pins would lie over the scheduler column.
     - minor
     - The north pins but core_clk move 40.032 um west, over the APB
       registers above the queues.
     - The derivative's pin check; *Kaimai-TXS interface*, section Compact
       derivative.
   * - 88
     - A core of 130.356 um (die 14,480 um2) holds 1.4's contents at 70.0%
       routed, over the project's routed ceiling.
     - serious
     - Core 140.4 um (2,600 sites), die 144.72 x 107.46 um (15,551.6 um2),
       60.3% at the start and 65.0% routed with 1.4's contents; own bands
       derived for this outline. The reading that the specification's 52%
       start binds the derivative is not taken: the standard block keeps it.
     - The die goal of both compact limits files; the floorplan check and the
       cell check with the derivative's bands.
   * - 89
     - Egress slabs budgeted on flops alone (3,000 um2) were 118% full at the
       start.
     - serious
     - Region budget with every cell of each function, at the flow's
       placement density with the pin bands taken out; part of the FIFO
       storage lies west of and over the pair.
     - The region budget in the specification against the first placement's
       densities (69 to 72% in every region outside the pin bands).
   * - 90
     - A scheduler column of about 16 um left 743 um2 of rows for about 700
       um2 of routed control, and the APB registers had no region.
     - serious
     - A 28 um column; APB registers and glue above and below the queues.
     - The same budget and density map.
   * - 91
     - The plan described the replay crossing wrongly: with a mirrored pair
       all 267 signals of the east RAM cross it, and only M6 is free above the
       RAMs.
     - moderate
     - The pair keeps the standard arrangement, pins west with a 12 um
       channel, chosen in the specification with the M6 count before
       placement.
     - Routed: 452 nets across the west RAM and 29 across both, against
       1,101 free M6 tracks; no overflow over the pair in the global route.
   * - 92
     - The drop was scaled by die area, while the worst node is a VC queue
       fed by its own straps and the rows take more current in less area.
     - moderate
     - The two nodes are estimated and checked apart (row 78). The queue node
       read as estimated (2.83 mV); the cells read twice the standard's
       (row 79).
     - Sign-off's ``ir`` and the derivative's first drop map.

Release 1.6
===========

These rows come from five faults that a review of the ram256 derivative's
plan found (rows 93 to 97), from its first builds (rows 98 to 102, run
record 2026-12-24-ram256), from the items of its plan (rows 103 to 108), and
from its sign-off (row 109). The standard block and the compact derivative
are not changed.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 93
     - The grades' constraints derate the typical-only macros by master
       name (``*/fakeram_256x128``). The ram256 build loads no such Liberty
       and the placement check stops on a selection that matches nothing,
       while a shared line naming both RAMs fails the other builds.
     - serious
     - The replay RAM's master is a parameter of the constraint source, and
       the generator writes four ram256 SDCs with the 10% derate on
       ``fakeram7_256x256``. The standard and compact SDCs are byte for byte
       those of 1.5. The hand-off SDCs of ram256 are written from its own.
     - ``make sdc-current`` (eight SDCs), ``make check-grades`` over both
       sets with its bad inputs, CI's ram256 placement checks (unmatched
       constraints stop them).
   * - 94
     - An M5 track 6 nm inside the pin edge at the compact west RAM's place,
       with pins at the queues' 0.144 um pitch.
     - serious
     - The macro placement moves the RAM by whole sites until its pin edge
       lies exactly midway between two M5 tracks (24 nm each side).
     - The router left no violation in any stage; sign-off's ``routing`` and
       ``drc`` on the ram256 layout.
   * - 95
     - ``txs_replay`` instantiates the 128-bit wrapper twice, so a new file
       for that wrapper gives two 256x256 RAMs, and a new wrapper for every
       layout moves both held DEFs. The scripts took the pair by name.
     - serious
     - The define ``TXS_REPLAY_RAM256``, set only in the ram256 design
       descriptions, selects one ``txs_sram_1p_wide`` instance; without it
       the pair and its instance names stay. Macro placement, the floorplan
       check, the region report, the model check and the drop by node find
       the replay RAMs by master and count.
     - The standard netlist's md5 is unchanged; ``make check-held-def`` on
       the standard and compact layouts with its bad input; the floorplan
       check's macro count (five on ram256); unit test
       ``sram_wide_conflict``.
   * - 96
     - The plan's pin promise named the west and east pins (530), but the
       abstract has 698 signal pins, and the derivative rules of the pin
       check let north and south pins slide along their edge.
     - serious
     - The ram256 abstract is held shape for shape to
       ``views/compact/kaimai_txs.lef``, signal and supply pins.
     - ``make LAYOUT=ram256 check-pins`` and ``check-pins-bad``: a north pin
       moved 1.008 um (which the derivative rules pass) and two pins
       swapped are both rejected.
   * - 97
     - The plan named S3 as the RAM's write source. It is written from S2
       (``s2_body``, ``s2_header``) on the gated S2 clock, and
       ``wd_in[31:16]`` are tied.
     - moderate
     - The specification names S2 as the source of the write bus and the
       start of its hold paths.
     - The worst hold paths of the RAM's write pins at FF in run record
       2026-12-24-signoff20 (+7.41 ps from ``u_stamp.s2_body[200]``), under
       the macro-pin cause of the hold account.
   * - 98
     - The plan counts 525 pins on the RAM's west edge. The LEF has 523
       signal pins there; the other two are the supply pins, whose M4 rails
       run across the macro.
     - minor
     - The specification gives 523 signal pins, and the pin band is sized
       for them.
     - The LEF, read in the specification's macro table.
   * - 99
     - The spare plan samples every fourth row piece. Where every row is cut
       by the same macros, the same piece is always skipped, and on the
       first ram256 placement 14 registers in the ingress strip were 20.1 to
       22.1 um from a whole cluster.
     - moderate
     - A layout can sample every fourth row by height
       (``LAYOUT_SPARE_SAMPLING = rows``), which the ram256 derivative does:
       56 clusters, farthest register 17.6 um. The standard block and the
       compact derivative keep the piece count, which their held layouts
       were planned with and whose spare checks pass.
     - ``make LAYOUT=ram256 check-spares`` and ``check-spares-final``.
   * - 100
     - On the ram256 layout the legalizer inside the repair after the tree
       placed every cell anew (DPL-9534), and 205 port buffers went back
       toward their loads, up to 47 um from their pins.
     - serious
     - After the repair, if any port cell stands more than 10 um from its
       pin, every port cell more than 5 um from its pin is set at the row
       place nearest to it and the legalizer makes room. Layouts where no
       port cell moved do not reach the step.
     - ``make check-ports-final`` on the ram256 layout (run 2026-12-24-ram3),
       and the held DEFs of the other two.
   * - 101
     - The drop by node took every instance named ``u_replay.u_sram_*.u_ram*``
       as a replay RAM node, and with it the 16 tie cells named
       ``u_ram_17`` and up.
     - minor
     - Nodes are classed by the master of each instance in sign-off's power
       report, and each macro class must have exactly its count of
       instances in the map. The compact derivative's figures do not move,
       because the worst node of each class is the same.
     - ``make check-drop-nodes`` and ``check-drop-nodes-bad`` under all six
       configurations.
   * - 102
     - A hold ECO on the compact derivative with the core M5 straps at
       2.7 um left one open M1 pin in three router passes (run record
       2026-12-24-compact1, compact3), with no cause found.
     - moderate
     - Rebuilt in a scratch build from committed settings
       (``LAYOUT_CORE_M5_PITCH=2.7``), the open came back on the A pin of
       the typical corner's new hold buffer, placed beside the fast corner's
       buffer on the same scan input: their pins interleave, and every M2
       track over them held other nets' wires, which the router keeps. Now
       an open left after three passes gets the wires of the signal nets
       within 0.5 um along the row and one row up or down taken out, and one
       more pass; that routed the case clean through three ECO rounds.
       Builds that close in three passes never reach the step.
     - Run 2026-12-24-compact4 (run record 2026-12-24-ram256) to its final
       DEF with no violation; the held DEFs of the standard and compact
       layouts.
   * - 103
     - The derivative needs configurations of its own that include its
       locked limits (4.0 mW for the 256x256 RAM in the drop), design
       descriptions that select its RAM, a model of the RAM for the
       gate-level runs, and the locked bench judged on its RTL and netlists.
     - serious
     - ``signoff/kaimai_txs_ram256.toml`` and ``_1ghz.toml`` include their
       limits and the common settings and name ``design_ram256.json`` and
       ``design_ram256_1ghz.json`` (define ``TXS_REPLAY_RAM256``, macros
       ``fakeregfile_128x64`` and ``fakeram7_256x256``) and the project's
       model ``rtl/models/fakeram7_256x256.v``. The 256x128 model is named
       only by the configurations that use it.
     - Sign-off's ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``
       and ``gatesim`` under both ram256 configurations (run
       2026-12-24-signoff20 and the release runs); the equivalence proof of
       the placed netlist in CI.
   * - 104
     - The specification had no section on the derivative: its macro, region
       budget, pin band, crossing count and own-check bands.
     - moderate
     - *Kaimai-TXS specification*, section Ram256 derivative, and
       *Kaimai-TXS interface*, section Ram256 derivative.
     - The floorplan check and the cell check with the derivative's bands
       (60.2% start, 57.2 to 65.2% placed, 68.0% routed ceiling), the region
       report and the guide density of run 2026-12-24-ram2.
   * - 105
     - The derivative's floorplan, pins and grid: the compact outline and
       pins, the RAM at the 8-row step with its pin edge clear of the M5
       tracks, every RAM pin reached, the drop by node within 0.5% at 1 GHz.
     - serious
     - Settings in ``flow/layout_ram256.mk``; the RAM moved 1.296 um east
       after the first run's drop map (run record 2026-12-24-ram256).
     - Sign-off's ``routing``, ``lvs`` and ``macros``; ``make check-pins``,
       ``check-drop-nodes`` (cells 0.427%, VC queues 0.405%, RAM 0.158% at
       1 GHz), ``check-spares-final``, ``check-ports-final`` and
       ``check-chains`` in run 2026-12-24-signoff20.
   * - 106
     - Closure of the derivative: setup and hold in both modes at three
       corners and both grades, clocks within 350 ps and 80 ps, hold buffers
       within 8%, SLVT within 35%.
     - serious
     - No new setting beyond rows 94 to 100: repair after the tree closed
       the control paths, and the hold ECO the rest.
     - ``slack`` and ``clocks`` under both configurations; ``make
       own-checks`` (266.1 ps, 20.4 ps, 1.04%, 0.5%) in run
       2026-12-24-signoff20.
   * - 107
     - ``make signoff`` built two layouts side by side at 8 threads each,
       16 threads on 15 cores, and the third layout needs its own build.
     - moderate
     - The standard block and then the compact derivative at 8 threads, the
       thread count of their held DEFs, beside the ram256 derivative at 7.
     - Run 2026-12-24-signoff20, with both held digests and the ram256 DEF
       of run 2026-12-24-ram3.
   * - 108
     - The derivative's hand-off views, hand-off SDCs, model check and
       abstract check, beside unchanged views of the other two layouts.
     - serious
     - ``views/ram256`` (``make LAYOUT=ram256 views-commit``); the hand-off
       SDCs carry the derivative's name.
     - Sign-off's ``rebuilt`` under both ram256 configurations; ``make
       check-models``, ``check-handoff-sdc``, ``check-abstract`` with their
       bad inputs in run 2026-12-24-signoff20.
   * - 109
     - Under the ram256 configurations the sign-off draw of mutants holds
       ``near_limit & grant_valid`` at 0 in ``window_full``, and the locked
       bench does not catch it (29 of 30 caught, above the 26 that the check
       needs): the window would close one grant late.
     - moderate
     - The unit test ``window_limit`` requires exactly 192 outstanding flits
       after 200 grants with no acknowledgment; ``window_limit_near`` runs it
       on a copy of ``txs_replay`` with that mutant and sees 193. The design
       is unchanged, and sign-off still lists the survivor.
     - ``make test``; sign-off's ``mutants`` under the ram256 configurations.

Release 1.7
===========

These rows come from five faults that a review of the plan of the sublink
flit counters found (rows 110 to 114), from an item of that plan found wrong
(row 115), from the first ECO runs and their sign-off (rows 116 to 118 and
120), from the cause of row 100 (row 119) and from the clean ``make
signoff`` run 2026-12-25-signoff21 (rows 121 to 123), whose fixes the clean
run 2026-12-25-signoff22 ran as committed, and from reading the block's hold
margin against a top's flat timing (row 124). The first ECO runs are
runs 2026-12-25-flits1 to flits6.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 110
     - With a register on the event terms at the counters, the count is one
       edge late. A clear at edge E then drops the flit written at E-1 and
       keeps the one written at E, so after a clear at an edge with a FIFO
       write the counter reads one more than the specification gives.
     - serious
     - The event term is taken from S3's registers in ``u_stamp`` with no
       register of its own (*Kaimai-TXS specification*, section Sublink flit
       counters).
     - The step of ``counter_clear`` that clears at edges with a FIFO write,
       edge exact against the arrivals. The own mutants that let the event
       win over the clear, or count it at the clear edge, fail that step.
   * - 111
     - The plan added a bench run for the counters. The locked bench holds
       twelve runs, and sign-off's design check allows no more, so a
       thirteenth run fails every ECO configuration.
     - serious
     - The new steps go inside the locked runs ``masks``, ``resets``,
       ``counter_clear``, ``window`` and ``apb``.
     - Sign-off's ``design`` (12 runs, at most 12) and ``bench`` under the
       1 GHz ECO configurations of both netlists in CI, and under the six ECO
       configurations in run 2026-12-25-signoff21.
   * - 112
     - The plan put the decaps that the finish swaps for fill on the except
       list of the frozen check. The check's placement comparison covers
       logic cells only, so the entries excuse nothing, and the list would no
       longer say which cells the ECO removed.
     - minor
     - The except list names only the removed dead gates, written from the
       patch stage's list of removed cells, with the reason.
     - Sign-off's ``frozen`` under the six ECO configurations in run
       2026-12-25-signoff21. In run 2026-12-25-flits1 its placement item on the
       standard block listed the 152 removed gates and the 14 moved cells of
       row 117.
   * - 113
     - The plan's ECO configurations included the limits file of their
       start's configuration. Sign-off's lock check requires each
       configuration to include the locked limits file of its own name.
     - moderate
     - Each ECO configuration includes the locked limits file of its own
       name, with the limits of its start, and the common file.
     - Sign-off's ``lock`` (0 locked limits files of this name left out)
       under the 1 GHz ECO configurations in CI.
   * - 114
     - The plan had CI run its own copy of a sign-off check on the ECO. A
       copy can drift from the command, and CI would then pass what sign-off
       fails.
     - moderate
     - CI runs the command's function checks (``lock``, ``design``,
       ``bench``, ``coverage``, ``mutants``) under the 1 GHz ECO
       configuration of each netlist, and the command's own frozen check on
       the ECO placed on the placed start.
     - ``make ci`` (``flits-function``, ``flits-function-ram256``,
       ``flits-frozen-placed`` and ``ram256-flits-frozen-placed``).
   * - 115
     - The plan's step for a clear at an edge with a FIFO write asked for
       tx_clk fast enough for one flit at every core_clk edge on one open
       sublink. The FIFO reservations cap one sublink at 7 flits (the depth)
       in a round trip of about 9 core cycles, whatever tx_clk. A probe gave
       0.50 flits a cycle at tx_clk twice core_clk, 0.73 at three times and
       0.78 from 3.9 to 5 times, and the flit train measured 0.78 at
       four times. The specification also keeps tx_clk below four times
       core_clk.
     - moderate
     - The step runs tx_clk at exactly four times core_clk and aims its
       clears at the edges that carry a FIFO write, which it infers from the
       flit arrival times. At that ratio every timed read must agree with
       one offset from its request to the arrivals. The step still reaches
       saturation. The design was left alone.
     - The flit train of ``counter_clear`` put 5 of 5 clears at an edge
       with a FIFO write and counted 66,820 flits in 85,910 cycles, the run
       ending at 213 us of its 300 us limit, in sign-off's ``bench`` under
       both 1 GHz ECO configurations. In ``make eco-sim`` at 850 MHz it put
       3 of 5 clears on a FIFO write, with 66,689 flits in 85,741 cycles
       (240 us).
   * - 116
     - The patch stage named new registers with unescaped brackets in the
       database. Their nets' names in the DEF did not match the SPEF of
       sign-off's extraction, and 174 nets had no parasitics.
     - serious
     - New names take the database's escaped form.
     - Sign-off's ``parasitics`` in run 2026-12-25-flits1 (standard block,
       1 GHz) found no loaded net without parasitics at SS, TT or FF (26,805
       nets).
   * - 117
     - Start cells moved in the finish. The hold cells pushed a start
       neighbour one site aside (``rebuffer2067``), and the via-pair repair
       moved the start cell under a pair (``_10496_``) by two sites. The
       frozen check of the first standard run counted 14 start cells moved.
     - serious
     - The patch stage marks every logic cell of the start. The hold rounds
       lock the marked cells while hold cells go in, and the via-pair repair
       moves the nearest new cell on the net instead of a start cell. A pair
       on a net with no new cell stops the repair with a failure.
     - Sign-off's ``frozen`` (cells moved 0) under the six ECO
       configurations in run 2026-12-25-signoff21.
   * - 118
     - After the first patch, sign-off found slew over 0.32 ns on the long
       scan links that some chains need (0.52 ns at SS at the first new flop
       of chain 15 on the standard block, whose chain runs from
       ``scan_in`` to the bank and on to gearbox 0, 198 um away), and the
       counters' increment, a ripple of about 16 gates in LVT and RVT cells,
       missed setup by 90 ps at SS and 1 GHz (``sublink_flits[16]`` to
       ``sublink_flits[31]``). A setup repair on placement estimates then
       left it at +12.2 ps in run 2026-12-25-flits3, which would have made
       it the worst path of the layout at 1 GHz: the estimates read the new
       paths about 200 ps better than sign-off's extraction, and the repair
       gave cells that it took to be fast enough back to RVT and LVT
       (+14.7 ps in run 2026-12-25-flits4 with SLVT cells to begin with).
     - serious
     - The new logic goes in as SLVT cells, which have the footprints of the
       others, and the patch stage repairs only slew, by buffers on the
       touched nets and sizing of new cells, with the start cells locked. No
       setup repair runs on estimates.
     - Sign-off's ``electrical`` and ``slack`` under the six ECO
       configurations in run 2026-12-25-signoff21, and the own report of the
       new paths (``make flits-paths``). In run 2026-12-25-flits5 the
       increment had +291.6, +310.6 and +302.5 ps at SS and 1 GHz on the
       standard block, the compact and the ram256 derivative.
   * - 119
     - Row 100 left the cause open. In the ram256 derivative the first setup
       repair after the tree sizes and moves cells and then legalizes. That
       raised the tree's largest register clock slew from 43.9 to 44.3 ps,
       beyond a tree built with no skew to spare, and the legalizer then
       placed every cell anew, drawing 309 port cells back toward their
       loads (run record 2026-12-25-legalizer1).
     - moderate
     - The setup repairs after the tree run without cell moves in the ram256
       layout. This is recorded for its next full rebuild and not applied,
       because the fix changes the released ram256 DEF, which is the start of
       this ECO. The standard block and the compact derivative keep their
       commands and digests.
     - Run record 2026-12-25-legalizer1, which ran the fix to the tree
       database only. No cell was placed anew, no port cell was set back, and
       setup ended at +28.1 ps. Routing, the hold ECO and sign-off on the fix
       are *planned* for that rebuild.
   * - 120
     - Sign-off of the first standard run also failed ``clocks``. The
       counters' clock pins had a slew of 141.5 ps at TT against 60 ps (65 of
       9,981 clock pins over, worst ``u_apb_regs.sublink_flits[4]``): each
       counter's 16 flops hang on one new clock gate on a leaf of the 1.6
       tree, which the ECO does not rebuild, and the synthesized gate was
       ICGx1. The same run's DRC draw had one marker of the V0 width rule
       (V0.M1.AUX.3) at (7.68, 76.00) um, which no later run showed.
     - serious
     - The new clock gates are ICGx8DC, which drives the 16 flops from the
       leaf within the limit. The DRC marker lay in a layout that later runs
       replaced, and was not analysed further.
     - Sign-off's ``clocks`` and ``drc`` under the six ECO configurations in
       run 2026-12-25-signoff21. The DRC deck judges a draw of windows, so a
       window of the new wiring that no draw reaches is not judged.
   * - 121
     - ``make signoff`` made the patched RTL for synthesis but not the
       patched testbench and model, which the ECO configurations' design
       descriptions name. The first 1 GHz sign-off run of the ram256 ECO in
       run 2026-12-25-signoff21 failed ``design``, ``bench``, ``coverage``,
       ``mutants``, ``gatesim``, ``power``, ``ir`` and ``goals``, and the drop
       check after it had no power report to read.
     - serious
     - ``make signoff`` makes the patched copies (``make eco-sources``)
       after synthesis, and ends with the own mutants of the added lines.
     - The repeated 1 GHz run of the ram256 ECO in run 2026-12-25-signoff21
       (SIGNOFF PASS, 30 passed) after ``make eco-sources`` in the clone, and
       run 2026-12-25-signoff22, a clean ``make signoff`` of commit d730f5c in
       one piece with no step by hand, in which all twelve configurations
       passed and the own mutants ran at the end.
   * - 122
     - In the standard block the core_clk skew at SS came to 80.4 ps against
       the limit of 80 ps in run 2026-12-25-signoff21. The leaves near the
       bank arrive late in that layout (the counters 321.2 ps against the
       earliest register's 240.8 ps), and each new clock gate adds its own
       delay on top of its leaf.
     - moderate
     - In the standard block the gates take the net that feeds the nearest
       leaf buffer (``FLITS_CLOCK_LEVEL``), which takes that buffer's delay
       off the counters. The compact and ram256 ECOs keep their gates on the
       leaves (62.4 and 59.7 ps).
     - Run 2026-12-25-flits6 (60.7 ps at SS), the standard ECO lane of run
       2026-12-25-signoff21 run again on the fix, and run
       2026-12-25-signoff22 (60.7 ps).
   * - 123
     - The copied cones read start registers straight from their output
       nets, so the new gates load start paths. In the ram256 derivative the
       worst path at 1 GHz moved from the replay counters (+41.9 ps) to
       ``u_apb_regs.cfg_mask[3]`` into ``u_replay.active`` at +21.3 ps, whose
       first net now carries 5.3 fF and a 120 ps stage to the bank's read
       mux. In the standard block it is ``u_replay.cnt_nack_ignored[0]``
       into ``cnt_nack_ignored[2]`` at +35.9 ps (+49.3 ps in 1.6), a counter
       that the read mux reads. The new paths themselves have over 280 ps.
     - moderate
     - Left as it is, because setup is met at every corner and grade. An ECO
       that reads start registers through a buffer beside each would keep
       the start paths as they were, for about 250 more cells.
     - Sign-off's ``slack`` under the ECO configurations in run
       2026-12-25-signoff21 and release runs 2026-12-25-release20 to
       release25.
   * - 124
     - The least hold slack of each ECO layout at FF is +3.07 ps (ram256),
       +3.37 ps (compact) and +3.60 ps (standard), and that of the 1.6
       layouts +2.36 to +4.55 ps. A flat analysis at a top may read hold
       inside a block a few ps worse than the block alone, which these
       margins may not cover.
     - moderate
     - None in the block: the start layouts are held to their digests, and
       the ECO's hold rounds kept the start cells locked. The integration
       notes ask the top to time hold flat at FF through the block; a miss
       there is mended on the block by hold cells in free sites, as the
       ECO's hold rounds place them.
     - Not checked: no top exists here. The block's own figures are
       sign-off's ``slack`` under the twelve configurations in run
       2026-12-25-signoff22.

Release 1.8
===========

These rows come from three faults of the RTL of release 1.7, found after its
release by simulating the cases that each row gives (rows 125 to 127), and
from the runs of release 1.8 (rows 128 to 130). Release 1.8 mends them in
the RTL and lays the three layouts out again. Row 131 is a gap in the tests
of release 1.8, found after its release with a one-line fault of the RTL
that passed every test in CI. It is closed by a test; the RTL is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 3 30 7 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 125
     - A core reset with every sublink idle, after a count of flits that is
       not a multiple of twice the FIFO depth, leaves both pointers of each
       FIFO at the same non-zero state. The write half cleared its pointer
       at core edge 4 while the read half still compared against its
       synchronized copy. When no tx_clk edge fell between core edges 3 and
       4, the read half saw the cleared pointer one tx_clk edge before it
       was held, and its gearbox, which a core reset does not reset, sent a
       whole stale or never-written flit. The share of phases is about
       1 - Tcore/Ttx. The same cause acts at a tx reset, where the read
       pointer returned to 0 while the write half still sampled it, so the
       write half could count a slot freed before its hold.
     - severe
     - Each half clears its pointer only once it has seen the other half
       held, through a synchronizer that its own reset clears and never
       presets. The write half leaves its hold only after that, and after a
       tx reset the read half stays held until it has seen the write hold
       (*Kaimai-TXS specification*, section Egress FIFO pair rule).
     - Unit tests ``fifo_reset`` and ``fifo_reset_1ghz`` (a lone core reset
       at every 5 ps of the tx_clk period and a lone tx reset at every 5 ps
       of the core_clk period, depths 7 and 4, tx_clk at 781.25 MHz and at
       0.39 and 3.95 times core_clk), with the bad runs
       ``fifo_reset_early`` (the FIFO of release 1.7), ``fifo_reset_preset``
       and ``fifo_reset_read``. The simulator resolves no synchronizer
       metastably, so a late sample is covered only as far as the phase
       sweep moves each crossing across the capture edge.
   * - 126
     - With a grant registered at every edge, a timer expiry in cycle n did
       not block the grant of edge n+1, because the scheduler saw the
       expiry only through the replay's busy flag from edge n+1. The flit
       granted at n+1 went out fresh and again at once in the replay from
       ``base``.
     - moderate
     - The grant block is the registered NACK or the expiry. The expiry
       comes from the timer, the window count and the registered
       acknowledgment, and the grant path keeps its period at 1 GHz.
     - Unit test ``timeout_grant_block`` (``REPLAY_TIMEOUT`` 10 to 40, 31
       expiries inside a stream of grants) and its bad run
       ``timeout_grant_block_open``. Sign-off's ``slack`` under the 1 GHz
       configuration of each layout.
   * - 127
     - A write of 0 to ``REPLAY_TIMEOUT`` froze a running count, and a later
       non-zero value resumed it, so a replay started a few cycles after the
       write took effect.
     - moderate
     - While ``REPLAY_TIMEOUT`` is 0 the timer is loaded with 0 at every
       edge, so a later value starts a full count at the next reload.
     - Unit test ``timeout_off`` (the replay starts exactly 300 cycles after
       the value 300 takes effect) and its bad run ``timeout_off_frozen``.
   * - 128
     - The first mend cleared the write pointer's synchronizer in the read
       half with the whole read-side clear, the wait after a tx reset
       included. Sign-off's ``crossings`` allows a pointer synchronizer to be
       cleared only by the reset state of its own half (``gated_by`` the
       holds), and failed it on the standard block in the first run of
       ``make signoff`` of release 1.8.
     - moderate
     - The synchronizer is cleared by the tx reset and the read hold only.
       ``rd_valid`` stays low through the wait, and the read hold is set at
       the edge at which the wait ends, so the read half takes no entry on a
       value sampled during the wait.
     - Sign-off's ``crossings`` on the placed standard block (10 of 10) and
       under every configuration in run 2026-12-26-signoff23, and the unit
       tests ``fifo_reset`` and ``fifo_reset_1ghz``.
   * - 129
     - The second hold round of the standard block put two buffers on scan
       input paths beside the scan ports, where the router left one M1 pin
       open after three passes and 14 after the fourth, which takes out the
       wires near the open. The via pair repair that follows then found a
       pair on an OAI21 of the ingress by the west ports, and every place
       that it tried for the cell, along the row or a row up or down, left
       two to four nets open.
     - moderate
     - Each new hold buffer is placed with two free sites on each side, and
       the same round routes clean. The via pair repair places a moved cell
       with the same padding and routes the signal nets within 1 um of it
       again with its own, which cleared the pair at the first place (37
       nets rerouted).
     - Run 2026-12-26-signoff23, whose three layouts route clean.
   * - 130
     - In the compact derivative's first layout of release 1.8 the clock
       buffer of the VC queue ``g_slice[3]``, placed just outside the
       queue's halo at its pin, sat on a rail that the core's M5 straps at
       5.4 um fed from afar, and dropped 5.8 mV (0.83%) against the 0.5%
       share.
     - moderate
     - The compact derivative's core M5 straps stand at 2.7 um. The other
       layouts, whose drop stays under the share, keep 5.4 um.
     - Sign-off's ``ir`` under both configurations of the compact derivative
       in run 2026-12-26-signoff23.
   * - 131
     - With the reset condition of ``u_replay.grant_late`` inverted, the
       register holds 0 outside reset, and the first replay read no longer
       waits for a grant one cycle older. After a lone grant with the NACK or
       timer expiry at the edge that registers it, the replay read the buffer
       two cycles early and its first copy left 1 cycle after the fresh flit
       instead of 3. Every test in CI passed: ``nack_latency`` bounds the
       latency from above only, and its back-to-back grants put a fresh flit
       in S2 in the same cycle, which holds the read anyway. The early read
       does not address the tag still in flight, which the window does not
       hold yet, so the replayed data stay right and only the timing shows
       the fault.
     - moderate
     - Unit test ``replay_wait`` at the block's ports: a lone grant and a
       replay started by a NACK or a timer expiry at each edge around it,
       with the exact gap between the fresh flit and the replayed copy, and
       the replay reads back to back.
     - Unit test ``replay_wait`` and its bad run ``replay_wait_late``, which
       applies that fault to a copy of the replay unit and fails with the
       copy 1 cycle after the fresh flit, expected 3.
