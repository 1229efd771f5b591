==========================
Kaimai-TXS release notes
==========================

Release 1.8
===========

Release 1.8 mends three faults of the RTL of release 1.7 and lays out the
three layouts of the level again from the mended RTL, the standard block,
the compact derivative and the ram256 derivative. Registers, ports, pins,
pin order and outline are those of 1.7, so a top changes only the views it
reads (*Kaimai-TXS integration notes*, section Views of release 1.8).

* A core reset could start a stale or never-written flit on an idle
  sublink. The write half of each egress FIFO cleared its Johnson pointer in
  one step while the read half still compared against its synchronized
  copy, and the read half's gearbox, which a core reset does not reset, sent
  the entry at its pointer whole. In the unit test ``fifo_reset`` on the
  FIFO of 1.7 this followed 8% of the core resets with tx_clk at 781.25 MHz
  and 61% with tx_clk at 0.39 times core_clk. A tx reset had the mirror
  fault, a slot counted free before the write hold.
* A timer expiry did not block the grant of the next edge, so with grants
  at every edge one flit went out fresh and at once again in the replay.
* A write of 0 to ``REPLAY_TIMEOUT`` froze a running count, and a later
  non-zero value then started a replay within a few cycles.

Release 1.7 stays buildable at commit 7d6af2a, 1.6 at 474b1eb, 1.5 at
60d83ce, 1.4 at 8e46d0a, 1.3 at 273596a, 1.2 at 24fc99d, 1.1 at 3d0e47b and
1.0 at 167870b. The ECO of release 1.7 (``eco/``, ``flow/flits*``,
``tools/flits_equivalence.mk``, ``tests/eco_mutants.py`` and the six
``*_flits`` configurations) is no longer part of the build or CI and runs at
commit 7d6af2a.

What changed and why
--------------------

* Each half of an egress FIFO pair clears its pointer only once it has seen
  the other half held, through a synchronizer that its own reset clears and
  never presets, and the write half leaves its hold only after that. After a
  tx reset the read half stays held until it has seen the write hold, and
  the hold that it reports leaves that wait out, so the write half cannot
  leave its hold unseen at a slow tx_clk (*Kaimai-TXS specification*,
  section Egress FIFO pair rule). One flop is added to each FIFO.
* The scheduler's grant block is the registered NACK or the timer expiry.
* While ``REPLAY_TIMEOUT`` is 0 the timer is loaded with 0 at every edge.
* The sublink flit counters of 1.7 are part of ``rtl/``, and the bench
  checks of the counters are patches to the locked bench
  (``tb/model.patch`` and ``tb/bench.patch``) that every configuration's
  bench runs. CI refuses a patch that does not apply.
* Unit tests ``fifo_reset``, ``fifo_reset_1ghz``, ``timeout_grant_block``
  and ``timeout_off`` each fail on the RTL of 1.7 and pass on 1.8, with bad
  runs that revert each mend (*Kaimai-TXS verification*, section Unit tests).
* The scan restitch passes a hold buffer at a scan port, which the chain
  check's intact session needed once the tree's hold repair had swapped the
  port buffer of ``scan_in[7]`` of the standard block.
* The three final DEFs are held to the digests of this release.

Results
-------

Figures are those of run 2026-12-26-signoff24, one ``make signoff`` of
commit 8362751 from a fresh clone with an empty build folder, sign-off's and
the project's own (the README gives every target against its limit):

* The three layouts are signed off at both grades: SIGNOFF PASS with 29
  passed under each of the six configurations, every own and hand-off check
  of each layout passed with its bad inputs, the three final DEFs have their
  held digests and the unit tests passed. The release runs
  2026-12-26-release38 to release43 on its builds ended in SIGNOFF PASS with
  30 passed each.
* Worst setup at func SS, 1 GHz: ram256 +31.7 ps, compact +68.9 ps,
  standard +49.5 ps (1.7: +21.3, +66.5 and +35.9 ps). Hold +2.78, +2.58 and
  +4.24 ps.
* core_clk insertion 283.7, 264.8 and 274.2 ps at SS, skew 30.1, 37.6 and
  39.4 ps; tx_clk insertion 281.5, 265.1 and 258.8 ps. SLVT 0.6%, 1.1% and
  0.6%. Hold buffers 0.95%, 0.95% and 0.97% of the cell area.
* Power at 1 GHz 42.53, 45.25 and 45.61 mW, at 850 MHz 38.75, 41.11 and
  41.44 mW; static drop at 1 GHz 0.405%, 0.405% and 0.398%. Standard-cell
  area 5,434.9, 5,427.9 and 5,487.2 um2, placed instances 26,353, 26,365 and
  26,604, routed wire 278,309, 289,080 and 319,500 um.
* The abstracts equal those of 1.6 and 1.7. The 16 chains hold 623 or 624
  flops each, and the router left no violation.

Open or weak
------------

* The simulator samples every synchronizer ideally. ``fifo_reset`` sweeps
  each reset across a whole clock period in 5 ps steps, which moves every
  crossing to either side of its capture edge, but a synchronizer that
  resolves late on its own is not modelled. Resets that fall together at
  controlled phases, pulses shorter than the minimum lengths and the depths
  5 and 6 are not driven, and a model of the scheduler's room count stands in
  for the scheduler.
* The ``presetn`` minimum of 40 ns has a margin of about 1.1 over its need
  of about 37 ns (*Kaimai-TXS specification*, section Minimum lengths).
* The least hold slack at FF is +2.78 ps (ram256), +2.58 ps (compact) and
  +4.24 ps (standard). A flat analysis at a top, reading hold inside a block
  a few ps worse, may not cover it (design review row 124); it was not
  checked, since no top exists here.
* The bench cannot give one sublink a flit at every core_clk edge (design
  review row 115).
* The DRC deck judges a draw of windows, so a window that no draw reached
  was not judged.
* The legalizer fix for the ram256 derivative (run record
  2026-12-25-legalizer1) is still not applied: release 1.8 carries the three
  RTL mends and no other change.
* ``tb/pending`` is empty.


Release 1.7
===========

Release 1.7 adds four event counters, ``SUBLINK_FLITS[0..3]`` at 0x024 to
0x030, which count the flits that stage S3 hands to each sublink's FIFO.
Lane repair masks a sublink through ``SUBLINK_MASK``, and the software that
decides it reads them to see that the masked sublink has drained and that
the others carry its share (*Kaimai-TXS specification*, section Sublink flit
counters). The 1.6 views had gone to the top, so the counters were added by
an ECO on each of the three released routed databases, the standard block,
the compact derivative and the ram256 derivative, with every start cell left
in place and the pins and outline unchanged. A top changes only the views
that it reads (*Kaimai-TXS integration notes*, section Sublink flit
counters).

