==========================================
r02: the tile's multiplier and scan enable
==========================================

Commits ``a69bdce`` and ``deb570b``, ``make timing`` on both levels.

Diagnosis
=========

After r01 the tile missed by 14.4 ps on the requantizer's 24 x 12 multiply.
Two RTL variants were tried first, in a scratch build: the multiply split into two 12 x 12 partial products
over two stages, and that split with per-lane operand copies and the weights' Booth digits encoded a cycle
early. Both placed worse (-19.7 and -29.6 ps) and took slack from the accumulate loop (+14.6 and -10.8 ps),
so the RTL was left as it was.

Synthesis builds every path to meet the period exactly by its own estimate, so whatever depth the RTL saves
is spent on smaller cells. Aiming at 95% of the period gave the estimate margin for 2% more area, but the
placed tile still missed (-18.6 ps). Its setup repair log showed why::

    0 |  -25.467 |  -1687.7 |  191 | out_channel[3].pixel[1].u_lane.acc_value[14]$_DFF_P_/SE
    ...
    RSZ-9930 The repair is taken back (WNS -28.069, TNS -1223.7, area +0.1%): timed in full, it ended worse
    RSZ-0062 Unable to repair all setup violations.

The worst endpoints were the scan-enable pins of 1,700 flops, fed from the ``scan_en`` port with its 650 ps
budget, and the repair stalled on them. ``scan_en`` changes only in shift, which is timed at 10 ns, and the
tester holds it low in ``func``.

Fix
===

Sign-off's ``func`` mode holds ``scan_en`` at 0 by case analysis. The layout flow reads the SDC without a
mode and declares the setup from ``scan_en`` false, so that it still repairs hold on the shift paths.
The tile's setup repair may spend 10 times the area per percent of period that it uses by default, since a
third of the tile's core is free.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - WNS (ps)
     - TNS (ps)
     - Loop (ps)
     - Cells placed
     - SLVT
   * - tile
     - r01
     - -14.4
     - -191.2
     - +46.5
     - 12,997
     - 10.0%
   * - tile
     - r02
     - +42.6
     - 0
     - +90.6
     - 12,778
     - 7.5%
   * - top
     - r01
     - -0.7
     - -0.7
     -
     - 22,644
     - 5.1%
   * - top
     - r02
     - +61.5
     - 0
     -
     - 22,626
     - 0.5%

The tile's worst path is now the same multiplier with +42.6 ps. The top places 8,100 more cells than it
synthesizes (5,230 buffers on 1,489 nets with long wires, slew or load, and 3,973 from setup repair), which is still under its ceiling.

Not checked in this run: hold (-6.5 ps at SS before any hold repair), the FF corner, clock trees and routing.
