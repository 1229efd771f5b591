Run 2026-12-25-signoff22: release 1.7 in one make signoff
==========================================================

A fresh clone of commit d730f5c with an empty build folder ran ``make
signoff SIGNOFF_RUN=2026-12-25-signoff22`` in one piece, with no step by
hand and no change to the clone while it ran. It synthesized the six
netlists, made the patched sources, built the three 1.6 layouts, held each
final DEF to its digest, ran the ECO of the sublink flit counters on each,
judged the twelve configurations, and ended with the own tests and the own
mutants of the ECO's added lines. The make exited 0 after 154 min 13 s.
The release runs 2026-12-25-release26 to release31 then ran ``signoff run
--release`` under the six ECO configurations on the same build.

This is the run that run 2026-12-25-signoff21 left open: signoff21 needed
steps by hand, whose fixes (commits 6c0e776, bff3630, 1e34038 and 4641944)
this run exercised as committed.

Lanes
-----

Two lanes ran side by side within 15 cores, as the make's sign-off target
orders them. Each lane wrote its exit status beside its log, and all six
were 0. The times are those at which each lane's log was last written.

=======================  ====================================  ===========  ========
lane                     runs after                            ended        status
=======================  ====================================  ===========  ========
ram256                   synthesis and the patched sources     09:01        0
standard                 synthesis and the patched sources     09:10        0
ram256, ECO              ram256                                09:46        0
compact                  standard                              09:55        0
standard, ECO            standard, ram256 ECO                  10:37        0
compact, ECO             compact                               10:51        0
=======================  ====================================  ===========  ========

The make began at 08:24 and ended at 10:58 (UTC). No own check in any lane
printed a failure, and every bad input of the own and hand-off checks was
rejected.

Sign-off
--------

=================================  =========================  ==================================
configuration                      make signoff               release run
=================================  =========================  ==================================
``kaimai_txs_1ghz``                SIGNOFF PASS, 29 passed    not run
``kaimai_txs``                     SIGNOFF PASS, 29 passed    not run
``kaimai_txs_flits_1ghz``          SIGNOFF PASS, 30 passed    release30: SIGNOFF PASS, 31 passed
``kaimai_txs_flits``               SIGNOFF PASS, 30 passed    release31: SIGNOFF PASS, 31 passed
``kaimai_txs_compact_1ghz``        SIGNOFF PASS, 29 passed    not run
``kaimai_txs_compact``             SIGNOFF PASS, 29 passed    not run
``kaimai_txs_compact_flits_1ghz``  SIGNOFF PASS, 30 passed    release28: SIGNOFF PASS, 31 passed
``kaimai_txs_compact_flits``       SIGNOFF PASS, 30 passed    release29: SIGNOFF PASS, 31 passed
``kaimai_txs_ram256_1ghz``         SIGNOFF PASS, 29 passed    not run
``kaimai_txs_ram256``              SIGNOFF PASS, 29 passed    not run
``kaimai_txs_ram256_flits_1ghz``   SIGNOFF PASS, 30 passed    release26: SIGNOFF PASS, 31 passed
``kaimai_txs_ram256_flits``        SIGNOFF PASS, 30 passed    release27: SIGNOFF PASS, 31 passed
=================================  =========================  ==================================

The start configurations find ``frozen`` not applicable and the ECO ones
judge it; ``antenna`` (the kit has no antenna rules), ``levels``, ``faults``
and ``record`` are not applicable without ``--release``.

The same layouts as run signoff21
---------------------------------

Each final DEF equals the one of run 2026-12-25-signoff21 (md5):

==========  =========================  =========================
layout      start (1.6)                ECO (1.7)
==========  =========================  =========================
standard    ``49f57a2e`` (held)        ``e8ded0b9``
compact     ``79af9b50`` (held)        ``05e9dbb8``
ram256      ``f0c80632`` (held)        ``ee3bdd73``
==========  =========================  =========================

Each ECO lane began only after ``make check-held-def`` had found its start
at the held digest, and each start lane's digest check rejected its bad
input. The 180 figures of the twelve configurations that
``runs/signoff.csv`` holds equal this run's to their six recorded digits,
so every figure and path table of the run record 2026-12-25-signoff21 stands
for this run as well. The six hold accounts (``doc/hold_account*.rst``)
changed only in the line that names the run and commit. Five of them name
commit ``d730f5c-dirty``: the clone held the accounts that the run's
earlier lanes had already rewritten.

Tests and mutants
-----------------

``make test``: 14 passed, 0 failed. The own mutants of the ECO's added
lines: 157 killed, 0 survived, 3 equivalent (137 s); the inert mutant
survived and failed its step, and the bad patch was refused.

Not checked
-----------

* The DRC deck judges a draw of windows; a window of the rerouted wiring
  that no draw reached was not judged.
* The hand-off SDCs of 1.6 were checked against the ECO layouts by hand in
  run signoff21 and not again; the ECO's own hand-off SDCs are written and
  checked by the make in every ECO lane.
