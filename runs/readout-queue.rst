Readout queue: lane-r10 and top-r18
===================================

The lane kept one uplink readout request, which every strobe reloaded. A
request still waiting for the readout before it, or still counting its
``UL_READ_DELAY``, was lost, its set was opened and cleared for the next
symbol, and PRBs that had been committed and counted in ``UL_FRAMES`` never
reached ``iq_out``. The same register named its symbol as the strobe's symbol
less one, so the strobe that restarts the timer asked for symbol 13 and
closed the set of the symbol in progress as a readout of zeros. With
``UL_READ_DELAY`` above the symbol period no readout began at all while the
strobes ran.

The mend (commit f64e1a9) keeps every strobe's request in a queue of eight,
each with its own delay, and runs them in order. A request is matched to the
set request of the strobe before it, a set holds that request until its
readout ends, and only requests whose set never opened are discarded when
eight wait (Interfaces of the lane array, Uplink). Both levels were laid out
again from the mended RTL.

Testbench
---------

Five tests were added from the specification, and each was run on the RTL
before the mend, where each fails, and on the mended RTL, where each passes.
The bench takes them in its twelve runs, since sign-off's design check allows
no more.

.. list-table::
   :header-rows: 1

   * - test
     - case
     - before the mend (lane 0, every lane alike)
   * - ``readout_order``
     - reset values, one frame a symbol, ``iq_out_ready`` low inside the
       readout of symbol 0
     - ``7 readouts for 8 strobes``; ``UL_DROP_WINDOW reads 2, expected the
       frames of symbols 2 to 5``
   * - ``readout_backlog``
     - period 1,200, delay 100, one beat in three on lanes 0 to 3, twelve
       symbols
     - ``3 readouts asked for and not seen by cycle 31384``
   * - ``long_delay``
     - period 747, delay 1,118
     - ``1 readouts for 10 strobes``; ``0 PRBs read out with data, expected
       20``
   * - ``timer_restart``
     - a frame of symbol 3 committed, then ``TIMER_CTRL`` cleared and set
     - ``readout of symbol 3 of an earlier timer run gave zeros for PRB 8``
   * - ``readout_limit``
     - period 100 with ``iq_out_ready`` low for 25 symbols, then a 16-cycle
       period and a restart with eight waiting
     - ``UL_ZERO_READOUT counted 2, expected 38``; the 16-cycle period
       began no readout

Four existing tests now expect one fewer readout of zeros, or a set still
held at a restart, and fail on the old RTL for that reason (``registers``,
``downlink_edges``, ``uplink_errors``, ``readout_hold``). The first beat of
every readout is timed exactly against t + 8 + d, or 7 cycles after the last
beat of the readout before it. Idle cycles inside a readout after
``iq_out_ready`` low were measured with random back-pressure, 40 readouts at
each of four rates: at most 8 cycles after a low cycle at the lane's ports
and 10 at the top's.

The specification first said that the delay was the value held in the cycle
after the strobe, so that a ``UL_READ_DELAY`` write with ``hub_req`` in the
strobe's own cycle applied to that strobe. A probe at the lane's ports found
otherwise: with ``hub_req`` in the strobe's cycle the readout took the old
delay (14 of 14 cases), and with ``hub_req`` one to four cycles earlier it
took the new one (47 of 47). The design follows the rule that the
specification gives for ``LANE_CTRL`` (a write in cycle h applies to the
strobes from cycle h + 1 on), so the specification was corrected to that rule
and the design, model and tests were left as they are.

Layouts
-------

The queue added 785 cells at synthesis (29,892 to 30,677 by sign-off's
count). The first layout of the lane took its height from the netlist's area
and grew to 147.96 um, 33,710 um², over the outline goal of 33,500 um², so the
floorplan now keeps the height of the RTL freeze (536 rows, 227.83 x
146.88 um) and the utilization rose instead. That lane missed setup at
0.833 ns by 0.2 ps in sign-off on a capture input (``cap_in_data[80]``),
where the flow's extraction read +7.1 ps, so the lane's ECO stage now repairs
setup to 10 ps.

