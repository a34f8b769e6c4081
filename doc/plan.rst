Lane array plan
===============

The array emulates the distributed unit side of eight O-RAN split 7.2x
fronthaul ports in ASAP7 at 1.0 GHz. ``fhl_lane`` is one hardened partition,
placed eight times in one row as ``u_lane0`` (west) to ``u_lane7`` (east), all
in orientation R0. ``fhl_top`` is the assembled array, with its own logic in a
strip along the south edge. The ports, registers and message formats are
specified in the interface specification (Interfaces of the lane array).

On the downlink a lane compresses 16-bit IQ from the playback engine to 9-bit
block floating point and sends U-plane messages to its Ethernet MAC, together
with the C-plane messages that its section table describes. On the uplink it
parses U-plane messages, decompresses the PRBs, places them in a symbol grid
and reads the grid out in PRB order to the analysis engine. The capture
block's bus passes west to east through every lane with one register in each.
The message formats follow the eCPRI Specification (section 3.2, common header
and message types 0 and 2) and the O-RAN Control, User and Synchronization
Plane Specification (the C-plane and U-plane message formats, and the block
floating point method of its compression annex).

Units and pipeline
------------------

.. list-table:: Lane units
   :header-rows: 1

   * - unit
     - function
   * - ``ul_parser``
     - Ethernet, eCPRI and O-RAN U-plane headers from ``mac_rx``, realigns the
       28-byte PRBs from 128-bit words whatever the header length
   * - ``ul_decompress``
     - 9-bit block floating point to 16-bit IQ, one PRB every two cycles
   * - ``grid_write``
     - write queue of ``WQ_DEPTH`` 128-bit words, bank scheduling, PRB
       ownership, pending and valid bitmaps, up to two words a cycle to two
       free banks
   * - ``grid_read``
     - reads a symbol set in PRB order to ``iq_out``, zeros for PRBs that are
       not valid, priority over the queue
   * - ``dl_compress``
     - 192-bit IQ in, exponent search over 24 values, twelve shifters,
       224-bit compressed PRB register, never stalls once a PRB has entered
   * - ``up_builder``
     - U-plane messages from compressed PRBs, the section table and the
       symbol number that travels with each PRB
   * - ``cp_builder``
     - C-plane messages from a table walk at each symbol strobe
   * - ``egress_mux``
     - whole-message arbitration onto ``mac_tx``, C-plane first at a message
       boundary
   * - ``cap_stage``
     - the lane's one capture bus register and nothing else
   * - ``lane_regs``
     - hub bus target, control and status registers, counters, section table
       access

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - function
   * - ``reg_hub``
     - register port on ``ctrl_clk``, tagged request and acknowledge crossing
       to ``core_clk``, address decode, command broadcast and response gather
   * - ``sym_timer``
     - symbol strobe and symbol number to every lane in the same cycle
   * - ``iq_station``
     - two-entry register slice (data, valid and ready registered) on each
       lane's ``iq_in`` and ``iq_out``, placed under its lane
   * - ``hub_station``, ``sym_station``
     - pipeline stations along the strip, four stages from the middle to
       every lane

The fixed latencies below are in ``core_clk`` cycles. The capture block's
depth count and the C-plane lead time rest on the compressor latency and the
capture bus latency, so neither gains a stage later. ``iq_in_ready`` is driven
from credits for the buffer behind the compressed PRB register, which keeps
the compressor latency constant under ``mac_tx`` back-pressure.

.. list-table:: Latencies
   :header-rows: 1

   * - path
     - cycles
   * - top ``iq_in`` port to lane port, and lane ``iq_out`` port to top port
     - 1 each
   * - lane port to input register (second beat of a PRB)
     - 1
   * - input register to compressed PRB register (``L_DL``)
     - 6, against a limit of 8
   * - compressed PRB register to the first ``mac_tx`` beat (``E_DL``)
     - 3 for a section at table entry 0 to 2, one more for each later entry
   * - ``mac_rx`` to the bank write, through parser, decompressor and queue
       (``D``)
     - 16
   * - readout of one symbol (273 PRBs of two beats)
     - 546 at full rate
   * - capture bus, one lane
     - exactly 1
   * - hub and symbol stations, middle of the strip to every lane
     - 4
   * - hub command to lane answer, at the lane port
     - 2 to 6

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - per lane
     - array
   * - symbol grid, set s (0, 1), bank b (0 to 3)
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 64
   * - C-plane section table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - 8

Both macros are single-port, with their pins on M4 along one long edge and
obstructions on M1 to M4. Each sits behind a wrapper (``sram_256x128``,
``sram_256x64``). The simulation model of the macro is the project's own,
because the kit's model ORs each write into the old word. The macros have
only a typical Liberty view (clock to output 218 ps, setup and hold 50 ps).
Sign-off adds a 10% derate to such a view, and every figure that rests on it
is an estimate.

Symbol s is written to set s mod 2. PRB p (0 to 272) of a set occupies words
3p, 3p+1 and 3p+2, and word w lies in bank w mod 4 at row w div 4, so a set
uses rows 0 to 204 of each bank. A set holds 273 x 12 x 32 = 104,832 bits of
the 131,072 that its four banks provide.

Readout takes three bank slots every two cycles (words 3p and 3p+1 in the
first cycle, 3p+2 in the second, with 64 bits held over), and a writer at full
rate takes three more. Four banks give eight slots in two cycles, so both fit
and the write queue absorbs their collisions. Consecutive words always lie in
banks of opposite parity, so two words in one cycle use one even and one odd
bank.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - ``core_clk``
     - 1.000 ns
     - 10.0 ns
     - every lane, the strip, the core half of the hub
   * - ``ctrl_clk``
     - 4.000 ns, asynchronous to ``core_clk``
     - 10.0 ns
     - the port side of the hub only

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - mission clocks
   * - ``shift``
     - 1
     - 1
     - both clock pins from the tester's one scan clock, in phase, timed as a
       synchronous pair

