Integration notes
=================

``fhl_top`` is delivered as one hard block of 1,897.56 x 171.99 um. It
contains eight fronthaul lanes in a row, ``u_lane0`` at the west end to
``u_lane7`` at the east end, and a strip of shared logic along its south
edge, below the lanes. The ports and registers are specified in the interface
specification (Interfaces of the lane array), and the floorplan, clocks and
budgets are derived in the plan (Lane array plan). Each figure below names
the run that produced it. Release 1.1 rebuilt both levels on the frozen RTL
of release 1.0, with the ports, budgets and interface unchanged. Lane-r7 is
the lane and top-r10 the assembled block built on the lane's views. Release
1.2 changes both by ECO (lane-eco1 and top-eco1), as the next section
describes, and the figures of lane-r7 and top-r10 below hold for it except
where that section says otherwise. Main's layouts, lane-r10 and top-r19,
serve two speed grades (Speed grade of 1,200 MHz) and carry the uplink
readout queue that the section after next describes; figures below that
name earlier runs have not been measured again on them.

Changes in release 1.2
----------------------

Software sees one new register. ``DL_CPLANE_LOST`` at lane offset 0x01E
counts strobes whose C-plane walk never started because a later strobe
replaced them, and follows the other counters' rules. In releases 1.0 and 1.1
the offset reads zero. The C-plane builder now ignores a strobe while
``LANE_CTRL`` bit 2 is 0 entirely, where it used to keep that strobe's
symbol number for a walk still waiting. Nothing else at the ports changes
(Interfaces of the lane array, Lane registers and Downlink).

The block keeps its outline, pins, pin order and placement. The lane's LEF
is unchanged, and its timing views differ from lane-r7's by the new counter's
flops on existing clock leaves, which move the mean register arrival by
0.04 to 0.06 ps (``views/fhl_lane_*_clock.txt``). The block gains 129 hold cells (HB1xp67) at the MAC inputs of
``u_lane6`` and ``u_lane7`` and at the IQ input stations of those lanes, with
no other cell moved or changed. Take the views of release 1.2 from
``build/fhl_lane_eco1`` and ``build/fhl_top_eco1`` (``make finish-lane-eco
views-lane-eco finish-top-eco views-top-eco``), or the hand-off set from
``build/handoff-eco1`` (``make handoff``). Release 1.1's views stay
buildable from ``build/fhl_lane`` and ``build/fhl_top``.

Uplink readouts on main
-----------------------

Every strobe asks for one readout, and the lane keeps each request, with its
own ``UL_READ_DELAY``, and runs them in order. The analysis engine therefore
sees one readout of 273 PRBs (546 beats) on ``iq_out`` for every strobe,
where a strobe that came while a readout waited used to replace it. The
exception is a backlog of more than eight readouts, which only readouts of
symbols whose set never opened can build: the newest of those is then
discarded, sends no beats, and counts in ``UL_ZERO_READOUT``. The strobe that
restarts the timer now reads out the symbol that was in progress, where it
used to send zeros. A set now holds its symbol until that symbol's readout
has ended, so under long back-pressure the frames of later symbols are
dropped and counted in ``UL_DROP_WINDOW`` instead of overwriting a symbol
still waiting to be read (Interfaces of the lane array, Uplink).

The lane keeps its outline, pins and pin order. Its timing views change with
the queue's logic (785 cells at synthesis), and the top's strip and ECO
cells differ from top-r17's.

Placement
---------

The block is placed in R0, with its north edge facing the eight Ethernet MACs
and its south edge facing the playback and analysis engines. The port budgets
assume that each MAC stands next to the block above its lane, that the IQ
engines are reached from the south edge below each lane, and that the capture
block's source lies at the west end and its sink at the east end.

Each lane is 227.826 x 146.61 um and is placed in R0 with its lower left
corner at x = 9.504 + 235.872 n um and y = 22.08 um (n = 0 to 7), which
leaves channels 8.046 um wide between the lanes (top-r10). The channels
contain no cells and belong to the block.

The block routes its signals on M2 to M7 and uses M8 and M9 for its supply
mesh. Its abstract obstructs M1 to M9 over the whole outline. No chip signal
crosses the block, and every pin is reached from the edge it stands on.

