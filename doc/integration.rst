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

Receive layer
=============

The block relies on the receive layer of the same link for four things. The
replay rules in *Kaimai-TXS specification*, section Replay, are safe only if
all four hold.

* **Expected tag reset.** The receive layer resets its expected tag to 0
  whenever ``core_rst_n`` resets the block. A core reset is a link reset, and
  the first flit after it carries tag 0. A receiver that kept its old expected
  tag would take new flits for old ones.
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
The Liberty model carries the block's insertion delay so that the top can
account for it. The sublink outputs count from the ``tx_clk`` pin, because the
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

============== ======= ==========================================
pin            minimum effect
============== ======= ==========================================
``core_rst_n`` 40 ns   link reset (tie to the receive layer's reset)
``tx_rst_n``   20 ns   sublinks only, lost flits are replayed
``presetn``    40 ns   APB slave only, configuration kept
============== ======= ==========================================

After a core reset, software brings the link up as follows:

#. Wait until the receive layer has reset its expected tag and flushed its
   returns.
#. Load ``CREDIT[v]`` for each VC and set ``WEIGHT[v]``, ``SUBLINK_MASK``
   and ``REPLAY_TIMEOUT``.
#. Set ``CTRL.LINK_EN``.

Power
=====

The block's supply pins are M9 straps that run across the whole block, and
the top's grid lands on them. Signals inside the block route on M1 to M7, and
M8 and M9 carry only the block's grid.

The static IR-drop limit of 2% per rail covers the sum of the top's drop and
the block's, so it is split between the levels:

============== ======= ===================
level          share   at 0.7 V
============== ======= ===================
block          0.5%    3.5 mV
GPU top grid   1.5%    10.5 mV
============== ======= ===================

The block's share is met at the workload's power with 2.0 mW for each
256x128 macro and 1.2 mW for each 128x64 macro. The top must hold its
drop to the M9 straps of each instance within 1.5%.

Scan
====

* 16 chains of 619 or 620 flops at depth 7, with ``scan_in[15:0]`` and
  ``scan_out[15:0]`` on the south edge. The chains are stitched in the
  netlist after placement.
* In shift mode the test controller drives one 100 MHz clock (shift_clk) onto
  ``core_clk``, ``tx_clk`` and ``pclk`` together, and holds ``scan_en`` at 1.
  The pins must be driven from one source with matched delay, because the
  block's skew limit of 80 ps applies to shift_clk over all three trees.
* ``scan_en`` opens every clock gate and selects the scan path. It must be 0
  in functional mode.
* Chains are ordered by clock tree and pass a lockup latch where they cross
  from one tree to another.

Hand-off views
==============

The views are written from the final routed database by ``make views``, after
``make gds``. It takes about 20 seconds, and its logs are kept in
``build/views/work``. The GDS is the one that sign-off reads.

=================== =================================== ================================================
view                file                                content and how it is made
=================== =================================== ================================================
GDS                 ``build/flow/final/kaimai_txs.gds`` the merged layout of ``kaimai_txs``, written by
                                                        ``make gds``
LEF                 ``build/views/kaimai_txs.lef``      the abstract: a 166.644 um by 107.46 um outline,
                                                        698 signal pins on M4 and M5 at the edges, and
                                                        ``VDD`` and ``VSS`` as the M9 straps
Liberty             ``build/views/kaimai_txs_ss.lib``,  one timing model of the cell ``kaimai_txs`` for
                    ``_tt.lib``, ``_ff.lib``            each corner, with the insertion delay of each
                                                        clock, in ps and fF
netlist             ``build/views/kaimai_txs.v``        the final Verilog netlist with the scan chains
                                                        stitched, without supply pins and without fill,
                                                        tap and decap cells
SPEF                ``build/views/kaimai_txs_ss.spef``, parasitics extracted from the final layout, one
                    ``_tt.spef``, ``_ff.spef``          file for each corner
SDC                 ``build/views/kaimai_txs.sdc``,     copies of the constraints of the ``func`` and
                    ``kaimai_txs_shift.sdc``            ``shift`` modes
=================== =================================== ================================================

The corners are those of the cell library:

====== ======= ===========
corner supply  temperature
====== ======= ===========
SS     0.63 V  100 C
TT     0.70 V  25 C
FF     0.77 V  0 C
====== ======= ===========

Every layer that the block uses, M1 to M9, is blocked over the whole outline
in the LEF. The top therefore routes around the block and lands its grid on
the M9 straps only.

Each corner is written in a session of its own, which reads only that
corner's libraries, extracts the layout and times it with the parasitics just
written. With several corners in one session the fast model would get the
slow corner's clock-to-output delays, which hides hold misses at the top. The
models are timed with a copy of ``constraints/kaimai_txs.sdc`` from which the
build filters the ``set_driving_cell`` lines, because the model writer would
otherwise add the input driver to every arc, the clock ports' included. The
build stops if a driving cell is left in that copy. Path exceptions given
with ``-to`` are not carried into the models. In this SDC they bound the paths
between clocks and the paths to ``scan_out``, and neither changes the delay
of an arc at the ports.

The kit has one set of extraction rules, so the three SPEF files hold the same
total capacitance on every net. Only the numbering
of some internal nodes and the last digits of some couplings differ between
them, because each corner is extracted anew. They come from the
router's extraction, which gives about 10% more total net capacitance than
the extraction that sign-off runs (20% more on the median net).

The SDC copies source the sign-off helper for the mean clock arrival
(``at_mean_arrival``), so a top that reads them must provide it.

The macros have only a typical timing view, so timing figures in the Liberty
models that rest on macro paths are estimates, with a 10% derate on the macro
arcs. Neither macro has a layout in the kit, so both are empty cells in the
GDS, and their layouts must be merged at the top.
