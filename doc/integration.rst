==============================
Kaimai-TXS integration notes
==============================

Kaimai-TXS is hardened once as the flat block ``kaimai_txs`` and placed 18
times on the GPU, once for each link. Each instance takes flits from the
fabric on its west edge, sends them on four sublinks to the PHY on its east
edge, takes returns from its link's receive layer on its south edge and its
configuration over APB on its north edge. The pins of each interface sit on
that edge, so the instance should be placed with its west edge toward the
fabric and its east edge toward its PHY. Ports, budgets and registers are in
*Kaimai-TXS interface*.

Speed grades
============

From release 1.4 the block comes in two speed grades on one layout: core_clk
at 850 MHz, the standard grade, and at 1 GHz. The footprint, the pins and
their order are those of release 1.3, so a top that placed the 1.3 block
takes the 1.4 block without a change of floorplan. The function and the
registers are the same, and latencies count core_clk cycles in both grades
(*Kaimai-TXS specification*, section Speed grades).

======================  ================================  ================================
item                    850 MHz                           1 GHz
======================  ================================  ================================
core_clk period         1.1765 ns                         1.000 ns
``fab_*`` budgets       530 ps in and out                 450 ps in and out
``rx_*`` budget         590 ps in                         500 ps in
hand-off SDC, func      ``kaimai_txs.sdc``                ``kaimai_txs_1ghz.sdc``
hand-off SDC, shift     ``kaimai_txs_shift.sdc``          ``kaimai_txs_1ghz_shift.sdc``
sign-off configuration  ``signoff/kaimai_txs.toml``       ``signoff/kaimai_txs_1ghz.toml``
power at the workload   41.30 mW                            45.41 mW
static drop             0.350% (2.45 mV)                           0.398% (2.79 mV)
======================  ================================  ================================

The top reads the hand-off SDC of the grade at which it clocks the block.
The two shift files time the same paths with the same figures. The Liberty
models hold the block's timing arcs, which do not depend on the grade; they
were characterized with the 1 GHz constraints and checked against the flat
block at that grade. Power and drop are sign-off's, at each grade's workload.

Compact derivative
==================

From release 1.5 the block also comes as a compact derivative, a second
layout of the same module ``kaimai_txs`` with the same design, registers,
function, memories and both speed grades, in an outline 21.924 um narrower:
die 144.72 x 107.46 um (15,551.6 um2 against 17,907.6 um2, 13.2% less). On 18
instances it gives back 42,408 um2 of the GPU. Both abstracts describe the
macro ``kaimai_txs``, so a top reads one of the two and places every instance
from it.

======================  ==========================================  ==========================================
item                    standard block                              compact derivative
======================  ==========================================  ==========================================
abstract                ``views/kaimai_txs.lef``                    ``views/compact/kaimai_txs.lef``
timing models           ``views/kaimai_txs_{func,shift}_*.lib``     ``views/compact/kaimai_txs_{func,shift}_*.lib``
spare list              ``views/kaimai_txs_spares.txt``             ``views/compact/kaimai_txs_spares.txt``
hand-off SDC            ``build/views/kaimai_txs*.sdc``             ``build/compact/views/kaimai_txs*.sdc``
GDS                     ``build/flow/final/kaimai_txs.gds``         ``build/compact/flow/final/kaimai_txs.gds``
configurations          ``signoff/kaimai_txs.toml``,                ``signoff/kaimai_txs_compact.toml``,
                        ``signoff/kaimai_txs_1ghz.toml``            ``signoff/kaimai_txs_compact_1ghz.toml``
power, 1 GHz / 850 MHz  45.61 / 41.44 mW                            45.25 / 41.11 mW
static drop, 1 GHz      0.398% (2.79 mV, a VC queue)                0.405% (2.83 mV, a VC queue)
static drop, 850 MHz    0.350% (2.45 mV)                            0.356% (2.49 mV)
core_clk insertion, SS  274.2 ps                                    264.8 ps
======================  ==========================================  ==========================================

