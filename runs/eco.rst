ECO stage
=========

Each level now has an ECO stage between detailed routing and the final
database (``flow/fhl_lane/eco.tcl``, ``flow/fhl_top/eco.tcl``). All runs
below started from the routed databases of lane-r6 and top-r5, rebuilt from
a clean checkout of the ECO commits in a build folder of their own, at
eight threads.

Lane
----

The lane's repair on extracted parasitics and its fill moved out of the
route stage into the ECO stage unchanged. The repair still runs on every
build, since it gains the lane 3.4 ps of setup (+41.0 ps after detailed
routing, +44.4 ps after the repair). The final DEF is byte for byte that of
lane-r6.

Top
---

The top had no repair after detailed routing. Sign-off read its hold at FF
as +1.8 ps, on IQ and MAC input paths into the strip station and the lane
at position 6, where the flow's extraction read +8.3 ps in func and +3.9 ps
in shift. Three forms of the stage were run:

.. list-table::
   :header-rows: 1

   * - ECO stage
     - hold FF, func (flow)
     - setup SS, func (flow)
     - cells
     - outcome
   * - none (top-r5)
     - +8.3 ps
     - +35.8 ps
     - 42,901
     - sign-off passes, hold +1.8 ps
   * - repair in func, then shift, 12 ps hold margin
     - +14.1 ps
     - -38.0 ps
     - 56,616
     - rejected
   * - repair in func, 5 ps hold margin
     - +9.7 ps
     - +35.8 ps
     - 45,909
     - not adopted
   * - repair only where a mode misses on exact extraction
     - +8.3 ps
     - +35.8 ps
     - 42,901
     - adopted

With a 12 ps margin the func round found 333 endpoints below it and added
7,584 hold cells. The shift round then added 5,010 more for 13 endpoints,
some on the enable path from ``iq_out_ready[6]`` into
``u_iq_out_station6``, which mission mode shares, and func setup fell to
-38.0 ps. With the lane's 5 ps margin in mission mode alone the repair found
no hold miss, but its quick extraction read 92 pins at or over their slew
and capacitance limits, and mending them resized 1,734 cells and added
1,120 buffers and 1,887 hold cells. Exact extraction (``route_func_electrical.txt``)
and sign-off's electrical check find no such pin on top-r5. That form gains
1.4 ps of flow hold for 3,008 cells, so it was not adopted.

The adopted stage measures setup at SS, hold at SS and FF and the slew,
capacitance and fanout limits in each mode on exact extraction, writes what
misses to ``eco_misses.txt``, and runs the mission-mode repair only if
something misses. On top-r5 it writes ``misses 0``, and the final DEF is
byte for byte that of top-r5. Its check was seen to fire once, on the same
database with ``core_clk`` at 960 ps in a copy of the constraints::

   misses 1
     func setup SS -4.1221923828125

The repair then ran, and its first round ended at +2.2 ps of setup by the
repair's own extraction. That probe was not taken further.