Pins
----

Every signal pin lies on the die edge. The table gives the pins of the
abstract of top-r10 by edge and layer, with the span of their centres along
the edge from the west end (north and south) or from the south end (west and
east).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - span (um)
   * - north
     - M5
     - 2,168
     - ``mac_tx_*``, ``mac_rx_*``, each lane's 271 pins above it
     - 11.87 to 1,886.03
   * - south
     - M5
     - 3,120
     - ``iq_in_*``, ``iq_out_*``, each lane's 390 pins below it
     - 46.76 to 1,874.36
   * - south, middle
     - M5
     - 223
     - ``core_clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, ``reg_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 925.36 to 972.40
   * - west
     - M6
     - 273
     - ``cap_in_*``
     - 25.74 to 165.01
   * - east
     - M6
     - 273
     - ``cap_out_*``
     - 25.74 to 165.01

The pins of the middle group stand among the last IQ pins of ``u_lane3``.
``ctrl_clk`` is the westernmost of them, and ``core_clk`` stands at the
middle of the edge between the scan pins, which alternate in and out from
946.28 um. Bit n of ``cap_in_*`` and of ``cap_out_*`` stand at the same
height. The supply pins are M9 straps 1.6 um wide, one of each rail every
5.4 um, with their west edges at x = 4.23 + 5.4k um (VDD) and
x = 1.53 + 5.4k um (VSS), each running from y = 1.071 to 170.919 um.

Clocks
------

The block's clock tree starts at each clock pin. The port budgets count from
the mean clock arrival at the block's registers, which the table gives as
insertion delay, and the chip balances its own registers at the block's ports
to that figure. A chip register that is clocked earlier or later takes the
difference out of the budget of its port. The budgets allow 30 ps of setup
and 10 ps of hold uncertainty at every clock. The Liberty views give the
earliest and latest path of each clock pin's tree as its minimum and maximum
clock tree path.

