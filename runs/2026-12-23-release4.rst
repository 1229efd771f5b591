Run 2026-12-23-release4: release run on the build of signoff13
==============================================================

A fresh clone of commit bd121f6 with an empty build folder ran ``make signoff
SIGNOFF_RUN=2026-12-23-signoff13`` in 32 min 30 s (run record
2026-12-23-signoff13). Sign-off ended in SIGNOFF PASS with 29 checks passed,
``rebuilt`` among them, and every own and hand-off check passed with its bad
inputs rejected. ``signoff run signoff/kaimai_txs.toml --release`` on that
build (run 2026-12-23-release4, 9 min 29 s) ended in SIGNOFF PASS with 30
passed, ``record`` among them. ``runs/2026-12-23-release4-report.txt`` holds
its check lines.

This build was to replace release 1.2 as first built at commit a70d4ea (runs
2026-12-23-signoff12 and 2026-12-23-release3), which passed sign-off but
failed the own model check at ``tx_rst_n``. The change between the two is
the port buffers at their pins (run record 2026-12-23-ports1).

Other draws of sign-off's DRC windows on the same build then found the V0
width rule broken at two XOR2 pins that the default draw did not reach (run
record 2026-12-23-vias1), so this build was not released. Its figures are in
the record of run 2026-12-23-signoff13 and in the table of run record
2026-12-23-release5, beside those of the build that was released.
