2026-12-23-holdcount: what drives the hold-buffer count
=======================================================

The hold repair after the clock tree took 5,748 functional buffers in signoff8, besides the
shift pass's 68 and the ECO's 10. In a design of 20,654 synthesized cells that is more than a
quarter of the instances, although only 6.34% of the standard-cell area. This study splits the
buffers by the endpoint that each one protects and looks at those endpoints with the buffers
taken out again. It changes nothing in the design.

All figures come from the routed database in ``build/flow`` whose final DEF sign-off read in
run 2026-12-23-signoff8 (commit 823d530), read at commit 11cc155 with the hold-account and study
scripts in the work tree. The account is ``make own-checks`` on sign-off's SPEF of each corner
(``doc/hold_account.rst``). The study is ``flow/hold_count.tcl``, run as ``make flow-script
FLOW_SCRIPT=flow/hold_count.tcl`` with ``HOLD_COUNT_MODE`` set to ``func`` and then
``shift_free``. It removes every inserted hold buffer in a session that writes nothing back and
times the result as the clock-tree stage timed its repair, at the fast corner on placement
parasitics. The 19 port buffers that hold repair sized up to hold cells stay in, because their
first size is not recorded.

Count by endpoint class
-----------------------

The account finds 5,925 cells, 99 more than the tags cover: 80 buffers that the first setup
repair after the tree inserted while it mended hold (names ``hold4061`` to ``hold4140``, the
count that the clock-tree stage's log gives for that repair), and 19 port buffers sized up to
HB1xp67 or HB2xp67. None of them carries a tag, so the account fails on them. Together they are
361.69 um2, 6.49% of 5,573.2 um2, against 353.55 um2 and 6.34% in the old account.

============================================  =====  =========  ========  =============
endpoint class                                cells  endpoints  area_um2  needed in any
                                                                          reading
============================================  =====  =========  ========  =============
scan link within a tree                       5,153  5,133      302.10    945
scan link across trees                        0      0          0.00      0
macro input                                   486    448        34.34     273
functional D pin                              276    266        24.60     265
functional D pin across trees                 8      8          0.51      1
other (gate inputs behind a port buffer)      2      5          0.15      2
total                                         5,925  5,860      361.69    1,486
============================================  =====  =========  ========  =============

Against the old account, which booked each buffer by its tag:

=============================  =========================  ==============================
figure                         old account (tags)         this account (endpoints)
=============================  =========================  ==============================
cells counted                  5,826                      5,925
area (um2)                     353.55                     361.69
share of standard-cell area    6.34%                      6.49%
booked as same-domain          5,406                      278
booked as scan links           none                       5,153
booked at macro pins           412                        486
booked as cross-tree           8                          8 (functional D pins)
=============================  =========================  ==============================

Of the 5,748 functional-pass buffers, 5,091 sit on scan links, 411 at macro inputs and 246 at
functional pins. The old account booked the scan links as same-domain functional hold. No
buffer sits on a link that passes from one tree to another: those links go through lockup
latches, and neither the latch's D pin nor the next SI needed one. The cross-tree D pins are
the shift pass's, at the synchronizers and held-data registers that become same-clock paths in
shift.

Endpoints before repair
-----------------------

From ``8_hold_count_func.rpt``. Slack bands count endpoints. Skew is the capture clock's late
arrival less the launch clock's, both without derates, and apart is the capture clock's late
arrival less the launch clock's early one, with derates::

    Scan links from a register to a scan flop: 9898, of them 7950 between two leaf nets
    (5183 of those with a buffer in the link); scan flops hang on 515 leaf nets

    class                     cells area_um2 endpoints untimed  < 0 ps  0-8 ps  > 8 ps median_ps same_leaf   skew_ps skew > 10  apart_ps length_um
    scan_same_tree             5153   302.10      5133      11     332    3946     844       5.5         0       0.9         6      23.4       1.2
    macro_pin                   486    34.34       448       0     129     142     177       5.2         0      -2.5         0      19.9      39.4
    functional_d                276    24.60       266       4     244       0      18     -21.4         0         -         0         -         -

The 11 scan endpoints and 4 D pins that the functional constraints leave untimed for hold lie
behind the scan inputs and the resets, which those constraints bound for setup only. The
``shift_free`` reading times them as well, and its bands differ from these by those 15
endpoints only. At the median scan link the derated launch and capture clocks lie 23.4 ps
apart, of which the tree's own skew is 0.9 ps.

A sample of each class, with the clock arrival at launch (early) and at capture (late), both with
the 5% derates. Register names are given without their ``$_DFF_P_`` suffixes, and the
cross-tree D pin comes from the ``shift_free`` reading.

===================================================  ====================================  ======  ======  =======  ======  =====
endpoint                                             launched by                           slack   launch  capture  length  now
                                                                                           before  (ps)    (ps)     (um)    (ps)
===================================================  ====================================  ======  ======  =======  ======  =====
u_apb_regs.access_wdata[10]/SI                       u_apb_regs.access_wdata[13]/QN        2.1     142.0   172.9    2.2     14.2
u_egress1.g_entry[0].entry_data[250]/SI              u_egress0.g_entry[0].entry_data[186]  6.7     141.8   162.5    1.7     22.3
u_egress2.g_entry[1].entry_data[169]/SI              u_egress2.g_entry[2].entry_data[169]  2.0     136.5   163.7    1.8     16.4
u_replay.u_sram_hi.u_ram/wd_in[101]                  u_stamp.s2_body[197]/QN               17.7    140.6   158.6    42.3    46.7
u_vc_queue.g_slice[0].u_sram.u_macro/wdata_in[42]    u_ingress.in_data[42]/QN              6.3     141.5   166.9    46.2    31.2
u_ingress.in_data[0]/D                               port fab_data[0]                      -29.6   port    165.3    -       17.7
u_ingress.in_data[159]/D                             port fab_data[159]                    -21.2   port    164.3    -       9.7
u_apb_regs.access_wdata[11]/D                        u_apb_regs.request_wdata[11]/QN       14.4    133.5   172.9    12.4    30.3
u_ingress._0552_/B                                   port fab_vc[2]                        -11.4   port    -        -       15.4
===================================================  ====================================  ======  ======  =======  ======  =====

"now" is the slack with the buffers in place on the router's extraction (``6_final.spef``). The first scan link in full
(``8_hold_count_func_path.rpt``): the launch clock arrives at 142.0 ps on leaf 38 and the
capture clock at 172.9 ps on leaf 40, the two paths part below ``clkbuf_5_0_0_core_clk``, and the
common path gives back 12.0 ps. With 10 ps of uncertainty and a hold time of 7.1 ps the flop's
38.1 ps from clock to QN and 0.06 ps of wire leave 2.1 ps.

What drives the count
---------------------

* The chains are stitched at placement, before the tree exists, so 7,950 of the 9,898 scan
  links join flops on different leaf nets. Between two leaves the 5% derates of the clock
  paths are given back only for the part that the paths share (12.0 ps in the sample link), and
  at the median link the derated clocks lie 23.4 ps apart. Every buffered scan link joins two
  leaves (none of the 5,133 endpoints shares a leaf with its launching flop). The tree's own
  skew on these links is small, 0.9 ps at the median and over 10 ps on 6 links.
* The repair keeps a margin of 8 ps for the step from placement estimates to extraction. Of the
  5,122 scan endpoints that the functional constraints time, 3,946 met hold before repair but
  lay inside the margin, 332 failed, and 844 had more than 8 ps on today's placement (the stage's own state before its later setup
  repair and legalization was not rebuilt, so these stay unexplained).