The hand-off SDC files have the same names in both layouts, one for each
grade and mode, and differ only in the register clock pin that stands for
the mean core_clk arrival. The west pins keep their places and the east pins
their y, so the top's fabric and PHY routes are the same for both layouts
once the east edge is moved. core_clk stays at the northwest corner, the
other north pins move 40.032 um west in their order, and the south pins stay
(*Kaimai-TXS interface*, section Compact derivative). The derivative's
core_clk tree is 9 ps shorter at SS, which its timing models carry, so a top
balances its own tree to the models of the layout that it places.

The worst drop of both layouts is on a VC queue macro. The derivative's core
M5 straps stand at 2.7 um, against 5.4 um in the standard block, because at
5.4 um the clock buffer of one VC queue, on the row above the queue's halo,
dropped 0.83% (*Kaimai-TXS design review*, row 130). The power and drop
figures are sign-off's in run 2026-12-26-signoff23, at each grade's
workload.

Ram256 derivative
=================

From release 1.6 the block also comes as the ram256 derivative: the compact
derivative with its replay buffer in one 256x256 single-port RAM,
``fakeram7_256x256``, in place of the two 256x128 RAMs, for the GPU's memory
plan, which serves every link's replay buffer with one macro type and one
memory test setup. Outline, pins, registers, function, clocks, modes and
both grades are those of the compact derivative, so a top built on the
compact derivative changes only the views that it reads:

======================  ===============================================  ==============================================
item                    compact derivative                               ram256 derivative
======================  ===============================================  ==============================================
abstract                ``views/compact/kaimai_txs.lef``                 ``views/ram256/kaimai_txs.lef`` (every pin and
                                                                         the outline equal)
timing models           ``views/compact/kaimai_txs_{func,shift}_*.lib``  ``views/ram256/kaimai_txs_{func,shift}_*.lib``
spare list              ``views/compact/kaimai_txs_spares.txt``          ``views/ram256/kaimai_txs_spares.txt``
hand-off SDC            ``build/compact/views/kaimai_txs*.sdc``          ``build/ram256/views/kaimai_txs_ram256*.sdc``
GDS                     ``build/compact/flow/final/kaimai_txs.gds``      ``build/ram256/flow/final/kaimai_txs.gds``
configurations          ``signoff/kaimai_txs_compact.toml``,             ``signoff/kaimai_txs_ram256.toml``,
                        ``signoff/kaimai_txs_compact_1ghz.toml``         ``signoff/kaimai_txs_ram256_1ghz.toml``
power, 1 GHz / 850 MHz  45.25 / 41.11 mW                                 42.53 / 38.75 mW
static drop, 1 GHz      0.405% (2.83 mV, a VC queue)                     0.405% (2.84 mV, a VC queue)
static drop, 850 MHz    0.356% (2.49 mV)                                 0.357% (2.50 mV)
core_clk insertion, SS  264.8 ps                                         283.7 ps
======================  ===============================================  ==============================================

The hand-off SDC files of the derivative carry its name
(``kaimai_txs_ram256_1ghz.sdc``, ``kaimai_txs_ram256_1ghz_shift.sdc``,
``kaimai_txs_ram256.sdc`` and ``kaimai_txs_ram256_shift.sdc``), and like the
others differ from the project's only in the register clock pin that stands
for the mean core_clk arrival. A top balances its core_clk spine to the
models of the layout it places, because the insertion of each layout is its
own.

For the GPU's memory test plan the replay RAM is one instance of
``fakeram7_256x256`` at ``u_replay.u_sram.u_ram`` (the compact derivative and
the standard block have two ``fakeram_256x128`` at ``u_replay.u_sram_lo.u_ram``
and ``u_replay.u_sram_hi.u_ram``). The four VC queue macros,
``fakeregfile_128x64`` at ``u_vc_queue.g_slice[0..3].u_sram.u_macro``, are
the same in all three layouts. The RAM is written at grant from the stamp
stage and read only while a replay runs, never both in one cycle. Its
Liberty view is typical-only, and its timing, power and the drop rest on that
model and are estimates: the drop takes 4.0 mW for it, the power of the pair
that it replaces, while the sign-off power of the RAM itself (2.83 mW at 1 GHz and 2.42 mW at 850 MHz, against 5.65 and 4.84 mW for the pair) is
about half the pair's, because the model gives one access the energy of one
256x128 access. The power and drop figures are sign-off's in run 2026-12-26-signoff23, at
each grade's workload.

