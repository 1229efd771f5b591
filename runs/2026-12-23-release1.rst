2026-12-23-release1: release 1.0
================================

This run is ``signoff run signoff/kaimai_txs.toml --release -j 8 --out build/signoff/release``
on the build that the clean ``make signoff`` of run 2026-12-23-signoff9 left, at commit 167870b.
The release bars allow nothing on the pending list, count the design's own testbench alone for
the mutants and compare the main figures with ``runs/signoff.csv``, which signoff9 recorded.
It took 7 min 48 s.

::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kaimai_txs: 30 passed; not applicable: frozen, antenna, levels, faults

The release run gave the same verdict and figures as signoff9, and the record check passed
(17 of 17 figures within 2%). It found nothing that the ordinary run had not, so
``signoff/pending`` stays empty. The check lines and notes are in
``runs/2026-12-23-release1-report.txt``.

==================================  =============  =============
figure                              signoff9       release1
==================================  =============  =============
verdict                             PASS (29)      PASS (30)
setup WNS (ps)                      +118.8         +118.8
worst hold (ps)                     +3.3           +3.3
power at the workload (mW)          41.32          41.32
drop                                0.445%         0.445%
mutants, all / control              30/30, 19/20   30/30, 19/20
==================================  =============  =============

Four checks had nothing to judge, as in every earlier run: ``frozen`` (nothing is frozen),
``antenna`` (the kit has no antenna rules), ``levels`` (no hardened block inside) and
``faults`` (no project fault is listed). The own and hand-off checks were not repeated in this
run; they passed in signoff9 on the same build.
