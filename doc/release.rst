==========================
Kaimai-TXS release notes
==========================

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
