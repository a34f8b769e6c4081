Release 2.0 layouts
===================

The layouts of release 2.0 serve both speed grades. They were reached in four
steps from trial b (``runs/trial-1200.rst``), each judged at global route
before anything was routed in detail. Trials c and d ran in folders of their
own with the top on an abstract of the lane's global route, as trial b did.
Lane-r8 and top-r11 are the first complete layouts, from which the lane's
1,200 MHz budgets were set again, and lane-r9 and top-r12 the layouts built on
that set. Slacks are in ps, setup at SS at 0.833 ns and hold at FF, at global
route unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - lane
     - top
   * - trial b
     - 7ba7b76
     - +6.7 (capture in), hold +5.6, 34,629 cells
     - -103.7 (scan in, func mode), hold +10.0, 38,149 cells
   * - trial c
     - 50fd41d
     - +2.2 (capture in), hold +5.3, 34,597 cells
     - -57.5 (core reset to ``u_lane0``), hold +7.9, 40,309 cells
   * - trial d
     - b775f5e
     - +15.2 (capture in), hold +5.2, 35,025 cells
     - +8.2 (``iq_out_ready``), hold +9.0, 42,541 cells
   * - lane-r8, top-r11
     - c661655
     - after the ECO stage +15.0, hold +7.5, 35,750 cells
     - after the ECO stage +5.3, hold +5.4, 40,612 cells

Trial c
-------

The lane builds on the envelope of the two grades' budgets, with the capture
register held in the column between the macro halves, four more M5 strap
pairs around the clock pin and setup repair aiming at 25 ps after the tree
and 20 ps on global routes. Every thin class of the lane gained except the
capture input, which lost 4.5 ps: the register now stands 117 um from
``cap_in``, behind a hold cell and a BUFx2 that drives the whole wire.

.. list-table:: Lane classes at global route
   :header-rows: 1

   * - class
     - trial b
     - trial c
     - trial d
   * - capture input, output
     - +6.7, +9.1
     - +2.2, +39.7
     - +15.2, +45.1
   * - MAC inputs
     - +18.8
     - +77.5
     - +77.9
   * - grid write queue
     - +10.5
     - +31.3
     - +24.0
   * - counters and registers
     - +12.9
     - +34.6
     - +52.8

Trial c's routed lane reads its static IR drop at the grade's power (sign-off
command, ``ir`` and ``power`` checks of ``signoff/fhl_lane_1200.toml``)::

   drop/VDD  0.81314 % (at most 1), 5.69 mV at clkbuf_1_0__f_core_clk (160.11, 69.93)
   drop/VSS  0.76614 % (at most 1), 5.36 mV at clkbuf_1_0__f_core_clk (160.11, 70.2)
   total     76 mW on the run test=workload,seed=1, mode func, corner TT

The worst point has left the clock root, where release 1.2's lane read
1.138%.

At the top the scan pins had no setup path left in func mode, but two classes
failed. The core reset to ``u_lane0`` read -57.5 ps: the lane's abstract
asked for the reset 103 ps ahead of the lane's clock, since the lane's reset
synchronizer stood 306 um from its ``rst_n`` pin behind 337 ps of buffers
(trial b's stood 200 um away, 150 ps). The ready input ``iq_out_ready[2]``
read -52.9 ps: the nets from the port to its fan-out were kept from hold
repair, but setup repair pads hold misses of its own, and put three hold
cells at the port and five BUFx2 on one branch::

   417.0 1075.3 v input external delay
    21.0 1098.0 v hold16423/Y (BUFx2_ASAP7_75t_L)
    ...
    28.8 1404.5 v hold16416/Y (BUFx2_ASAP7_75t_L)
    27.6 1432.0 v _30732_/Y (AO32x1_ASAP7_75t_SL)
                -51.9 slack (VIOLATED)

Trial d
-------

The lane's synchronizer stands at ``rst_n``, and the ready nets are kept from every repair after the clock
tree. The top's worst class is the ready input at +8.2 ps, the core reset
reads +134.9 ps, the capture ends +20.4 (``u_lane0`` in) and +64.9 ps
(``u_lane7`` out), and the MAC inputs +23.7 ps.

Lane-r8 and top-r11
-------------------

The first complete layouts were built by ``make finish-lane views-lane
finish-top views-top`` at commit c661655. The lane's ECO stage left two nets
with a loop of M2, which the finish stage refused::

   Loop net50 M2 (99.765, 24.255)
   Loop net205 M2 (157.005, 138.321)

The ECO stages now route such nets again, and the lane then passed its
finish checks. Sign-off's slack and clock checks on lane-r8 read setup
+76.6 ps at 1.0 GHz and +9.6 ps at 0.833 ns, hold +7.1 ps at FF, clock
skew 40.8 ps and clock slew 43.6 ps. Flat timing of the array:

.. list-table::
   :header-rows: 1

   * - grade
     - setup, func at SS
     - hold, func at FF
     - budget table
   * - 1.0 GHz
     - +93.4
     - +5.4
     - fails: ``u_lane7`` IQ inputs -42.2, ``u_lane6`` MAC outputs +8.7
   * - 1,200 MHz, first set
     - +9.4
     - +5.4
     - fails: MAC inputs to -10.3, IQ inputs -72.2 and outputs -36.5 at ``u_lane7``, hub inputs -11.7

The lane's 1,200 MHz budgets were set again from this table (plan, Speed
grade of 1,200 MHz). Two of the top's paths had a cause of their own. The
``in_ready`` register of ``u_lane7``'s output station stood at x = 1,665 um,
209 um from the lane's ``iq_out_ready`` pin, where the other lanes' stand
within a few um of theirs, and ``u_lane6``'s MAC outputs took 81.3 ps of
the top's own time behind a BUFx2 at each port, where the 1.0 GHz table
allows 80.

