2026-12-23-gds1: first GDS and first whole sign-off
===================================================

With the M6 reserve lowered, global routing ended without overflow and detailed routing was
clean, and the run went on to the GDS and the final DEF. The own checks passed on it at SS, TT
and FF (core_clk insertion 266.2 ps and skew 24.0 ps at SS, shift_clk skew 25.6 ps at FF, hold
buffers 7.52% of standard-cell area). The whole sign-off took 7 min 17 s and failed on these
items::

    ERROR rtl ... Cannot add cell `\macro_clock_0' because a signal with the same name was
          already created
    FAIL  electrical  fail port_buffers: 2 ports meet logic with no buffer or pad between:
          core_rst_n, presetn
    FAIL  slack  fail hold/shift/SS: -0.067886 ns, core_rst_n to u_core_rst_sync.stage1/D
                 fail hold/func/FF: -5.5e-05 ns ... entry_data[49]/QN to entry_data[27]/SI
    FAIL  drc  fail rule/M7.W.2: 19 ... fail rule/V6.S.1-2-3: 4446

Causes and fixes:

- The macro clock buffer and its net were both named macro_clock_N, which a Verilog netlist
  cannot hold. That one clash stopped rtl, structure, crossings, equiv, power, ir, gatesim and
  parasitics. The buffer is now macro_clock_N_buffer.
- The shift hold pass reads the shift constraints in the session that holds the functional
  ones, and the functional bounds on the reset and scan ports stayed. Against the shift input
  delay of 2 ns they read as setup misses of 1.3 ns, and hold repair traded them for functional
  slack: it removed 20 buffers, among them the port buffers of core_rst_n and presetn, and
  swapped 1,758 cells' threshold. The pass now takes those bounds out first
  (unset_path_exceptions), and its buffers are kept from the later setup repair
  (set_dont_touch), because the functional constraints check no hold on those ports.
- V6.S.1-2-3: the M6-to-M8 connection used bar vias 34 nm apart (viarule M7_M6widePWR1p152),
  and M7.W.2: the M7 pads of that stack ran the whole strap length across M7's direction.

The first fix of the grid (single vias on every second M7 track) cleared V6 but left 72 M7.W.2
and 144 M7.W.5 markers in the next run, and the static drop at the VC queues was 1.22% (VDD)
and 1.15% (VSS) against 0.5%. See 2026-12-23-signoff2 and 2026-12-23-signoff3.

=====================  ===========  ==============
sign-off item          gds1         signoff2
=====================  ===========  ==============
checks not run         8            0
port_buffers           2 ports      pass
hold/shift/SS (ps)     -67.9        -33.6
hold/func/FF (ps)      -0.06        pass
V6.S.1-2-3             4,446        0
M7.W.2 / M7.W.5        19 / 0       72 / 144
drop VDD / VSS         not run      1.22% / 1.15%
=====================  ===========  ==============