Views of release 1.8
====================

Release 1.8 lays out the three layouts again from the mended RTL
(*Kaimai-TXS release notes*, section Release 1.8). The pins, their order and
the outline are those of releases 1.6 and 1.7, held pin by pin by ``make
check-pins`` in each layout's sign-off lane, so a top that placed a 1.7
layout changes only the views it reads:

================  ============================  ====================================  ===================================
item              standard block                compact derivative                    ram256 derivative
================  ============================  ====================================  ===================================
views folder      ``views``                     ``views/compact``                     ``views/ram256``
GDS               ``build/flow/final``          ``build/compact/flow/final``          ``build/ram256/flow/final``
configurations    ``kaimai_txs``,               ``kaimai_txs_compact``,               ``kaimai_txs_ram256``,
                  ``kaimai_txs_1ghz``           ``kaimai_txs_compact_1ghz``           ``kaimai_txs_ram256_1ghz``
================  ============================  ====================================  ===================================

The views folder holds the abstract ``kaimai_txs.lef``, the timing models
``kaimai_txs_{func,shift}_{ss,tt,ff}.lib`` and the spare list
``kaimai_txs_spares.txt``, and the configurations are in ``signoff/``. The
sublink flit counters of release 1.7 are at 0x024 to 0x030. Software that
probed those offsets and took ``apb_slverr`` as the answer must be changed,
because they read the counters. Every other offset keeps its meaning and
latency.

The spare clusters of the 1.2 plan are whole and unused in all three
layouts:

===============  ==================  ==================  ==================
spare type       standard block      compact             ram256
===============  ==================  ==================  ==================
clusters         63                  57                  56
NAND2x1          126                 114                 112
NOR2x1           126                 114                 112
INVx1            126                 114                 112
AOI21x1          63                  57                  56
OAI21x1          63                  57                  56
XOR2x2           63                  57                  56
BUFx2            63                  57                  56
SDFHx1 flop      63                  57                  56
tie cells        189                 171                 168
===============  ==================  ==================  ==================

Receive layer
=============

The block relies on the receive layer of the same link for four things. The
replay rules in *Kaimai-TXS specification*, section Replay, are safe only if
all four hold.

* **Expected tag reset.** The receive layer resets its expected tag to 0
  whenever ``core_rst_n`` resets the block. A core reset is a link reset, and
  the first flit after it carries tag 0. A receiver that kept its old expected
  tag would take new flits for old ones. Flits that start on the sublinks up
  to the edge at which the read halves are held (*Kaimai-TXS specification*,
  section Resets) belong to the link before the reset, and the receive layer
  must not take them as new.
* **Reorder window of 32 tags.** Flits on different sublinks overtake each
  other by up to 31 flits, so the receiver takes a tag as new when it lies in
  the 32 tags from its expected tag, and as a copy otherwise. It must not use
  a larger window. Grants stop at 192 outstanding flits so that these 32 tags
  cannot hold a replayed copy, even one that fresh flits have overtaken.
* **Flush before the credits are loaded.** After a core reset the receive
  layer drops all credits, acknowledgments and NACKs that belong to traffic
  from before the reset, before software loads the credit counters. The block
  ignores returns until ``CTRL.LINK_EN`` is set, which software does after the
  load.
* **Framing on low valid.** A low ``slN_valid`` discards any partial flit on
  that sublink, and the next beat with ``slN_valid`` high is a header. A tx
  reset can cut a flit after any beat.

Credits are returned by the VC of the queue that sent the flit, which is the
vc field of the header as the block sends it. The block overwrites that field
with the queue's VC, so it can be trusted even when the fabric offered a
mismatched header.

Clocks
======

