Run 2026-12-23-signoff15: clean sign-off of release 1.2
=======================================================

A clean ``make signoff SIGNOFF_RUN=2026-12-23-signoff15`` in a fresh clone at
commit 24fc99d, with an empty build folder, took 24 min 21 s and ended with
exit status 0. Sign-off ended in SIGNOFF PASS (29 passed; frozen, antenna,
levels and faults not applicable, record not asked for). Every own and
hand-off check passed and rejected its bad inputs. The unit tests, the scan
shift run and the four-state reset run on the routed netlist passed.
``tb/pending`` is empty.

The run before it, 2026-12-23-signoff14 at commit c5c0fdc, built the same
layout (every figure below is the same there) and also ended in SIGNOFF PASS,
but ``make signoff`` ended with an error: the bad case that removes a spare
XOR2 stopped before the spare check ran, because the gate's second input now
sits on a second tie net that the case left marked dont_touch. Commit 24fc99d
mends the case; nothing else changed.

::

    SIGNOFF PASS kaimai_txs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    Port buffers: 659 moved to their pins (the farthest from 177.4 um), 17 added, 676 pin nets dont_touch
    Spare check: 882 of 882 planned spares in 63 clusters
    Spare check: 88.18 um2, 1.68% of 5241.3 um2 of standard cells (limit 2.0%)
    Spare check: 9916 registers, the farthest 17.7 um from a whole cluster, limit 20.0 um
    Port check: 676 ports, buffers within 8.1 um of their pins (farthest sl3_data[45])
    Hold trim: 120 of 762 hold cells taken out, 7.70 um2, 120 nets rerouted, 0 kept by request
    Hold ECO: round 1, 7 buffers
    Hold ECO: round 2, 1 buffers
    Hold ECO: round 3, 0 buffers
    Via pairs: 0 found in the input
    Via pair check: 25883 nets read, no via pair on a pin
    Model check (shift ss): PASS, largest difference 0.88 ps (scan_out[10] setup)

Hold in both readings
---------------------

Sign-off's worst hold and output hold endpoint of each mode and corner, and
the own reading at the same endpoint (``make hold-compare``, router on
sign-off's parasitics, loaded as the own account), in ps:

=====  ======  ===========  ================================================  ========  =======  ========
mode   corner  check        endpoint                                          sign-off  own      own -
                                                                                                 sign-off
=====  ======  ===========  ================================================  ========  =======  ========
func   SS      hold         ``u_egress2.u_rd_pin_sync.stage2$_SDFF_PP0_/SI``  23.244    23.237   -0.01
func   SS      output_hold  ``apb_rdata[16]``                                 120.820   115.951  -4.87
func   TT      hold         ``u_sched.u_credit_pool.inc_q[29]$_SDFF_PP0_/D``  11.344    11.455   +0.11
func   TT      output_hold  ``apb_rdata[16]``                                 79.553    76.002   -3.55
func   FF      hold         ``u_sched.u_credit_pool.inc_q[29]$_SDFF_PP0_/D``  4.031     4.096    +0.07
func   FF      output_hold  ``apb_rdata[16]``                                 55.586    55.499   -0.09
shift  SS      hold         ``u_apb_regs.request_wdata[1]$_DFFE_PP_/D``       16.414    16.298   -0.12
shift  SS      output_hold  ``sl2_data[63]``                                  123.680   81.046   -42.63
shift  TT      hold         ``u_apb_regs.request_wdata[1]$_DFFE_PP_/D``       5.287     5.058    -0.23
shift  TT      output_hold  ``sl2_data[63]``                                  79.763    50.180   -29.58
shift  FF      hold         ``u_apb_regs.request_wdata[1]$_DFFE_PP_/D``       3.061     3.783    +0.72
shift  FF      output_hold  ``sl2_data[63]``                                  53.208    31.509   -21.70
=====  ======  ===========  ================================================  ========  =======  ========

Every hold endpoint agrees within 1 ps. The largest gap, +0.72 ps at shift
FF, is on an input path, whose budget counts from the reference register
that each timer picks at the mean clock arrival (run record
2026-12-23-holdcompare1).

Five output hold rows differ by more than 1 ps. As in run records
2026-12-23-signoff12 and 2026-12-23-signoff13, the cause is the two timers'
convention for an output delay with a reference pin: the router takes the
reference register's late clock arrival and credits clock reconvergence
pessimism (CRPR), sign-off takes its early arrival with no credit. Each row
was split at sign-off's reference register (its early and late arrival in
the router, on the same SPEF) and the router's own reference register (its
late arrival), in a router session of its own a mode and corner, loaded as
the own account. The convention term is -((late - early) - CRPR), the pick
term the difference of the two reference registers' late arrivals, and the
parts add up to the gap within 0.1 ps:

=====  ======  =======  =======  =====  ==========  =====  =======  ========
mode   corner  early    late     CRPR   convention  pick   gap      residual
=====  ======  =======  =======  =====  ==========  =====  =======  ========
func   SS      247.058  279.972  28.02  -4.89       0      -4.869   +0.02
func   TT      182.268  205.998  20.18  -3.55       0      -3.551   +0.00
shift  SS      225.734  268.300  0      -42.57      +0.02  -42.634  -0.08
shift  TT      168.905  198.241  0      -29.34      -0.16  -29.583  -0.09
shift  FF      136.786  159.220  0      -22.43      +0.76  -21.699  -0.03
=====  ======  =======  =======  =====  ==========  =====  =======  ========

In func both timers take the same pclk register as reference, which shares
most of its clock path with the launching register, so most of the spread
comes back as credit. In shift the reference register shares no clock pin
with the launch and no credit comes back. The router is the more pessimistic
in every row. The residuals are taken to be delay calculation, which was not
compared line by line. The sessions that split the rows were run by hand on
the signoff14 build, whose layout is this one; they are not a make target.

The own account's worst hold over every endpoint is +4.10 ps in func at FF
and +3.78 ps in shift at FF (``apb_wdata[1]`` to
``u_apb_regs.request_wdata[1]$_DFFE_PP_/D``), with no negative reading in
any mode at any corner (``doc/hold_account.rst``).

Margins
-------

``make measure-margin`` on this layout:

::

    Hold margin report: post-tree repair (placement view): 99th percentile of the optimism
        near the margin 8.38 ps over 22272 endpoints, largest 27.83 ps, margin 8.5 ps
    Hold margin report: router's extraction (extraction view): 99th percentile of the optimism
        near the margin 2.77 ps over 22158 endpoints, largest 5.12 ps, no repair reads
        this view; the ECO's margin on sign-off's SPEF is 2.5 ps

The post-tree margin of 8.5 ps covers the placement view's 99th percentile,
by 0.12 ps; the trim and the ECO judge on sign-off's SPEF after it.

Misses and weaknesses
---------------------

- Branch coverage is 99.45%, below the 99.5% that the release asks for; the
  RTL and the bench are locked.
- 43 of the 650 hold cells (6.6%) are needed in no reading; which removals
  the trim turned down for them was not traced.
- The via pair stage found no pair on this layout, so its repair ran only on
  the signoff13 database (run record 2026-12-23-vias1).
