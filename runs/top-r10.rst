Top, run r10
============

Run r10 is the top of release 1.1, on the views of lane-r7 and the frozen
RTL, built by the flow of commit a17aee2. It takes back the hold cells of
top-r9 at their causes: the IQ stations' clock against the reference
register, the hold repair's choice of cells and its padding, and the 15 ps
output margin that flat timing had needed. The trials before it are listed
at the end.

.. image:: fhl_top_r10.png
   :width: 720

Causes
------

In top-r9 an IQ input bit needed 66.5 ps of data path at FF against a bare
path of about 37 ps. Of the requirement, 34.4 ps was the 5% derate on the two
clock paths of about 340 ps, which the timer cannot credit against an input
delay, 15.3 ps the capture register's lateness against the reference
register, 10 ps uncertainty and 6.8 ps library hold. Repair filled the gap
with two to eight hold cells a bit, one group for each of the two registers
that an IQ input feeds. The IQ outputs had another 3,783 cells from the
output margin, because flat timing counts the output budgets from a lane
register, which shares less of the tree with a station than the top's own
reference register does.

Of these terms, the layout can move the capture register's place in the tree
within the port registers' window of 50 ps, and the cells that supply the
delay. The derate term follows the insertion delay. Putting the trunk on M6
and M7 at twice the width did not shorten it (trials, below), and the
strip's registers must meet the lanes' registers, which sit a lane insertion
of 215 ps at SS behind the lane pins, so the insertion stays where it was.

Strip branches
--------------

Below each lane's trunk tap the strip now has three branch roots. The IQ
input station's registers hang on one aimed 15 ps ahead of the lane's
registers, which takes that much from every IQ input's requirement. The IQ
output station's registers hang on one aimed 15 ps after them, which gives
the IQ outputs the hold that flat timing asks for. Their ready flags, and the
output stations' skid flags, pass a ready between a port and a lane and stay
with the rest of the strip. The two offsets cancel in the mean, so the top's
reference register stays level with the lanes' registers, as flat timing's
does. A chain of buffers ahead of each root is chosen by trial at SS and FF,
with one or two cells of a second size where one size cannot meet both
corners.

The lane's view no longer gives the lanes' register arrival: its shortest
clock path ends at an SRAM clock pin, 46 ps ahead of the registers at SS. The
strip is balanced to the mean register arrival that the lane's views session
writes (``views/fhl_lane_<corner>_clock.txt``), moved with the slew at the
lane pin. Branch arrivals after routing, midway between early and late, in
ps, from ``eco_func_clock.txt``::

   branch    corner lane pin   slew insertion lane regs  offset      mean     least  greatest    miss  count
   strip3    slow      336.7   31.2     214.9     551.6    +0.0     548.1     545.2     549.5    -3.5    627
   strip3_in slow      336.7   31.2     214.9     551.6   -15.0     538.5     537.4     539.7    +1.9    388
   strip3_out slow      336.7   31.2     214.9     551.6   +15.0     575.3     574.1     576.4    +8.7    387
   strip3    fast      222.5   18.0     128.4     351.0    +0.0     347.3     344.5     349.0    -3.7    627
   strip3_in fast      222.5   18.0     128.4     351.0   -15.0     339.1     337.6     340.6    +3.1    388
   strip3_out fast      222.5   18.0     128.4     351.0   +15.0     362.1     361.0     363.6    -3.9    387

The strip chains pass the output station's flops first, the rest next and
the input station's last, so that no link's capturing flop is clocked after
its launching one. Each chain ends on an output station's skid register,
whose fan-out stays inside its station: in top-r9 the chain of ``scan_out[3]``
ended on the flag that drives ``iq_out_ready`` of ``u_lane7``, and the
buffers on its way to the scan output stood between that flag and the lane
pin.

Hold cells
----------

Each IQ input gets its hold delay as HB4xp67 cells at the port, one cell a
round while it is short of the margin and its setup slack covers the cell,
where repair had put a group of cells in front of each register. Hold repair
then uses the kit's hold cells alone, HB4xp67 first. The MAC and capture
inputs, which run straight into the lanes with the least margin in the budget
table, and ``iq_out_ready``, which fans out to a whole station through its
select, get HB2xp67 or HB3xp67 in a second pass. The nets into the output
stations' data registers are held in both passes, so that the lanes' IQ
outputs take their hold delay ahead of the select. Every repair mends only
the ends that miss its margin; the router's repair otherwise pads ends that
meet it, which took 3,628 cells for one end at the ECO stage of a trial. The
ECO stage repairs hold under 5 ps in each mode, with a margin of 11 ps on the
repair's own extraction. In top-r10 it found both modes at 3.0 ps at FF, on
``iq_in_data[413]``, and left them at 8.5 ps.