================ ======================================= ========================================
clock            source                                  what the top must do
================ ======================================= ========================================
core_clk         GPU clock spine, northwest corner pin   balance the spine so that the fabric and
                                                         return budgets hold at the mean arrival
                                                         inside the block (about 300 ps after the
                                                         pin)
tx_clk           PHY transmit PLL, east edge             time the sublink outputs against the
                                                         ``tx_clk`` pin, 512 ps output delay
pclk             APB, north edge                         none beyond the 5 ns budget
================ ======================================= ========================================

The fabric and return budgets count from the mean core_clk arrival at the
block's port registers, because the top balances core_clk from the spine.
The Liberty models carry the block's insertion delay of each clock pin so that
the top can account for it (274.2 ps at most at SS for core_clk, 258.8 ps for
tx_clk in the standard block, run 2026-12-26-signoff23). The sublink outputs count from the ``tx_clk`` pin, because the
PHY captures them on its PLL clock, which the block's tree does not
delay. Inside the block tx_clk and pclk are padded at their roots to about the
insertion of core_clk, which the scan shift mode needs (see Scan).

The three clocks are asynchronous to each other in functional mode. Every
crossing inside the block is synchronized, and no timing path between the
clocks needs to be closed at the top.

Resets
======

Each reset pin is active low and may be asserted and released asynchronously.
It must stay low for at least the length below with all clocks running.

============== ======= ==================================================
pin            minimum what it clears
============== ======= ==================================================
``core_rst_n`` 40 ns   the link: VC queues, credit counters, replay
                       window, sequence counter, every core-domain
                       register (``CTRL.LINK_EN`` is 0 after it) and the
                       egress FIFOs; tie it to the receive layer's reset
``tx_rst_n``   20 ns   the FIFO read halves and the gearboxes, with every
                       ``slN_valid`` low; cut flits are replayed
``presetn``    40 ns   the APB slave and both sides of the configuration
                       handshake; the configuration is kept
============== ======= ==================================================

After a core reset, software brings the link up as follows:

#. Wait until the receive layer has reset its expected tag and flushed its
   returns.
#. Load ``CREDIT[v]`` for each VC and set ``WEIGHT[v]``, ``SUBLINK_MASK``
   and ``REPLAY_TIMEOUT``.
#. Set ``CTRL.LINK_EN``.

Power
=====

The block's supply pins ``VDD`` and ``VSS`` are 15 M9 straps each, 1.6 um
wide, running the full height of the block. The top's grid lands on them from
above (M9 pins, so the top's straps or bumps connect by vias from its own
layers over the block). Signals inside the block route on M1 to M7, and M8
and M9 carry only the block's grid.

The static IR-drop limit of 2% per rail covers the sum of the top's drop and
the block's, so it is split between the levels:

============== ======= =================== ==========================
level          share   at 0.7 V            measured
============== ======= =================== ==========================
block          0.5%    3.5 mV              0.398% (2.79 mV) at 1 GHz,
                                           0.350% (2.45 mV) at 850 MHz
GPU top grid   1.5%    10.5 mV             the top's to hold
============== ======= =================== ==========================

The block's figures are sign-off's static drop in run 2026-12-26-signoff23,
fed over all 45 pin shapes of each rail on M9, at each grade's workload:
45.61 mW at TT at 1 GHz and 41.44 mW at 850 MHz (the whole block's leakage is
0.79 mW and its switching 3.50 mW). Of that, 36.58 and 32.54 mW are the
macros', which rest on their Liberty and the stated 2.0 mW for each 256x128
macro and 1.2 mW for each 128x64 macro, so power and drop are estimates
there. The worst node is a VC queue macro at both grades; the grid over the
queues has M5 straps at 1.08 um from release 1.4. The top must hold its
drop to the M9 straps of each instance within 1.5%.

Scan
====