Uncertainty is 30 ps for setup and 10 ps for hold in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. Crossings
between the clocks and asynchronous inputs are bounded by ``set_max_delay`` of
at most one core period.

``core_clk`` enters at the middle of the south edge. The top's trunk runs
along the strip to a tap below each lane, which drives the lane's clock pin
and three branch roots for the strip below the lane. Each root is aimed at the
mean clock arrival at the lane's registers, plus an offset:

.. list-table:: Strip branches below each lane tap
   :header-rows: 1

   * - branch
     - registers
     - aim
   * - early
     - the IQ input station's registers
     - 15 ps before the lane's registers
   * - late
     - the IQ output station's registers
     - 15 ps after the lane's registers
   * - common
     - the ready flags of both stations, the output station's skid flags and
       the rest of the strip
     - at the lane's registers

The lane's registers are taken to be clocked at the arrival at the lane's
clock pin plus the mean clock arrival at its registers, which the lane's
views give for each corner in a clock file of their own
(``fhl_lane_<corner>_clock.txt``). The midpoint of the shortest and longest
clock paths of the lane's timing view would read early, because the shortest
path ends at an SRAM clock pin. A chain of buffers of one or two sizes stands ahead of each
branch root, chosen so that the root meets its aim at both SS and FF.

The offsets serve the IQ ports. Their budgets count from the register whose
clock arrival lies nearest the mean, and an early input station lowers the
hold requirement of the IQ inputs. Flat timing of the array counts the output
budgets from a register inside a lane, and a late output station keeps hold
at the IQ outputs positive there. The two offsets cancel in the mean, so the
reference register stays level with the lanes' registers. The ready and skid
flags pass a ready between a port and a lane, so they stay on the common
branch.

Inside the lane each SRAM clock pin is driven by a buffer beside the pin. That
buffer hangs on a net of the tree, or through a second buffer on the root net
or on ``macro_clock_source``, a buffer on the net of the clock port. The net
and the sizes of both buffers are chosen at the tree stage and again on global
routes, for a lead of 45 ps over the mean of the channel registers at FF.
After routing the leads are 40.3 to 45.2 ps at FF (lane-r7). The SRAM inputs
need 50 ps of hold, which a channel register's clock to output at FF (36 to
47 ps) does not cover alone, while the read path has about 0.7 ns to spare.
Clock gates (``clock_gate``, test enable on ``scan_en``) stop the grid banks,
the compressor and the parser when idle.

Hold repair at the lane's tree stage and at the top's tree and routing stages
uses the kit's hold cells (HB1xp67 to HB4xp67) in place of chains of buffers,
since one HB4xp67 gives about 38 ps at FF where a BUFx2 gives 14 ps. Repair on
global routes mends only the ends that miss the margin. Each IQ input port of
the top gets its hold delay from HB4xp67 cells at the port, which serve every
register that the input reaches, where repair would put a hold cell in front
of each group of them.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Both
are active low. In its own domain each is asserted asynchronously and released
through a two-stage synchronizer (one in each lane and two in series in the
top for ``rst_n``, one in the top for ``ctrl_rst_n``). The second of the top's
core synchronizers holds the strip, so that it leaves reset in the same cycle
as the lanes' units behind their own synchronizers. Every other flop resets
synchronously from a synchronizer output, because the ASAP7 scan flops have
no asynchronous reset. ``test_mode`` holds the synchronizer outputs inactive.
Every clock gate is forced open while its domain is in reset, so gated flops
see the reset.

The core reset also clears the port side of the hub. That path passes
through a synchronizer on ``ctrl_clk`` which synchronizes assertion as well as
release, so the flops there are cleared together at one clock edge and no
reset edge falls inside a setup window. The control reset reaches the port
side of the hub alone and is not carried into the core domain. The observable
outcome of each reset alone is given in the interface specification (section
Reset behaviour). The mechanism is as follows.

* ``rst_n`` alone clears every lane, the strip and the core half of the hub,
  and ends every stream at both ends. The port side of the hub is cleared at
  one ``ctrl_clk`` edge, ``reg_ack`` and ``reg_rdata`` together. An access
  whose ``reg_req`` is still held starts afresh once both halves have left
  reset.
* ``ctrl_rst_n`` alone clears the port side of the hub. The core half of the
  hub, the hub stations, the lanes, streams, timer and registers keep
  running, so a command that has reached the core half is carried out. Its
  acknowledge is discarded, and counted in ``HUB_STALE`` when it arrives
  after the core half has seen the request withdrawn.

The minimum length of either reset is the time for its slowest domain to be
cleared. It is the sum of the synchronizer that carries the reset into that
domain, one cycle for a clock gate latch to pass its forced enable, and the
longest synchronous reset pipeline behind the synchronizer. That pipeline is
one stage in the control domain and at most four stages (the strip's station
depth) in the core domain.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - reset
     - domain cleared
     - synchronizer
     - clock gate latch
     - reset pipeline
     - sum
   * - ``rst_n``
     - core
     - 0 (asynchronous assertion)
     - 1 x 1 ns
     - 4 x 1 ns
     - 5 ns
   * - ``rst_n``
     - control (port side of the hub)
     - 2 x 4 ns
     - 1 x 4 ns
     - 1 x 4 ns
     - **16 ns**
   * - ``ctrl_rst_n``
     - control
     - 0 (asynchronous assertion)
     - 1 x 4 ns
     - 1 x 4 ns
     - 8 ns

The specification takes the largest, 16 ns, for both resets. An assertion that
makes the first synchronizer stage metastable costs at most one more cycle.
The synchronizer keeps its output asserted for two edges after the input
rises, which covers it. Because ``ctrl_rst_n`` leaves the core half of the
hub running, the core half waits for a lane's answer to a command already
sent before it takes the next access, so no lane is still busy with an
earlier command when the port side resumes.