``make hold-cells`` at FF in func mode, each cell for the worst hold path
through it:

.. list-table::
   :header-rows: 1

   * - group
     - top-r9
     - top-r10
   * - port iq in
     - 6,449
     - 2,271 (2,000 at the ports)
   * - port iq out
     - 3,777
     - 4
   * - port mac in
     - 1,008
     - 319
   * - port cap in
     - 279
     - 113
   * - port reg in
     - 146
     - 97
   * - lane hub out
     - 102
     - 15
   * - lane iq out
     - 3
     - 527
   * - port scan in
     - 3
     - 3
   * - inside the top
     - 986
     - 1,322
   * - all
     - 12,753
     - 4,671

Of the 4,671 cells, 3,722 are HB4xp67, 435 HB2xp67, 384 HB1xp67 and 70
HB3xp67; 60 are ordinary buffers. The worst IQ input path of top-r10 takes
its hold delay from one cell at the port::

   port iq in: iq_in_data[1218] to u_iq_in_station6.skid_data[66]$_DFFE_PP_, ps
     capture clock against reference register, without derate       +4.99
     derate on both clock paths (0.95 early, 1.05 late)             +35.01
     clock uncertainty                                              +10.00
     library hold time                                              +5.78
     hold requirement on the data path                              55.78
     data path delay, of which 1 hold cell 33.24                    63.83
     slack                                                          +8.04

The lanes' IQ outputs took 524 more cells, since the output stations capture
them 15 ps later.

Before and after
----------------

Flow figures at the ECO stage on exact extraction; flat timing and the budget
table from ``make flat-timing budget-table`` on lane-r7 in each top.

.. list-table::
   :header-rows: 1

   * - figure
     - top-r9 (lane-r6)
     - top-r10 (lane-r7)
   * - hold cells
     - 12,753
     - 4,671
   * - routed cells without taps
     - 45,481
     - 37,722
   * - strip registers, mean arrival SS and FF
     - 540.3, 341.9 ps
     - 558.8, 353.1 ps
   * - lane registers, mean arrival SS and FF
     - 536.0, 346.5 ps (view midpoint)
     - 555.0, 353.7 ps (clock files)
   * - setup at SS, func
     - +61.7 ps
     - +60.5 ps
   * - hold at FF, func and shift
     - +6.4, +8.2 ps
     - +8.5, +8.5 ps
   * - flat setup at SS, flat hold at FF (func, shift)
     - +57.1; +6.3, +6.3 ps
     - +47.7; +7.4, +7.9 ps
   * - smallest budget-table difference
     - +0.6 ps (``u_lane7`` IQ inputs)
     - +17.4 ps (``u_lane6`` MAC outputs)
   * - top checks
     - pass
     - pass

The strip's insertion rose by 12 to 19 ps, because it now meets the mean of
the lanes' registers instead of the midpoint of the view's paths, which lay
below it. The ``u_lane7`` IQ input row, +0.6 ps in top-r9, is +49.4 ps.

Trials
------

Each trial was built to the routed database or stopped at global route, in a
folder of its own, on the views of lane-r6 unless noted.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - HB4xp67 as the only hold cell, ordinary buffers still free
     - the tree stage inserted 8,739 cells (7,628 in top-r9); repair chose
       BUFx2 where a small delay did
   * - 2
     - IQ stations on branches 20 ps ahead and after
     - 9,304 hold cells; scan links between the branches took cells, and
       the lanes' IQ outputs 2,172
   * - 3
     - chains ordered from the late branch to the early one
     - setup +18.5 ps at global route; the tree stage still inserted 7,217
   * - 4
     - buffers barred from hold repair, offsets -30 and +12 ps, chains of
       two sizes
     - 7,714 hold cells, setup +26.0 ps (hold cells on ``iq_out_ready``),
       flat hold +4.7 ps at a scan output that a chain ended on from the early
       branch, MAC input rows +7.0 ps (HB4xp67 of 85 ps at SS)
   * - 5
     - trunk on M6 and M7 at twice the width and spacing
     - the router drew the trunk at the default width, on M6 as before; the
       lane pins came out at 343.8 ps at SS after global route, against
       341.9 ps without it
   * - 6
     - delay cells at the IQ ports, HB1xp67 to HB4xp67, outputs held against
       the latest lane pin plus the lane's insertion
     - shift hold -5.2 ps at the hub's crossings, 45 slew misses, 1,532
       cells for the outputs alone
   * - 7
     - HB4xp67 first, the MAC and capture inputs second with HB1xp67 and
       HB2xp67
     - setup +57.0 ps at global route, 3,762 hold cells added there
   * - 8
     - output stations' flags with the rest, repair of missing ends only,
       views of lane-r7
     - 38,403 cells, setup +26.8 ps; the view's midpoint put the strip 24 ps
       early at SS, the port registers out of the window and flat hold at
       ``iq_in_ready[2]`` at -14.3 ps (review, R18)
   * - 9
     - clock files, input stations' ready flag with the rest, offsets -25
       and +20 ps
     - 37,895 cells and 4,987 hold cells, but setup +13.5 ps (the lanes'
       IQ output cells behind the select, on ``iq_out_ready``), shift hold
       +2.8 ps and flat hold +4.9 ps at a capture input
   * - 10
     - offsets -15 and +15 ps, station data nets held, shift repair at ECO
     - setup +22.4 ps after routing (two HB4xp67 on ``iq_out_ready``), hold
       +3.6 ps at the IQ inputs after extraction