Lane-r9 and the tops built on it
--------------------------------

Lane-r9 is lane-r8's flow on the second budget set, built once and then
frozen. Its sign-off runs of the figure checks read setup +75.0 ps at
1.0 GHz and +8.0 ps at 0.833 ns, hold +7.5 ps at FF, 63.96 and 76.23 mW, and
33,463 um2 of die. Four tops were built on its views in turn, each changing
one thing that the last one's checks had shown.

.. list-table::
   :header-rows: 1

   * - top
     - change
     - flat setup, 1.0 GHz / 0.833 ns
     - flat hold at FF
     - smallest budget-table difference, 1.0 GHz / 1,200 MHz
     - what it showed
   * - top-r12
     - station control registers at their pins, ECO setup margin 15 ps
     - +104.6 / +20.6
     - +6.9
     - +16.9 / +15.5
     - the swap to BUFx6f at the capture and MAC outputs had been undone by
       repair (0 of 1,353 left)
   * - top-r13
     - those buffers kept from repair
     - passed (the report was overwritten by top-r14's)
     - passed
     - +15.6 / -10.6 (``u_lane2`` IQ outputs)
     - the input station's enable reached its 384 muxes through a chain of
       four buffers, 360 ps after the lane pin
   * - top-r14
     - each station's enable rebuilt as a tree of BUFx6f, one for every
       24 muxes
     - +110.1 / +22.3
     - +3.9
     - pass / pass
     - hold at ``u_lane4``'s MAC outputs +3.9 ps behind the BUFx6f, and
       removal at ``u_lane3``'s reset synchronizer +4.8 ps behind the
       SLVT reset trunk
   * - top-r15
     - MAC outputs back on repair's cells, reset trunk on LVT cells
     - +103.0 / +19.0
     - +6.5 (func), +6.4 (shift)
     - +18.8 / +16.4
     - sign-off's record runs read hold at FF -0.4 ps at ``u_lane7``'s MAC
       inputs, where the flow's extraction read +7.6 ps
   * - top-r16
     - a hold cell at each MAC input under 14 ps of hold on the ECO stage's
       extraction (214 ports)
     - +103.0 / +19.0
     - +6.5, +6.4
     - +18.8 / +16.4
     - sign-off's record run at 0.833 ns read hold at FF -0.28 ps at
       ``u_lane7``'s IQ inputs (``iq_in_data[1428]``)
   * - top-r17
     - the same at each IQ input (376 ports in all)
     - +103.0 / +19.0
     - +6.5, +6.4 (sign-off's top: +2.7, +2.8)
     - +18.8 / +16.4
     - the release layout

Top-r14's hold at ``u_lane4``'s MAC outputs came from the BUFx6f that drove
them, and the MAC outputs went back to repair's cells. Its removal check at
``u_lane3``'s reset synchronizer came from the trunk's SLVT cells: with the
lanes' synchronizers at their pins, recovery keeps about 300 ps at SS, so the
trunk takes LVT cells, and removal rose to +16.9 ps at FF.

Sign-off's reading of hold at the top's ports lies 7 to 8 ps under the flow's
own extraction at ``u_lane7``'s MAC and IQ inputs::

   mac_rx_data[977] (in)           0.3480
   input12077/Y (BUFx2_ASAP7_75t_L) 0.3579
   u_lane7/mac_rx_data[81]         0.3581   data arrival time
   u_lane7/core_clk                0.2603
   library hold time               0.0881   0.3585   data required time
                                           -0.0004   slack (VIOLATED)

A general hold margin of 16 ps in the ECO stage took 7,665 hold cells and
9 ps of setup for the same few ends, so the stage instead gives each MAC and
IQ input under 14 ps on its extraction one HB1xp67 at its port and routes it
again.

Carried items on the 2.0 layouts
--------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 2.0 layouts
   * - port figures that move with sign-off's pick of the reference
       register
     - a lane change moved the budget table's smallest difference from
       +17.4 to +7.3 ps before its flops were placed on leaves near the mean
     - unchanged in kind: the top's reference is a strip register
       (``u_hub_lane4_s3.resp_out_rdata[29]`` in sign-off's reading of
       top-r15), and the hold gap of 7 to 8 ps at ``u_lane7``'s MAC and IQ
       inputs between sign-off and the flow is of this kind; the ECO stage
       covers it with hold cells
   * - ``ctrl_clk`` tree late against the strip
     - 8 to 12 ps after routing
     - +11.2 ps at FF and +4.0 ps at SS against the strip's mean, on
       top-r17's routed extraction; shift-mode hold at the hub passes
   * - the top's clock insertion
     - rose 12 to 19 ps in release 1.1
     - the strip's registers at 572.4 ps (SS) and 359.4 ps (FF) on average,
       the lanes' registers at 566.0 and 363.7 ps (top-r17)
   * - IQ input delay cells
     - 2,000 at the IQ inputs, unnecessary with a minimum external delay of
       25.2 ps or more
     - 3,154 of repair's hold cells serve the IQ inputs of top-r17
       (``make hold-cells``), a mean of 2.02 a bit, and the ECO stage adds
       one HB1xp67 at each of 376 MAC and IQ inputs; the minimum external
       delays stay at 0
   * - SRAM inputs behind hold cells
     - 17 of 1,178
     - 4 in lane-r9 (``cts_macro_hold.txt``)
   * - the lane's ``scan_out`` budget in func mode
     - rested on repair on global routes (R20)
     - the top gives the scan pins no setup check in func mode (Interfaces
       of the lane array, Scan); the lane's func-mode scan outputs keep
       +138.8 ps at global route against their 350 ps budget
   * - the bench's limits of part 1
     - listed in the README
     - unchanged: the bench is locked for the release, and ``tb/pending``
       holds only its locked row

The scan path that enters ``ctrl_clk``
--------------------------------------

Sign-off's ``constrained`` check fails top-r17 at both grades on one item::

   fail crossings/func: core_clk to ctrl_clk: no bound on the paths to u_reg_hub.req_wdata[4]$_DFFE_PP_/SI

Chain 2 of the top begins on the hub's ``ctrl_clk`` registers, so
``scan_in[2]`` reaches a ``ctrl_clk`` register's SI, and the func-mode setup
exception from ``scan_in`` removes the one-core-period bound that every path
from ``core_clk`` to ``ctrl_clk`` carries. With the exception limited to
paths that ``core_clk`` captures and the bound given back, the layout tool
read that path on top-r17's extraction as::

   100.0  713.2 v input external delay
    62.1  803.1 v hold20729/Y (HB3xp67_ASAP7_75t_L)
    61.7  864.8 v hold20730/Y (HB3xp67_ASAP7_75t_L)
    61.4  926.3 v hold20731/Y (HB3xp67_ASAP7_75t_L)
   833.0  833.0   max_delay
         -110.3   slack (VIOLATED)

and +56.7 ps against 1,000 ps. The three hold cells serve shift mode, and the
input's reference register brings 613 ps of clock insertion that
``-ignore_clock_latency`` does not remove. That change to the constraints was
therefore not kept. The class needs the chain's ends on ``core_clk``
registers, or hold delay that only shift mode sees.

Hand-off set
------------

``make handoff HANDOFF_LANE_RUN=lane-r9 HANDOFF_TOP_RUN=top-r17`` at commit
dc8a508 wrote 48 files with a clean tree. Every difference between the
committed and the stand-alone constraints is 0.000 ps at both grades::

   grade level     mode   corner setup committed stand-alone   diff hold committed stand-alone   diff
   1000  fhl_top   func   SS              99.348      99.348  0.000         21.461      21.461  0.000
   1200  fhl_top   func   FF             174.775     174.775  0.000          6.752       6.752  0.000
   grade 1000: PASS
   grade 1200: PASS

A second change was tried on the constraints alone: ``scan_in`` taken in
mission mode as an asynchronous input, with no input delay, one core period
of ``set_max_delay -ignore_clock_latency`` and no hold check, as the resets
are. The top's placement stage refused it::

   Warning: There are 68 unconstrained endpoints.
     u_iq_out_station0.out_data[0]$_DFFE_PP_/SI
     u_lane0/scan_in[0]
   Error: place.tcl, 511 placement: 1 faults: {68 unconstrained endpoints}

The bound from an unclocked input leaves the chains' first SI pins and the
lanes' ``scan_in`` pins without a check, so that change was not kept either.

The top's IR drop at the 1,200 MHz grade's power
------------------------------------------------

``signoff run signoff/fhl_top_1200.toml --only ir,power`` on top-r17, with
each lane counted at the 76.23 mW of lane-r9's own 1,200 MHz run::

   ir drop/VDD 1.6811 % (at most 2), 11.8 mV at u_lane1 (359.289, 94.257)
   ir drop/VSS 1.875 % (at most 2), 13.1 mV at u_lane0 (123.417, 93.873)
   power total 632.2 mW on the run test=workload,seed=1, mode func, corner TT

Both lie within the top's 2%, by 0.125 points on VSS. The clean rebuild's
1.0 GHz run read the same figures because it counted the lanes at their
1,200 MHz power; the top's drop with the 1.0 GHz lane power was not read.