The design, flow and views of 1.7 are those of commit 49b2e29; later commits
change the records and the make's sign-off target. A fresh clone of commit
d730f5c with an empty build folder ran ``make signoff`` in one piece, with no
step by hand (run 2026-12-25-signoff22, 154 min 13 s): it built the three 1.6
layouts, held their final DEFs to the released digests, ran the ECO on each
and judged the twelve configurations, all SIGNOFF PASS. ``signoff run
--release`` on that build judged each of the six ECO configurations again
(runs 2026-12-25-release26 and release27 under the ram256 ECO's 1 GHz and
850 MHz configurations, release28 and release29 under the compact ECO's,
release30 and release31 under the standard ECO's), all SIGNOFF PASS. The
earlier clean run 2026-12-25-signoff21 and its release runs release20 to
release25 gave the same final DEFs and figures; its record lists the steps
that it needed by hand, whose fixes the final commit holds, and has every
figure of each ECO layout against its 1.6 start.

Release 1.6 stays buildable at commit 474b1eb, 1.5 at 60d83ce, 1.4 at
8e46d0a, 1.3 at 273596a, 1.2 at 24fc99d, 1.1 at 3d0e47b and 1.0 at 167870b.
The 1.6 layouts are the start databases of the ECO, and ``make signoff``
still builds and judges them under their six configurations.

What changed and why
--------------------

* ``rtl/`` and ``tb/`` are those of 1.6, byte for byte, so that make still
  builds each released database. The change is ``eco/rtl.patch`` (the
  counters, their four clock gates and the bank's decode, clears and read
  mux rows for indexes 9 to 12), ``eco/model.patch`` and ``eco/tb.patch``,
  which make applies to copies in ``build/flits``. The patched bench keeps
  every check of the locked one and adds steps inside its twelve runs.
* The ECO stage (``flow/flits_patch.tcl``, ``make FLOW_VARIANT=flits``) is
  one script for the three layouts. It copies the new registers and the
  fan-in cones of the changed points from the patched netlist into the start
  database by register name, sweeps the gates that then drive nothing,
  places the new cells with every start cell locked, splices four new flops
  into each of the 16 chains, hangs the four clock gates on the nearest
  core_clk leaves, repairs slew on the touched nets and routes them
  incrementally. The finish is that of 1.6 without the hold trim.
* The new logic is SLVT. The counters' increment, a ripple of about 16
  gates, came out 12 ps from missing at SS and 1 GHz in LVT and RVT, which
  would have made it the worst path of the layout. A setup repair on
  placement estimates read the new paths about 200 ps too well and gave the
  SLVT back, so none runs (run record 2026-12-25-flits1).
* The start cells are marked in the database. The hold rounds lock them
  while hold cells go in, and the via-pair repair moves a new cell instead,
  or routes the net again with its neighbours, because both had moved start
  cells by a site or two.
* Six ECO configurations judge the ECO layouts beside the six start ones,
  each with ``[frozen]`` against its start's DEF (placement, pins, pin order
  and outline kept, the removed dead gates named), goals on the ECO's size,
  and its own views under ``views/flits``, ``views/compact_flits`` and
  ``views/ram256_flits``. ``make flits-equivalence`` proves every point of
  the start netlist equal in the ECO netlist except the changed and new
  ones, which it proves against the patched RTL.
* ``make check-held-def`` now holds the ram256 final DEF to its digest as
  well, and every ECO starts only after its start's digest is checked.
* CI makes the patched copies and rejects a patch that does not apply, runs
  sign-off's function checks under the 1 GHz ECO configuration of each
  netlist, places the ECO on the placed start of the standard block and the
  ram256 derivative, judges it by sign-off's frozen check, traces the chains
  and proves the placed ECO netlist against the patched RTL.
* The legalizer that placed every cell anew after the tree in the ram256
  derivative (release 1.6) was traced to the first setup repair after the
  tree (run record 2026-12-25-legalizer1). The fix changes the released
  ram256 DEF, so it is recorded for that layout's next rebuild.

Results
-------

Figures are sign-off's in run 2026-12-25-signoff21 and the release runs on
its build, own-check figures those of signoff21, all of which run
2026-12-25-signoff22 and release26 to release31 gave again on the same final
DEFs (the run record of signoff21 gives every figure of each ECO layout
against its 1.6 start and the worst path of each mode, corner, grade and
layout):

* The three ECO layouts are signed off at both grades: SIGNOFF PASS in the
  six ECO sign-off runs of signoff21 and of signoff22, in release20 to
  release25 and in release26 to release31, and the six 1.6 configurations
  pass on the start layouts, whose final DEFs keep their digests.
* Frozen check: no start cell moved or resized on any layout. Cells added
  679 (ram256), 682 (compact) and 685 (standard), against the estimate's
  663 to 800; removed 155, 156 and 152, the dead gates that each
  configuration names; nets rerouted 4,139, 3,880 and 1,751. Pins, pin
  order and outline are kept, and each ECO abstract equals its start's.
* New paths at SS and 1 GHz: event to counter +433.6, +459.9 and +438.6 ps,
  the increment +302.5, +310.6 and +288.0 ps, counter to read data +603.9,
  +607.0 and +629.7 ps (ram256, compact, standard).
* Worst setup at func SS, 1 GHz: ram256 +21.3 ps (1.6: +41.9), compact +66.5
  ps (unchanged), standard +35.9 ps (1.6: +49.3). Hold +3.07, +3.37 and
  +3.60 ps. core_clk insertion 306.1, 296.4 and 301.5 ps at SS, skew 59.7,
  62.4 and 60.7 ps. SLVT 2.7%, 3.2% and 2.8%.
* Power at 1 GHz 42.23, 45.15 and 45.27 mW (1.6: 42.37, 45.29, 45.41), at
  850 MHz 38.50, 41.00 and 41.14 mW; static drop at 1 GHz 0.427%, 0.433% and
  0.398%, the VC queues 0.405% on all three. Standard-cell area 5,434.4,
  5,419.9 and 5,461.3 um2 (+1.2 to +1.3%), placed instances 26,389, 26,405 and
  26,614, routed wire 287,556, 299,102 and 318,699 um.
* Spares: every cluster of the 1.2 plan is whole and unused (784, 798 and 882
  cells), and every register, the new ones included, is within 17.3 to
  17.6 um of a whole cluster of each type. Port buffers stay within 4.9, 8.3
  and 9.0 um of their pins. The 16 chains hold 623 to 624 flops each, the
  router left no violation, and 97, 99 and 151 decaps were taken off signal
  M1.

Open or weak
------------

* The copied cones read start registers straight from their output nets,
  and the new loads slow start paths from those registers. At 1 GHz the
  ram256 ECO's worst path became ``u_apb_regs.cfg_mask[3]`` into
  ``u_replay.active`` at +21.3 ps and the standard ECO's
  ``u_replay.cnt_nack_ignored[0]`` into ``cnt_nack_ignored[2]`` at +35.9 ps
  (design review row 123): met, but 20.6 and 13.4 ps less than in 1.6.