Top-r10 adds ``iq_out_ready`` to the second pass and the ECO repair under
5 ps. Its ECO stage was run three times: with the router's padding (3,628
cells), without it and a margin of 5 ps (hold +4.2 ps on exact extraction),
and with 11 ps, which is the flow as committed (355 cells).

Sign-off
--------

The first sign-off run of top-r10 timed the strip with the IQ output
stations' branch root named ``clock_strip3_out``, the name of the net that
the rest branch's root drives. Sign-off's parasitics then read that net as
the root's pins and left out its wire (3.5 fF against 32.7 fF), the rest
branch came 20 ps early, and hold at FF failed by 11.6 ps in func mode.
The branch kinds were renamed (``_iqin``, ``_iqout``), the top checks now
count nets that bear an instance's name, and the top was rebuilt from
placement with the same flow figures.

The second sign-off run found 3 pins over the slew limit of 320 ps at SS
(344 ps at ``load_slew13387/A``): the ECO stage's hold repair had turned a
BUFx12f repeater on an 85 um net into an HB1xp67, where the flow's own
extraction read the slew under the limit. The repeaters now keep their cells
through every hold repair of the top, and the top was rebuilt from the tree
stage (commit a17aee2) with the same flow figures, one cell more and the
repeater a BUFx12f again.

The record run of that top (``--record`` on size, placement, electrical,
slack, bench, power and routing) passed all seven checks, with setup at SS
+57.7 ps, hold +0.9 ps, power 527.4 mW for the array and a standard-cell
area of 5,628.1 um2. The worst hold path is a MAC input in shift
mode::

   shift FF:  +0.9 ps  mac_rx_data[811] to u_lane6/mac_rx_data[43]
   func  FF: +14.8 ps  u_core_reset_sync.stage2_n to u_strip_reset_sync.stage1_n

(Corrected in release 1.2, ``top-eco1.rst``: sign-off reads each corner in
a session of its own, the func-mode line above is a removal check, and
sign-off's func-mode hold at FF was +0.93 ps at the same MAC input. The
account below, kept as it was written, puts the cause in the corner set,
where most of it was the flow's own extraction.)

The port budget of the MAC inputs counts from the register that
``at_mean_arrival`` picks, the one nearest the mean at every corner. Sign-off
loads SS, TT and FF, the flow SS and FF, and in shift mode sign-off picked
``u_hub_lane4_s4.cmd_out_wdata[29]``, which the scan clock reaches at FF some
10 ps after the mean, so its hold requirement at the MAC inputs is that much
larger than the flow's. The flow's shift-mode repair at the tree stage found
no such end under 18 ps.
Three attempts to reach the release's target of +5.0 ps failed:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - ECO target of 15 ps in both modes (margin 17 on the repair's
       extraction)
     - 8,561 more hold cells at the first round, setup at SS +28.0 ps
   * - ECO target of 15 ps in shift mode alone (margin 21)
     - 10,714 more hold cells, mostly on chain links
   * - a second shift-mode repair at the tree stage of the MAC and capture
       input nets alone, every other net held, margin 18 ps
     - no end under the margin in the flow's reading, no cell added

The ECO stage stays as committed, and the item is open in ``tb/pending``.

Open
----

- Hold at FF in shift mode is +0.9 ps in sign-off, against the release's
  target of +5.0 ps (above).

- 527 hold cells serve the lanes' IQ outputs, which the output stations now
  capture 15 ps later.
- The ``ctrl_clk`` tree comes 8 to 12 ps late against the strip after
  routing, and the ECO stage repairs what the hub's crossings lose in shift
  mode. The cause is not settled.
- The lane's ``scan_out`` clock-to-output grew after its chains were stitched
  along the tree, and the top's func-mode ``scan_out`` budget relies on its
  repair on global routes (R20).
- Flat timing at TT was not run; sign-off times TT.