Floorplan
---------

The lane is a rectangle of about 228 x 142 um, long side east to west along
the capture bus. The grid macros stand in one row across the middle as four
facing pairs, MY on the west of a channel and R0 on the east, so the channel
of bank k serves bank k of set 0 on its west and of set 1 on its east. Pairs
meet back to back. The even banks (0, 2) lie in the west half and the odd
banks (1, 3) in the east half, so each half needs one write bus and one read
bus. Each channel holds its bank's address, write and read registers. A
column between the second and third pairs holds the write queue, the readout
gather and the capture register, and the downlink crosses the row there on
M5. The section table stands at the west end of the row with its pins facing
east into a channel of its own, with the C-plane builder beside it in the
other half of the row height. The north band holds the uplink parser,
decompressor and egress logic, and the south band the downlink compressor and
the readout output.

.. list-table:: Lane width
   :header-rows: 1

   * - item
     - um
   * - section table and its channel, 16.72 + 9
     - 25.72
   * - four pairs, 2 x 16.72 + 9 each
     - 169.76
   * - centre column
     - 30.00
   * - rounding of each macro position up to the 0.054 um site
     - 0.19
   * - core width
     - 225.67
   * - core margin, 2 x 1.08
     - 2.16
   * - lane width
     - 227.83

The height follows from 53% utilization of cells and macros over the core.
The nine macros cover 8 x 16.72 x 84.0 + 16.72 x 42.0 = 11,938 um². At an
average of 0.18 um² a cell, which the first synthesis will measure, 26,500
cells cover 4,770 um². The core height is then

   H = (11,938 + 4,770) / (0.53 x 225.67) = 139.7 um

The floorplan takes the core height from the 1.6 to 1 ratio as 519 cell rows
of 0.27 um, 140.13 um, which agrees with the equation to within 0.5 um. With
the margins the lane is 227.83 x 142.29 um. The macro row takes 84 um of the
core height and the north and south bands share the other 56 um. Each
0.01 um² of average cell area moves the height by about 2.2 um, so the height
was set again from the same equation, and the ratio checked, with the cell
area of the netlist at RTL freeze: 536 rows, 144.72 um, for a lane of
227.83 x 146.88 um (33,463 um²). The floorplan keeps that height since, so
that later RTL changes move the utilization and not the lane's abstract.

.. list-table:: Lane pins
   :header-rows: 1

   * - side
     - ports
     - layer
   * - north
     - ``mac_tx_*``, ``mac_rx_*``
     - M5
   * - south
     - ``iq_*``, ``hub_*``, ``sym_*``, clock, reset, test
     - M5
   * - west, east
     - ``cap_in_*``, ``cap_out_*``, bit n of both at one height
     - M6 (M4 where spacing needs it)

