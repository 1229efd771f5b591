Run 2026-12-23-restitch1: scan chains stitched again after the clock tree
=========================================================================

Release 1.0 stitched the 16 chains at the first global placement, in a snake
over 10 um columns of each tree, before any clock tree existed. Of its 9,898
flop-to-flop links, 7,948 joined flops on different leaf nets, where the 5%
derates are given back only for the shared part of the two clock paths. Its
functional hold pass inserted 5,748 buffers and the shift pass 18, and 80 more
came from the setup repair, mostly for the repair's margin on scan links.

Fix
---

``flow/scan_restitch.tcl`` runs in the post-tree hook, after the macros' clock
buffers and the root padding and before any timing repair. It walks each tree
from its port (core_clk, tx_clk, pclk in turn), takes the flops of each net in
a short path (nearest neighbour untangled by two-opt, or the placement chain's
order where that is shorter), and then the subtree whose flops lie nearest. The
walk is cut into 16 chains of 620 or 619 flops. Each chain ends on the flop that
reset clears nearest in the walk to its cut (the same rule as at placement,
now shared in ``flow/scan_trace.tcl``), and a DLLx1 lockup latch on the
launching flop's clock stands where a chain passes to another tree. The scan
ports, their buffers and the chain order report (``4_scan_chains.rpt``) stay as
before.

``flow/check_chains.tcl`` traces the chains on the database after the tree and
on the routed one and fails on a break or fork, a flop in no chain, chains more
than one flop apart, a tree change without a lockup latch, a latch where the
tree does not change, or a chain that ends on a synchronizer's first stage or on
a flop that reset does not clear. ``make check-chains-bad`` runs the restitch
with two bad cases (one chain two flops longer, chain 0 ending on an egress
FIFO entry) and both are rejected.

The first attempt failed
------------------------

The first restitch found the placement chains' ends by walking back from each
``scan_out`` through every buffer. Where the placement's repair had put a buffer
on the last flop's output that also fed logic, that buffer's input was moved to
the new last flop. Sign-off's ``equiv`` then found 2,009 registers whose next
state differed (``u_egress2.fifo_free`` and the entries behind it) and
``gatesim`` failed with CRC errors on sublink 2. The walk now passes only
buffers that feed nothing but the port, and the next run passed ``equiv``,
``rtl``, ``gatesim`` and the routed netlist's own equivalence proof.

Placement stitch
----------------

The leaves of the tree are clusters of about 19 flops that do not follow the
placement's 10 um columns, so the restitched links grew. A snake over square
tiles at placement lets the placer draw each tile's flops together. Each variant
was taken through the whole flow (distance is the sum of the pin-to-pin
Manhattan distance of the flop-to-flop links after the tree, from the restitch's
own log):

================================  ==============  ==================
placement stitch                  distance (um)   routed wire (um)
================================  ==============  ==================
columns of 10 um (as 1.0)         47,582          309,441
tiles of 4 um                     45,092          301,686
tiles of 6 um                     44,957          299,968
tiles of 9 um                     45,475          307,383
================================  ==============  ==================

We kept tiles of 6 um. Release 1.0 routed 282,617 um.

Links by class
--------------

From ``make chain-links`` on the routed release 1.0 database and from ``make
check-chains`` on the routed database of the release build (run
2026-12-23-signoff10). Every link's first net is a flop's QN net, which also
feeds logic, so the routed length of a link cannot be told apart from that
logic; the table gives the pin-to-pin distance, and below it the routed length
of all QN nets.

==============================  ===========  ===============  ===========  ===============
class                           1.0 links    1.0 distance     1.1 links    1.1 distance
==============================  ===========  ===============  ===========  ===============
same leaf                       1,948        3,450.5 um       9,403        35,477.9 um
different leaves of one tree    7,948        17,689.4 um      493          10,644.5 um
different trees                 2            160.9 um         2            115.6 um
all flop-to-flop links          9,898        21,300.7 um      9,898        46,238.0 um
==============================  ===========  ===============  ===========  ===============

The routed length of the 9,914 QN nets, which carry the links and the logic, is
55,152 um in 1.0 and 83,360 um in 1.1. The links within a leaf are longer than
the placement snake's, because a leaf's flops spread over its cluster, so the
routed total rises by about 6% while the hold cells fall by nine tenths.
