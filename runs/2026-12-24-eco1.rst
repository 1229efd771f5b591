Run 2026-12-24-eco1: the counter-clear ECO on the 1.2 routed database
=====================================================================

Release 1.3 makes the five event counters write-to-clear. The RTL change
(``eco/rtl.patch``) adds a clear strobe per counter, ``write_strobe &
(access_index == 4 + k)``, which takes priority over the counter's event and
not over the core reset. This record covers the metal-only ECO that builds it
on the final database of release 1.2, from a working build of commit 4a94388
whose final DEF is the same file as that of the 1.2 release build
(``c51735f0e9c5006f5958da3776b997ba``, run 2026-12-23-signoff15).

How the change was found
------------------------

Synthesis of the patched RTL (``make eco-synth``) gives a new netlist of
20,723 cells, which sign-off's ``equiv`` check holds the ECO layout to. The
logic that changes is the D input of the 80 counter registers, and in each of
them the new function is the old one with the clear added to the synchronous
reset. In the 1.2 netlist the core reset reaches each counter through 17 to
20 pins of gates that feed that counter alone (checked by the script on every
run), on buffered and inverted copies of the reset of both polarities. So the
clear goes into the reset: those 90 pins move to a net of each counter and
polarity, which carries the reset or the clear.

Two structures
--------------

The first structure decoded the offset after the write strobe (NAND2, NOR2,
NAND2 and an inverter, then an AOI21 with the reset). It used 19 spares and
routed clean, and the sign-off checks run on it (``--only`` size, equiv, rtl,
structure, crossings, frozen, placement, routing, parasitics, slack, clocks,
electrical and lvs) passed, but with 33.7 ps of setup at func SS, on
``u_apb_regs.access_index[3]`` to ``u_replay.cnt_replay[11]``. The strobe
arrives 0.80 ns after the clock edge, because it holds the check of a valid
offset, and four more gates followed it.

The second structure, the one released, decodes the offset from the index
register's outputs, which arrive early, and takes the strobe only at the
last gate:

==================  ======  ==============================================
net                 spare   function
==================  ======  ==============================================
eco_decode_low      NOR2    ~index4 & ~index3
eco_decode_group    NAND2   ~(~index4 & ~index3 & index2)
eco_select_K        NAND2   ~(index[1:0] == k), four of them
eco_decode_K        NOR2    offset 4 + k, four of them
eco_decode_timeout  NOR2    ~index4 & index3 (offset 8)
eco_K_rst_n         AOI21   ~(strobe & decode | reset), five of them
eco_K_rst           INV     its complement, five of them
==================  ======  ==============================================

It uses 21 spares (6 NOR2, 5 NAND2, 5 AOI21, 5 inverters) in clusters 19, 22,
28, 53 and 60. The clear paths then have 270.0 ps of setup at func SS, and
the worst setup of the block is again the fabric input's, as in 1.2.

Routing
-------

The 52 touched nets (21 new, the reset copies that lost or gained pins, the
index and strobe nets that gained loads, and the ties that lost them) were
routed with every other routed net held as a special net with its own wires
as shapes. The router ended with no violation in 2 s; the whole stage took
15 s. ``make check-held-wiring`` found 25,852 nets held unchanged and the 52
changed, and the cells, pins and supply wiring equal.

The router landed no via pair on the touched nets. The repair by wiring
alone was tried on the final database of the bd121f6 build, whose nets
``spare_c39_tie_1_net``, ``spare_c59_tie_1_net`` and ``u_stamp._0261_``
carried the pattern: a plain reroute of the three left one pair, and one
round with a blockage on the via layer over the pair left none::

    ECO route: first, 25558 nets held, 3 routed
    ECO route: round 1, via pair on spare_c39_tie_1_net at 161.649 105.147
    ECO route: round1, 25560 nets held, 1 routed
    ECO route: done, no via pairs on touched nets

Sign-off of the working build
-----------------------------