Over the macros only M5 and M6 are free, and the east-west buses run on M6.
Across the 84 um row M6 has 1,312 tracks at its 64 nm pitch. About 220 of them
are allowed for the straps, which leaves about 1,090, and the router's 25%
layer adjustment leaves 818. Over any grid macro M6 carries the capture bus
(273 wires), its half's write bus (about 140) and its half's read bus (128,
the outer channel's data merged in the inner channel), about 540 wires or 66%
of the 818. With the banks interleaved across the whole row the count was 669
to 809. The lane's M6 straps, a pair every 5.4 um, block about 190 tracks, so
the allowance leaves room to tighten the grid if the drop needs it.

The top die holds the eight lanes in one row at a pitch of the lane width
plus an 8 um channel, about 236 um. The channels hold no cells. Eight pitches
make the die about 1,888 um wide, with about 4 um at each end for the capture
pins. The strip along the south edge is about 20 um tall, so the die is about
1,888 x 162 um. At 16,000 cells of 0.18 um² the strip's cells cover about
2,900 um², under a tenth of its area, so its height is set by the station
rows, the clock trunk and the hub and strobe buses along it rather than by
area. MAC pins lie on the north edge above each lane, IQ pins on the south
edge below it, capture pins on the west and east edges, and the register
port, clocks, resets and scan pins at the middle of the south edge. The end
lanes' centres lie 3.5 x 236 = 826 um from the middle, which the four station
stages cover at about 210 um each.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - ``fhl_lane``
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, pins on M6, an M5 grid over the
       SRAMs to their M4 pins
   * - ``fhl_top``
     - M1 to M7
     - M7 pairs (0.544 um, 0.6 um apart) every 9.83 um to the lanes' M6
       pins, M8 and M9 mesh of 1.6 um pairs every 5.4 um, pins on M9

The current of a lane's cells flows from the bumps through the top's mesh to
the lane's M6 pins and then through the lane's own grid. The two drops are in
series and add, so the specification's 3% per rail is shared as 1% inside the
lane and 2% in the top. The top takes the larger share because its mesh spreads
each bump's current over up to 25 um to the lane pins below, while every cell
in a lane lies within half a strap pitch (2.7 um) of an M6 pin. The chip feeds the array
from a bump array above it, with each rail's bumps 50 um apart in both
directions, and the top's drop is computed with each bump as the M9 strap
points under a 16 um pad, one every 1.6 um along each strap. The analysis
draws a hardened lane's current from its M6 pins at the lane's middle, so
the top's drop is set by the mesh there. One M7 pair centred in every
channel puts another astride the middle of every lane, half a lane pitch
away. SRAM power is taken as 3 mW for each 256x128 and
1.5 mW for each 256x64 macro, 25.5 mW a lane and 204 mW in the array. The
logic's power comes from the activity of the testbench workload.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. The top's are the
specification's, in func mode. The first lane budgets left the top at least
0.1 ns beyond the top's own budget, for its port buffer and for the 5% derate
on the top's part of the clock tree, which the lane's own run never sees.
The second and final set comes from flat timing of the array with extracted
parasitics at both levels (lane-r5 in top-r2, ``doc/budget_table.rst``). For
each group and direction it is the longest time that the top took outside
any of the eight lanes, found as the lane budget less the difference between
flat and lane slack, plus 10 ps, rounded up to 10 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - top budget
     - first lane budget
     - time the top took, worst lane
     - lane budget, input and output
   * - ``mac_*``
     - 0.40 ns
     - 0.50 ns
     - 0.546 ns in (``u_lane1``), 0.476 ns out
     - 0.56 ns, 0.49 ns
   * - ``iq_*``
     - 0.50 ns to the station register
     - 0.35 ns
     - 0.190 ns in, 0.622 ns out (``u_lane2``)
     - 0.20 ns, 0.64 ns
   * - ``hub_*``
     - none, inside the array
     - 0.35 ns
     - 0.303 ns in, 0.145 ns out
     - 0.32 ns, 0.16 ns
   * - ``sym_*``
     - none, inside the array
     - 0.35 ns
     - 0.225 ns in
     - 0.24 ns
   * - ``cap_*``
     - 0.55 ns
     - 0.65 ns
     - 0.690 ns in (``u_lane0``), 0.624 ns out
     - 0.71 ns, 0.64 ns
   * - ``reg_*``
     - 2.0 ns on ``ctrl_clk``
     - no lane port
     -
     -
   * - ``scan_*`` in shift
     - 2.0 ns of 10 ns
     - 2.0 ns of 10 ns
     -
     - 2.0 ns of 10 ns

The time left inside the lane is the period less the budget and the 30 ps of
setup uncertainty. The ``iq_out`` ports of the middle lanes cross the most
wire to their station registers, so their outputs take the largest share of
the change, while the ``iq_in``, ``hub`` and ``sym`` inputs give time back
to the lane.

The capture bus sets the end lanes' budget. At ``u_lane0`` the source sits at
the far west end, 0.55 ns outside the die, and the top adds its port buffer,
the short wire to the lane pin and its clock derate. The first set allowed
0.10 ns for these and the top took 0.14 ns, so the second set gives 0.71 ns
at the lane pin and leaves 1.000 - 0.710 - 0.030 = 0.260 ns for the path from
the west pin to the capture register in the centre column, between 112 and
142 um, since the table at the west end moves the column east of the middle.
``u_lane7`` mirrors this on the output side, where the path is shorter.
Between lanes a hop runs from one column to the next, one lane pitch of about
236 um, and needs about 0.25 ns.

Scan
----

Each lane has eight chains of 1,142 flops and the top four of 2,135, 68 in
all. At the top's scan ports, chain k of lane n is chain 4 + 8n + k. Only
reset synchronizer stages are left out of the chains, and no chain ends on the
first stage of a data synchronizer.

The lane's chains are stitched again after the clock tree, along its leaf
nets. Flops on one leaf net are chained by location, the leaves under one net
follow from the latest clock arrival at FF to the earliest (within 2 ps), and
larger branches go from west to east. The order is cut into eight equal
chains, and each is given the ``scan_in`` and ``scan_out`` pair that lies
nearest its ends. A link from QN to SI between two scan flops meets hold at
FF by only about 12 ps, so a link between two leaf nets often misses the
margin of hold repair. Of the 9,136 links in lane-r7, 8,911 join two flops on
one leaf net.

Top chain k takes the k-th quarter of the strip from west to east. Each chain
passes the late branch's flops first and the early branch's last, so that no
link's capturing flop is clocked after its launching one. It ends on a skid
register of an IQ output station, since the last flop also drives the long
wire to ``scan_out``. The 87 flops on ``ctrl_clk`` lead chain 2, and a
lockup latch hands their last bit to the ``core_clk`` flops. Shift runs at
100 MHz with both clock pins driven in phase.

During capture (``scan_en`` 0, ``test_mode`` 1) the two clock pins are driven
separately and only one of them is pulsed in each capture cycle. A path
across the hub crossing is then never launched and captured by clocks that
arrive through two unbalanced trees in the same cycle, and every path that a
capture cycle does exercise is one that func mode already times.

Symbol period and throughput
----------------------------

A set opens for a new symbol only after the readout, the queued words and the
accepted frames of its old symbol have all ended. Every strobe asks for the
readout of the symbol that the strobe before it started, and readouts wait in
a queue of eight and run in order, each ``UL_READ_DELAY`` cycles after its own
strobe at the earliest. A readout takes 546 cycles at full rate. With
``UL_READ_DELAY`` at 32 or more, the specification gives the symbol period
for which every accepted PRB is written before its readout and every set
opens at its own strobe, with a section's traffic sent in full at the MAC
rate within its symbol, as

   P >= ``UL_READ_DELAY`` + 546 + D, with D = 16

which is 594 cycles at the reset value of 32. Under ``iq_out`` back-pressure
the readout takes longer, sets open late, and sections that arrive before
their set has opened are dropped and counted. Only readouts of zeros, whose
sets never opened, can pile up beyond the two sets, and the queue discards
the newest of them when eight wait.

Each direction carries one PRB every two cycles, 500 PRBs per 1,000 cycles,
while bank conflicts fit the queue. The figures are measured within one
symbol's traffic as 1,000 x 200 / C, where C is the number of cycles between
the completion of its 20th and 220th PRB, the smallest over the eight lanes.
The MAC streams run at the full bus rate and sections carry at least 32 PRBs.
The PRBs then take 87.5% of the egress words, and a 32-PRB U-plane message of
30 + 32 x 28 = 926 bytes takes 58 of the 64 cycles of its PRBs. That leaves
room for its C-plane message of 38 bytes (3 beats).

One PRB every two cycles is 224 bits a nanosecond, or 112 Gb/s, which is more
than a 100GbE line carries. A 273-PRB U-plane frame is 30 + 273 x 28 + 4 =
7,678 bytes with its FCS, and 7,698 bytes on the line with preamble and
inter-frame gap. At 100 Gb/s, 1,000 cycles carry 100,000 bits, or

   273 x 100,000 / (7,698 x 8) = 443 PRBs

so in service the MAC's pace governs at about 443 PRBs per 1,000 cycles (still 443
with a VLAN tag). Such a frame also takes 616 cycles on the line,
more than the shortest symbol period at the bus rate.

