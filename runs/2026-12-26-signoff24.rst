Run 2026-12-26-signoff24: release 1.8 in one make signoff
===========================================================

The run judged release 1.8 as the requirements define sign-off: one ``make
signoff`` that rebuilds every layout from a clean checkout to GDS and runs the
sign-off command and the project's own scripts.

What was run
------------

A fresh clone of commit 8362751, with ``build/`` an empty folder, ran ``make
signoff SIGNOFF_RUN=2026-12-26-signoff24`` (the variable names the run in the
hold-buffer accounts) and nothing else. Synthesis of both netlists, the bench
sources, then the three layout lanes, the standard block and then the compact
derivative at 8 threads beside the ram256 derivative at 7, and at the end the
unit tests. It started at 03:32 UTC and ended with exit status 0 after 80 min
46 s.

A first start of the same command, in a clone at a place where the sign-off
command finds no locked limits to compare against, gave ``lock`` as not
applicable (28 passed) and was stopped after 25 minutes. A second start, in a
clone where ``lock`` runs, was stopped during synthesis to put its build folder
outside the clone. The run recorded here is the third start, in that clone
with an empty build folder.

Results
-------

=============================  =========================  ==================  ===========
configuration                  sign-off                   final DEF (md5)     lane
=============================  =========================  ==================  ===========
``kaimai_txs_ram256_1ghz``     SIGNOFF PASS, 29 passed    ``ac4f2427``        exit 0
``kaimai_txs_ram256``          SIGNOFF PASS, 29 passed    same
``kaimai_txs_compact_1ghz``    SIGNOFF PASS, 29 passed    ``a4f4d403``        exit 0
``kaimai_txs_compact``         SIGNOFF PASS, 29 passed    same
``kaimai_txs_1ghz``            SIGNOFF PASS, 29 passed    ``d26e2a7c``        exit 0
``kaimai_txs``                 SIGNOFF PASS, 29 passed    same
=============================  =========================  ==================  ===========

``frozen`` (no ECO), ``antenna`` (the kit has no antenna rules), ``levels``,
``faults`` and ``record`` are not applicable without ``--release``. Each lane's
exit status 0 covers its own and hand-off checks, each with its bad inputs, the
hold-buffer account, the scan shift and X-propagation runs on the routed
netlist, the 850 MHz comparisons and the held DEF digests; ``make test`` ended
with 23 passed. The check lines, the digest lines and the lane statuses are in
``runs/2026-12-26-signoff24-report.txt``.

The three final DEFs have the held digests, so they are the files that run
2026-12-26-signoff23 built lane by lane; here the standard and ram256 lanes ran
side by side in one build folder at the flow's fixed thread counts. The
figures that the run wrote to ``runs/signoff.csv`` equal those committed from
signoff23 in every value, and the own clock and hold figures are the same, so
the README's figures stand unchanged and now name this run. The hold-buffer
accounts were written again by the run, naming it and commit 8362751.

The release runs ``signoff run --release`` then judged each configuration again
on the builds of this run, in the same clone, two at a time at 7 and 8 threads,
with ``record`` against the figures that the run had written: release38 and
release39 (ram256, 1 GHz and 850 MHz), release40 and release41 (compact) and
release42 and release43 (standard), all SIGNOFF PASS with 30 passed and the
same slack, hold and area figures. Their check lines are in
``runs/2026-12-26-release38-report.txt`` to ``release43-report.txt``.

Not checked
-----------

* The DRC deck judges a draw of windows, so a window that no draw reached was
  not judged.
* Only one such run was made; that the router repeats its result when other
  work shares the machine rests on this run and on signoff23 giving the same
  digests.
