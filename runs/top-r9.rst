Top, runs r6 to r9
==================

Runs r6 to r9 change the top's placement and its hold repair, on the same
synthesized netlist and the views of lane-r6. They close the three rows of
the budget table in which top-r5 took more time than the lane's budget left
it, and the flat hold miss that the first of them brought.

.. image:: fhl_top_r9.png
   :width: 720

Budget rows
-----------

The worst flat path of each row, in func mode at SS, from flat timing of
lane-r6 in top-r5 and in top-r9. Positions are the lower left corners of the
cells in um, clock arrivals are at the launching and capturing registers and
include the 5% derate.

.. list-table::
   :header-rows: 1

   * - row
     - run
     - path outside the lane
     - hold cells
     - launch clock
     - capture clock
     - difference
   * - ``u_lane0`` hub output, budget 160 ps
     - top-r5
     - ``hub_ack`` pin at x = 11.7, two repeaters (x = 23.0, 123.1), the
       station's reset gate and ``u_hub_west4`` at x = 245.9: 234 um,
       219 ps from the pin to the register
     - 0
     - 579.9
     - 510.2
     - -65.3
   * - 
     - top-r9
     - the reset gate and ``u_hub_west4`` at x = 86.3: 75 um, 35 ps
     - 0
     - 577.5
     - 507.4
     - +107.5
   * - ``u_lane7`` symbol input, budget 240 ps
     - top-r5
     - ``u_sym_east4`` at x = 1,668.1, two repeaters and an inverter to the
       ``sym_frame`` pins at x = 1,877: 209 um, 217 ps
     - 0
     - 588.2
     - 510.8
     - -23.7
   * - 
     - top-r9
     - ``u_sym_east4`` at x = 1,812.7, an inverter and one repeater: 60 um,
       84 ps
     - 0
     - 579.7
     - 505.6
     - +82.6
   * - ``u_lane6`` MAC input, budget 560 ps
     - top-r5
     - ``mac_tx_ready[6]`` straight down to the lane pin (3 um), through the
       port buffer and three hold cells: 130 ps
     - 3
     - 586.5
     - 449.5
     - -3.2
   * - 
     - top-r9
     - the same wire, the port buffer and one hold cell: 68 ps
     - 1
     - 581.2
     - 439.1
     - +54.1

The hub and symbol stations of a lane had one region under the lane's
middle, and the regions were taken off before the timing-driven placement.
The chains' wires then pulled each end lane's last station towards the middle
of the strip, away from the lane's hub pins, which stand at its west end, and
its strobe pins at its east end. Top-r6 gives each lane one region of
80 um at its hub pins and one at its strobe pins, and keeps these through the
timing-driven placement. A chain stage between stations has a whole cycle,
so the longer hops between stations cost nothing that a budget counts.

The MAC input of ``u_lane6`` carried three hold cells because the lane's
clock pin came 8.4 ps after the next latest lane's in top-r5 (346.3 ps at
SS, the others 328.8 to 340.2 ps, by the route stage's report). The hold
requirement at the lane's MAC pins counts from the top's reference register,
so a late lane needs more delay ahead of its pins. In top-r9 the lane clock
pins arrive within 326.8 to 335.3 ps, lane 6 at 335.3 ps, and repair put one
hold cell there. This came with the new placement and routing of the trunk,
not from a change aimed at it, so the row's margin rests on the spread of
the lane clock pins after routing.

Budget table, before and after, in ps:

.. list-table::
   :header-rows: 1

   * - row
     - top-r5 difference
     - top-r9 difference
     - top-r9 flat setup
     - top-r9 flat hold FF
   * - ``u_lane0`` hub output
     - -65.3
     - +107.5
     - 732.1
     - 24.2
   * - ``u_lane7`` symbol input
     - -23.7
     - +82.6
     - 606.4
     - 81.8
   * - ``u_lane6`` MAC input
     - -3.2
     - +54.1
     - 128.4
     - 14.9
   * - ``u_lane7`` IQ input, the smallest difference in top-r9
     - +83.1
     - +0.6
     - 405.8
     - 56.1
   * - all 72 rows, worst
     - -65.3
     - +0.6
     - 65.1
     - 14.9

The IQ input row of ``u_lane7`` fell from +83.1 to +0.6 ps. Its path starts
at ``in_ready`` of ``u_iq_out_station7``, 5 um from the lane's pin, whose net
also enables the station's 130 data registers; repair buffered the net in two
levels and left the lane's pin behind both (130 ps from the register to the
pin, 34 ps in top-r5). The row stays within its budget, with the least margin
of the table.