Size
----

A cell here is a standard cell other than fill and decap. The SRAM macros,
and at the top the hardened lanes, are counted apart, although the synthesis
report's total includes them (29,526 for the lane with its nine macros, 23,741
for the top with its eight lanes).

.. list-table:: Estimates and planned sizes
   :header-rows: 1

   * - level
     - estimate
     - planned size at synthesis
   * - ``fhl_lane``
     - 26,500
     - 29,500, with ``WQ_DEPTH`` 5
   * - ``fhl_top``, own logic
     - 14,000
     - 23,750
   * - array
     - 226,000
     - 260,000, with 72 SRAM macros

The estimates are those of the requirements. The sign-off limits allow 53,000
cells for the lane and 28,000 for the top. These ceilings are twice each
estimate because synthesis settings alone move a count by about half, and they
are not planned sizes. The planned sizes are the counts measured at synthesis,
and the array's is eight lanes and the top's own logic.

The lane stays over its estimate at every queue depth. ``WQ_DEPTH`` (4 to 8) is
the sizing parameter, and each entry adds 91 registers. Across the range the
lane's count varies by 1,122 cells, and its smallest count, 29,003 at depth 4,
is still 9.4% over the estimate. The depth was set to 5 on an earlier RTL, on
which depths 4 and 5 came within 16 cells of each other. On the frozen RTL
depth 4 is 523 cells smaller, and a change of depth needs a new RTL freeze.

The top exceeds its estimate in its IQ stations alone. The sixteen two-entry
slices take 18,765 cells, more than the estimate for the whole top. They store
6,224 bits, and each bit costs about three cells (the flop, a gate that steers
its input and an inverter), because the kit has no flop with an enable and the
rising-edge flops that synthesis may use have only an inverted output.

The synthesized netlists are flat, and only registers, clock gates and macros
keep their hierarchical names. Every other gate is counted in the unit whose
registers its fan-out cone reaches, the cone ending at registers, macros and
ports. A gate that reaches no register goes by its fan-in cone instead. A gate
that reaches registers of several units goes to the unit of its fan-in cone
when that is a single one of them, and is otherwise split equally between
them. The split cells of a row bound its error. They are 522 cells (1.8%) in
the lane and 3 in the top, and the rows add up exactly to the synthesized
count. ``ul_decompress`` has no registers, so its two instances are counted in
``grid_write``, which contains them. In the lane the downlink units take 11,801
cells and the uplink units 13,995.

The tables below are written by ``make size-table`` to
``build/sizes/size_table.rst`` and copied here. Each caption names the run of
its level, which the make variables ``SIZE_LANE_RUN`` and ``SIZE_TOP_RUN`` set.
The depth table comes from synthesis of a copy of the RTL at each depth, with
the lane's own synthesis script and constraints. Its count at the lane's depth
must equal the lane run's, or the target stops.

.. list-table:: ``fhl_lane`` at synthesis by unit (lane-r7)
   :header-rows: 1

   * - unit
     - instances
     - registers
     - cells
     - share (%)
     - split cells
   * - ``ul_parser``
     - 1
     - 537
     - 1,872
     - 6.3
     - 61
   * - ``grid_write``
     - 1
     - 1,076
     - 5,680
     - 19.2
     - 366
   * - ``grid_read``
     - 1
     - 1,062
     - 3,564
     - 12.1
     - 312
   * - ``grid_channel``
     - 4
     - 592
     - 2,879
     - 9.8
     - 21
   * - ``dl_compress``
     - 1
     - 1,735
     - 4,416
     - 15.0
     - 16
   * - ``prb_buffer``
     - 1
     - 1,781
     - 2,070
     - 7.0
     - 15
   * - ``up_builder``
     - 1
     - 615
     - 3,263
     - 11.1
     - 95
   * - ``cp_builder``
     - 1
     - 327
     - 998
     - 3.4
     - 79
   * - ``table_merge``
     - 1
     - 94
     - 209
     - 0.7
     - 137
   * - ``egress_mux``
     - 1
     - 274
     - 845
     - 2.9
     - 6
   * - ``lane_regs``
     - 1
     - 747
     - 3,114
     - 10.5
     - 14
   * - ``cap_stage``
     - 1
     - 273
     - 548
     - 1.9
     - 3
   * - ``reset_sync``
     - 1
     - 2
     - 4
     - 0.0
     - 0
   * - own logic of ``fhl_lane``
     -
     - 23
     - 55
     - 0.2
     - 3
   * - total
     -
     - 9,138
     - 29,517
     - 100.0
     - 522

.. list-table:: ``fhl_top`` at synthesis by unit (top-r10)
   :header-rows: 1

   * - unit
     - instances
     - registers
     - cells
     - share (%)
     - split cells
   * - ``iq_station``
     - 16
     - 6,224
     - 18,765
     - 79.1
     - 3
   * - ``hub_station``
     - 20
     - 1,552
     - 2,857
     - 12.0
     - 3
   * - ``sym_station``
     - 20
     - 460
     - 921
     - 3.9
     - 2
   * - ``reg_hub``
     - 1
     - 265
     - 965
     - 4.1
     - 3
   * - ``sym_timer``
     - 1
     - 41
     - 210
     - 0.9
     - 3
   * - ``reset_sync``
     - 3
     - 6
     - 11
     - 0.0
     - 1
   * - own logic of ``fhl_top``
     -
     - 0
     - 5
     - 0.0
     - 0
   * - total
     -
     - 8,548
     - 23,733
     - 100.0
     - 3