On that lane, the top's ECO stage took the ``iq_out_ready`` paths from
+11.3 ps after routing to -13.8 ps at SS (-11.3 ps in sign-off), since its
hold margin of 11 ps padded the ready fan-out, whose setup and hold share a
window of about 18 ps. Kept from that repair, the fan-out keeps its routed
figures, but sign-off then read -0.3 ps of hold in shift mode at the hub's
crossing into ``reg_rdata``, 6.7 ps below the flow. Keeping only the
fan-out's nets, without its cells, had let the repair size up its hold cells
and read -24.4 ps at SS in the flow. The ECO stage now puts a
hold cell at each register data input under 14 ps of hold at FF whose setup
leaves 40 ps (310 of 352 ends).

.. list-table:: Sign-off slack of each step (ps, setup at 0.833 ns, hold at FF)
   :header-rows: 1

   * - step
     - lane setup
     - lane hold
     - top setup
     - top hold
   * - lane-r9, top-r17 (release 2.0 layouts before the mend)
     - +8.0
     - +7.5
     - +15.0
     - +2.7
   * - first lane-r10, height from the netlist
     - +0.6
     - +7.7
     - +2.9
     - +3.5
   * - lane-r10 at the freeze's height
     - -0.2
     - +7.2
     - +23.2
     - +2.9
   * - lane ECO to 10 ps, top ECO as before
     - +4.6
     - +6.7
     - -11.3
     - +5.8
   * - top ECO keeping the ready fan-out
     - +4.6
     - +6.7
     - +15.7
     - -0.3
   * - register ends under 12 ps, room 40 ps
     - +4.6
     - +6.7
     - +15.7
     - +4.3
   * - room 25 ps
     - +4.6
     - +6.7
     - +13.5
     - +4.3
   * - ends under 14 ps, room 40 ps (top-r18)
     - +4.6
     - +6.7
     - +15.7
     - +4.3

The top's hold of +4.3 ps stands on station 7's ``out_data`` registers nearest
the ready inputs, whose setup leaves no room for a hold cell. It is under the
project's target of +5.0 ps, as on top-r17.

Sign-off
--------

Lane-r10 passes whole runs of the sign-off command with the release bars at
both grades (``make THREADS=4 -j2 signoff-lane signoff-lane-1200`` at commit
e5dc436). From those runs::

    SIGNOFF PASS fhl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fhl_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    mutants  all: 96.667 % (at least 85), 29 of 30 caught; control: 100 %, 20 of 20 caught
    lines 100 %, 932 of 932 covered; branches 100 %, 494 of 494 covered
    drop/VDD 0.55757 % (at most 1), 3.9 mV at u_grid_s0_b3.u_macro_clock_buffer (1.0 GHz power)
    drop/VDD 0.66829 % (at most 1), 4.68 mV at u_grid_s0_b3.u_macro_clock_buffer (1,200 MHz power)

The mutant that survives is the one of earlier releases (``prb_buffer.v:52``,
README, Mutant survivors). The top's record runs of the figure checks
(commit e6552e6) read::

    fhl_top       setup_slack_ns=0.099678 hold_slack_ns=0.004308 power_mw=532.39 synth_cells=23732
    fhl_top_1200  setup_slack_ns=0.015678 hold_slack_ns=0.004308 power_mw=634.5
    FAIL  constrained  18 of 19 items passed
          fail crossings/func: core_clk to ctrl_clk: no bound on the paths to u_reg_hub.req_level$_DFFE_PP_/SI

That item is the one of top-r17 (chain 2 begins on ``ctrl_clk`` registers),
now reported at another register of the same chain head.

The top's whole runs with the release bars (``make THREADS=3 -j2 signoff-top
signoff-top-1200`` at commit 71012ac) passed 26 checks each, failed
``constrained`` on the same item, and had DRC still running on 232 of its
684 windows when they were last read, with ``levels``, ``goals``, ``faults``
and ``record`` after it. Their static IR drop (``ir``, the tool's log)::

    fhl_top       VDD  Worstcase IR drop: 9.90e-03 V  Percentage drop: 1.41 %
    fhl_top       VSS  Worstcase IR drop: 1.10e-02 V  Percentage drop: 1.58 %
    fhl_top_1200  VDD  Worstcase IR drop: 1.18e-02 V  Percentage drop: 1.69 %
    fhl_top_1200  VSS  Worstcase IR drop: 1.32e-02 V  Percentage drop: 1.88 %

Not run on these layouts: a clean rebuild by ``make signoff`` and ``make
handoff``.
