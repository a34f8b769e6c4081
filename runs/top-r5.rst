Top, runs r4 and r5
===================

Runs r4 and r5 changed only the top's power grid, to bring the static drop
of top-r3 (3.8% on VDD, 3.9% on VSS, against 2%) within the limit. Each run
went from the power grid stage to GDS in about six minutes at eight threads,
and the drop was judged by ``signoff run --only power,ir`` on each.

.. image:: fhl_top_r5.png
   :width: 720

Sign-off's analysis draws every lane's current (63.8 mW, its own run's
figure) from the lane's M6 pins at the lane's middle. The current file of
top-r3 showed up to 4.1 mA in single M6 segments and M6 to M7 vias within
20 um of each lane's middle, and almost none elsewhere on the lane pins.
The sheet resistances that sign-off uses are 0.38 ohm on M6 and 0.401 ohm
on M7 to M9, and 8.2 ohm a cut on V6 and V7.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - VDD drop
     - VSS drop
     - outcome
   * - top-r3
     - one feed point on each M9 strap at a pad's centre
     - 3.81%
     - 3.92%
     - routed, fails ir
   * - top-r3
     - feed points along each strap over the pad's 16 um
     - 2.91%
     - 2.98%
     - same layout
   * - top-r4, first attempt
     - M8 and M9 pairs every 5 um
     -
     -
     - 1,231 router markers, 757 of them 0.9 um spacing between 1.6 um
       straps on M9, where the rules ask for 1.0 um
   * - top-r4
     - M8 and M9 pairs every 5.4 um
     - 2.24%
     - 2.22%
     - routed clean, fails ir
   * - top-r5
     - M7 pairs drawn 0.6 um apart, so that one pair sits astride every
       lane's middle
     - 1.41%
     - 1.57%
     - routed clean, passes ir

In top-r4 the worst node was still the lane's middle, and the M7 strap
nearest it stood 2.2 um away, so each M6 pin carried about 3 mA over that
distance. Centring a tight pair on the channels also centres one on every
lane, half a lane pitch away.

.. list-table::
   :header-rows: 1

   * - stage of top-r5
     - setup SS
     - hold FF, func
     - hold FF, shift
     - cells
   * - clock tree and repair
     - -19.5 ps
     - +10.0 ps
     - +10.0 ps
     - 41,253
   * - global route and repair
     - +38.0 ps
     - +10.0 ps
     -
     - 42,901
   * - detailed route
     - +35.8 ps
     - +8.3 ps
     - +3.9 ps
     - 42,901, 0 router markers

Hold repair placed 9,675 cells. After routing the strip registers arrive at
533 to 559 ps and the lanes' registers at 533 to 550 ps at SS.

Flat timing of lane-r6 in top-r5 (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
   * - func SS
     - +31.7 ps
     - +22.3 ps
   * - func FF
     - +213.8 ps
     - +6.3 ps
   * - shift SS
     - +983.9 ps
     - +22.3 ps
   * - shift FF
     - +992.6 ps
     - +5.7 ps

The budget table passes with positive flat slack in all 72 rows (worst setup
+71.1 ps, hold +13.1 ps). The top checks pass (channels empty, SLVT 3.1% of
the lane's cells and 2.8% of the top's, port register skew within limits in
both modes at SS and FF).

Whole sign-off run of top-r5 at commit ea36593, after the lane's own run
had passed on the same GDS::

   N/A   frozen       the configuration freezes
   N/A   rebuilt      no [[rebuilt]] view
   PASS  lock         2 of 2
   N/A   antenna      the kit has
   PASS  size         2 of 2
   PASS  structure    7 of 7
   PASS  placement    4 of 4
   PASS  design       14 of 14
   PASS  crossings    7 of 7
   PASS  parasitics   3 of 3
   PASS  electrical   13 of 13
   PASS  slack        45 of 45
   PASS  corners      11 of 11
   PASS  equiv        6 of 6
   PASS  bench        16 of 16
   PASS  rtl          6 of 6
   PASS  grid         7 of 7
   PASS  coverage     3 of 3
   PASS  macros       7 of 7
   PASS  gatesim      24 of 24
   PASS  power        4 of 4
   PASS  routing      6 of 6
   PASS  lvs          7 of 7
   PASS  mutants      2 of 2
   PASS  ir           2 of 2
   PASS  exceptions   3 of 3
   PASS  clocks       13 of 13
   PASS  constrained  19 of 19
   PASS  sdc          23 of 23
   PASS  drc          3 of 3
   PASS  levels       1 of 1
   PASS  goals        5 of 5
   N/A   faults       no [[fault]] is
   N/A   record       18 figures were
   figures: setup_slack_ns=0.031614 hold_slack_ns=0.00177 power_mw=528.35
   SIGNOFF PASS fhl_top: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

The worst hold path at FF runs from ``iq_in_data[1202]`` into the station
register ``u_iq_in_station6.out_data[50]``, +1.8 ps behind two hold cells.
An earlier whole run failed only its levels check, since the lane's own run
was being repeated in the same minutes and its folder was empty when the top
run began; that run also counted the lanes' power as zero in its IR drop
(0.36%), so its figures are not used. The scan shift simulation passes all
68 chains of the top's netlist and the four-state check passes at both
levels.