``make FLOW_VARIANT=eco signoff-layout`` on the working build (the tree of
commit 51896bb) ended in SIGNOFF PASS under ``signoff/kaimai_txs_eco.toml`` with 30
checks passed, in 17 min 42 s with the own checks::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS kaimai_txs_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures were 0 cells added, removed, resized and moved, and 52 nets
rerouted. ``make equivalence-eco`` proved every point of the base and ECO
netlists equal but the 80 counter D inputs, which all differ, and rejected
its two bad inputs.

DRC windows
-----------

The rerouted wires cross 15 of the 187 windows of sign-off's DRC deck. Draws
by seed (``make eco-drc-draws``, seeds 1 to 30 in 96 min and 31 to 56 in 82
min, the second call stopping once every window had been judged) on the same
ECO layout judged them as the table gives. All 56 draws passed with no marker
of a judged rule, as did the default draw of run 2026-12-24-signoff16
("default"). Windows are given as (column, row) of the 17 by 11 grid, placed
by the smallest layer box in each window file of a draw, which is an
estimate. A draw's windows depend on its seed alone: seeds 1 to 3 chose the
same windows on the 1.2 and the ECO layout.

======  ====================  ====  =====  ======================================
window  box (um)              nets  draws  first draws that judged it
======  ====================  ====  =====  ======================================
0, 4    0.0-9.8, 39.1-48.8    1     16     default, 4, 5, 8, 12, 20, 25, 27, ...
0, 5    0.0-9.8, 48.8-58.6    1     18     2, 11, 17, 18, 20, 23, 24, 26, ...
0, 6    0.0-9.8, 58.6-68.4    21    27     default, 3, 7, 10, 13, 14, 15, 16, ...
0, 7    0.0-9.8, 68.4-78.2    20    16     3, 5, 9, 15, 18, 19, 26, 27, ...
0, 8    0.0-9.8, 78.2-87.9    3     3      16, 42, 44
0, 9    0.0-9.8, 87.9-97.7    7     1      56
1, 5    9.8-19.6, 48.8-58.6   1     30     1, 2, 4, 5, 6, 7, 16, 17, ...
1, 6    9.8-19.6, 58.6-68.4   19    28     default, 3, 6, 9, 11, 12, 15, 16, ...
1, 7    9.8-19.6, 68.4-78.2   26    28     2, 3, 9, 12, 13, 14, 15, 18, ...
1, 8    9.8-19.6, 78.2-87.9   8     24     4, 9, 12, 13, 14, 16, 19, 21, ...
1, 9    9.8-19.6, 87.9-97.7   2     15     4, 5, 8, 12, 14, 19, 26, 28, ...
2, 6    19.6-29.4, 58.6-68.4  7     20     2, 4, 8, 10, 17, 18, 19, 25, ...
2, 7    19.6-29.4, 68.4-78.2  3     23     default, 1, 5, 8, 18, 20, 21, 22, ...
2, 9    19.6-29.4, 87.9-97.7  1     22     3, 7, 11, 12, 13, 14, 17, 20, ...
3, 9    29.4-39.2, 87.9-97.7  1     17     1, 6, 8, 15, 18, 19, 22, 26, ...
======  ====================  ====  =====  ======================================

Window (0, 9), at the die's west edge around spare cluster 28, holds seven
rerouted nets, among them ``eco_timeout_rst_n`` at its AOI21. No draw up to
seed 55 reached it, nor any of the 18 draws on the 1.2 layout whose window
files are kept (run record 2026-12-23-vias1); seed 56 did, and passed.

Open
----

* The repair of a via pair by wiring alone was not needed on this layout,
  and is shown only on the bd121f6 build.
* The deck judges only its windows. Every window with rerouted wires was
  judged by at least one draw, but most of the die's other windows by none
  of these.
* With the five AOI21s near the counters used, the farthest register lies
  34.3 um from one unused spare of every type (17.7 um from a whole cluster
  as before).