.. list-table:: ``fhl_lane`` at synthesis by ``WQ_DEPTH``, macros included
   :header-rows: 1

   * - ``WQ_DEPTH``
     - registers
     - cells
     - over 26,500 (%)
   * - 4
     - 9,047
     - 29,003
     - 9.4
   * - 5
     - 9,138
     - 29,526
     - 11.4
   * - 6
     - 9,229
     - 29,707
     - 12.1
   * - 7
     - 9,320
     - 30,125
     - 13.7
   * - 8
     - 9,411
     - 29,895
     - 12.8

Layout adds cells in the steps of the table below. A routed instance that is
not in the synthesized netlist is assigned to a step by its name, and one that
matches no step stops the target. Timing repair starts in timing-driven global
placement, which keeps the buffers that it inserts, and goes on in setup repair
at every later stage. A synthesized gate that is missing after routing counts
as taken out, in placement if the placed database already lacks it, otherwise
after placement.

.. list-table:: Names of added cells
   :header-rows: 1

   * - step
     - instances
   * - scan
     - ``scan_en_buffer``, ``test_mode_buffer``, ``scan_lockup_k`` and
       ``scan_out[k]_buffer``, less the tie cell that held each rewired scan
       output low
   * - port buffers
     - ``inputN``, ``outputN``
   * - slew, load and length repair
     - ``load_slewN``, ``max_lengthN`` and copies of tie cells
   * - clock trees
     - ``clkbuf_*``, ``clock_*``, the SRAM clock buffers ``*_clock_buffer``
       and ``*_macro_clock_feed``, and ``macro_clock_source``
   * - timing repair
     - ``rebufferN``, ``splitN``, ``remapN``, ``cloneN``
   * - hold repair
     - ``holdN``, and ``hold_portN`` at the IQ input ports
   * - taps and row ends
     - master ``TAPCELL_ASAP7_75t_L``
   * - fill and decap, not counted
     - masters ``FILLER*`` and ``DECAP*``

Scan adds almost nothing, since each register is swapped in place for a scan
flop of the same name (9,136 in the lane). Timing repair adds the most cells
in the lane, and port buffers in the top, whose IQ, MAC and capture ports are
eight lanes wide. Hold repair comes second at both levels, with 2,054 cells in
the lane and 4,671 in the top. Of the top's hold cells 2,271 serve the IQ
inputs, 2,000 of them the delay cells at the ports, and 527 the lanes' IQ
outputs (``make hold-cells``, top-r10).

.. list-table:: Synthesized to routed cells (lane-r7, top-r10)
   :header-rows: 1

   * - step
     - ``fhl_lane``
     - ``fhl_top``
   * - synthesized
     - 29,517
     - 23,733
   * - scan
     - 0
     - +2
   * - port buffers
     - +1,192
     - +5,989
   * - gates taken out in placement
     - -89
     - -6
   * - slew, load and length repair
     - +30
     - +100
   * - clock trees
     - +289
     - +585
   * - timing repair
     - +2,158
     - +2,648
   * - gates taken out after placement
     - -275
     - -1
   * - hold repair
     - +2,054
     - +4,671
   * - routed, without taps
     - 34,876
     - 37,722
   * - taps and row ends
     - +5,410
     - +5,435
   * - routed
     - 40,286
     - 43,157
   * - fill and decap, not counted
     - 75,117
     - 145,434

.. list-table:: Array (lane-r7, top-r10)
   :header-rows: 1

   * - count
     - cells
     - sum
   * - synthesized
     - 259,869
     - 8 x 29,517 + 23,733
   * - routed, without taps
     - 316,730
     - 8 x 34,876 + 37,722
   * - routed
     - 365,445
     - 8 x 40,286 + 43,157
   * - SRAM macros
     - 72
     - 8 x 9

.. lane: 29,526 cells in the synthesis report, 9 of them macros; 522 cells (1.8%) split between units
.. top: 23,741 cells in the synthesis report, 8 of them lane blocks; 3 cells (0.0%) split between units
.. scan flops swapped in place: lane 9,136, top 8,540; scan output ties taken out: lane 1, top 1

Engineering change of release 1.2
---------------------------------

Release 1.2 adds the counter ``DL_CPLANE_LOST`` (offset 0x01E) and settles
the strobe rules of the C-plane builder (Interfaces of the lane array,
Downlink). It was built as an engineering change on the routed databases of
release 1.1, with the RTL, model and testbench changes as patches applied to
a copy. The change and its stages rebuild from tag ``v1.2``. The sources of
later releases hold the change as ordinary code.

The RTL change is small. ``cp_builder`` accepts a strobe only while
``LANE_CTRL`` bit 2 is 1 (``strobe_taken``), loads the waiting symbol number
on that strobe alone, and raises ``ev_cplane_lost`` when a taken strobe finds
another waiting whose walk does not begin in that cycle. ``lane_regs`` counts
the event in a fifteenth counter and returns it at offset 0x01E.

The lane change is made on lane-r7's routed database by a script that finds
every object by name or connection. The logic that the change needs is
written once on the frozen netlist's own registers (``eco/lane_delta.v``) and
synthesized alone, and its cells are copied into the database:

