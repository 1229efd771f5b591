Run 2026-12-23-vias1: other draws of DRC windows, and via pairs on XOR2 pins
=============================================================================

Sign-off's DRC deck runs on 38 of the die's 187 windows of 10 um, drawn by
a seed, and ``--seed`` draws others. On the build of run 2026-12-23-signoff13
(commit bd121f6, which had passed sign-off and the release run
2026-12-23-release4 with the default draw), ``signoff run --only drc --seed N``
was run for seeds 1 to 14. Thirteen of the fifteen draws failed one rule:

::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
        direction perpendicular to the M1 length' at (76.65, 57.10) in kaimai_txs,
        (60.02, 72.77) in kaimai_txs; stock blocks have none

=====  ==================================================
seed   V0.M1.AUX.3 markers
=====  ==================================================
none   0 (the draw of signoff13 and release4)
1, 14  2: (76.65, 57.10) and (60.02, 72.77)
2, 3,  1: (76.65, 57.10)
6, 7,
11-13
4, 5,  1: (60.02, 72.77)
8, 9
10     0
=====  ==================================================

By our estimate of each window's place (the middle of its clipped layers,
read from the window files of these runs), the fifteen draws together
reached about 142 of the 187 windows; most of the others lie over the
macros.

Cause
-----

Both markers lie on an XOR2x2 input pin. At (76.65, 57.10) the stamp
stage's net ``u_stamp._0261_`` passes through pin B of ``u_stamp._1516_``;
at (60.02, 72.77) the tie net of spare cluster 59 passes through the XOR2,
whose A and B were both on that net. In both, the router landed two VIA12 on
the pin's M1 column 36 nm apart and added M1 patches beside the lower one,
which widen the M1 next to the cell's own V0. Over the final DEF, 173 nets
have two such vias on one column, but only three also have the patches: the
two above and the spare XOR2 of cluster 39 at (161.65, 105.15), whose
window no draw reached. Both markers of the deck lie on two of the three.

Routing the three nets again, with the flow's seed and with two others, gave
the same vias back. Moving the design's XOR2 two sites and putting the spare
XOR2s' B inputs on their clusters' third tie net, then routing the touched
nets, left none of the three.

Changes
-------

- The spare XOR2 takes one tie net on each input, as the AOI21 and OAI21 do
  (commit f157d62).
- A last routing stage, ``flow/eco_vias.tcl``, after the hold ECO, writes
  the DEF, finds every pair of VIA12 of one net on one M1 column within 72 nm
  with a patch at either, moves the cell that holds the pair two sites,
  legalizes it with every other cell locked and routes the cell's nets again,
  for up to three rounds; a pair left stops the flow (commit 3ccdaa4). On
  the signoff13 database it found the three pairs, moved the three XOR2s and
  rerouted five nets in one round, with none left and no router violation.
- ``make check-via-pairs`` reads the whole final DEF in every ``make
  signoff``; ``make check-via-pairs-bad`` adds a pair to a copy, which must
  fail.
- With the split ties the hold trim stopped, because a removed cell drove a
  shift-pass hold cell whose dont_touch mark refused the reconnection. The
  trim now lifts that mark while it reconnects the load and sets it again
  (commit d668131).

After the changes
-----------------

On the new layout the stage found no pair to mend, and the check reads none
in the final DEF. The working build of commit c5c0fdc, whose final DEF is the
same file, byte for byte, as that of the release build (runs
2026-12-23-signoff15 and 2026-12-23-release5), was judged by ``signoff run
--only drc,lvs`` with the default draw and by ``--only drc`` with seeds 1 to 9
and 15 to 19, fifteen draws in all. Every one passed, with no marker of
V0.M1.AUX.3 or of any other judged rule. By the same estimate as above they
reached about 136 of the 187 windows, among them the two windows of the
earlier markers; the rest lie mostly over the macros, and the window of the
earlier third pair is among them. Draws 10 to 14 and 20 had not ended when
this record was written and are not counted.

The check finds the one shape that broke the rule here, over the whole die;
a break of another shape would be seen only in the windows that a draw
reaches.