* 16 chains of 623 or 624 flops at depth 7, with ``scan_in[15:0]`` and
  ``scan_out[15:0]`` on the south edge. The chains are stitched at placement
  and stitched again after the clock tree, leaf by leaf, so that 9,427 of the
  9,966 links join flops of one clock leaf, 537 join leaves of one tree and 2
  pass between trees (standard block, run 2026-12-26-signoff23). The order is in the build's
  ``4_scan_chains.rpt``, and the scan shift run on the routed netlist shifts
  a pattern through each chain.
* In shift mode the test controller drives one 100 MHz clock (shift_clk) onto
  ``core_clk``, ``tx_clk`` and ``pclk`` together, and holds ``scan_en`` at 1.
  The pins must be driven from one source with matched delay, because the
  block's skew limit of 80 ps applies to shift_clk over all three trees
  (39.4 ps at SS in the standard block in run 2026-12-26-signoff23).
* ``scan_en`` opens every clock gate and selects the scan path. It must be 0
  in functional mode.
* Chains are ordered by clock tree and pass a lockup latch (``DLLx1``,
  ``scan_lockup_*``) where they cross from one tree to another. There are two,
  ``scan_lockup_14_tx_clk`` and ``scan_lockup_15_pclk``. Every chain ends on a
  flop that reset clears and on no synchronizer stage.
* The shift models and the shift hand-off SDC of either grade carry the ``scan_in`` setup
  and hold checks and the ``scan_out`` clock-to-output arcs for the top's
  own chains.

Hold buffers
============

The routed standard block holds 660 hold cells, 52.25 um2 or 0.97% of its
5,399.0 um2 of standard-cell area without the spares, against a budget of 8%
(``doc/hold_account.rst``, run 2026-12-26-signoff24, on sign-off's parasitics
at SS, TT and FF in both modes). Hold is the same at both grades, because the
grades' constraints differ only in setup figures. The trim and the hold ECO judged every
layout on sign-off's own extraction, so the block's own reading and
sign-off's agree within 1 ps on every register path, and differ on output
paths by the two timers' convention for an output delay with a reference pin
(run record 2026-12-23-signoff15, on release 1.2).
The top must keep the port budgets'
minimum delays, because the port hold buffers were sized for them.

The block's least hold slack at its ports at FF, which the top inherits, is
given below for the standard block (own reading on sign-off's parasitics, run
2026-12-26-signoff23).
Flat timing at the top reads hold inside a block some ps worse than the block
alone, so the top should keep that margin in its own budgets.
Inside the block the margin is small as well: the least hold slack of each
layout at FF is +2.78 ps (ram256), +2.58 ps (compact) and +4.24 ps
(standard), in sign-off's run 2026-12-26-signoff23. The top should time hold
flat at FF through the block; a miss there is mended on the block by hold
cells in free sites (*Kaimai-TXS design review*, row 124).

=====  ==========================================================  ===============================
mode   from the inputs                                             to the outputs
=====  ==========================================================  ===============================
func   +7.96 ps, ``fab_data[54]`` to ``u_ingress.in_data[54]``     +39.70 ps, ``fab_ready[7]``
shift  +4.43 ps, ``apb_write`` to ``u_apb_regs.request_write``     +28.12 ps, ``sl2_data[37]``
=====  ==========================================================  ===============================

Spare cells
===========

The base layers hold 63 clusters of spare cells for metal-only fixes, laid
out as *Kaimai-TXS specification*, section Floorplan, describes. Every
register lies within 20 um of every cell of some cluster (the farthest at
17.1 um in the standard block in run 2026-12-26-signoff23).

============  =====================  =====  ========
type          cell                   count  area_um2
============  =====================  =====  ========
NAND2         NAND2x1_ASAP7_75t_R    126    11.02
NOR2          NOR2x1_ASAP7_75t_R     126    11.02
inverter      INVx1_ASAP7_75t_R      126    5.51
AOI21         AOI21x1_ASAP7_75t_R    63     7.35
OAI21         OAI21x1_ASAP7_75t_R    63     7.35
XOR2          XOR2x2_ASAP7_75t_R     63     10.10
buffer        BUFx2_ASAP7_75t_R      63     4.59
flop          SDFHx1_ASAP7_75t_R     63     22.96
tie           TIELOx1, TIEHIx1       189    8.27
total                                882    88.18
============  =====================  =====  ========

