Runs
====

Layout runs of kaimai_txs from placement on. The first placement is at FIFO_DEPTH 6 and all
later runs at 7. Setup and hold are the worst over both modes and the slow and fast corners. The
placement runs give setup at the slow corner with ideal clocks, and up to cts3 the figures come
from the flow's own timing on placement estimates. From gds1 on they are sign-off's, on
extracted parasitics. Overflow counts the global route's gcells over capacity. DRC gives the
router's markers, then those of the KLayout deck that stock blocks do not have. Area is
standard-cell area without fill and taps. Each run has a record under its name; runs
2026-12-24-signoff16 and 2026-12-24-release7 are recorded in 2026-12-24-release6, and from
release 1.3 on, ``make signoff`` judges the 1.2 base and the ECO layout on it in one run.
From release 1.4 on the layout is built at 1 GHz and ``make signoff`` judges it under both
grades; WNS is that of the 1 GHz grade unless the stage names 850 MHz. Runs grade1 to grade4
are recorded in 2026-12-24-grade1, and runs signoff17, signoff18 and release9 in
2026-12-24-release8. Run signoff17 ran commit 39f394b and failed two own checks. Release 1.4
is the build of signoff18 at commit 8e46d0a, on which release8 and release9 ran.
From release 1.5 on ``make signoff`` builds the standard block and the compact derivative;
rows of the derivative name it in the stage (c). Runs compact1 to compact3 are recorded in
2026-12-24-compact1, and runs signoff19 and release10 to release13 in 2026-12-24-signoff19.
From release 1.6 on ``make signoff`` builds the ram256 derivative as well, whose rows name it
in the stage (r). Runs ram1 to ram3 and compact4 are recorded in 2026-12-24-ram256, and runs
signoff20 and release14 to release19 in 2026-12-24-signoff20.
From release 1.7 on ``make signoff`` runs the ECO of the sublink flit counters on each of
the three layouts, whose rows name it in the stage (ECO). Runs flits1 to flits6 are recorded in
2026-12-25-flits, run legalizer1 in 2026-12-25-legalizer, and runs signoff21 and release20
to release25 in 2026-12-25-signoff21, whose rows of the start layouts equal those of
signoff20. Run signoff22 ran the final commit of 1.7 in one piece; it and release26 to
release31 are recorded in 2026-12-25-signoff22, and their figures equal those of signoff21
and release20 to release25.
From release 1.8 on ``make signoff`` lays out the three layouts again from the RTL. Run fix1
laid out the standard block and the ram256 derivative of an earlier state of the mended RTL
as a trial and judged them. Two runs of ``make signoff`` on later states were stopped at
failures that design review rows 128 to 130 give. Run signoff23 then ran the sign-off lane
of each layout of the final state, and release32 to release37 judged its builds again. All of
them are recorded in 2026-12-26-signoff23.
Run signoff24 ran ``make signoff`` of commit 8362751 in one piece from a fresh clone; it and
release38 to release43 on its builds are recorded in 2026-12-26-signoff24, and their figures
equal those of signoff23 and release32 to release37.