.. list-table::
   :header-rows: 1

   * - part
     - connects to
     - placed near
   * - 32 counter flops, swapped to scan flops
     - an ungated leaf net near the mean clock arrival (at most four new
       flops a leaf) and its scan enable, and four in each chain, at the
       chain's link whose two ends lie nearest, so the chains stay equal at
       1,146 flops
     - the other counters of ``u_lane_regs``
   * - increment, clear and reset of the counter
     - ``cmd_valid``, ``cmd_we``, ``cmd_addr``, the reset synchronizer's last
       stage and ``test_mode``
     - the counter flops
   * - read select, one OR term per bit
     - the D pin of each ``hub_rdata`` flop
     - the ``hub_rdata`` flops
   * - event term
     - ``strobe_q`` (through its buffer tree), ``cfg_cp_enable``,
       ``strobe_pending``, ``walk_active``, ``found_valid`` and
       ``msg_valid``
     - ``cp_builder``'s control flops
   * - ``strobe_taken`` and its complement
     - ``strobe_q``'s tree net that fed the load selects, and in their place
       the load and hold selects of the 22 ``pending_number`` multiplexers
     - the ``pending_number`` flops

New cells take free sites next to their pins. Existing cells are locked, and
fill and decap cells are removed only where a new cell stands, each listed.
The clock root and the SRAM clock source carry the lane's worst IR drop, and
the stage fails if a new cell stands within 20 um of them. The new and
reconnected nets are routed incrementally. Timing is then repaired with every
other net and cell held (the stage fails if an existing cell changes), setup
at SS and hold at FF in both modes, in the flow's session with both corners.
Sign-off then reads hold at FF alone. The ECO'd lane's GDS and views go to
``build/fhl_lane_eco1``, each timing view written in a session of its own
corner.

The top of release 1.2 is top-r10 with the ECO'd lane's views in all eight
places. Its hold at FF is repaired on top-r10's routed database, in one
session for each mode with the fast corner alone and on sign-off's own
reading of the parasitics, and only at ends under +5.0 ps, by hold cells in
free sites. No cell moves, and setup at SS is checked after the repair. The
result goes to ``build/fhl_top_eco1``.

Speed grade of 1,200 MHz
------------------------

Release 2.0 adds a second speed grade: ``core_clk`` at 1,200 MHz (0.833 ns)
at SS, 0.63 V, 100 C, with the same OCV, uncertainty and hold corner as the
1.0 GHz grade, ``ctrl_clk`` at 250 MHz and scan shift at 100 MHz. One layout
of each level serves both grades and is signed off under both
configurations.

.. list-table::
   :header-rows: 1

   * - grade
     - lane
     - top
   * - 1.0 GHz
     - ``signoff/fhl_lane.toml``
     - ``signoff/fhl_top.toml``
   * - 1,200 MHz
     - ``signoff/fhl_lane_1200.toml``
     - ``signoff/fhl_top_1200.toml``

The function is release 1.2's, and every port keeps its cycles (L_DL = 6,
one capture register a lane, the hub's cycles, the strobe and C-plane
timing). Inside that the RTL may be restructured: logic moved between
existing registers, registers duplicated for fanout or distance, logic
rewritten. No register is added on a path that a port can see.

The constraints read the grade from the mode's variables. ``CORE_PERIOD_PS``
sets the core period and the bound on the hub crossing and the asynchronous
resets, and at the top ``MAC_DELAY_PS``, ``IQ_DELAY_PS`` and ``CAP_DELAY_PS``
set the neighbours' delays, which keep their share of the period. The
register port keeps its 2.0 ns on ``ctrl_clk``.

.. list-table:: Top port delays
   :header-rows: 1

   * - ports
     - 1.0 GHz
     - 1,200 MHz
   * - ``mac_*``
     - 0.400 ns
     - 0.333 ns (40%)
   * - ``iq_*``
     - 0.500 ns
     - 0.417 ns (50%)
   * - ``cap_*``
     - 0.550 ns
     - 0.458 ns (55%)
   * - ``reg_*``
     - 2.0 ns on ``ctrl_clk``
     - 2.0 ns on ``ctrl_clk``

These delays are the grade's requirement on the chip around the array. At
the 1.0 GHz delays the capture ends would keep 833 - 550 - 30 = 253 ps from
the reference, against the 340 to 355 ps that the ``u_lane0`` capture input
and the ``u_lane7`` capture output take, and neither end can gain a register. A
chip whose neighbours cannot meet the grade's delays runs the array at
1.0 GHz.

The lane has a second budget set for the grade, set once before hardening
and once more from flat timing. The first set started from the time that the
top took outside any lane in flat timing of release 1.2, less the 67 and
92 ps by which the grade shortens the MAC and capture delays, plus 10 ps and
rounded up to 10 ps, as the 1.0 GHz set was made. The second set comes in the
same way from flat timing at 0.833 ns of the grade's first complete layouts,
lane-r8 and top-r11 (run record Release 2.0 layouts): the time that the top took
outside the worst of the eight lanes, which is the budget less the smallest
difference of the budget table, plus 10 ps, rounded up to 10 ps.

.. list-table:: Lane budgets, 1,200 MHz grade (ps)
   :header-rows: 1

   * - ports
     - first set
     - time the top took, worst lane
     - second set
     - 1.0 GHz set
   * - ``mac_*`` in, out
     - 430, 420
     - 440.3 (``u_lane5``), 414.3 (``u_lane6``)
     - 460, 430
     - 560, 490
   * - ``iq_*`` in, out
     - 170, 400
     - 242.2 (``u_lane7``), 436.5 (``u_lane7``)
     - 260, 450
     - 200, 640
   * - ``hub_*`` in, out
     - 180, 70
     - 191.7 (``u_lane0``), 34.1 (``u_lane0``)
     - 210, 50
     - 320, 160
   * - ``sym_*`` in
     - 170
     - 170.2 (``u_lane7``)
     - 190
     - 240
   * - ``cap_*`` in, out
     - 610, 530
     - 594.8 (``u_lane0``), 531.0 (``u_lane7``)
     - 610, 550
     - 710, 640

The capture budgets leave 833 - 610 - 30 = 193 ps from the west pin to the
capture register and 833 - 550 - 30 = 253 ps from the register to the east
pin. The IQ inputs of ``u_lane7`` took 242 ps, 72 ps over their budget,
because that lane's output station had placed its ``in_ready`` register
209 um from the lane pin. The top now places that register at its pin, but
the budget keeps what the first layout took, and the lane still meets it with
about 170 ps to spare.

