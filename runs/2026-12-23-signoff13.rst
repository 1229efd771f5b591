Run 2026-12-23-signoff13: clean sign-off with port buffers at their pins
========================================================================

A clean ``make signoff SIGNOFF_RUN=2026-12-23-signoff13`` in a fresh clone at
commit bd121f6, with an empty build folder, took 32 min 30 s and ended with
exit status 0. Sign-off ended in SIGNOFF PASS (29 passed; frozen, antenna,
levels and faults not applicable, record not asked for). Every own and
hand-off check passed and rejected its bad inputs, the model check among
them. The unit tests, the scan shift run and the four-state reset run on the
routed netlist passed. ``tb/pending`` is empty. The layout equals that of run
record 2026-12-23-ports1, which was built from the same scripts in a working
build: every figure below is the same there. The release run
2026-12-23-release4 on this build also ended in SIGNOFF PASS, but other draws
of sign-off's DRC windows found the V0 width rule broken at two pins (run
record 2026-12-23-vias1), so this build was not released.

::

    SIGNOFF PASS kaimai_txs: 29 passed; not applicable: frozen, antenna, levels, faults, record
    Port buffers: 659 moved to their pins (the farthest from 177.4 um), 17 added, 676 pin nets dont_touch
    Spare check: 882 of 882 planned spares in 63 clusters
    Spare check: 88.18 um2, 1.69% of 5216.7 um2 of standard cells (limit 2.0%)
    Spare check: 9916 registers, the farthest 17.2 um from a whole cluster, limit 20.0 um
    Port check: 676 ports, buffers within 9.0 um of their pins (farthest sl3_data[56])
    Hold trim: 142 of 759 hold cells taken out, 8.86 um2, 140 nets rerouted, 0 kept by request
    Hold ECO: round 1 at fast, 3 buffers, 6 nets rerouted
    Model check (shift ff): PASS, largest difference 0.46 ps (scan_out[9] setup)

Hold in both readings
---------------------

Sign-off's worst hold and output hold endpoint of each mode and corner, and
the own reading at the same endpoint (``make hold-compare``, router on
sign-off's parasitics, loaded as the own account), in ps:

=====  ======  ===========  ===================================================  ========  =======  ========
mode   corner  check        endpoint                                             sign-off  own      own -
                                                                                                    sign-off
=====  ======  ===========  ===================================================  ========  =======  ========
func   SS      hold         ``u_gearbox2.upper_beats[129]$_SDFF_PP0_/SI``        23.908    23.944   +0.04
func   SS      output_hold  ``apb_rdata[22]``                                    127.460   119.916  -7.54
func   TT      hold         ``u_gearbox2.upper_beats[129]$_SDFF_PP0_/SI``        11.047    11.043   -0.00
func   TT      output_hold  ``apb_rdata[22]``                                    83.941    78.369   -5.57
func   FF      hold         ``u_gearbox2.upper_beats[129]$_SDFF_PP0_/SI``        4.264     4.334    +0.07
func   FF      output_hold  ``fab_ready[1]``                                     58.262    41.717   -16.55
shift  SS      hold         ``u_egress1.g_entry[2].entry_data[251]$_DFF_P_/SI``  20.619    20.386   -0.23
shift  SS      output_hold  ``sl2_data[55]``                                     115.090   78.994   -36.10
shift  TT      hold         ``u_gearbox2.upper_beats[129]$_SDFF_PP0_/SI``        11.047    11.043   -0.00
shift  TT      output_hold  ``sl2_data[37]``                                     73.407    47.448   -25.96
shift  FF      hold         ``u_ingress.head[1][3]$_SDFFE_PP0P_/SI``             2.721     3.579    +0.86
shift  FF      output_hold  ``sl2_data[37]``                                     51.628    29.476   -22.15
=====  ======  ===========  ===================================================  ========  =======  ========

Every hold endpoint agrees within 1 ps. The largest gap, +0.86 ps at shift FF,
is on a scan input path, whose budget counts from the reference register that
each timer picks at the mean clock arrival (run record
2026-12-23-holdcompare1).

The six output hold rows differ by more than 1 ps. As in run record
2026-12-23-signoff12, the cause is the two timers' convention for an output
delay with a reference pin: the router takes the reference register's late
clock arrival and credits clock reconvergence pessimism (CRPR), sign-off takes
its early arrival with no credit. Each row was split at sign-off's reference
register (its early and late arrival in the router, on the same SPEF) and
the router's own reference register (its late arrival), in a router session
of its own a mode and corner, loaded as the own account. The convention term
is -((late - early) - CRPR), the pick term the difference of the two
reference registers' late arrivals, and the parts add up to the gap within
0.1 ps:

=====  ======  =======  =======  =====  ==========  =====  =======  ========
mode   corner  early    late     CRPR   convention  pick   gap      residual
=====  ======  =======  =======  =====  ==========  =====  =======  ========
func   SS      206.900  236.316  21.87  -7.55       0      -7.544   +0.00
func   TT      152.421  173.509  15.53  -5.56       0      -5.572   -0.01
func   FF      124.258  147.093  6.24   -16.60      +0.03  -16.545  +0.03
shift  SS      203.281  239.298  0      -36.02      -0.13  -36.096  +0.05
shift  TT      154.482  177.592  0      -23.11      -2.84  -25.959  -0.01
shift  FF      124.096  147.094  0      -23.00      +0.90  -22.152  -0.06
=====  ======  =======  =======  =====  ==========  =====  =======  ========

In func at SS and TT both timers take the same pclk register as reference,
which shares most of its clock path with the launching register, so most of
the spread comes back as credit. At FF the worst output is ``fab_ready[1]``
on core_clk, whose reference register sits behind a clock gate on another
branch, so less comes back. In shift the reference register shares no clock
pin with the launch and no credit comes back. The router is the more
pessimistic in every row. The residuals are taken to be delay calculation,
which was not compared line by line.

The own account's worst hold over every endpoint is +4.33 ps in func at FF
and +3.58 ps in shift at FF (``scan_in[1]`` to
``u_ingress.head[1][3]$_SDFFE_PP0P_/SI``), with no negative reading in any
mode at any corner (``doc/hold_account.rst``).

Margins
-------

``make measure-margin`` on this layout:

::

    Hold margin report: post-tree repair (placement view): 99th percentile of the optimism
        near the margin 7.04 ps over 21845 endpoints, largest 24.26 ps, margin 8.5 ps
    Hold margin report: router's extraction (extraction view): 99th percentile of the optimism
        near the margin 3.60 ps over 21680 endpoints, largest 8.84 ps, no repair reads
        this view; the ECO's margin on sign-off's SPEF is 2.5 ps

The post-tree margin of 8.5 ps covers the placement view's 99th percentile.
The report now names the router's own extraction as such.

Misses and weaknesses
---------------------

- core_clk and shift_clk skew is 59.0 ps at SS against the limit of 80 ps
  (75.5 ps in release 1.2 as first built, 43.9 ps in release 1.1).
- 50 of the 620 hold cells (8.1%) are needed in no reading, under the tenth
  that the release allows; which removals the trim turned down for them was
  not traced.
- The sign-off DRC deck ran on 38 of 187 windows in this run. Thirteen of
  fourteen other draws found the V0 width rule broken at two XOR2 pins (run record
  2026-12-23-vias1).
- Sign-off's SS, TT and FF parasitics files are the same file: the sign-off
  command's help gives ASAP7 one set of extraction rules.
