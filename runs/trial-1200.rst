Trial at 0.833 ns
=================

Both levels were synthesized and laid out through global route at the
1,200 MHz grade (``core_clk`` 0.833 ns, the top's port delays at 40%, 50% and
55% of the period), from the merged sources of release 1.2 with no RTL
change, on the release floorplans, with scan, clock gates, OCV and
uncertainty in. The top read an abstract of the trial lane taken from the
lane's global route, with its clock tree and global routes. The trial's
purpose is to say which path classes limit the grade and what each needs.

.. image:: fhl_lane_trial1200.png
   :width: 640

The lane of trial b after placement (``make image-lane`` in the trial's
folder). The floorplan is release 1.2's, and the logic sits where it did at
1.0 GHz.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - lane budgets at 0.833 ns
     - lane at global route
     - top at global route
   * - trial a
     - the 1.0 GHz set scaled by 0.833 (constraints of commit 9d83441)
     - setup +17.6 ps, hold FF +6.7 ps, 34,333 cells
     - setup -129.9 ps
   * - trial b
     - the first set of the grade (commit 7ba7b76), from flat timing of
       release 1.2
     - setup +6.7 ps, hold FF +5.6 ps, 34,629 cells
     - setup -103.7 ps (TNS -5,020 ps), hold FF +10.0 ps, 38,149 cells

Trial b is rebuilt from commit 7ba7b76 by::

   make BUILD_ROOT=build/trial1200b GRADE=1200 THREADS=8 \
     'TOP_LANE_VIEWS=$(LANE_ABSTRACT)' LANE_ABSTRACT_STAGE=global_route groute-top

A fresh clone of that commit rebuilt both levels' netlists, global-route
DEFs and class reports byte for byte.

Synthesis at 0.833 ns gave 29,778 lane cells and 23,737 top cells (29,320
and 23,733 at 1.0 GHz). Trial a's lane was also routed to GDS
(``finish-lane``): after the ECO stage it read setup +17.5 ps and hold at FF
+8.0 ps on the flow's extraction, with no routing violation.

Path classes
------------

The worst setup slack at SS of each class, in ps. The 1.0 GHz column is
release 1.2's layouts (lane-eco1 and top-eco1) with sign-off's parasitics of
them (``make path-classes-lane`` and ``path-classes-top`` with
``CLASS_SPEF``); its worst figures, +31.0 ps in the lane and +59.0 ps at the
top, lie within 1.3 ps of sign-off's. The 0.833 ns column is trial b's own
global route stage (``global_route_classes.txt`` of each level). The top
times each lane through its abstract, so a class through a lane pin includes
the lane's own part. Every figure is an estimate: the top rests on the
lane's abstract, and paths through the SRAMs on their typical-only views.

.. list-table:: Lane
   :header-rows: 1

   * - class
     - 1.0 GHz
     - 0.833 ns
     - needs
   * - capture input (``cap_in`` to the capture register)
     - +31.0
     - +6.7
     - its budget first (610 ps), SLVT on the path; no floorplan change
   * - capture output (capture register to ``cap_out``)
     - +43.3
     - +9.1
     - as the input (530 ps)
   * - MAC inputs, outputs
     - +46.9, +131.0
     - +18.8, +77.9
     - sizing; the input is ``mac_tx_ready`` into the egress clock gates
   * - IQ inputs, outputs
     - +408.8, +96.9
     - +277.9, +134.5
     - nothing
   * - hub inputs, outputs; strobe inputs
     - +453.0, +642.0; +527.7
     - +427.3, +551.4; +454.9
     - nothing
   * - grid read gather
     - +170.0
     - +45.8
     - nothing
   * - grid write queue
     - +59.4
     - +10.5
     - sizing or SLVT, about 20 ps of margin wanted
   * - compressor
     - +266.6
     - +128.4
     - nothing
   * - uplink parser
     - +78.0
     - +38.0
     - nothing
   * - PRB buffer
     - +103.6
     - +87.5
     - nothing
   * - counters and registers
     - +52.1
     - +12.9
     - sizing, the 32-bit counter increments
   * - SRAM inputs, outputs
     - +562.7, +543.5
     - +407.3, +435.9
     - nothing
   * - scan outputs in func mode
     - +267.8
     - +94.4
     - nothing

.. list-table:: Top
   :header-rows: 1

   * - class
     - 1.0 GHz
     - 0.833 ns
     - needs
   * - capture input at ``u_lane0``
     - +59.3
     - +21.3
     - the lane's capture budget; the top's west-edge buffer placed for it
   * - capture output at ``u_lane7``
     - +106.0
     - +19.5
     - as the input, at the east edge
   * - capture hop between lanes
     - +496.7
     - +310.6
     - nothing
   * - MAC inputs, outputs
     - +136.3, +151.4
     - +20.5, +88.7
     - sizing of the port buffers
   * - IQ inputs (``iq_out_ready`` to the output stations)
     - +59.0
     - -53.7
     - the hold cells off the shared part of the ready tree, about 55 ps
       (below)
   * - IQ outputs
     - +182.8
     - +90.1
     - nothing
   * - lanes to IQ stations, stations to lanes
     - +364.5, +462.2
     - +89.6, +296.8
     - nothing
   * - hub and strobe paths to the end lanes
     - +622.7, +607.2
     - +427.6, +448.8
     - nothing
   * - register port in, out (``ctrl_clk``)
     - +1,338.9, +1,799.5
     - +1,367.9, +1,724.2
     - nothing
   * - hub crossing (one core period)
     - +426.9
     - +241.7
     - nothing
   * - scan inputs in func mode
     - +63.3
     - -103.7
     - hold cells moved off the path, or scan pins beside their lanes, about
       105 ps (below)
   * - scan outputs in func mode
     - +71.7
     - -90.9
     - as the inputs, about 90 ps
   * - core reset to the lanes
     - +171.2
     - +125.7
     - a trunk of strong buffers (trial a read -28.5 ps on a BUFx2 chain)