The 88.18 um2 are 1.66% of the standard-cell area without them. Their inputs
are tied (the flops' clocks included), their outputs are open, and no clock
tree or scan chain reaches them. Gates, ties and tie nets are dont_touch: a
metal fix clears the mark on what it rewires. ``views/kaimai_txs_spares.txt``
lists every spare with its type, cell and place, from the final database.

Spares in use
-------------

None. Release 1.3 used 21 spares for the counter clear as a metal-only
change; from release 1.4 the clear is in the RTL, and all 882 spares of the
new layout are free.

Macros
======

The two macro kinds (``fakeram_256x128`` and ``fakeregfile_128x64``) have no
layout in the kit, so both are empty cells in the GDS, and their layouts must
be merged at the top. They have only a typical timing view, so timing through
them carries a 10% derate and is an estimate at SS and FF. No port path of the
block reaches a macro, so the port timing of the models rests on no macro
view. The clock pins' minimum period and pulse width in the models come from
paths inside the block, some of them through the macros, and are estimates.

Hand-off files
==============

``make views`` writes the hand-off files from the final routed database, after
``make gds``. It takes about three minutes, most of it in the sign-off run
that extracts the parasitics, and its logs are kept in ``build/views/work``.
The abstract and the timing models are committed under ``views/`` (``make
views-commit``), and sign-off's ``rebuilt`` check holds them to the files that
the release build made.

=======  ===================================  ====================================  ==============
view     file                                 content                               make target
=======  ===================================  ====================================  ==============
GDS      ``build/flow/final/kaimai_txs.gds``  the merged layout of ``kaimai_txs``   ``make gds``
LEF      ``views/kaimai_txs.lef``             the abstract                          ``make views``
Liberty  ``views/kaimai_txs_func_ss.lib``     one timing model of the cell          ``make views``
         to ``kaimai_txs_shift_ff.lib``       ``kaimai_txs`` per mode and corner
netlist  ``build/views/kaimai_txs.v``         the final netlist with the chains     ``make views``
                                              stitched, without supply pins, fill,
                                              taps and decaps
SPEF     ``build/views/kaimai_txs_ss.spef``,  sign-off's extraction of the final    ``make views``
         ``_tt.spef``, ``_ff.spef``           layout, one file a corner
SDC      ``build/views/kaimai_txs.sdc``,      stand-alone constraints of the        ``make views``
         ``kaimai_txs_shift.sdc``             ``func`` and ``shift`` modes
=======  ===================================  ====================================  ==============

The corners are those of the cell library:

====== ======= ===========
corner supply  temperature
====== ======= ===========
SS     0.63 V  100 C
TT     0.70 V  25 C
FF     0.77 V  0 C
====== ======= ===========

Abstract
--------

The abstract has a 166.644 um by 107.46 um outline and 698 signal pins: 268 on
the west edge and 262 on the east edge on M4, 85 on the north edge and 83 on
the south edge on M5. ``VDD`` and ``VSS`` are the M9 straps. Obstructions
cover the whole outline on M1 to M9, the pin shapes included, so the top
routes around the block, reaches each pin from outside the outline and lands
its grid on the M9 straps only. The cut layers are not blocked.

``make check-abstract`` reads the LEF with the technology LEF alone in a
router session and holds it to the final DEF: the outline, every signal pin by
name, direction, layer, edge and position, the supply pins and straps, and
every wire of the DEF under the obstructions. A second part reads the GDS with
KLayout and finds each pin's shape with its label, the M9 straps and every
shape on M1 to M9 under the obstructions. Both parts pass in run
2026-12-26-signoff23 for the standard block (698 signal pins, 15 M9 straps of each rail). ``make
check-pins`` holds the abstract to that of release 1.3 in ``views/1.3``, pin
by pin and in size; the two files are the same. ``make check-abstract-bad`` sees both parts fail on a
pin moved, a pin removed, the M6 obstruction removed and a file cut off.

Timing models
-------------

Each model is written in a session of its own, which reads that corner's
libraries only, the mode's constraints without their ``set_driving_cell``
lines, and sign-off's parasitics of the same corner. With several corners in
one session the fast model would get the slow corner's clock-to-output
delays, which hides hold misses at the top, and the driving cell would be
counted into every arc, the clock ports' included.

* The shift model is timed with ``scan_en`` held at 1. The model writer gives
  a clock with several source pins one insertion and relates every arc to the
  first pin, so for the shift model shift_clk is split into one clock on each
  of ``core_clk``, ``tx_clk`` and ``pclk`` with the same period. Each arc then
  belongs to the pin whose tree clocks its register.
* Delay arcs are written without derates, so the top must derate the model
  instance as it derates its own cells (5%). The setup and hold checks already
  hold the block's derates. Insertion is nominal.
* The router's extraction gives about 10% more net capacitance than
  sign-off's. Timed on it, the flat block's port slack moved by -38.1 to +4.9
  ps in setup and -4.6 to +13.3 ps in hold at SS (router minus sign-off, on
  the signoff8 layout), so it flatters hold on the ports. The models therefore
  rest on sign-off's extraction.

``make check-models`` times each model in a wrapper netlist that holds one
instance, with the block's own port budgets, clocks, uncertainty, derates,
driving cell and load, and compares every port's setup and hold slack and each
clock pin's earliest and latest insertion with the flat routed block at the
same mode and corner. The wrapper sets the budgets that count from the mean
clock arrival against the clock at its port, moved by the flat block's arrival
at the reference pin. The flat slack is compared without the reconvergence
credit between the reference pin and the port's register, which no model can
carry (up to 25.3 ps on ``apb_rdata`` at SS on the signoff8 layout), so a top
timed through the model reads those ports that much worse than flat sign-off.

The check fails on a port or clock pin that the model lacks, on a slack that
one side has and the other does not, on a figure that it cannot read, and on a
difference beyond the tolerance, which is the sum of two parts:

* 1.0 ps on every figure, for interpolation in the model's tables. The largest
  difference on pins under 1 fF was 0.89 ps.
* On an input, 0.5 x s x C, where C is the model's pin capacitance and s is
  the driving cell's (BUFx4_ASAP7_75t_R) delay per fF between 5.76 and 23.04
  fF, 1.70, 1.06 and 0.73 ps/fF at SS, TT and FF. The model lumps the input's
  wire into its pin, so its driver sees all of it, where in the flat block the
  wire's resistance shields part of it. We bound that part at one half; the
  largest share seen was 0.37.

Results for the standard block in run 2026-12-26-signoff23, at 1 GHz (each
row is the largest difference of any figure):

=====  ======  ========  ========================  ======================================
mode   corner  largest   where                     closest to its tolerance
=====  ======  ========  ========================  ======================================
func   SS      0.76 ps   ``sl1_data[59]`` setup    ``sl1_data[59]`` setup, 0.76 of 1.00
func   TT      0.45 ps   ``sl3_data[47]`` setup    ``sl3_data[47]`` setup, 0.45 of 1.00
func   FF      0.40 ps   ``sl2_data[47]`` setup    ``sl2_data[47]`` setup, 0.40 of 1.00
shift  SS      0.85 ps   ``scan_out[11]`` setup    ``scan_out[11]`` setup, 0.85 of 1.00
shift  TT      0.50 ps   ``scan_out[10]`` setup    ``scan_out[10]`` setup, 0.50 of 1.00
shift  FF      0.42 ps   ``scan_out[12]`` setup    ``scan_out[12]`` setup, 0.42 of 1.00
=====  ======  ========  ========================  ======================================

All six pass, and no figure is more than 0.85 ps from the flat block. Every
signal port meets one buffer beside its pin (*Kaimai-TXS specification*,
section Floorplan, Port buffers), so an input's pin capacitance is that
buffer's input and at most 10 um of wire, and an output is driven by its
buffer. In release 1.2 as first built the port buffers stood up to 160 um
from their pins, the models differed from the flat block by up to 7.56 ps on
long-wire inputs, and the shift model at FF failed at ``tx_rst_n`` (run
record 2026-12-23-ports1). Ports that
only an exception bounds (the resets, and ``scan_en``, ``scan_in`` and
``scan_out`` in func) and ``scan_en`` in shift are listed, not compared. ``make
check-models-bad`` sees the check fail on a model with the setup arc of
``fab_data[0]`` cut out.

Constraints
-----------

The hand-off SDC of each mode stands alone: it is read with the block's
netlist and the kit's libraries and needs no other file. ``make views`` writes
it from ``constraints/`` and the final database with three changes: the clocks
are always propagated, the bound on ``scan_out`` loses its guard, and every
budget that counts from the mean clock arrival at the block's registers names
one register clock pin as ``-reference_pin``, in place of the sign-off helper
that the project's constraints source. A top reads one file for all corners,
so the pin is the one whose arrival stays nearest the mean at SS, TT and FF
together, and the build stops if it is more than 1 ps off at any corner. The
build also stops unless the timer's ``write_sdc`` of the hand-off file equals
that of the project's constraints, but for those pins.

Means in run 2026-12-23-signoff10 of release 1.1, on sign-off's extraction,
in ps after the clock pin's edge (not read again for release 1.2, whose tree
moved):

