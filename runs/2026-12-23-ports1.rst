Run 2026-12-23-ports1: port buffers at their pins
=================================================

Release 1.2 as first built (run 2026-12-23-signoff12, commit a70d4ea) failed
the model check of the shift model at FF at ``tx_rst_n``: 4.35 ps of setup
slack off the flat block against 4.16 ps allowed. That record traces the miss
to the pin wire, which placement had left 63 um long because the port buffer
had moved 143 um inward, and which the model lumps into the pin capacitance.
This run is the attempt that the record names: keep every port buffer at its
pin and keep repair off the pin nets. It was built in a working build of its
own from commit 1a5ccd6 with the change (committed as f83b030), through the
hand-off views and ``make check-models``, and then judged by ``signoff run``
(without ``--record``), the own and hand-off checks with their bad inputs, and
``signoff run --only drc,lvs`` once the GDS was merged.

Where the buffers stood
-----------------------

The flow buffers every port before global placement. The placer then draws
each buffer toward its loads, and its timing-driven repair, whose changes
the placement keeps, splits the long pin nets that result; on
``tx_rst_n`` it put the inverter pair ``rebuffer975`` and ``rebuffer976``
ahead of the port buffer. On the 1.2 layout as rebuilt from a70d4ea's flow,
the first cell behind an input pin, or the last cell ahead of an output pin,
stood more than 10 um from the pin on 451 of the 676 signal ports (253 of
358 inputs, 198 of 318 outputs), up to 122.6 um on an input (``scan_in[12]``,
whose buffer the scan restitch had passed) and 160.6 um on an output
(``sl3_valid``), measured from the pin to the cell's origin on the trimmed
database.

The change
----------

``flow/port_buffers.tcl`` runs in the hook after global placement, ahead of
the spare insertion, and so before the placement's repair. For each signal
port other than the three clocks:

- a net that meets a single buffer on the port's side keeps that buffer, which
  moves to the row place nearest the pin;
- any other net (an inverter of the repair, a flop, several cells) gets a new
  buffer at the pin, which takes over the net's cells;
- the pin net is marked dont_touch, so that no repair, hold fix, restitch or
  ECO splits it or removes the buffer. The buffer may still be sized.

Its log line::

    Port buffers: 659 moved to their pins (the farthest from 177.4 um), 17 added, 676 pin nets dont_touch

The legalizer then makes room for them. On the final database the port check
(``make check-ports-final``) reads 676 ports, every one on a single buffer,
the farthest 9.0 um from its pin (``sl3_data[56]``, centre to centre); 40
input buffers on ``fab_data`` had been sized up to HB delay cells by hold
repair, which the check accepts as buffers.

Model check
-----------

The largest difference of any figure between model and flat block, in ps
(``make check-models``):

=====  ======  =====================================  ===================================
mode   corner  release 1.2 as first built             this run
=====  ======  =====================================  ===================================
func   SS      4.56 (``rx_nack_seq[7]`` setup)        0.72 (``sl3_data[35]`` setup)
func   TT      4.59 (``rx_nack_seq[7]`` setup)        0.45 (``fab_vc[2]`` setup)
func   FF      3.53 (``rx_nack_seq[7]`` setup)        0.36 (``sl3_data[12]`` setup)
shift  SS      7.56 (``scan_in[10]`` setup)           0.84 (``scan_out[10]`` setup)
shift  TT      6.53 (``scan_in[10]`` setup)           0.49 (``scan_out[12]`` setup)
shift  FF      4.35 (``tx_rst_n`` setup), fails       0.46 (``scan_out[9]`` setup)
=====  ======  =====================================  ===================================

All six pass, and no difference reaches the 1.0 ps that every figure is
allowed before the allowance for an input's lumped wire. The model's
optimism for hold on long-wire inputs, up to about 7 ps in release 1.1, is
gone with the long wires.

The rest of the build
---------------------

Sign-off (``signoff run``, this build, without ``--record``): every check
passed but ``drc`` and ``lvs``, which had no GDS because ``make
check-models`` does not merge it. After ``make gds``, ``signoff run --only
drc,lvs`` passed both. Figures, against release 1.2 as first built:

==================================  ====================  ====================
figure                              a70d4ea (signoff12)   this run
==================================  ====================  ====================
setup, worst (func SS)              +154.7 ps             +162.1 ps
hold, worst in sign-off             +2.87 ps (func FF)    +2.72 ps (shift FF)
hold, worst in the own account      +2.69 ps (func FF)    +3.58 ps (shift FF)
hold cells (share)                  640 (0.99%)           620 (0.93%)
standard-cell area                  5,332.7 um2           5,304.9 um2
placed instances                    25,587                25,395
routed wire                         299,965 um            298,285 um
power at the workload               41.13 mW              41.03 mW
==================================  ====================  ====================

Of the own and hand-off checks, two failed on the first pass and were
mended in the same commits:

- The final port check failed 40 ports whose buffer hold repair had sized up
  to an HB delay cell; the check took only BUF cells for buffers. It now
  takes both.
- The bad case of the hold account that cuts a hold cell from its driver
  picked a resized port buffer, whose pin net is dont_touch, and the router
  refused the cut, so the case did not run to a verdict. The
  case now passes by cells on dont_touch nets.

Both were run again on this build and passed: ``check-ports-final``,
``check-ports-bad`` (four bad inputs rejected) and ``own-checks-bad``.

Other draws of sign-off's DRC windows later found the V0 width rule broken at
two XOR2 pins of this layout, outside the default draw (run record
2026-12-23-vias1).