Flat hold of the outputs
------------------------

Flat timing of lane-r6 in top-r6 failed hold at FF in func mode by 3.8 ps
(TNS -278.7 ps), on the IQ outputs, where top-r5 had passed with +6.3 ps::

   Endpoint: iq_out_data[1123] (output port clocked by core_clk)
   317.17 ^ u_iq_out_station5.out_data[163]$_DFFE_PP_/CLK
   375.46 ^ iq_out_data[1123] (out)              data arrival
   371.88   clock network delay (propagated)     u_lane1/u_downlink.u_compress.s3_mantissa[193]$_DFF_P_/CLK
   -2.62    clock reconvergence pessimism
   -3.80    slack (VIOLATED)

Timed alone, the top met the same endpoint by 17.4 ps. The budgets count
from the register whose clock arrives nearest the mean. Alone, the top picks
a strip register (``u_iq_in_station7.out_data[154]``, 364.8 ps at FF with
derate), whose path shares the trunk with the launching station's (16.5 ps of
reconvergence credit). Flat, the mean includes the lanes' registers, the pick
is a lane register that the clock reaches 7 ps later, and only the trunk's
root is shared (2.6 ps of credit). The top's hold repair at global route now
runs a second time with the outputs' minimum delay lowered by an output
margin.

.. list-table::
   :header-rows: 1

   * - run
     - output margin
     - flat hold FF, func
     - flat hold FF, shift
     - flow setup SS
     - cells
   * - top-r6
     - none
     - -3.8
     - +6.3
     - +75.9
     - 41,698
   * - top-r7
     - 20 ps
     - +6.3
     - +3.1
     - +72.6
     - 47,169
   * - top-r8
     - 10 ps
     - +0.1
     - +6.3
     - +74.7
     - 44,082
   * - top-r9
     - 15 ps
     - +6.3
     - +6.3
     - +61.7
     - 45,481

In top-r9 the worst flat hold at FF in both modes (+6.3 ps) is a scan path
inside a lane, and the top's own paths meet flat hold by 10.4 ps or more.
The flat margin of an output does not follow the margin smoothly, because
the register picked as the reference changes from run to run.

Hold cells
----------

``make hold-cells`` on top-r9 (FF, func, the top's extracted parasitics and
the lane's FF view) counts each hold cell for the worst hold path through it:

.. code-block:: text

   group           cells  bits  bits with cells  least  mean  greatest  worst slack ps
   port iq in       6449  1560             1560      2  4.13        36          +13.86
   port iq out      3777  1560             1048      0  2.42         6          +25.37
   port mac in      1008  1088              835      0  0.93         3          +12.10
   port cap in       279   273              232      0  1.02         3          +14.96
   port reg in       146    48               48      3  3.04         5          +24.71
   lane hub out      102   264               44      0  0.39         3          +33.37
   lane iq out         3  1560                3      0  0.00         1          +40.27
   port scan in        3    69                1      0  0.04         3         untimed
   inside the top    986                                                        +14.28
   all             12753

Every IQ input bit has two to eight hold cells (36 on ``iq_out_ready[0]``,
which fans out to a whole station). The requirement comes from the port
budgets' minimum external delay of 0 ps, counted from the reference
register, and the derate on the two clock paths, which share nothing that
the timer can credit against an input delay::

   port iq in: iq_in_data[770] to u_iq_in_station4.out_data[2]$_DFFE_PP_, ps
     capture clock against reference register, without derate         +15.27
     derate on both clock paths (0.95 early, 1.05 late)               +34.37
     clock uncertainty                                                +10.00
     library hold time                                                +6.83
     less the minimum input delay                                     +0.00
     hold requirement on the data path                                66.47
     data path delay, of which 2 hold cells 43.28                     80.33
     slack                                                            +13.86

Into a lane the lane's own clock insertion (226 ps at FF) is folded into its
view's hold time (85.6 ps on ``cap_in_valid``, 87.7 ps on
``mac_rx_data[887]``), which leaves 13.8 and 15.6 ps on the data path, so
most MAC and capture inputs need one cell or none. The IQ outputs need the
derate's 34 ps less the 2.6 ps of credit, plus the output margin above. A
port's hold cells would go with a larger minimum external delay; the
integration notes give the figures.

Sign-off
--------

Flow figures of top-r9 at the ECO stage, on exact extraction: setup at SS
+61.7 ps (func), hold at FF +6.4 ps (func) and +8.2 ps (shift), no misses, so
the ECO stage changed nothing. The whole sign-off run is recorded in the
README's table and below.