.. list-table::
   :header-rows: 1

   * - clock
     - pin, south edge
     - func
     - shift
     - mean insertion delay, SS, TT, FF
     - clock tree path in the Liberty view, SS and FF
     - port registers from the mean at SS
   * - ``core_clk``
     - x = 948.78 um
     - 1.0 GHz
     - 100 MHz
     - 575.2, 443.3, 368.0 ps
     - 447 to 584 ps, 292 to 375 ps
     - 35.4 ps (an IQ output station's register)
   * - ``ctrl_clk``
     - x = 925.36 um
     - 250 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - 571.4, 444.2, 369.9 ps
     - 543 to 565 ps, 352 to 365 ps
     - 1.2 ps

The arrivals and spreads are those of the release run of top-r10.
The clock tree paths are read from the Liberty views of top-r10 for a rising
edge at zero input slew. Inside the lane, ``core_clk`` reaches the registers
232.9, 170.9 and 136.9 ps after the lane's pin at SS, TT and FF, with the
lane's port registers within 19.7 ps of that mean (lane-r7 sign-off). The
lane's views give the mean clock arrival at its registers for a sharp edge at
the pin in a clock file for each corner.

Below each lane the IQ input station's registers are clocked 15 ps before
the lane's registers and the IQ output station's 15 ps after them, apart from
the stations' ready and skid flags. The rest of the strip is balanced to the
lane's registers. The block's timing against the locked budgets includes these
offsets.

``ctrl_clk`` reaches only the register port side of the hub. No phase
relation between the two clocks is needed in func mode. In shift mode both
pins are driven from the tester's one scan clock, in phase, and the chains
and the hub's crossings are timed between the two trees.

Resets and test controls
------------------------

.. list-table::
   :header-rows: 1

   * - pin
     - function
     - minimum length
   * - ``rst_n``
     - core domain, active low, asserted asynchronously
     - 16 ns
   * - ``ctrl_rst_n``
     - control domain, active low, asserted asynchronously
     - 16 ns
   * - ``test_mode``
     - 0 in func mode, 1 in every test mode, holds the reset synchronizers
       inactive
     - static
   * - ``scan_en``
     - 1 while shifting, 0 in func mode and during capture
     -

Either reset may be asserted alone or with the other, and released in either
order. Each is released inside the block through its own synchronizers, so
the chip needs only to hold it low for 16 ns. A shorter pulse may leave the
register hub half cleared. The wire from each reset pin to its synchronizers
is bounded to 1 ns, and the resets have no hold or removal check at the
pins. What each reset alone does at the ports is given in the interface
specification (section Reset behaviour).

Streams after a reset
---------------------

A core reset ends every stream at both ends. The blocks on the other side of
each port must restart with ``rst_n`` as well.

* A MAC drops any frame that it was sending on ``mac_rx`` when the reset
  began, and starts a new frame with the first beat after it.
* A MAC discards a ``mac_tx`` message that has no last beat, since the reset
  cut it short.
* The playback engine drops the PRB and symbol it had in progress, and the
  first beat that it sends after the reset starts a new PRB and a new symbol.
* The analysis engine discards a symbol whose ``iq_out_last`` never came.
* The capture block treats the bus as idle from the first ``core_clk`` edge
  after ``rst_n`` falls, since ``cap_out_valid`` is then low.

Scan
----

The block has 68 chains, stitched inside it. Lockup latches stand wherever a
chain passes from one clock to the other, and the reset synchronizer stages
are left out of the chains. The chain lengths are those of the stitching
reports of lane-r7 and top-r10.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - flops
   * - 0 to 3
     - the strip's chains, chain 2 led by the 87 flops on ``ctrl_clk``
     - 2,135 each
   * - 4 + 8n + k (n = 0 to 7, k = 0 to 7)
     - chain k of lane n
     - 1,142 each

A load takes 2,135 shift cycles. Shift runs at 100 MHz, with
2.0 ns of the 10 ns period given to the chip on ``scan_in`` and
``scan_out``. The shift simulation of the lane's final netlist passes all
eight chains (lane-r7), and that of the block all 68 chains (top-r10).

During capture (``scan_en`` 0, ``test_mode`` 1) the two clock pins are driven
separately, and only one of ``core_clk`` and ``ctrl_clk`` is pulsed in each
capture cycle. The pattern generator must therefore be set up with one
capture procedure for each clock. A capture that pulses both would launch and
capture across the hub crossing through two unbalanced trees, while every
path that a single-clock capture exercises is one that func mode already
times.

Port budgets
------------

The chip must deliver each input and take each output within the external
delay below, counted from the mean clock arrival at the block's registers.
Each input is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and each output
to drive 10 fF. These budgets are the specification's and are locked.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - maximum input and output delay
     - minimum input and output delay
   * - ``mac_*``
     - ``core_clk``
     - 0.40 ns
     - 0
   * - ``iq_*``
     - ``core_clk``
     - 0.50 ns
     - 0
   * - ``cap_*``
     - ``core_clk``
     - 0.55 ns
     - 0
   * - ``reg_*``
     - ``ctrl_clk``
     - 2.0 ns
     - 0
   * - ``scan_*``, shift mode
     - scan clock
     - 2.0 ns
     - 0
   * - ``scan_*``, func mode
     - ``core_clk``
     - 0.10 ns, while the tester holds the pins still
     - 0

The lanes are timed inside the block against budgets of their own, which
matter to an integrator who uses the lane's views. They were set a second
time from flat timing, so that each covers the longest time that the strip
takes outside any of the eight lanes, with 10 ps to spare.

.. list-table::
   :header-rows: 1

   * - lane ports
     - input delay
     - output delay
   * - ``mac_*``
     - 0.56 ns
     - 0.49 ns
   * - ``iq_*``
     - 0.20 ns
     - 0.64 ns
   * - ``hub_*``
     - 0.32 ns
     - 0.16 ns
   * - ``sym_*``
     - 0.24 ns
     -
   * - ``cap_*``
     - 0.71 ns
     - 0.64 ns

The budget table (Port budgets against flat timing) gives every port group's
budget against its slack in flat timing with extracted parasitics, in each
of the eight lanes. It is produced by ``make budget-table`` from the flat
timing of the assembled block. For lane-r7 in top-r10 every one of its 72
rows is within its budget, with positive flat slack, at worst +65.5 ps of
setup and +7.4 ps of hold at FF. The MAC outputs of ``u_lane6`` come closest
to their budget, 17.4 ps inside it.

Speed grade of 1,200 MHz
------------------------

Release 2.0 signs off one layout of the block at two grades, ``core_clk`` at
1.0 GHz and at 1,200 MHz (0.833 ns). At the faster grade the chip around the
array must deliver and take the core-clock streams within the same share of
the period as at 1.0 GHz. A chip whose neighbours cannot meet these delays
runs the array at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - ports
     - maximum input and output delay, 1.0 GHz
     - maximum input and output delay, 1,200 MHz
   * - ``mac_*``
     - 0.400 ns
     - 0.333 ns
   * - ``iq_*``
     - 0.500 ns
     - 0.417 ns
   * - ``cap_*``
     - 0.550 ns
     - 0.458 ns
   * - ``reg_*``
     - 2.0 ns on ``ctrl_clk``
     - 2.0 ns on ``ctrl_clk``

The minimum delays stay at 0, and the driver and load are the same at both
grades. The hand-off set gives the stand-alone constraints of each grade.

The block keeps its outline, pins and pin order. What changed at its ports
is the following:

- Each capture output is driven by a BUFx6f at its pin, where release 1.2
  had a BUFx2.
- 376 of the MAC and IQ inputs take a hold cell (HB1xp67) right behind
  their pins, which adds about 10 to 15 ps at FF to the time from the pin
  to the first register.
- In func mode the scan pins have no setup check. ``scan_in`` has no effect
  on any register while ``scan_en`` is low, and ``scan_out`` has no defined
  value in mission mode (Interfaces of the lane array, Scan). The chip may
  leave ``scan_in`` at any value there and must not use ``scan_out``. Shift
  is timed as before, at both grades.
- The core reset reaches each lane through a trunk of strong buffers, and
  each lane's reset synchronizer stands at its ``rst_n`` pin. The reset's
  own behaviour at the ports is unchanged.

Minimum external delay and hold
-------------------------------

Every port budget has a minimum external delay of 0, counted from the same
mean clock arrival as the maximum. The timing takes that arrival at the
register whose clock comes nearest the mean (the reference register), and
the block's hold repair met hold with that minimum by placing hold cells. Of
the 4,671 hold cells in top-r10, 2,807 serve the block's ports.
``make hold-cells`` counts them by the port or lane pin on the worst hold
path through each cell, and breaks down the requirement of the worst path of
each group in func mode at FF, on the block's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - ports
     - hold cells
     - bits
     - cells per bit, least, mean, greatest
     - requirement on the worst path
   * - ``iq_*`` inputs
     - 2,271
     - 1,560
     - 1, 1.46, 8
     - 55.8 ps
   * - ``iq_*`` outputs
     - 4
     - 1,560
     - 0, 0.00, 1
     - 44.9 ps
   * - ``mac_*`` inputs
     - 319
     - 1,088
     - 0, 0.29, 1
     - 9.8 ps
   * - ``cap_*`` inputs
     - 113
     - 273
     - 0, 0.41, 2
     - 9.5 ps
   * - ``reg_*`` inputs
     - 97
     - 48
     - 2, 2.02, 3
     - 63.1 ps
   * - ``scan_*`` inputs
     - 3
     - 69
     - 0, 0.04, 3
     - untimed

Of the cells on the IQ inputs, 2,000 are HB4xp67 delay cells placed at the
ports, each serving every register that its input reaches. Every
``iq_in_data`` bit has one or two cells, and ``iq_out_ready[7]`` has the
most, 8. The other 1,864 cells serve paths inside the block: 527 behind the
lanes' ``iq_out_data`` pins, 15 behind their ``hub_rdata`` pins and 1,322
between the strip's own registers, 1,129 of them in front of scan inputs.

Inputs that end at registers of the strip need the most. On the worst ``iq``
input (``iq_in_data[1218]`` into its station register), counted from the
reference register with the minimum of 0, the requirement of 55.8 ps is made
of 35.0 ps of derate on the two clock paths (5% early on the reference
register's 347.7 ps and 5% late on the capture register's 352.7 ps, with no
reconvergence credit between them), 5.0 ps by which the capture register is
clocked after the reference register, 10 ps of hold uncertainty and a library
hold time of 5.8 ps. The delay cell at the port gives 33.2 ps of the path's
63.8 ps. Inputs that end at a lane pin need far less, since without derate
the lane's clock pin is reached about 115 ps before the reference register,
and the lane's insertion delay sits in its library hold time.

Flat timing of the array counts the IQ output budgets from a register inside
a lane. The late clock of the IQ output stations keeps hold positive there
without extra repair margin, and flat hold at FF is +7.4 ps in func and
+7.9 ps in shift mode (lane-r7 in top-r10).

On these parasitics the worst port path, the ``iq`` input above, meets hold
by 8.0 ps, which is also the block's worst hold slack. The sign-off command
extracts the block itself, and read hold at FF at +0.9 ps in both modes on
the lanes' MAC inputs of top-r10, where its extraction and its reference
register, picked at FF alone, put the MAC budgets some 7 ps tighter than the
flow's extraction. Release 1.2 reads hold as sign-off does and adds 129 hold
cells, and sign-off reads +5.3 ps in both modes (top-eco1).

An integrator whose minimum external delay is larger than 0 gains that
difference as hold margin at every port. Built for such a minimum, the block
would need fewer hold cells. The table gives, for the worst path of each
group, its slack without its hold cells and the smallest minimum at which
those cells would become unnecessary.

.. list-table::
   :header-rows: 1

   * - ports
     - hold slack
     - delay of the hold cells on the path
     - slack without them
     - minimum at which they are unnecessary
   * - ``iq_*`` inputs
     - +8.0 ps
     - 33.2 ps, one delay cell
     - -25.2 ps
     - 25.2 ps
   * - ``reg_*`` inputs
     - +27.2 ps
     - 69.8 ps, two cells
     - -42.5 ps
     - 42.5 ps
   * - ``mac_*`` inputs
     - +17.8 ps
     - 17.4 ps, one cell
     - +0.4 ps
     - 0
   * - ``cap_*`` inputs
     - +19.3 ps
     - 17.7 ps, one cell
     - +1.6 ps
     - 0
   * - ``iq_*`` outputs
     - +34.2 ps
     - 12.4 ps, one cell
     - +21.8 ps
     - 0

The worst MAC, capture and IQ output paths would meet hold without their
cells, which repair placed for its margin. A smaller, negative minimum takes
the difference from the hold slack, and below -8.0 ps the worst ``iq`` input
fails hold at FF, followed by the MAC inputs below -17.8 ps. The chip must
then add delay on its side, or the block be rebuilt with more hold cells. The
locked port budgets stay as they are in both cases.

Power
-----

The block has one supply, VDD and VSS, and its drop is judged at the typical
corner's 0.70 V. The chip feeds it from the bump array above it, with each
rail's bumps 50 um apart in both directions. Each bump lands on the block's
M9 straps through a 16 um pad. The drop below holds only for these bump
positions, measured from the block's lower left corner (top-r10).

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - bumps
   * - VDD
     - x = 25 + 50i (i = 0 to 37), y = 25, 75, 125
     - 114
   * - VSS
     - x = 50 + 50i (i = 0 to 36), y = 50, 100, 150
     - 111

The specification's 3% static drop per rail is shared as 2% from the bumps to
the lanes' pins and 1% inside each lane. Power is the sign-off command's
estimate on the testbench workload at TT.

.. list-table::
   :header-rows: 1

   * - item
     - power
     - VDD drop
     - VSS drop
     - run
   * - one lane
     - 63.5 mW, of which 50.9 mW counted as macro power
     - 0.95% (6.65 mV)
     - 0.68% (4.74 mV)
     - lane-r7
   * - block
     - 527.4 mW, the eight lanes counted at 63.5 mW each
     - 1.40% (9.81 mV, at ``u_lane1``)
     - 1.56% (10.9 mV, at ``u_lane0``)
     - top-r10

The block's drop is computed with every lane drawing the 63.5 mW of lane-r7
from its M6 pins at the lane's middle. Added in series to the drop of lane-r7,
the two levels give 2.35% on VDD and 2.24% on VSS.

Hand-off views
--------------

The views of each level are written from its final database. The SPEF file
and the timing view of each corner come from a session of their own, and the
timing view from the committed func-mode constraints without the inputs'
driving cell, which the timing model would otherwise count into every arc.

.. list-table::
   :header-rows: 1

   * - view
     - lane, in ``build/fhl_lane``
     - block, in ``build/fhl_top``
   * - GDS
     - ``final.gds``
     - ``final.gds``, with the lane's and the kit's layouts merged in
   * - LEF
     - ``views/fhl_lane.lef``
     - ``views/fhl_top.lef``, abstract with pins, obstructions on M1 to M9 and
       the M9 supply straps
   * - Liberty, SS (0.63 V, 100 C), TT and FF
     - ``views/fhl_lane_{ss,tt,ff}.lib``
     - ``views/fhl_top_{ss,tt,ff}.lib``
   * - netlist
     - ``views/fhl_lane.v``
     - ``views/fhl_top.v``, with the lanes as instances of ``fhl_lane``
   * - SPEF, each corner
     - ``views/fhl_lane_{ss,tt,ff}.spef``
     - ``views/fhl_top_{ss,tt,ff}.spef``, the top level only
   * - mean clock arrival at the registers, each corner
     - ``views/fhl_lane_{ss,tt,ff}_clock.txt``
     - none
   * - SDC
     - ``views/fhl_lane.sdc``
     - ``views/fhl_top.sdc``

The Makefile builds every view from the repository. ``make finish-lane
views-lane`` writes the lane's, and ``make finish-top views-top`` the
block's, on the lane's views. ``make handoff-1.1`` brings both levels and their
views up to date, runs flat timing and the budget table, and collects the
hand-off set in ``build/handoff``, with one stand-alone SDC for each level,
mode (``func``, ``shift``) and corner, and a manifest with each file's
SHA-256. The SDC files in the views are the committed constraints, which pick
the budgets' reference register from the layout through the sign-off
command's helper. The stand-alone files need no such helper: each names as
``-reference_pin`` the register that the helper picked on the final layout at
that corner, and times each level within 0.5 ps of the committed constraints
(0.000 ps at every corner and mode of lane-r7 and top-r10). None of the views
is committed.

The block's timing views leave out path exceptions given with ``-through``
or ``-to``, such as the bounds on the hub crossing, and can be tighter than
the block's timing. The lane's constraints have no such exception.
The timing views describe func mode only, and shift mode is timed from the
netlists and SPEF files with the shift-mode constraints.

Limits of the checks
--------------------

Lane-r7 and top-r10 (release 1.1) and lane-eco1 and top-eco1 (release 1.2)
passed every check of the sign-off command with its release bars. The
checks left these parts open.

* The SRAM macros have only a typical timing view, and every timing figure
  that passes through them is an estimate at the SS and FF corners.
* Power and drop rest on assumed SRAM power, 3 mW for each
  ``fakeram_256x128`` and 1.5 mW for each ``fakeram_256x64`` (25.5 mW a lane,
  204 mW in the block). The activity comes from a simulation without cell
  delays and leaves out glitch power.
* The sign-off command ran its DRC deck on a fifth of each die, drawn by its
  seed, 69 of the lane's 345 windows (lane-r7) and 684 of the block's 3,420
  (top-r10). Markers in the rules that stock blocks also break are not judged
  (30,667 in 11 rules in the lane, 612,980 in 16 rules in the block). The kit has no antenna
  rules.
* The kit has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins and no device was extracted, the SRAMs were taken as their LEF pins,
  and the lanes in the block were traced to their pins only.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and the
  scan outputs were left out of it. The scan chains were checked by the shift
  simulation of each level's final netlist.
* The block is signed off on the lane's timing views. Flat timing of all
  eight lanes, each with its parasitics, met setup by +47.7 ps at SS and hold
  at FF by +7.4 ps in func and +7.9 ps in shift mode (``make flat-timing``,
  lane-r7 in top-r10).
* One set of extraction rules serves every corner.
