Run 2026-12-23-spares1: first layout with spare cells
=====================================================

The first flow with spare cells (commits 2ef4646 and 8efecb4) placed 62
clusters of twelve cells, one tie a cluster driving every input, and judged
the trim and the hold ECO on sign-off's own parasitics. It was run in the
working build and then as a clean ``make signoff`` from commit 76751e9,
which was stopped once its results were read.

Before the flow reached the tree, two scripts had to leave the spares out.
The restitch after the tree stopped on a spare inverter, which drives
nothing, as a buffer of the old scan links:

::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_c00_inv_1

and the placement check failed the 62 spare flops as unclocked registers.
Its first exception also failed them, because the insertion had left their
clock pins open (the pin's signal type is CLOCK, not SIGNAL). Both were
fixed in commit 2ef4646.

Sign-off then failed three checks:

::

    FAIL  rebuilt      1 of 8 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
            the direction perpendicular to the M1 length' at (77.51, 16.60) in kaimai_txs,
            (77.19, 2.57) in kaimai_txs; stock blocks have none

``rebuilt`` failed because the views were not yet recommitted. Both DRC
markers lie on the A2 pin of a spare gate, ``spare_c06_oai21_1`` and
``spare_c40_aoi21_1``. In AOI21x1 and OAI21x1 the A2 pin sits inside the
U-shaped A1 pin, and with A1, A2 and B on one net the router filled the
notch next to A2 with M1 patches 7 nm wide (``NEW M1 ( 77517 16591 ) RECT (
-16 22 -9 50 )`` on net ``spare_c06_tie_lo``), which changes the M1 width at
the cell's V0. The design's own 51 gates of these two types carry three
different nets and show no marker. The deck ran on 38 of the die's 187
windows, so other clusters may have had the same fault unseen.

The hand-off constraint check failed for the same 62 unclocked spare flops,
and the shift model check failed at one port:

::

    Hand-off SDC check (kaimai_txs.sdc, ss): FAIL check_setup finds unclocked registers,
        loops or clock faults: Warning: There are 62 unclocked register/latch pins.
    Model check (shift ff): FAIL port tx_rst_n: setup slack 7551.48 ps in the model,
        7556.24 ps flat, 4.44 ps allowed

Fix
---

Each cluster now has three ties (low, high, low), and the AOI21 and OAI21
gates take one of them on each input, so that no two of their input pins
share a net. The other gates and the flop stay on the first tie. The
cluster grows from 4.86 to 5.18 um and from 1.31 to 1.40 um2, and the
placement gets 63 clusters and 882 cells (88.2 um2, 1.76% of standard-cell
area at placement). The hand-off constraint check accepts an unclocked
register pin only on a spare flop whose clock is a tie net of its cluster
(commit ef10f5f). The model difference at ``tx_rst_n`` was 3.54 ps in
release 1.1 and is judged again on the next layout.

The first clean run of that commit stopped at the trim's first extraction:

::

    FAIL  parasitics   0 of 3 items passed, 120 s
            fail SS: 189 of 25903 loaded nets have no or partial parasitics (unrouted or
            open?): spare_c00_tie_1, spare_c00_tie_2, spare_c00_tie_3, ...

The 189 tie nets were routed in the DEF, but each had the name of its tie
cell, and sign-off's extraction left every such net without parasitics. The
nets are now named ``spare_cNN_tie_K_net`` (commit aee1767).

Figures of this run that carry over: hold met in sign-off in both modes at
SS, TT and FF (worst +3.79 ps, shift TT), the own account's worst +2.97 ps
(shift FF), 688 hold cells (1.05%), all spares in reach (farthest register
17.1 um from a whole cluster).