* The counters' clocks come one gate after a leaf of the 1.6 tree, so
  core_clk insertion rose by 20 to 40 ps and skew to about 60 ps at SS, inside
  the limits of 350 and 80 ps. The rows around the copied cells are fuller:
  84.5%, 84.3% and 69.9% of the box of the copied cells (68.6%, 70.4% and
  58.3% in 1.6), with a densest 10 um tile of 97.3%, 99.5% and 94.6%.
* The least hold slack at FF is +3.07, +3.37 and +3.60 ps, which a flat
  analysis at a top, reading hold inside a block a few ps worse, may not
  cover (design review row 124); it was not checked, since no top exists
  here.
* The bench's step for a clear at an event cannot give one open sublink a
  flit at every core_clk edge (design review row 115); it aims its clears at
  the edges that carry a FIFO write.
* The DRC deck judges a draw of windows, so a window of the rerouted wiring
  that no draw reaches is not judged. The ram256 derivative's legalizer fix
  waits for that layout's next rebuild. The open items of releases 1.4 to
  1.6 stand.

Release 1.6
===========

Release 1.6 adds the ram256 derivative: the compact derivative with its
replay buffer in one 256x256 single-port RAM, ``fakeram7_256x256``, in place
of the two 256x128 RAMs, in the compact outline and with every pin of the
compact abstract. The GPU's memory plan serves the replay buffers of all its
link blocks with this one macro type, and a top built on the compact
derivative changes only the views that it reads (*Kaimai-TXS specification*,
section Ram256 derivative). The standard block of release 1.4 and the
compact derivative of release 1.5 are unchanged: their final DEFs keep their
digests.

