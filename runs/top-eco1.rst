Top, change eco1
================

Run top-eco1 is release 1.2's top: the routed database of top-r10 with the
views of lane-eco1 in all eight places and hold cells added by the stage
``flow/fhl_top/eco1.tcl`` (make ``eco-top-eco``). The lane's change leaves
its LEF as it was, and its mean register arrival moves by 0.01 to 0.03 ps
(``fhl_lane_*_clock.txt``), so the top's own layout needs no other change.

Hold at FF, read as sign-off reads it
-------------------------------------

Release 1.1 missed the top's hold target at FF in shift mode (+0.9 ps in
sign-off against +5.0 ps), and its record put the cause in sign-off loading
SS, TT and FF together when it picks the port budgets' reference register.
That was wrong. Sign-off reads the SDC in one session for each mode and
corner, so at FF it picks the register nearest the mean of the FF arrivals
alone, while the flow, with SS and FF loaded in one session, picks it over
both. The 1.1 record also gave +14.8 ps for func mode, which is the removal
check of the reset synchronizer that ``hold.rpt`` lists first. Sign-off's
func hold at FF was +0.93 ps, at the same MAC input as in shift mode
(+0.95 ps). Most of the gap between the flow's +8.0 ps and sign-off's
reading is extraction, not the corner set: on ``mac_rx_data[811]`` the
flow's extraction put the reference register's clock 14.5 ps early and the
lane pin's 21.7 ps early, and loading FF alone moves the flow's reading by
only 0.5 ps.

The stage therefore reads hold in one session for each mode with the FF
Liberty alone (the lane's view included), on sign-off's own parasitics of
top-r10. ``make`` takes those from ``signoff run signoff/fhl_top.toml --only
parasitics`` into ``build/signoff/fhl_top-start``, and the stage stops if
that run's layout differs from top-r10's DEF. On top-r10 with lane-r7's views
this reading gave +1.17 ps (func) and +0.98 ps (shift), against sign-off's
+0.93 and +0.95 ps. The func difference comes from the reference register:
the layout tool lacks some of the timer's inner commands, so the budget
helper takes another register among those within 0.04 ps of the mean, whose
early arrival differs by 0.27 ps. Ends are taken up to 0.3 ps above the
target to cover that.

Repair
------

With lane-eco1's views the reading found 129 ends under +5.3 ps (before:
+1.20 ps func, +1.01 ps shift), all at the south IQ input stations and the
MAC inputs of the two east lanes:

.. list-table::
   :header-rows: 1

   * - ends
     - count
   * - ``u_lane6`` MAC inputs
     - 56
   * - ``u_lane7`` MAC inputs
     - 14
   * - ``u_iq_in_station6.skid_data``
     - 18
   * - ``u_iq_in_station7.skid_data``
     - 41

Each end gets one HB1xp67 cell beside its pin, sized up only where its
estimate stays under an aim of 3 ps past the target (none was). Every other
cell keeps its place and master, the clock tree and the repeaters are held,
146 fill and decap cells under the new cells are removed and listed
(``eco1_fill_removed.txt``) and the gaps take 328 new fill cells. The 258
nets whose pins changed are routed again, with no violation left, and the
finish stage passes its DRC and wiring checks.

From ``eco1_timing.txt`` (sign-off's parasitics, with the new and rewired
nets extracted by the flow)::

   reading                          parasitics mode   corner     setup      hold
   eco1_before_signoff_func_FF      spef       func   fast      228.76      1.20
   eco1_before_signoff_shift_FF     spef       shift  fast      991.00      1.01
   eco1_after_signoff_func_FF       both       func   fast      228.76      5.50
   eco1_after_signoff_shift_FF      both       shift  fast      991.00      5.31
   eco1_after_signoff_func_SS       both       func   slow       57.34     28.48

A trial of the same stage on lane-r7's views, with ends under +5.0 ps, took
116 cells, and sign-off's timing read +5.007 ps (func) and +5.023 ps
(shift) after it. Its worst end, ``mac_rx_data[972]`` into ``u_lane7``, had
started at +5.007 ps and took no cell, which is why the ends are now taken up
to +5.3 ps.

Sign-off
--------

Sign-off of top-eco1 in record runs of the function checks and of size,
placement, routing, slack, power, IR drop and the levels check
(``build/signoff/fhl_top_eco1-function`` and ``-rec2``)::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=527.57 ... setup_slack_ns=0.057695 hold_slack_ns=0.00528

.. list-table::
   :header-rows: 1

   * - figure
     - top-r10
     - top-eco1
   * - hold at FF, func / shift
     - +0.93 / +0.95 ps
     - +5.28 / +5.30 ps
   * - setup at SS
     - +57.7 ps
     - +57.7 ps
   * - hold cells added, cells moved
     - 
     - 129, 0
   * - routed cells without taps
     - 37,722
     - 37,851
   * - static IR drop, VDD / VSS
     - 1.40 / 1.56%
     - 1.40 / 1.56%
   * - workload power of the array at TT (estimate)
     - 527.4 mW
     - 527.6 mW

The worst ends after the change are the IQ input ``iq_in_data[1454]`` into
``u_iq_in_station7`` and MAC inputs of ``u_lane6``, at +5.3 ps in both
modes. They read +5.57 and +5.59 ps in the stage's reading before the change, above its +5.3 ps, and took no cell.

Not checked here
----------------

The layout run of this top was stopped in its DRC, after its other checks
had passed (LVS, equivalence, the RTL match, [frozen], routing, timing and
the rest), to free the machine for the clean rebuild, so the top's DRC ran
in that rebuild's release run only (``runs/release.rst``). The stage reads hold at FF on sign-off's
parasitics of top-r10 for the nets that it leaves alone and on the flow's
extraction for the nets that it makes or rewires, so its "after" figures are
a mixture; sign-off's own extraction of the result is the reading that
counts.