=========  =====  ==============================================  ======  ======  ======  ==========
clock      mode   reference pin                                   SS      TT      FF      pin within
=========  =====  ==============================================  ======  ======  ======  ==========
core_clk   func   ``u_egress0.g_entry[0].entry_data[12]/CLK``     231.23  173.23  141.02  0.06 ps
pclk       func   ``u_apb_regs.request_index[1]/CLK``             237.00  174.73  137.82  0.03 ps
shift_clk  shift  ``u_egress2.g_entry[5].entry_data[88]/CLK``     232.20  173.59  140.86  0.09 ps
=========  =====  ==============================================  ======  ======  ======  ==========

(The pin names carry the suffix ``$_DFF_P_`` or ``$_DFFE_PP_`` in the netlist.) A top that
sets its own constraints against the clock pins can use the budgets with the
mean resolved: input delays are the budget plus the mean, output delays the
budget minus the mean. The sublink outputs keep 512 ps against the ``tx_clk``
pin with no reference pin. In ``shift`` the functional ports have the same
2000 ps budget as the chains.

``make check-handoff-sdc`` reads each file at SS, TT and FF in a router
session with only the hand-off netlist and SPEF and the libraries. It fails on
an unknown command, any message of the timer while reading (such as a pattern
that matches no port), a selection that matches nothing, a loaded file, an
unclocked register or loop (``check_setup``), an endpoint that ``check_setup
-unconstrained_endpoints`` lists and no timed path reaches, and a port without
a timed setup or hold path. Only the spare flops may be unclocked, each on a
tie net of its cluster. All twelve sessions, the ``func`` and ``shift`` files
of both grades, pass for each layout in run 2026-12-26-signoff23;
in ``func`` 640 ports are timed against a clock and 36 are bounded only, in
``shift`` 675 are timed, and the 19 inputs that the block does not read are
listed. ``make check-handoff-sdc-bad`` sees seven bad copies fail and ``make
handoff-sdc-bad`` two bad inputs of the build.

What was checked and what was not
---------------------------------

* Checked in run 2026-12-26-signoff23, on the views of release 1.8: the
  models against the flat block at 1 GHz (all six pass), the
  SDC read with the hand-off views, the abstract against the DEF and GDS, the
  committed views against the rebuilt ones (sign-off ``rebuilt``). The
  hand-off netlist is written from the same final database whose netlist
  sign-off's ``equiv``, ``rtl`` and ``gatesim`` judge; the file itself is
  read only by the SDC check.
* Not checked: a top built from these files, with flat timing or with the
  models; the models' minimum period and pulse width; the cut layers of the
  abstract; the SPEF files beyond their use in the model and SDC checks; a
  DRC of the merged GDS with real macro layouts, which the kit does not have.
