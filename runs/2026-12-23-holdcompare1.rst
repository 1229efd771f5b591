Run 2026-12-23-holdcompare1: own hold reading against sign-off on release 1.1
=============================================================================

Release 1.1 met hold in sign-off by +0.13 ps (shift, FF), while the own hold
account read -1.50 ps with the router's timer on sign-off's own parasitics of
the same layout. We timed sign-off's worst hold and output hold endpoint of
each mode and corner in the router, loaded as the account loads it, on the
release 1.1 build (commit 3d0e47b, sign-off run 2026-12-23-signoff10), and
traced every difference over 1 ps arc by arc against sign-off's path report.
These sessions were run by hand on that build. Their script is now
``flow/hold_compare.tcl`` (``make hold-compare``).

Readings
--------

Slacks in ps at sign-off's worst endpoints. A negative difference means the
own reading is the more pessimistic.

=====  ======  ===========  ===========================================  ========  =======  ======
mode   corner  check        endpoint                                     sign-off  own      own -
                                                                                            sign-off
=====  ======  ===========  ===========================================  ========  =======  ======
func   SS      hold         ``u_apb_regs.request_wdata[8]$_DFFE_PP_/D``  26.446    26.535   +0.09
func   SS      output_hold  ``apb_rdata[16]``                            104.720   99.622   -5.10
func   TT      hold         ``u_apb_regs.request_wdata[8]$_DFFE_PP_/D``  11.390    11.538   +0.15
func   TT      output_hold  ``apb_rdata[16]``                            68.493    64.658   -3.84
func   FF      hold         ``u_ingress.in_valid$_SDFF_PP0_/D``          3.841     3.528    -0.31
func   FF      output_hold  ``apb_rdata[16]``                            47.228    44.152   -3.08
shift  SS      hold         ``u_apb_regs.request_wdata[8]$_DFFE_PP_/D``  16.891    13.875   -3.02
shift  SS      output_hold  ``apb_rdata[16]``                            114.280   79.338   -34.94
shift  TT      hold         ``u_apb_regs.request_wdata[8]$_DFFE_PP_/D``  8.141     4.870    -3.27
shift  TT      output_hold  ``apb_rdata[16]``                            71.741    47.875   -23.87
shift  FF      hold         ``u_ingress.in_data[148]$_DFF_P_/SI``        0.132     -1.503   -1.64
shift  FF      output_hold  ``apb_rdata[16]``                            46.909    27.225   -19.68
=====  ======  ===========  ===========================================  ========  =======  ======

Every worst endpoint is a port path, and every port budget counts from a
reference register that the constraints choose at the mean clock arrival.

What agrees
-----------

The constraints as loaded (clocks, 10 ps hold uncertainty, case analysis,
driving cells, loads, port budgets) agree line by line except for the
reference pin. Both timers take 0.95 early and 1.05 late on cells and nets
of clock and data paths, and 0.90 and 1.10 on the macros, and time the launch
early and the capture late. The parasitics are the same files. At shift FF
the data path and the capture clock agree arc by arc within 0.05 ps, for
example ``input630`` (HB1xp67) at 36.6 ps slew in both and the capture clock
at ``u_ingress.in_data[148]$_DFF_P_/CLK`` at 153.5 ps in both.

Causes
------

- Load order. The account read the constraints before the parasitics, so the
  reference register was chosen on clock latencies without wires (mean
  87.35 ps against 140.86 ps with them). At shift FF it chose
  ``u_egress2.g_entry[3].entry_data[115]``, whose early arrival of 128.17 ps
  starts the data 1.63 ps sooner than sign-off's reference
  ``u_egress2.g_entry[0].entry_data[203]`` (129.80 ps). Reading the
  parasitics first is worth +1.87 ps there.
- Reference pick. With wires, both timers still pick among tens of registers
  within 10 fs of the mean, whose early arrivals spread by 1.4 to 3.9 ps
  (shift_clk at SS: 24 registers, 3.94 ps). The two timers' latencies differ
  per register by up to 0.08 ps, so the pick is decided below either tool's
  resolution. It moved the reading by -1.89 to +1.22 ps.
- Output hold convention. For an output delay with a reference pin, the
  router takes the reference register's late arrival and credits clock
  reconvergence pessimism, and sign-off takes the early arrival with no
  credit. The router is the more pessimistic by 2.8 to 4.9 ps in func and 22
  to 40 ps in shift, where launch and reference share no clock pin.
- The account took the worst path of the first path group only. In func at
  SS it printed 27.4 ps where the pclk group read 26.5 ps.

At shift FF the parts add up: -1.503 + 1.867 (load order) - 0.237
(reference pick) + 0.005 (delay calculation) = +0.132 ps.

Fix
---

The account reads the parasitics before the constraints and takes the least
slack over every path group (commit 8efecb4). The trim and the hold ECO read
sign-off's extraction of the layout in front of them, and their margin of
2.5 ps covers the largest reference-pick difference seen here (1.89 ps) with
0.6 ps to spare. The output hold convention makes the own reading
pessimistic, so it is left as it is. The register-to-register paths and the
``shift_free`` reading were not compared.
