Integration notes
=================

``fhl_top`` is delivered as one hard block of about 1,888 x 162 um. It holds
eight fronthaul lanes in a row, ``u_lane0`` at the west end to ``u_lane7`` at
the east end, and a strip of shared logic along its south edge. The ports and
registers are specified in the interface specification (Interfaces of the lane
array), and the floorplan, clocks and budgets are derived in the plan (Lane
array plan).

Placement
---------

The block is placed in R0, with its north edge facing the eight Ethernet MACs
and its south edge facing the playback and analysis engines. The port budgets
assume that each MAC stands next to the block above its lane, that the IQ
engines are reached from the south edge below each lane, and that the capture
block's source lies at the west end and its sink at the east end.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north, above each lane
     - ``mac_tx_*``, ``mac_rx_*`` of that lane
   * - south, below each lane
     - ``iq_in_*``, ``iq_out_*`` of that lane
   * - south, middle
     - ``core_clk``, ``ctrl_clk``, ``rst_n``, ``ctrl_rst_n``, ``reg_*``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west
     - ``cap_in_*``
   * - east
     - ``cap_out_*``

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh.
No chip signal may be routed across it, and the 8 um channels between the
lanes belong to the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - func
     - shift
     - reaches
   * - ``core_clk``
     - middle of the south edge
     - 1.0 GHz
     - 100 MHz
     - every lane and the strip
   * - ``ctrl_clk``
     - middle of the south edge
     - 250 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - the register port side of the hub only

The block's clock tree starts at each pin. Its insertion delay to the
registers is given in the Liberty view, and the chip's tree balances its own
registers at the block's ports to that figure. The budgets assume 30 ps of
setup and 10 ps of hold uncertainty at the pins. No phase relation between
the two clocks is needed in func mode.

In shift mode both pins are driven from the tester's one scan clock, in phase.
During capture the two pins are driven separately, and only one of them is
pulsed in each capture cycle. The pattern generator must be set up with one
capture procedure for each clock, because a capture that pulses both would
launch and capture across the hub crossing through two unbalanced trees.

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
register hub half cleared. What each reset alone does at the ports is given in
the interface specification (section Reset behaviour).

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
* The capture block treats the bus as idle while ``rst_n`` is low, since
  ``cap_out_valid`` is then low.

Scan
----

The block has 68 chains, stitched inside it. Lockup latches sit wherever a
chain passes from one clock to the other, and the reset synchronizer stages
are left out of the chains.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - chain
   * - 0 to 3
     - the strip's own chains
   * - 4 + 8n + k (n = 0 to 7, k = 0 to 7)
     - chain k of lane n

Shift runs at 100 MHz, with 2.0 ns of the 10 ns period given to the chip on
``scan_in`` and ``scan_out``. The chain lengths are known once the chains have
been stitched after placement.

Port budgets
------------

The chip must deliver each input and take each output within the external
delay below, counted from the mean clock arrival at the block's registers.
Each input is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` and each output
to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``mac_*``
     - ``core_clk``
     - 0.40 ns
   * - ``iq_*``
     - ``core_clk``
     - 0.50 ns
   * - ``cap_*``
     - ``core_clk``
     - 0.55 ns
   * - ``reg_*``
     - ``ctrl_clk``
     - 2.0 ns
   * - ``scan_*``, shift mode
     - scan clock
     - 2.0 ns

The lanes are timed inside the block against budgets of their own. They
were set a second time from flat timing, so that each covers the longest time
that the strip takes outside any of the eight lanes, with 10 ps to spare. The budget table gives every
port group's budget against its slack in flat timing with extracted
parasitics, in each of the eight lanes. It is produced by the flat timing run
of the assembled block (``make budget-table``) and is kept in the budget
table document, where every group has positive flat slack in all eight
lanes.

Power
-----

The block has one supply, VDD and VSS. The chip feeds it from the bump array
above it, with each rail's bumps 50 um apart in both directions. Each bump
lands on the block's M9 mesh through a 16 um pad, so the bump positions must
be agreed before the block's grid is drawn. The specification's 3% static
drop per rail is shared as 2% from the bumps to the lanes' pins and 1% inside
each lane, and holds only for that bump density. SRAM power is taken as 25.5
mW a lane, 204 mW for the block. The sign-off command's power estimate is
63.8 mW for a lane (run lane-r6) and 528 mW for the block (run top-r5), and
its static drop at those figures is 0.54% on VDD and 0.48% on VSS inside a
lane, and 1.41% on VDD and 1.57% on VSS across the block, each lane drawing
its own 63.8 mW.

Hand-off views
--------------

The Makefile builds every view from the repository: ``make finish-lane
views-lane`` writes the lane's to ``build/fhl_lane`` and ``make finish-top
views-top`` the block's to ``build/fhl_top``. Each timing view and its SPEF
are written in a session of their own, with only that corner's libraries
loaded, from the mission-mode constraints without the inputs' driving cell.
None of the views is committed.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the assembled block, with the lane and kit layouts merged in
   * - LEF
     - abstract with pins, obstructions on M1 to M9 and the M9 supply pads
   * - Liberty
     - timing views at SS (0.63 V, 100 C), TT and FF
   * - netlist
     - Verilog of the final netlists of the top level and of the lane
   * - SPEF
     - parasitics of the top level and of the lane
   * - SDC
     - constraints of each mode (``func``, ``shift``)

The SRAM macros have only a typical timing view, so every timing figure that
passes through them is an estimate at the SS and FF corners.