* The smallest hold cell gives more than the links need. 5,052 of the 5,153 scan-link cells are
  HB1xp67, with a median delay of 15.0 ps at FF, and the links now have a median of 19.1 ps of
  hold slack. Only 945 of them are needed in any of the nine readings of the account.
* The functional D pins are nearly all the fabric port registers (``u_ingress.in_data``). Their
  inputs have a minimum delay of 0 ps from the mean core_clk arrival, so a port path brings
  almost no delay against the register's clock, the uncertainty and the hold time. They fail
  by 21.4 ps at the median and need their buffers at every corner (254 to 267 of 278 in the
  account). That count follows from the port budget, not from the layout.

Area recovery
-------------

By the account's test, 4,439 cells (261.10 um2, 4.7% of standard-cell area and about 15% of the
30,128 placed cells) are needed in no mode at no corner. The outline is fixed, so recovering
them gives no die area, and the budget is met with 1.5 points to spare. A recovery job after
the release is worth running for the instance count and leakage, but not before the release.

It would first restitch each chain after the tree so that a chain visits the flops of one leaf
net together. The scan flops hang on 515 leaf nets, so such chains would join two leaves about
once a leaf, some 500 links against 7,950 now, with the chain rules kept (balance within one
flop, ends on reset-cleared flops, lockup latches between trees). Ordering links by clock
arrival would gain little, since the tree's skew on them is under a picosecond at the median.
Spreading the links would need far longer wires to give a few picoseconds, as the links are
1.2 um long at the median and the 2.2 um link of the sample has 0.06 ps of wire. After the
restitch the repair's margin of 8 ps would be measured again against the ECO's 4 ps on
extraction.

The 99 untagged cells must get their tags in the flow first, or the account keeps failing. The
flow tags them from commit 678f7cf on, and run 2026-12-23-signoff9 has none untagged.

Not checked
-----------

The before-repair slack is on today's placement and sizes with placement parasitics, at the fast
corner only. The needed test takes each cell alone, and no removal was timed on extraction, put
through the ECO or signed off. The port buffers sized up by hold repair were left at their hold
cell size.