=======================  =============  ========  ========  =================  ========  =============  ==========
run                      stage          WNS (ps)  TNS (ps)  hold (ps)          overflow  DRC            area (um2)
=======================  =============  ========  ========  =================  ========  =============  ==========
2026-12-23-place1        placement      -277.7    -277.7    not run            not run   not run        not read
2026-12-23-cts1          tree, stopped  met       0         9,158 ends at cap  not run   not run        not read
2026-12-23-cts2          tree           met       0         -0.6 at cap        not run   not run        5,636.8
2026-12-23-cts3          tree           +117.5    0         +5.1               not run   not run        5,600.9
2026-12-23-route1        global route   not read  not read  not read           stopped   not run        not read
2026-12-23-route2        routed         not read  not read  not read           16        631 / not run  not read
2026-12-23-route3        routed         not read  not read  not read           21        0 / not run    not read
2026-12-23-gds1          GDS, sign-off  +83.2     0         -67.9              0         0 / 4,465      5,630.9
2026-12-23-signoff2      GDS, sign-off  +136.4    0         -33.6              8         0 / 216        5,558.5
2026-12-23-signoff3      GDS, sign-off  +75.3     0         -3.3               0         0 / 0          5,601.3
2026-12-23-signoff4      GDS, sign-off  +114.6    0         -0.45              0         0 / 0          5,648.9
2026-12-23-signoff5      GDS, sign-off  +146.7    0         +0.15              0         0 / 0          5,533.1
2026-12-23-signoff6      GDS, sign-off  +120.9    0         -0.033             0         0 / 0          5,500.2
2026-12-23-signoff7      GDS, sign-off  +119.6    0         -1.96              0         0 / 0          5,496.6
2026-12-23-place2        placement      +46.7     0         not run            not run   not run        5,017.4
2026-12-23-eco1          hold ECO       +118.2    0         +3.7               not read  0 / not run    5,573.2
2026-12-23-signoff8      GDS, sign-off  +118.2    0         +3.7               0         0 / 0          5,573.2
2026-12-23-holdcount     hold count     not run   not run   +3.6, own timer    not run   not run        5,573.2
2026-12-23-signoff9      GDS, sign-off  +118.8    0         +3.3               0         0 / 0          5,570.2
2026-12-23-release1      release        +118.8    0         +3.3               0         0 / 0          5,570.2
2026-12-23-restitch1     GDS, sign-off  +200.2    0         +2.4               0         0 / 0          5,270.8
2026-12-23-margin1       hold margin    not run   not run   own timer          not run   not run        5,242.4
2026-12-23-trim1         GDS, sign-off  +141.4    0         +1.2               0         0 / 0          5,233.0
2026-12-23-margin2       hold margin    not run   not run   own timer          not run   not run        5,233.0
2026-12-23-signoff10     GDS, sign-off  +141.4    0         +0.13              0         0 / 0          5,234.0
2026-12-23-release2      release        +141.4    0         +0.13              0         0 / 0          5,234.0
2026-12-23-holdcompare1  hold compare   not run   not run   -1.5, own timer    not run   not run        5,234.0
2026-12-23-spares1       GDS, sign-off  +113.0    0         +3.8               0         0 / 2          5,320.9
2026-12-23-signoff12     GDS, sign-off  +154.7    0         +2.87              0         0 / 0          5,332.7
2026-12-23-release3      release        +154.7    0         +2.87              0         0 / 0          5,332.7
2026-12-23-ports1        GDS, sign-off  +162.1    0         +2.72              0         0 / 0          5,304.9
2026-12-23-signoff13     GDS, sign-off  +162.1    0         +2.72              0         0 / 0          5,304.9
2026-12-23-release4      release        +162.1    0         +2.72              0         0 / 0          5,304.9
2026-12-23-vias1         DRC draws      not run   not run   not run            not run   0 / 2          5,304.9
2026-12-23-signoff14     GDS, sign-off  +159.9    0         +3.06              0         0 / 0          5,329.5
2026-12-23-signoff15     GDS, sign-off  +159.9    0         +3.06              0         0 / 0          5,329.5
2026-12-23-release5      release        +159.9    0         +3.06              0         0 / 0          5,329.5
2026-12-24-eco1          ECO, sign-off  +159.5    0         +2.89              0         0 / 0          5,329.5
2026-12-24-signoff16     1.2 base       +159.9    0         +3.06              0         0 / 0          5,329.5
2026-12-24-signoff16     ECO, sign-off  +159.5    0         +2.89              0         0 / 0          5,329.5
2026-12-24-release6      release, base  +159.9    0         +3.06              0         0 / 0          5,329.5
2026-12-24-release7      release, ECO   +159.5    0         +2.89              0         0 / 0          5,329.5
2026-12-24-grade1        GDS, sign-off  +64.2     0         +3.44              0         0 / 0          5,361.0
2026-12-24-grade2        GDS, sign-off  +87.8     0         +3.60              0         0 / 0          5,365.0
2026-12-24-grade3        GDS, sign-off  +50.1     0         +1.93              0         3,101 / 0      5,393.9
2026-12-24-grade4        GDS, sign-off  +49.3     0         +4.21              0         0 / 0          5,394.0
2026-12-24-signoff17     2 own failed   +49.3     0         +4.21              0         0 / 0          5,394.0
2026-12-24-signoff18     1 GHz / 850    +49.3     0         +4.21              0         0 / 0          5,394.0
2026-12-24-release8      release 1 GHz  +49.3     0         +4.21              0         0 / 0          5,394.0
2026-12-24-release9      release 850    +161.2    0         +4.21              0         0 / 0          5,394.0
2026-12-24-compact1      compact, GDS   +66.5     0         +4.55              0         0 / 0          5,352.9
2026-12-24-compact2      compact, drop  +56.1     0         +4.41              4         0 / not run    not read
2026-12-24-compact3      compact, ECO   not run   not run   not run            0         stopped        not read
2026-12-24-signoff19     standard       +49.3     0         +4.21              0         0 / 0          5,394.0
2026-12-24-signoff19     compact        +66.5     0         +4.55              0         0 / 0          5,352.9
2026-12-24-release10     release c 1G   +66.5     0         +4.55              0         0 / 0          5,352.9
2026-12-24-release11     release c 850  +158.0    0         +4.55              0         0 / 0          5,352.9
2026-12-24-release12     release 1 GHz  +49.3     0         +4.21              0         0 / 0          5,394.0
2026-12-24-release13     release 850    +161.2    0         +4.21              0         0 / 0          5,394.0
2026-12-24-ram1          r, 1 GHz       +55.3     0         +3.22              0         0 / 0          not read
2026-12-24-ram2          r, ports fail  +41.9     0         +3.27              0         0 / 0          5,367.0
2026-12-24-ram3          r, GDS         +41.9     0         +2.36              0         0 / 0          5,367.3
2026-12-24-compact4      c 2.7 um, ECO  not run   not run   not run            0         0 / not run    not read
2026-12-24-signoff20     ram256         +41.9     0         +2.36              0         0 / 0          5,367.3
2026-12-24-signoff20     compact        +66.5     0         +4.55              0         0 / 0          5,352.9
2026-12-24-signoff20     standard       +49.3     0         +4.21              0         0 / 0          5,394.0
2026-12-24-release14     release r 1G   +41.9     0         +2.36              0         0 / 0          5,367.3
2026-12-24-release15     release r 850  +159.3    0         +2.36              0         0 / 0          5,367.3
2026-12-24-release16     release c 1G   +66.5     0         +4.55              0         0 / 0          5,352.9
2026-12-24-release17     release c 850  +158.0    0         +4.55              0         0 / 0          5,352.9
2026-12-24-release18     release 1 GHz  +49.3     0         +4.21              0         0 / 0          5,394.0
2026-12-24-release19     release 850    +161.2    0         +4.21              0         0 / 0          5,394.0
2026-12-25-legalizer1    r, tree        +28.1     0         not run            not run   not run        not read
2026-12-25-flits1        ECO 1 GHz      -90.3     not read  not read           0         0 / 1          not read
2026-12-25-flits3        ECO 1 GHz      not read  not read  not read           0         0 / 0          not read
2026-12-25-flits3        r, ECO 1 GHz   not read  not read  not read           0         0 / 0          not read
2026-12-25-flits3        c, ECO 1 GHz   not read  not read  not read           0         0 / 0          not read
2026-12-25-flits5        ECO, to GDS    not run   not run   not run            0         0 / not run    not read
2026-12-25-flits6        ECO, to GDS    not run   not run   not run            0         0 / not run    not read
2026-12-25-signoff21     ram256 ECO     +21.3     0         +3.07              0         0 / 0          5,434.4
2026-12-25-signoff21     compact ECO    +66.5     0         +3.37              0         0 / 0          5,419.9
2026-12-25-signoff21     standard ECO   +35.9     0         +3.60              0         0 / 0          5,461.3
2026-12-25-release20     release r 1G   +21.3     0         +3.07              0         0 / 0          5,434.4
2026-12-25-release21     release r 850  +159.3    0         +3.07              0         0 / 0          5,434.4
2026-12-25-release22     release c 1G   +66.5     0         +3.37              0         0 / 0          5,419.9
2026-12-25-release23     release c 850  +158.0    0         +3.37              0         0 / 0          5,419.9
2026-12-25-release24     release 1 GHz  +35.9     0         +3.60              0         0 / 0          5,461.3
2026-12-25-release25     release 850    +160.3    0         +3.60              0         0 / 0          5,461.3
2026-12-25-signoff22     ram256 ECO     +21.3     0         +3.07              0         0 / 0          5,434.4
2026-12-25-signoff22     compact ECO    +66.5     0         +3.37              0         0 / 0          5,419.9
2026-12-25-signoff22     standard ECO   +35.9     0         +3.60              0         0 / 0          5,461.3
2026-12-25-release26     release r 1G   +21.3     0         +3.07              0         0 / 0          5,434.4
2026-12-25-release27     release r 850  +159.3    0         +3.07              0         0 / 0          5,434.4
2026-12-25-release28     release c 1G   +66.5     0         +3.37              0         0 / 0          5,419.9
2026-12-25-release29     release c 850  +158.0    0         +3.37              0         0 / 0          5,419.9
2026-12-25-release30     release 1 GHz  +35.9     0         +3.60              0         0 / 0          5,461.3
2026-12-25-release31     release 850    +160.3    0         +3.60              0         0 / 0          5,461.3
2026-12-25-fix1          r, trial 1G    +43.2     0         +3.48              0         0 / 0          5,421.6
2026-12-25-fix1          trial 1 GHz    +43.2     0         +3.90              0         0 / 0          5,481.9
2026-12-26-signoff23     ram256 1G      +31.7     0         +2.78              0         0 / 0          5,434.9
2026-12-26-signoff23     ram256 850     +157.9    0         +2.78              0         0 / 0          5,434.9
2026-12-26-signoff23     compact 1G     +68.9     0         +2.58              0         0 / 0          5,427.9
2026-12-26-signoff23     compact 850    +145.6    0         +2.58              0         0 / 0          5,427.9
2026-12-26-signoff23     standard 1G    +49.5     0         +4.24              0         0 / 0          5,487.2
2026-12-26-signoff23     standard 850   +158.1    0         +4.24              0         0 / 0          5,487.2
2026-12-26-release32     release r 1G   +31.7     0         +2.78              0         0 / 0          5,434.9
2026-12-26-release33     release r 850  +157.9    0         +2.78              0         0 / 0          5,434.9
2026-12-26-release34     release c 1G   +68.9     0         +2.58              0         0 / 0          5,427.9
2026-12-26-release35     release c 850  +145.6    0         +2.58              0         0 / 0          5,427.9
2026-12-26-release36     release 1 GHz  +49.5     0         +4.24              0         0 / 0          5,487.2
2026-12-26-release37     release 850    +158.1    0         +4.24              0         0 / 0          5,487.2
2026-12-26-signoff24     ram256 1G      +31.7     0         +2.78              0         0 / 0          5,434.9
2026-12-26-signoff24     ram256 850     +157.9    0         +2.78              0         0 / 0          5,434.9
2026-12-26-signoff24     compact 1G     +68.9     0         +2.58              0         0 / 0          5,427.9
2026-12-26-signoff24     compact 850    +145.6    0         +2.58              0         0 / 0          5,427.9
2026-12-26-signoff24     standard 1G    +49.5     0         +4.24              0         0 / 0          5,487.2
2026-12-26-signoff24     standard 850   +158.1    0         +4.24              0         0 / 0          5,487.2
2026-12-26-release38     release r 1G   +31.7     0         +2.78              0         0 / 0          5,434.9
2026-12-26-release39     release r 850  +157.9    0         +2.78              0         0 / 0          5,434.9
2026-12-26-release40     release c 1G   +68.9     0         +2.58              0         0 / 0          5,427.9
2026-12-26-release41     release c 850  +145.6    0         +2.58              0         0 / 0          5,427.9
2026-12-26-release42     release 1 GHz  +49.5     0         +4.24              0         0 / 0          5,487.2
2026-12-26-release43     release 850    +158.1    0         +4.24              0         0 / 0          5,487.2
=======================  =============  ========  ========  =================  ========  =============  ==========