Hold at FF, worst of each level: lane +5.6 ps in the stage (+6.5 ps at the
capture input by class, +16.0 ps at 1.0 GHz), top +10.0 ps (+11.5 ps at the
``u_lane0`` capture input, +11.0 ps at 1.0 GHz). The hold targets are
unchanged, and faster cells take hold margin away: the lane's capture input
and the top's IQ and MAC inputs are the ends to watch.

The failing classes
-------------------

``iq_out_ready`` reaches the 190 data flops of its output station through
five BUFx4 hold buffers (153 ps) on the shared trunk ahead of the fanout
tree::

   417.00 1046.86 v input external delay
    30.76 1119.87 v hold14871/Y (BUFx4_ASAP7_75t_L)
   ...
    36.25 1248.16 v hold14875/Y (BUFx4_ASAP7_75t_L)
    24.77 1272.92 v rebuffer1437/Y (BUFx12f_ASAP7_75t_SL)
                 -53.70 slack (VIOLATED)

The hold repair pads the trunk once where padding each branch would cost more
cells. At 1.0 GHz the same padding fitted (+59.0 ps). The class needs the
hold cells at the leaves that need them, or less hold delay at the port,
which an integrator's minimum external delay above 0 would allow
(Integration notes, Minimum external delay and hold).

The scan pins are held still in mission mode but keep a func-mode budget of
100 ps outside. The worst input, ``scan_in[2]``, passes three hold cells
(170 ps) to a ``ctrl_clk`` flop of the hub and is bounded by the crossing's
one core period. The worst output leaves ``u_lane0``'s ``scan_out`` pin
212 ps after the lane's clock pin and crosses the strip to a pin near the
middle of the south edge through 380 ps of repeaters. Either the hold cells go where they do not lie on the func-mode
path, or the scan pins move beside the lanes whose chains they serve (a
change of the top's pin order), or the func-mode check of these static pins
is given a written exception. Each keeps every port cycle.

The capture ends meet at global route in both runs. Trial a, with the scaled
budgets, left the ``u_lane7`` capture output at -8.9 ps at the top
(estimated in a session of its own) and the lane's capture paths at +17.2
and +4.7 ps. The grade's first budget set moves time to the capture input
and leaves +21.3 and +19.5 ps at the top. These margins are small against
the 20 to 45 ps by which setup changed from global route to detailed routing
in earlier runs, in either direction, so the capture register, its port
buffering and the top's edge paths must be placed for them, as the plan says.

Threshold voltage and power
---------------------------

SLVT share, standard cells without taps and fill:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2 (1.0 GHz)
     - trial a
     - trial b
   * - lane
     - 3.1%
     - 3.0%
     - 7.4%
   * - top
     - 1.6%
     - 2.6%
     - 11.7%

Trial b's repair took the lane to 7.4% and the top to 11.7%, far under the
32% that the grade allows. The classes that still fail are not limited by
threshold voltage.

The lane's static IR drop at the grade's power was read by the sign-off
command's ``ir`` check under ``signoff/fhl_lane_1200.toml`` (SRAM power 3.6
and 1.8 mW, activity from the bench's workload at 0.833 ns), on the present
grid:

.. list-table::
   :header-rows: 1

   * - layout
     - workload power
     - drop VDD
     - drop VSS
     - worst point
   * - lane-eco1 (release 1.2) at 1.0 GHz
     - 63.6 mW
     - 0.95%
     -
     - the clock root
   * - lane-eco1 at 1,200 MHz
     - 75.8 mW
     - 1.138% (7.97 mV), over the 1% limit
     - 0.811%
     - ``clkbuf_0_core_clk`` at (113.3, 31.6) um
   * - trial a's routed lane at 1,200 MHz
     - not run
     - 0.724%
     - 0.872%
     - ``clkbuf_0_core_clk`` at (113.3, 43.5) um

In both layouts the worst point is the root buffer of the core clock tree,
in the middle of the lane's width. In lane-eco1 the SRAM clock source and the
section table's clock feed stand beside it, and the three together draw the
largest local current of the lane. Trial a's tree put its root 12 um higher,
away from that group, and read 0.72% on VDD, which shows how local the drop
is. The grid must be strengthened around the clock root within M1 to M6, or
the root and the SRAM clock source kept apart, before the grade can sign
off. The release layout was read by linking its build folder as
``FOLDER/fhl_lane`` and running::

   signoff run signoff/fhl_lane_1200.toml -D build=FOLDER --only ir,power --out OUT

Not run
-------

The trial stops at global route. Detailed routing, extraction, flat timing
and sign-off of the trial layouts were not run, apart from trial a's routed
lane and its IR drop. The top's IR drop at 1,200 MHz power was not measured.
The class figures at 0.833 ns rest on the layout tool's estimates from
global routes, and the same layout read again in a session of its own, with
a fresh global route, differed by up to 15 ps on the lane's capture paths.