One layout of each level serves both grades. The top's 1,200 MHz
constraints contain its 1.0 GHz ones: the period, the bound on the hub
crossing and the resets, and every port's time inside the block are shorter,
and the hold checks are the same. The lane's two budget sets do not contain
each other, since the IQ outputs keep 1000 - 640 - 30 = 330 ps inside the
lane at 1.0 GHz and 833 - 450 - 30 = 353 ps at 1,200 MHz. The flow therefore
times the lane at 0.833 ns with each group at whichever grade's budget
leaves less time inside the lane (``GRADE=both``, the Makefile's default):
the 1,200 MHz budget for every group except the IQ outputs, which get
640 - 167 = 473 ps. Sign-off and the project's checks time the one layout at
each grade with that grade's own set.

The grade's limiting paths are placed for it:

- The capture register stands in the column between the two halves of the
  macro row, level with its pins, held there by a region through the
  timing-driven placement. The wire in from the west edge then gives most of
  the hold time that ``cap_in`` needs at FF, where delay cells would cost
  about 2.5 times as much setup at SS, and the bus crosses each half once.
- The lane's reset synchronizer stands at its ``rst_n`` pin. Placed by its
  fan-out it had stood up to 300 um away, and its 337 ps inside the lane
  left the top's reset path 57 ps short.
- At the top, the core reset runs from its synchronizer along the strip to
  the west and the east through LVT BUFx12f buffers, one at each lane's
  ``rst_n`` pin and a repeater every 120 um, which repair leaves alone. With
  SLVT buffers, removal at the nearest lane's synchronizer read 4.8 ps at FF
  in flat timing, and recovery keeps about 300 ps at SS with LVT.
- Each capture output is driven by a BUFx6f at its pin, which repair keeps.
  Left to repair, the buffers ended as BUFx2 and BUFx3. The MAC outputs keep
  repair's cells, since a BUFx6f there took flat hold at FF to 3.9 ps.
- Each IQ station's enable, which reaches the select pins of the station's
  190 data registers' muxes, is rebuilt as a tree: the root drives one
  BUFx6f for every 24 muxes, in order along the strip. Repair had built
  chains of buffers that put the tail registers up to 360 ps after the lane
  pin.
- ``iq_out_ready`` reaches the 190 data registers of its output station
  through a chain of fan-out buffers, and the registers at the head of the
  chain need hold delay where those at its tail need none. The nets from
  each port to its first fan-out are kept from every repair after the clock
  tree, so the hold delay goes only on the branches whose registers miss
  hold. On the shared trunk, five hold cells had cost 153 ps of setup at SS.
- Each output station's ``in_ready`` register stands at the lane's
  ``iq_out_ready`` pin.
- Four more pairs of M5 straps stand around the lane's clock pin, at half
  the pitch, where the clock root and the SRAM clock source draw the largest
  local current.

In mission mode ``scan_en`` low selects every scan flop's functional input,
so ``scan_in`` reaches no register whatever its value, and ``scan_out`` has no
defined value (Interfaces of the lane array, Scan). The top's constraints therefore give the scan pins no setup check in
func mode, keep their hold checks in both modes and time shift as before at
both grades. The four-state check drives every ``scan_in`` bit unknown
through 5,000 cycles of traffic with every lane enabled, on the top's netlist
with the lane's netlist in all eight places, and finds no register made
unknown by it, and the same run with ``scan_en`` high for one cycle fails. A
structural check follows every scan net of the final netlists. In the trial
the func-mode scan paths were 103.7 ps (in) and 90.9 ps (out) short.

The exception does not yet serve chain 2, which begins on the hub's
``ctrl_clk`` registers: there ``scan_in[2]``'s path is a crossing from
``core_clk`` to ``ctrl_clk``, whose bound of one core period the exception
removes, and sign-off's ``constrained`` check refuses that. Bounded again,
the path misses by 110.3 ps at 0.833 ns on top-r17, since it passes three
hold cells that shift mode needs. The chain's ends belong on ``core_clk``
registers, or its hold delay where only shift mode sees it.

Threshold voltage is the main lever: SLVT may take up to 32% of the cells,
against 3.1% in the lane and 1.6% in the top at 1.0 GHz. The assumed SRAM
power scales with the clock, to 3.6 mW for each 256x128 and 1.8 mW for each
256x64 macro (30.6 mW a lane). The static drop stays shared as 1% in the lane
and 2% in the top. Release 1.2's lane dropped 1.14% on VDD at its clock root
at the grade's power, and the first lane with the denser M5 straps there
dropped 0.81% (trial c).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - measured by
   * - setup at SS with OCV, hold at SS and FF, both modes
     - no negative slack
     - sign-off
   * - SRAM input hold at FF
     - met without a hold buffer on each pin
     - sign-off
   * - SRAM macros placed
     - 72
     - sign-off placement
   * - downlink throughput
     - ``bench_dl_prb_per_kcycle`` at least 500
     - testbench workload
   * - uplink throughput
     - ``bench_ul_prb_per_kcycle`` at least 500
     - testbench workload
   * - downlink latency, input register to compressed PRB register
     - ``bench_dl_latency_cycles`` at most 8, constant
     - testbench
   * - capture latency across the array
     - ``bench_cap_latency_cycles`` exactly 8
     - testbench
   * - static IR drop
     - 1% lane, 2% top
     - sign-off
   * - routing layers
     - lane to M6, top to M7, M8 and M9 power
     - sign-off routing
   * - lane outline and utilization
     - about 1.6 to 1, 53%
     - project script
   * - channels between lanes
     - at most 10 um, no cells
     - project script
   * - SLVT share
     - at most 32% of cells
     - project script
   * - flat timing with all eight lanes
     - met
     - project script