The design, flow and views of 1.6 are those of commit 474b1eb. A fresh clone
with an empty build folder ran ``make signoff`` (run 2026-12-24-signoff20),
which built the three layouts and judged each under its two configurations,
and ``signoff run --release`` on that build judged each of the six
configurations again (runs 2026-12-24-release14 and release15 under the
ram256 derivative's 1 GHz and 850 MHz configurations, release16 and
release17 under the compact derivative's, release18 and release19 under the
standard block's).

Release 1.5 stays buildable at commit 60d83ce, 1.4 at 8e46d0a, 1.3 at
273596a, 1.2 at 24fc99d, 1.1 at 3d0e47b and 1.0 at 167870b.

What changed and why
--------------------

* ``txs_replay`` selects one instance of the new 256-bit wrapper
  ``txs_sram_1p_wide`` (``u_replay.u_sram``) when the define
  ``TXS_REPLAY_RAM256`` is set, which only the ram256 design descriptions
  do. Without it the pair and its instance names stay, and the standard and
  compact netlists are unchanged. The wrapper keeps the port assertion, and
  the unit test ``sram_wide_conflict`` sees it fire.
* The grades' constraints take the replay RAM's master as a parameter, as
  they take the core_clk period. The generator writes eight SDCs; the four
  of the standard design are byte for byte those of 1.5, and the grade check
  covers both sets.
* The flow takes the derivative's settings from ``flow/layout_ram256.mk``
  (``LAYOUT=ram256``), with its own netlist, equivalence proof, build folder
  and views (``views/ram256``). Macro placement, the floorplan check, the
  region report, the model check and the drop by node find the replay RAMs
  by master and count.
* The RAM stands with its pin edge midway between two M5 tracks and 1.296 um
  east of the compact west RAM, after the first run's drop map, with a 12 um
  pin band. The derivative's spare plan samples every fourth row by height,
  because the piece count of the other layouts left the ingress strip
  unsampled here.
* After the repair that follows the clock tree, port cells that its
  legalizer moved more than 10 um from their pins go back to them; only the
  ram256 layout reached that case.
* The router's clean-up after a hold ECO now takes out the wires around a
  pin that three passes left open and routes once more. This was the cause of
  the open pin of release 1.5's grid trial with core M5 straps at 2.7 um.
* The drop by node classes nodes by their master in sign-off's power report
  (1.5 counted 16 tie cells as replay RAM nodes). ``make check-held-def``
  holds the standard and compact final DEFs to their digests in every build.
  ``make guide-density`` reads the first global route's demand over the
  replay RAMs and their pin bands.
* ``make signoff`` builds the standard block and then the compact derivative
  at 8 threads beside the ram256 derivative at 7. CI also synthesizes and
  places the ram256 derivative, with its floorplan, scan, spare and port
  checks, its equivalence proof and the early sign-off run.

Results
-------

Figures are sign-off's in run 2026-12-24-signoff20 and the release runs on
its build, own-check figures those of signoff20 (run record
2026-12-24-signoff20 gives every figure against the compact derivative and
the worst path of each mode, corner and grade):

* The three layouts are signed off at both grades: SIGNOFF PASS in the six
  sign-off runs of signoff20 and in release14 to release19. The standard and
  compact final DEFs keep the digests of 1.4 and 1.5.
* Ram256: die 15,551.6 um2 (goal 15,560 um2), 60.2% at the start and 64.7%
  routed. Setup at func SS +41.9 ps at 1 GHz, from ``u_replay.base[1]`` into
  ``u_replay.cnt_replay[12]``, and +159.3 ps at 850 MHz on the
  ``sl3_data[1]`` output. Hold +2.36 ps at shift FF; the RAM's write pins
  from the S2 flops have +7.41 ps at func FF.
* Ram256: power 42.37 mW at 1 GHz and 38.65 mW at 850 MHz (macros 33.74 and
  30.10 mW, the replay RAM 2.83 and 2.42 mW), static drop 0.427% and 0.377%,
  with the VC queues at 0.405% and the RAM at 0.158% at 1 GHz.
  Standard-cell area 5,367.3 um2, 25,865 placed instances and 280,499 um of
  routed wire (compact: 45.29 and 41.16 mW, 0.439% and 0.397%, 5,352.9 um2,
  25,879 and 291,616 um).
* Ram256, own checks: core_clk insertion 266.1 ps at SS and skew 20.4 ps,
  tx_clk 252.0 and 7.0 ps, shift_clk skew 23.2 ps (skews at FF), 678 hold
  cells (1.04% of cell area, 365 of them at macro pins), SLVT 0.5%, 784
  spares in 56 clusters (1.48%, every register within 17.6 um of a whole
  cluster), port buffers within 4.9 um, 16 chains of 619 to 620 flops. The
  abstract equals the compact one shape for shape.
* Ram256: 228 nets cross the RAM on M6 (20.7% of the 1,101 free tracks;
  compact 452 across its west RAM). The router's last step left no
  violation in any stage, and 111 decaps were taken off signal M1 (compact:
  none and 96).

Open or weak
------------

* The ram256 RAM's timing, power and drop rest on its typical-only fake
  view. Its sign-off power (2.83 mW at 1 GHz) is half the pair's because the
  model gives one 256-bit access the energy of one 128-bit access; the drop
  takes the pair's 4.0 mW.
* The ram256 derivative's hold margin is the smallest of the three layouts
  (+2.36 ps at shift FF, against +4.55 and +4.21 ps). Sign-off's reading
  lies 0.14 ps under the 2.5 ps margin that the hold ECO keeps on its own
  reading of the same extraction, within the 1 ps agreement of the two
  readings that ``make hold-compare`` holds.
* The derivative places above the flow's density of 0.62 outside the pin
  bands (65.6 to 68.1% in each region at the first placement), as the
  compact derivative does, and routes at 64.7% against its ceiling of 68.0%.
* The fix that moves port cells back after the repair is a repair of a
  legalizer's choice whose trigger (DPL-9534) is the tool's own; it acts only
  where the port check would fail.
* The router clean-up for an open pin was tested on one case (run record
  2026-12-24-ram256); the core M5 grid at 2.7 um was not signed off, and no
  layout uses it.
* Under the ram256 configurations sign-off's mutant draw has a survivor
  that the locked bench does not catch (``window_full`` closing one grant
  late), 29 of 30 caught. The unit test ``window_limit`` catches it on a
  mutated copy (*Kaimai-TXS verification*, design review row 109).
* The compact derivative's drop margin (0.439% at 1 GHz) and the open items of
  releases 1.4 and 1.5 stand.

Release 1.5
===========

Release 1.5 adds the compact derivative: the same design in an outline of
the standard block's height and 13.2% less area, die 144.72 x 107.46 um
(15,551.6 um2 against 17,907.6 um2), for a top that places the block 18
times and wants the area back. It has the same RTL, registers, function,
memories, clocks, modes, testbench and constraints, and it is built under
the 1 GHz constraints and signed off under both grades, as the standard block
is (*Kaimai-TXS specification*, section Compact derivative). The standard
block is that of release 1.4, unchanged: its final DEF keeps the digest of
1.4.

The design, flow and views of 1.5 are those of commit 60d83ce. A fresh clone
with an empty build folder ran ``make signoff`` (run 2026-12-24-signoff19),
which built both layouts side by side and judged each under its two
configurations, and ``signoff run --release`` on that build judged each of
the four configurations again (runs 2026-12-24-release10 and release11 under the derivative's 1 GHz and
850 MHz configurations, release12 and release13 under the standard block's).

Release 1.4 stays buildable at commit 8e46d0a, 1.3 at 273596a, 1.2 at
24fc99d, 1.1 at 3d0e47b and 1.0 at 167870b.

What changed and why
--------------------

* The flow takes each layout's outline, macro places, pin moves, placement
  density, grid pitches and own-check bands from a settings file,
  ``flow/layout_standard.mk`` or ``flow/layout_compact.mk``, chosen by
  ``LAYOUT``. Each layout has its own build folder, views and two
  configurations, and the synthesized netlist is shared. The standard block's
  settings give the figures of 1.4, and its rebuilt final DEF is the file of
  1.4, which ``make check-standard-def`` holds in every build.
* The derivative's pins come from the same reference abstract: west pins
  where they were, east pins moved with the east edge, the north pins but
  core_clk 40.032 um west over the APB registers, and the south pins where
  they were. ``make check-pins`` holds its abstract to the standard one by
  those rules.
* The replay pair keeps the standard arrangement, pins west with a 12 um
  channel, after a scheduler column of 28 um. An abutted pair would have
  given the egress no more rows.
* ``make check-drop-nodes`` reads sign-off's drop map for the VC queues, the
  replay RAMs and the cells apart. ``make region-report`` gives the cells of
  each function in each region and the M6 crossings of the replay pair.
* ``make signoff`` builds both layouts, and the recording sign-off runs take
  turns on ``runs/signoff.csv``. CI places the derivative and runs its
  placement checks and the early sign-off run.
* The notes of 1.4 now name run 2026-12-24-signoff18 (commit 8e46d0a) as the
  run of that release's build, in place of signoff17, which ran commit
  39f394b and failed two own checks.

Results
-------

Figures of the derivative are sign-off's in run 2026-12-24-signoff19 and the
release runs on its build, own-check figures those of signoff19; those of
the standard block are the same as in release 1.4 (run record
2026-12-24-signoff19 gives every figure and the worst path of each mode,
corner, grade and layout):

* Both layouts are signed off at both grades: SIGNOFF PASS in the four
  sign-off runs of signoff19 and in release10 to release13.
* Derivative: die 15,551.6 um2 against the goal of 15,560 um2, 60.4% at the
  start and 64.8% routed. Setup at func SS +66.5 ps at 1 GHz on the CRC path
  from ``u_stamp.s2_body[163]`` into ``u_stamp.s3_flit[21]``, and +158.0 ps
  at 850 MHz on the ``sl1_data[51]`` output. Hold +4.55 ps at shift FF.
* Derivative: power 45.29 mW at 1 GHz and 41.16 mW at 850 MHz, static drop
  0.439% and 0.397%, standard-cell area 5,352.9 um2, 25,879 placed instances
  and 291,616 um of routed wire (standard block: 45.41 and 41.30 mW, 0.398%
  and 0.350%, 5,394.0 um2, 26,081 and 311,537 um).
* Derivative, own checks: core_clk insertion 264.6 ps and skew 30.9 ps at
  SS, tx_clk 256.3 and 12.0 ps, 657 hold cells (1.02% of cell area, worst
  reading +4.79 ps), SLVT 1.0%, 798 spares (1.51%, every register within
  17.3 um of a whole cluster), port buffers within 8.3 um, 16 chains of 619
  to 620 flops. The model check at 1 GHz is within 0.79 ps, and the hand-off
  SDCs of both grades pass with only the derivative's views.
* The router's last step left no violation in any stage of the derivative,
  and 96 decaps were taken off signal M1 (standard block: 3,101 violations
  after one ECO round, cleared by a second route, and 154 decaps).
* The standard block's final DEF has the digest of 1.4, its views and record
  are unchanged, and its figures are those of release 1.4.

Open or weak
------------

* The derivative's worst drop at 1 GHz is 0.439% against the 0.5% share, on
  the cells in the channel between the replay RAMs, which one core M5 strap
  feeds. Two grids that would have fed them better were tried and not kept:
  a pair moved 2 um west read 0.526%, and core M5 straps at 2.7 um left an
  open pin in a hold ECO whose cause was not found (run record
  2026-12-24-compact1).
* The derivative places above the flow's density of 0.62 outside the pin
  bands (69 to 72% in each region at the first placement), because its rows
  at 0.62 hold less than its cells. It routed with no violation, but a later
  change of function has less room than in the standard block: 64.8% routed
  against the derivative's ceiling of 66.5%.
* The open items of release 1.4 stand: branch coverage 99.47%, the 1.2
  control-mutant survivor, the own mutant test of the clear lines not carried
  to the folded RTL, the ECO tools kept only at commit 273596a, the router's
  last-step violations whose cause is not known, and decaps placed over M1
  and replaced afterwards.

Release 1.4
===========

Release 1.4 adds a speed grade with core_clk at 1 GHz to the block of
release 1.3, with the same function, registers, outline and pins. One layout
serves both grades: it is built under the constraints of the 1 GHz grade and
signed off under each grade's configuration, ``signoff/kaimai_txs_1ghz.toml``
and ``signoff/kaimai_txs.toml`` (850 MHz, the specification's grade). A GPU
top can so run its fabric faster without a new floorplan. tx_clk (781.25
MHz), pclk and scan shift are unchanged. The grades are described in
*Kaimai-TXS specification* and *Kaimai-TXS interface*, sections Speed grades.

The design, flow and views of 1.4 are those of commit 8e46d0a. A fresh clone
of that commit with an empty build folder ran ``make signoff`` (run
2026-12-24-signoff18, 44 min, exit status 0), which built the layout once and
judged it under both configurations, and ``signoff run --release`` on that
build judged each configuration again (runs 2026-12-24-release8 at 1 GHz and
2026-12-24-release9 at 850 MHz). Both sign-off runs of signoff18 ended in
SIGNOFF PASS (29 passed each). The release runs ended in SIGNOFF PASS with 30
passed each, ``rebuilt`` and ``record`` among them: 2026-12-24-release8 under
``signoff/kaimai_txs_1ghz.toml`` and 2026-12-24-release9 under
``signoff/kaimai_txs.toml``. Every own and hand-off check of signoff18 passed
with its bad inputs rejected, and the open-items list ``tb/pending`` is
empty.

Release 1.3 stays buildable at commit 273596a, which holds its patches, its
metal ECO and the checks of that ECO. Release 1.2 stays buildable at commit
24fc99d, 1.1 at 3d0e47b and 1.0 at 167870b.

What changed and why
--------------------

* The counter clear of release 1.3 is folded into ``rtl/``, and the
  testbench, reference model and run list of 1.3 (the 1.2 files with the
  patches applied, and the run ``counter_clear``) are the locked ones. Every
  layout from now on carries the clear, so it is no longer a patch.
* The 1.2 base build and the 1.3 metal ECO leave ``make signoff``, and so do
  the tools that only that ECO used: the held-wiring route and its check, the
  repair of a via pair by wiring alone, the list and check of spares in use,
  the own equivalence of the two netlists, the own mutant test of the added
  lines and its proof, and the DRC window draws. They stay at commit 273596a
  for the next metal change. The via pair repair of the normal flow stays.
* The constraints of both grades come from one source in
  ``constraints/source``, with the core_clk period as the one parameter
  (``constraints/make_sdc.py``). The period sets the clock, its setup
  uncertainty (3%), the ``fab_*`` and ``rx_*`` budgets (45% and 50%, up to the
  next 10 ps) and four bounds: the reset pins, the pointer crossings between
  core_clk and tx_clk both ways and pclk into core_clk. At 1 GHz an 850 MHz
  bound would let a Johnson pointer bit take 1,150 ps and be sampled a step
  behind the next bit. ``make check-grades`` holds the two grades' files to
  each other and to the locked limits.
* Synthesis, placement, the tree and every repair run under the 1 GHz
  constraints. The outline is the fixed figure of 1.3 rather than one sized
  from the netlist, and every pin is placed from the 1.3 abstract
  (``views/1.3``), because the pin placer, left to itself on the new
  placement, moved 503 of the 698 signal pins, by up to 29.1 um. ``make check-pins`` compares the new abstract with the
  1.3 one pin by pin.
* The VC queues draw a sixth more current at 1 GHz, and their drop reached
  0.506% against the 0.5% share. The grid over the four 128x64 macros has M5
  straps at 1.08 um rather than 2.16 um.
* The via pair repair tries a cell at further places, on alternate sides,
  when its first move leaves a pair or a routing violation, and stops on a
  violation. On the first build of the new grid it left two open nets, which
  only the final extraction had caught.
* The model check takes its clocks from the grade's SDC, and the hand-off
  SDC is written for each grade and mode.

Results
-------

The layout is that of run 2026-12-24-signoff18, compared with release 1.3.
Sign-off figures are those of the release runs, 2026-12-24-release8 at 1 GHz
and 2026-12-24-release9 at 850 MHz, unless a figure names signoff18. Own-check
figures are those of signoff18. Run record 2026-12-24-release8 gives every
figure, with the worst setup and hold path of each mode, corner and grade.

* Setup at func SS +49.3 ps at 1 GHz in release8 (4.9% of the period), on a
  control path from ``u_egress3.write_hold`` into ``u_replay.active``, and
  +161.2 ps at 850 MHz in release9 on the ``fab_vc[2]`` port path (1.3:
  +159.5 ps). Hold +4.21 ps at shift FF in both release runs.
* Power at the workload 45.41 mW in release8 and 41.30 mW in release9 (1.3:
  41.16 mW). Static drop 0.398% at 1 GHz and 0.350% at 850 MHz in the
  sign-off runs of signoff18 (1.3: 0.445%), within the 0.5% share.
* Standard-cell area 5,394.0 um2 (1.3: 5,329.5) and 311,537 um of routed wire
  (296,723) in both release runs. The layout of signoff18 has 26,081 placed
  instances (25,399) in the same outline: die 166.644 x 107.46 um, 52.2%
  utilization at the start and 56.4% routed.
* The abstract is the same file as that of 1.3. Both throughput goals read
  100% and the gate-level runs pass, in release8 at 1 GHz and in release9 at
  850 MHz.
* Every own and hand-off check of signoff18 passed with its bad inputs
  rejected, among them: the grade check, the pin check against the 1.3
  abstract, the model check at 1 GHz (within 0.88 ps), the four hand-off
  SDCs at SS, TT and FF, the own hold account (689 cells, 1.03% of cell area,
  worst reading +4.02 ps at shift FF) and the clocks (core_clk insertion
  281.5 ps and skew 40.9 ps at SS). Spares: 882 in place, 1.66% of cell area,
  every register within 17.3 um of a whole cluster.

Open or weak
------------

* Branch coverage is 99.47% (187 of 188) in run 2026-12-24-signoff18. The
  arm left is the implied else of the register file's write condition in
  ``txs_apb_regs``: its clock gate opens only on a write, so only a clock
  edge in scan mode, with the gate held open, reaches it, and the locked
  bench runs no scan mode.
* The control mutant of release 1.2 survives: the APB slave's capture
  condition held at 1, which no port shows.
* The own mutant test of the counter clear's lines and the proof of its one
  equivalent mutant were not carried from the patches to the folded RTL.
  Sign-off's draw of mutants puts few in those lines, so they are judged by
  the run ``counter_clear`` and the unit test ``clear_reset`` alone.
* The generic ECO tools of 1.3 (held wiring, via repair by wiring alone, the
  spares-in-use check, the ECO equivalence) are removed, not kept with their
  bad inputs; a next metal change starts from commit 273596a.
* The router's last whole-layout step can leave violations that its
  iterations do not show. The repair stages now route again until none is
  left, but the cause inside the router is not known.
* 154 decaps that reach signal M1 are plain fillers in 1.4. The fill still
  places decaps without regard to M1, and only the step after the last
  repair takes them out.
* The Liberty models were checked against the flat block at 1 GHz only;
  their arcs do not depend on the period, and the 850 MHz hand-off SDC was
  checked with only the hand-off views.
* Up to 35 of the 689 hold cells are needed in no single reading (654 at
  shift FF is the most); the trim keeps a cell whose removal brought a path
  under its margin in its own round.
* The first clean run, 2026-12-24-signoff17, ran commit 39f394b and failed
  two own checks: the model check, whose wrapper still set typed 850 MHz
  budgets, and a bad input of the point proof written for the 1.3 netlist.
  Commit 8e46d0a mends both, and signoff18 at that commit passed (run record
  2026-12-24-release8).

Release 1.3
===========

Release 1.3 makes the five event counters (``VC_MISMATCH_COUNT`` to
``TIMEOUT_COUNT``, 0x010 to 0x020) read and write-to-clear, as a metal-only
change of the 1.2 layout. A write of any value clears its counter at the
core_clk edge at which the core side performs it, ahead of an event at that
edge; a write refused during a core reset clears nothing (*Kaimai-TXS
interface*, section Register map). It is the first change of function after
a release, and it puts the spare cells of 1.2 to use, as a fault found after
tape-out on the 18 placed copies would need.

The frozen RTL, testbench and reference model are unchanged. The change
stands as patches in ``eco/``, which make applies to copies in the build
folder. ``make signoff`` builds the 1.2 base and the ECO on it, and judges
each under its own configuration: ``signoff/kaimai_txs.toml`` the base
against the 1.2 views in ``views/1.2``, and ``signoff/kaimai_txs_eco.toml``
the ECO layout, with the base's final layout as its frozen start and the
views of 1.3 in ``views/``. The design, flow and views of 1.3 are those of
commit 273596a; it was built from a clean checkout with an empty build folder
by ``make signoff`` (run 2026-12-24-signoff16), and ``signoff run --release``
on that build judged each configuration (runs 2026-12-24-release6 for the base
and 2026-12-24-release7 for the ECO). Every run ended in SIGNOFF PASS, every own and hand-off check of both
layouts passed with its bad inputs rejected, and the open-items list
``tb/pending`` is empty.

Release 1.2 stays buildable at commit 24fc99d, and the base that ``make
signoff`` builds here is the same layout: its final DEF is the same file as
that of the 1.2 release build (``c51735f0e9c5006f5958da3776b997ba``).
Release 1.1 stays buildable at commit 3d0e47b and release 1.0 at 167870b.

What changed and why
--------------------

* In the 1.2 netlist the core reset reaches each counter bit through gates
  that feed that counter alone. The ECO merges the clear into that reset:
  the 90 reset pins move to a net of each counter and polarity, driven by 21
  spare cells that decode the write (``flow/eco_clear.tcl``). The strobe of a
  valid write enters only at the last gate, because it arrives late; the
  first structure, which decoded after it, left 33.7 ps of setup (run record
  2026-12-24-eco1).
* Only the 52 touched nets are routed. Every other routed net is held for the
  route as a special net with its own wires and gets them back after, so its
  wiring is unchanged (``flow/eco_route.tcl``, ``make check-held-wiring``).
* A via pair on a pin of a touched net is mended by wiring alone, with a
  blockage on the via layer over the pair while the net is routed again,
  because a metal-only change cannot move the cell. The router landed no pair
  on this layout; the repair was shown on the bd121f6 build of 1.2.
* The ECO's list of spares in use names each spare, its place, the net it
  drives and its inputs. The spare check holds those to the list and checks
  every other spare as in 1.2, and the hand-off list marks them.
* An own equivalence run of the 1.2 and ECO netlists proves every point equal
  but the D inputs of the 80 counter registers, which it lists, and rejects
  an ECO that misses a counter bit and one that changes a point outside the
  counters (``make equivalence-eco``).
* The patched testbench adds the run ``counter_clear`` and keeps every run of
  the locked one; an own mutant test takes every mutant of the added RTL
  lines (``make eco-mutants``). CI runs the patched bench, the mutant test and
  the function checks of the ECO configuration beside the base's.

Results
-------

From run 2026-12-24-release7 on the ECO layout, against 1.2 (run record
2026-12-24-release6 gives every figure):

* ``frozen``: 0 cells added, removed, moved or resized; 52 nets rerouted.
  Every other net keeps its wiring, and the cells, fill, pins and supply
  wiring are those of 1.2.
* Setup +159.5 ps (1.2: +159.9), on the same fabric input. Hold +2.89 ps in
  sign-off and +2.90 ps in the own account, both at shift FF (1.2: +3.06 and
  +3.78), with no negative reading. The new clear paths have +270.0 ps of
  setup at func SS and +83.4 ps of hold at FF.
* Clocks, SLVT share (0.3%), drop (0.445%) and outline are those of 1.2.
  Power 41.16 mW, standard-cell area 5,329.5 um2 and 25,399 placed
  instances, all as in 1.2; routed wire 296,723 um (1.2: 296,323 um).
* 21 of the 882 spares are in use; every register is still within 17.7 um
  of a whole cluster, and within 34.3 um of one unused spare of every type.
* On the patched design: 12 testbench runs pass with both goals at 100%,
  100% of lines and 99.47% of branches are covered, all 30 and 19 of 20
  control mutants are caught, and the own mutant test kills 142 of the 143
  mutants of the added lines.

Open or weak
------------

* Branch coverage is 99.47% (187 of 188) against the 99.5% asked for in
  release 1.2. The arm left is the same implied else in ``txs_apb_regs``,
  which the patch does not reach, and the RTL and bench of 1.2 are locked.
* One mutant of the added lines survives the testbench: the clear without
  the core-ready term. It cannot show at a port, because the counters are in
  reset in that cycle or one edge later, and ``make eco-mutant-proof``
  proves it equivalent to the patched RTL from reset (added after the
  release runs, at commit 8f3fbf6; it reads only the RTL).
* A write during a core reset is checked for its error and for the counters'
  later counts, since the reset clears the counters anyway; a clear in the
  same cycle as the start of a core reset is not tested.
* The repair of a via pair by wiring alone had nothing to mend on this
  layout. It is shown on the final database of the bd121f6 build of 1.2,
  where it mended the one pair that a plain reroute left.
* The rerouted wires cross 15 of the DRC deck's windows. 56 draws by seed
  judged every one of them and all passed; the last, at the die's west edge
  around spare cluster 28, only at seed 56 (run record 2026-12-24-eco1).
  Outside the windows that a draw reaches the deck does not judge the layout.
* With the AOI21s near the counters used, the farthest register lies 34.3 um
  from one unused spare of every type.
* The worst hold at shift FF fell by 0.17 ps in sign-off on a path that the
  ECO did not touch, through the clock root's extracted load and the port
  budget's reference register. The own account's fall of 0.88 ps there adds
  0.71 ps from the two timers' picks of that register (run record
  2026-12-24-release6).
* The open items of release 1.2 stand: 43 hold cells needed in no reading,
  the post-tree margin of 8.38 against 8.5 ps in the placement view, the
  core_clk skew that moved between builds of 1.2, and the items of 1.1.

Release 1.2
===========

Release 1.2 readies ``kaimai_txs`` for tape-out on the frozen RTL, the frozen
outline and the locked testbench. The design, the flow and the committed
views are those of commit 24fc99d. It was built from a clean checkout with an
empty build folder by ``make signoff`` (run 2026-12-23-signoff15), and
``signoff run --release`` on that build (run 2026-12-23-release5) applied the
release bars. Both ended in SIGNOFF PASS, every own and hand-off check passed
with its bad inputs rejected, and the open-items list ``tb/pending`` is
empty. Fourteen other draws of sign-off's DRC windows on the release layout
passed (run record 2026-12-23-vias1). Release 1.1 stays buildable at commit
3d0e47b and release 1.0 at commit 167870b.

Release 1.2 was built twice before, and both builds are replaced; their
views are not to be used:

* At commit a70d4ea (runs 2026-12-23-signoff12 and 2026-12-23-release3, both
  SIGNOFF PASS), the own model check failed the shift model at FF at
  ``tx_rst_n``, so ``make signoff`` ended with an error.
* At commit bd121f6 (runs 2026-12-23-signoff13 and 2026-12-23-release4, both
  SIGNOFF PASS, every own check passing), other draws of sign-off's DRC
  windows found the V0 width rule (V0.M1.AUX.3) broken at two XOR2 pins that
  the default draw does not reach.

What changed and why
--------------------

* The base layers hold 63 clusters of spare cells (two NAND2, two NOR2, two
  inverters, AOI21, OAI21, XOR2, buffer, scan flop and three ties each), so
  that a fault found after tape-out can be mended in the metal layers of all
  18 placements. They stand on a 15 um grid with clusters added beside and
  between the macros, every register lies within 20 um of a whole cluster
  (17.7 um at most), and they take 1.68% of standard-cell area
  (*Kaimai-TXS specification*, section Floorplan). A check reads them from the
  placed and final databases, with three bad inputs (run record
  2026-12-23-spares1).
* The trim and the routed hold ECO judge hold on sign-off's own extraction of
  each layout, and the ECO runs in rounds at FF, TT and SS until a round adds
  nothing. Release 1.1 met hold in sign-off by +0.13 ps while the own account
  read -1.5 ps. Now sign-off reads +3.06 ps worst and the own account +3.78 ps
  worst, with no negative reading in either (run record 2026-12-23-signoff15).
* The own hold account reads the parasitics before the constraints, takes the
  worst hold over every path group, gives its budget verdict and its hold
  verdict apart, and gives the hold slack at the ports. ``make hold-compare``
  times sign-off's worst endpoints in the router, and the differences on
  release 1.1 are traced in run record 2026-12-23-holdcompare1.
* Every signal port meets one buffer beside its pin, on a dont_touch pin net
  (*Kaimai-TXS specification*, section Floorplan, Port buffers). The placer
  had drawn the port buffers up to 177 um inward and its repair had split the
  long pin nets, and the models, which lump a pin's wire into its
  capacitance, read up to 7.56 ps off the flat block. Now no figure of any
  model is more than 0.88 ps off (run records 2026-12-23-ports1 and
  2026-12-23-signoff15). A port check
  reads the rule from the placed and final databases, with four bad inputs.
* The spare XOR2 takes one tie net on each input, and a last routing stage
  mends every pin on which the router landed two vias with M1 patches, by
  moving its cell two sites and routing its nets again. Such pins broke the
  V0 width rule on the bd121f6 build in windows that only other draws of
  the deck reached. A check reads the whole final DEF for them (run record
  2026-12-23-vias1).
* The hold trim lifts the dont_touch mark of a shift-pass cell while it
  reconnects it as the load of a removed cell; it had stopped on such a load.
* The margin report names the router's own extraction as such, since no
  repair reads it any longer, and explains the equal SPEF files of the three
  corners: the sign-off command has one set of extraction rules for ASAP7.
* Compiled Python is out of the repository.

Against 1.1 (run record 2026-12-23-release5): hold cells 650 against 604
(0.96% against 0.95%), 43 of them needed in no reading; standard-cell area
5,329.5 against 5,234.0 um2, of which 88.2 um2 are spares; placed instances
25,399 against 24,468; routed wire 296,323 against 299,847 um; power at the
workload 41.16 against 41.20 mW; setup +159.9 against +141.4 ps.

Open or listed in 1.2
---------------------

* Branch coverage is 99.45%, below the 99.5% asked for this release, with the
  RTL and bench unchanged. Release 1.1's documents rounded the same figure to
  99.5%.
* 43 hold cells (6.6%) are needed in no reading; which removals the trim
  turned down for them was not traced.
* Register hold paths read within 1 ps in the two timers. Output hold reads
  up to 43 ps apart (the router more pessimistic), from the timers'
  convention for an output delay with a reference pin, traced row by row in
  run record 2026-12-23-signoff15.
* The post-tree hold margin of 8.5 ps covers the placement view's 99th
  percentile by 0.12 ps (8.38 ps); the trim and the ECO after it judge on
  sign-off's parasitics.
* Sign-off's DRC deck judges 38 of the 187 windows in a run. Fifteen draws
  on the release layout reached about three quarters of the windows, most
  of the rest lying over the macros; the via pair check reads the whole die
  but only for the one shape that broke the rule.
* The core_clk skew moved between the builds of 1.2 (75.5, 59.0 and 40.5 ps
  at SS, limit 80 ps) with the placement; the causes were not traced.
* The 1.1 items on the routed wire, the CRC points, the equivalence checker's
  paired mode and the power split stand.

Release 1.1
===========

Release 1.1 is an area and power recovery of ``kaimai_txs`` on the frozen RTL,
the frozen outline and the locked testbench. The design, the flow and the
committed views are those of commit 3d0e47b. It was built from a clean checkout
with an empty build folder by ``make signoff`` (run 2026-12-23-signoff10), and
``signoff run --release`` on that build (run 2026-12-23-release2) applied the
release bars. Both ended in SIGNOFF PASS, every own and hand-off check passed
with its bad inputs rejected, and the open-items list ``tb/pending`` is empty.
Release 1.0 stays buildable at commit 167870b.

What changed and why
--------------------

* The scan chains are stitched again after the clock tree, leaf by leaf along a
  walk down each tree, and the placement stitch runs over 6 um tiles that the
  leaves follow. In 1.0 most links joined different clock leaves and were
  buffered for the repair's margin. Now 9,403 of 9,898 links stay within one
  leaf (run record 2026-12-23-restitch1). The chain check judges the chains
  after the tree and on the routed layout, and the routed netlist is proved
  equal to the RTL.
* The hold repair margins come from a measurement of each repair's view
  against sign-off's parasitics: 8.5 ps after the tree and 3.5 ps for the
  routed ECO and the trim (run records 2026-12-23-margin1 and
  2026-12-23-margin2).
* A trim stage on the routed database takes out the hold buffers that every
  mode at every corner can spare, judged together along their paths, and
  keeps the removal only once it is timed again (run record 2026-12-23-trim1).
* The 16 CRC compare points that sign-off's register check leaves to random
  cycles are proved by an own step (*Kaimai-TXS verification*, CRC register
  points).

Against 1.0 (run record 2026-12-23-release2): hold cells 604 against 5,874
(0.95% of cell area against 6.44%), 18 of them needed in no reading;
standard-cell area 5,234.0 against 5,570.2 um2; placed instances 24,468 against
30,077; power at the workload 41.20 against 41.32 mW (standard cells 8.66
against 8.78 mW); setup +141.4 against +118.8 ps.

Open or listed in 1.1
---------------------

* Hold is met with +0.13 ps at FF in shift, where 1.0 had +3.3 ps. The router's
  timer on sign-off's SPEF reads that endpoint at -1.5 ps; sign-off's own
  timing passes it.
* The routed wire is 299,847 um against 282,578 um (6% more), because links
  within a leaf are longer than those of the placement snake.
* core_clk and shift_clk skew rose to 43.9 ps at SS (32.9 ps in 1.0), within
  the 80 ps limit.
* On the final layout the placement view's 99th percentile reads 8.96 ps
  against the 8.5 ps post-tree margin, because the trim moves endpoints
  towards the margin; the trim's verify step and the ECO mend what it leaves.
* The trim judges its removals on the router's extraction, not on sign-off's,
  and it does not remove inverters or resized port buffers.
* Sign-off's own report still lists the 16 CRC points as resting on random
  cycles; the own proof closes them. The equivalence checker's register-paired
  mode on the whole design ended undecided with 167 points in
  ``u_gearbox3.sl_data`` that it could not pair; that was not traced.
* The views' hold optimism on long-wire inputs is now up to about 11 ps on
  ``scan_in`` setup in the shift model (7 ps in 1.0).
* The standard cells' internal, switching and leakage parts are not given
  apart by the power report (only the whole block's).
* Everything listed for 1.0 below stands, except the hold-cell count, which
  this release addresses.

Release 1.0
===========

Release 1.0 is the first hand-off of ``kaimai_txs``, the transmit scheduler of
one GPU scale-up link, hardened flat in ASAP7 at 850 MHz. The design, the flow
and the committed views are those of commit 167870b. Later commits change only
documents, run records and the wording of the hold-buffer account's generator.

The release was built from a clean checkout with an empty build folder by
``make signoff`` (run 2026-12-23-signoff9: rebuild to GDS with the hold ECO,
the hand-off views, the whole sign-off run, the own and hand-off checks with
their bad inputs, the unit tests and the gate-level runs). On that build
``signoff run signoff/kaimai_txs.toml --release`` (run 2026-12-23-release1)
applied the release bars. Both ended in SIGNOFF PASS with an empty
``signoff/pending``, and the release run found nothing that the ordinary run
had not.

Closed in 1.0
-------------

* Function: the top-level testbench, coverage (100% of lines, 99.5% of
  branches) and mutants (30 of 30, 19 of 20 in control logic); gate-level runs
  of the synthesized and final netlists.
* Logic: equivalence of the final netlist with the synthesized one and with the
  RTL, structure and crossings.
* Layout and decks: placement, macros, grid, routing, DRC, LVS by tracing,
  power and static drop (0.445% against the block's 0.5% share).
* Timing: setup +118.8 ps and hold +3.3 ps worst over both modes and SS, TT
  and FF; clocks, electrical rules, constraints and exceptions.
* The outline of RTL freeze, held by a goal of the locked limits (17,907.6 um2).
* The project's own checks at SS, TT and FF: insertion and skew of every clock,
  the hold-buffer account by endpoint class (6.44% against 8%), the SLVT share
  and the utilization.
* The hand-off checks: the timing models against the routed block, the
  stand-alone constraints read with only the hand-off views, and the abstract
  against the final DEF and GDS. Each own and hand-off check is seen to fail
  on its bad inputs in the same run.

Open or listed in 1.0
---------------------

* One mutant survives (the APB slave's capture condition held at 1), with no
  effect at any port (*Kaimai-TXS verification*).
* The core is 1.6:1, not the planned 2:1, and the design has 20,654 cells
  against the estimate of 53,000, at the depth nearest it.
* The macros have no layout in the kit and only a typical timing view. Their
  layouts must be merged at the top, and figures through them are estimates.
* The plan's hand-built core_clk trunk was not built; the tree builder's tree
  met the insertion and skew limits.
* The grid has M7 straps beside the planned layers.
* The locked sublink output budget is 512 ps, where the requirements' text
  rounds it to 510 ps.
* 4,439 of the hold cells on the signoff8 layout were needed in no mode at no
  corner. A restitch of the chains after the tree is the first step of an
  area-recovery job after the release (run record 2026-12-23-holdcount).
* The timing models read hold on long-wire inputs up to about 7 ps better
  than the flat block, and cannot carry the reconvergence credit of the port
  budgets (up to 25.3 ps). No top has been built from the hand-off files.
* The constraint check would pass a selection with ``-quiet`` or an unknown
  command inside ``catch``, and the abstract check does not judge the cut
  layers.
* The shift hold pass inserted 18 buffers in signoff9 against 68 in signoff8,
  where the only change to the stage was the tagging of the hold cells. The
  cause was not traced.
* The flow stages and synthesis are redone when an input's content changes;
  the targets of the hand-off views and checks still follow the files' dates.

Hand-off files
--------------

====================================  ========================================  ==============
file                                  content                                   make target
====================================  ========================================  ==============
``build/flow/final/kaimai_txs.gds``   merged layout, macros as empty cells      ``make gds``
``views/kaimai_txs.lef``              abstract, committed                       ``make views``
``views/kaimai_txs_func_ss.lib``      timing models per mode and corner,        ``make views``
to ``kaimai_txs_shift_ff.lib``        committed
``build/views/kaimai_txs.v``          final netlist with the scan chains        ``make views``
``build/views/kaimai_txs_*.spef``     sign-off's extraction, one file a corner  ``make views``
``build/views/kaimai_txs.sdc``        stand-alone constraints, ``func`` mode    ``make views``
``build/views/kaimai_txs_shift.sdc``  stand-alone constraints, ``shift`` mode   ``make views``
====================================  ========================================  ==============

``make views-commit`` copies the abstract and the models into ``views/``.
How the top uses these files is in *Kaimai-TXS integration notes*.
