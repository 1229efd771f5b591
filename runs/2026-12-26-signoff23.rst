Run 2026-12-26-signoff23: release 1.8, the three layouts laid out again
=========================================================================

Release 1.8 mends three faults of the RTL of release 1.7 (*Kaimai-TXS
design review*, rows 125 to 127) and lays out the three layouts again from
the RTL. This record covers the runs that led to the layouts of the final
state and their sign-off.

Earlier runs
------------

* Run 2026-12-25-fix1 laid out the standard block and the ram256 derivative
  of a first state of the mended RTL and judged both under both grades. Each
  configuration failed only ``rebuilt``, because the views were not yet
  committed. Two of the lane's own bad cases found nothing to change on the
  new netlist: ``points_bad_swap`` named a gate of the old netlist, and the
  intact session of ``check-chains-bad`` stopped at a hold buffer that the
  tree's hold repair had put at the port of ``scan_in[7]``. Both were mended
  (commit 4475652).
* A ``make signoff`` of commit d7697aa failed ``crossings`` on the standard
  block: the write pointer's synchronizer was cleared by the read half's
  wait after a tx reset (design review row 128). The run was stopped.
* A ``make signoff`` of commit d2609f9, with the synchronizer mended and the
  hold buffers placed with padding (row 129), failed in the standard block's
  via pair repair, which left opens at every place that it tried for one
  cell, and in the compact derivative's ``ir`` at 0.83% (row 130). The run
  was stopped. Trial sessions of the via pair stage in a shared results
  folder first seemed to clear the pair with padding alone; two of them had
  run at once on one scratch DEF and report, and the repeat alone did not
  clear it. The fix that stands was tried alone.

Final state
-----------

The final state is commit 36d998d for the flow and the RTL (the later
commits add views, digests, figures and documents). Each layout was built from
the committed files into a build folder of its own, by ``make gds`` and
``make views``, at the flow's thread count for it (8, 8 and 7). Each lane
then committed the views into its checkout, drew the picture, set the held
digest and ran ``make signoff-layout`` (1 GHz), ``make signoff-grade``
(850 MHz) and ``make check-held-def check-held-def-bad``, all of which ended
with status 0. The ram256 lane ran on a checkout two commits older, whose
flow differs from the final state only in the via pair repair, which found
no pair on that layout, and in the compact derivative's settings. Its final
DEF equals the one that the stopped ``make signoff`` gave (md5 ac4f2427).

=============================  =========================  ==================
configuration                  sign-off                   final DEF (md5)
=============================  =========================  ==================
``kaimai_txs_ram256_1ghz``     SIGNOFF PASS, 29 passed    ``ac4f2427``
``kaimai_txs_ram256``          SIGNOFF PASS, 29 passed    same
``kaimai_txs_compact_1ghz``    SIGNOFF PASS, 29 passed    ``a4f4d403``
``kaimai_txs_compact``         SIGNOFF PASS, 29 passed    same
``kaimai_txs_1ghz``            SIGNOFF PASS, 29 passed    ``d26e2a7c``
``kaimai_txs``                 SIGNOFF PASS, 29 passed    same
=============================  =========================  ==================

``frozen`` (no ECO), ``antenna`` (the kit has no antenna rules), ``levels``,
``faults`` and ``record`` are not applicable without ``--release``. The
release runs ``signoff run --release`` on the same builds, from checkouts of
commit 6c66f0c, then judged each configuration again, with ``record``
against the figures that the lanes had recorded: release32 and release33
(ram256, 1 GHz and 850 MHz), release34 and release35 (compact) and
release36 and release37 (standard), all SIGNOFF PASS with 30 passed. Their
check lines are in ``runs/2026-12-26-release32-report.txt`` to
``release37-report.txt``.

Figures
-------

================================  ================  ================  ================
figure                            ram256            compact           standard
================================  ================  ================  ================
setup, func SS, 1 GHz / 850 MHz   +31.7 / +157.9    +68.9 / +145.6    +49.5 / +158.1
hold (ps)                         +2.78             +2.58             +4.24
core_clk insertion, SS (ps)       283.7             264.8             274.2
tx_clk insertion, SS (ps)         281.5             265.1             258.8
core_clk skew, worst (ps)         30.1              37.6              39.4
hold cells                        634 (0.95%)       654 (0.95%)       660 (0.97%)
static drop, 1 GHz                0.405%            0.405%            0.398%
power, 1 GHz / 850 MHz (mW)       42.53 / 38.75     45.25 / 41.11     45.61 / 41.44
standard-cell area (um2)          5,434.9           5,427.9           5,487.2
routed wire (um)                  278,309           289,080           319,500
================================  ================  ================  ================

Against release 1.7 the worst setup at 1 GHz rose from +21.3, +66.5 and
+35.9 ps, core_clk skew fell from about 60 ps to 30 to 40 ps, since the
counters' clock gates now sit in the tree, and the least hold slack moved
from +3.07, +3.37 and +3.60 ps.

The sign-off ``crossings`` check passes with the mended egress FIFO under
every configuration, and the unit tests of the three faults, each with its
bad runs, pass in ``make test`` (23 passed) and in CI.

Not checked
-----------

* ``make signoff`` did not run in one piece on the final state. The build
  and the lanes ran the same make targets from the committed files, in
  three checkouts.
* The routing of the standard block's via pair repair varied between trial
  sessions that shared a results folder, and a repeat alone did not reproduce
  their outcome; whether the router gives the same result at a fixed thread
  count when other runs share the machine was not examined further.
* The DRC deck judges a draw of windows.

