Testbench at both core periods
==============================

The testbench drives ``fhl_top`` with ``core_clk`` at the period that the
sign-off command appends as ``+period_ns`` and ``ctrl_clk`` at 4.0 ns, or at
``+ctrl_ps`` when a run gives it. Register accesses cross into the core
through the register hub, and ``cplane_strobes`` places clearing writes at
exact core cycles against strobes and PRB events. The bench runs below were
made on the changed bench on top of commit 9d83441, before it was
committed with this record, and the fault table again with the committed
script.

Cause
-----

At 0.833 ns the run of ``downlink_edges,cplane_strobes`` failed. The test
counted int(4.0 / 0.833) = 5 core cycles to a ``ctrl_clk`` cycle and
stepped its write slots by that, so the planned slots missed the real edges:

::

   ERROR cycle 29: the test needs a whole number of core_clk cycles in a ctrl_clk cycle
   ERROR cycle 736: no ctrl_clk edge before core cycle 739 for the write to 00002019
   ERROR cycle 926: DL_PRBS event in the cycle after the hub_req of a clearing write was not counted
   ERROR cycle 5036: clearing write 0 cycles before a lost strobe: DL_CPLANE_LOST reads 0, expected 1
   BENCH FAIL

The assumption stood in the places below. Outside ``cplane_strobes`` they
passed at 0.833 ns, by their margins or because ``ctrl_clk`` stayed at
4.0 ns in every run:

.. list-table::
   :header-rows: 1

   * - place
     - before
     - now
   * - ``slot_after``, ``write_in_slot``
     - slots one int(4.0 / period) apart from the last edge
     - slots from the recorded and predicted edges
   * - ``clear_against_event``
     - period searched until a multiple of that step fits
     - TIMER_CTRL written in a slot, period searched until a predicted edge
       falls on the clearing write's cycle
   * - ``table_longest`` bound in ``registers``
     - longest table access within the longest plain access plus
       int(4.0 / period) + 1 core cycles
     - the hub's answer bounded from the edges around each access; a table
       access answers at most two cycles after a plain one
   * - ``acked_before_core_reset`` (``reset_core``, ``reset_sweep``)
     - edges counted as (t - 2.0) / 4.0 from the time, with the acknowledge
       put 2.0 ns before the falling edge
     - edge numbers counted at the port
   * - ``reset_in_walk``, ``restart_bench``
     - waits of 3 x 4.0 ns and 2.0 + 0.1 ns
     - the same in periods of the ``ctrl_clk`` that runs

Fix
---

Every rising ``ctrl_clk`` edge is recorded with the core cycle that follows
it and its time in ps. A later edge is placed from the last periods seen,
since the bench's clocks are exact to the picosecond, and every placement is
checked when its edge arrives. ``write_in_slot`` still fails when the port
takes the write at another edge than the planned one. The register port
interface counts its edges, and the master keeps the edge of each
acknowledge, so the four-edge rule for ``rst_n`` is judged from edges alone.

A reset that would change on a rising edge of either clock is moved on by
1 ps, because the order of the flops against it would then be the
simulator's. A ``ctrl_clk`` edge at the time of a ``core_clk`` edge fails the
run. None of the pairs of periods in the list gives one, and 4.016 ns and
3.988 ns were picked for that. Under Verilator the half period of 0.4165 ns
becomes 417 ps, so the 1,200 MHz runs apply 0.834 ns, which sign-off accepts
within its 1%.

The run list keeps twelve entries. ``reset_ctrl`` and ``reset_sweep`` share
run 10 at 4.0 ns, run 11 repeats both with ``cplane_strobes`` at 4.016 ns,
and run 12 moves ``reset_core`` with random initial values to 3.988 ns:

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
   * - 1 to 9
     - unchanged, ``workload`` to ``reset_core +seed=9``
   * - 10
     - ``+test=reset_ctrl,reset_sweep +seed=10``
   * - 11
     - ``+test=reset_sweep,reset_ctrl,cplane_strobes +seed=11 +ctrl_ps=4016
       +verilator+rand+reset+2 +verilator+seed+11``
   * - 12
     - ``+test=reset_core +seed=12 +ctrl_ps=3988 +verilator+rand+reset+2
       +verilator+seed+12``

At 4.016 ns the edges drift 16 ps a cycle against a 1.0 ns ``core_clk`` and
go round it every 250 ns. Each run prints the phases at which the port took
requests and the resets fell:

::

   run 10, 1.0 ns:  requests taken at 1 of 16 phases of core_clk, resets at 4 of 16 phases of ctrl_clk
   run 11, 1.0 ns:  requests taken at 16 of 16 phases of core_clk, resets at 16 of 16 phases of ctrl_clk
   run 10, 0.833 ns: requests taken at 16 of 16 phases of core_clk, resets at 16 of 16 phases of ctrl_clk
   run 11, 0.833 ns: requests taken at 16 of 16 phases of core_clk, resets at 16 of 16 phases of ctrl_clk

Results
-------

``signoff run CONFIG --only lock,design,bench -j 4`` passed on all four
configurations, twice each. The time is the sum of the twelve runs
(``rtl_simulation_s``) in each of the two, taken while a place and route run
shared the machine:

.. list-table::
   :header-rows: 1

   * - configuration
     - core_clk
     - bench
     - runs together
   * - ``fhl_top``
     - 1.0 ns
     - 16 of 16 passed
     - 27.3 s, 22.3 s
   * - ``fhl_top_1200``
     - 0.834 ns
     - 16 of 16 passed
     - 25.1 s, 27.2 s
   * - ``fhl_lane``
     - 1.0 ns
     - 15 of 15 passed
     - 21.8 s, 24.6 s
   * - ``fhl_lane_1200``
     - 0.834 ns
     - 15 of 15 passed
     - 24.5 s, 24.9 s

Before the change ``fhl_top`` took 21.7 s over its twelve runs. The longest
run is still ``registers`` (3.8 s to 4.5 s at 1.0 ns), and run 11 takes
2.6 s to 3.9 s.

::

   clock/ctrl_clk pass period_ns is 4.0; the runs applied 3.988, 4.0, 4.016 ns
   NOTE  cycle 32756: during the held walk: register access answered within 15 cycles, table access after at least 16 cycles

Faults
------

``make bench-faults`` (``scripts/bench_faults.sh``) copies ``rtl/`` once
for the unfaulted design and once for each patch of ``tests/cases/bench_faults``, runs
the bench on each copy with the project's simulator, ``+test=cplane_strobes
+seed=8`` at 1.0 ns, 0.833 ns, and 1.0 ns with ``+ctrl_ps=4016``, in 16 s
in all. It exits with 1 when a fault copy passes, the unfaulted copy fails or
a run ends without the bench's verdict. Verilator builds of each copy gave
the same table before the script moved to the project's simulator.

.. list-table::
   :header-rows: 1

   * - copy
     - 1.0 ns
     - 0.833 ns
     - 1.0 ns, ctrl_clk 4.016 ns
   * - unfaulted
     - PASS
     - PASS
     - PASS
   * - ``cplane_number_load``: the waiting number loaded at every strobe, as before release 1.2
     - FAIL
     - FAIL
     - FAIL
   * - ``cplane_lost_stuck``: ``DL_CPLANE_LOST`` never counts
     - FAIL
     - FAIL
     - FAIL
   * - ``clear_wins``: a clearing write drops the event of its own cycle
     - FAIL
     - FAIL
     - FAIL

::

   unfaulted            period_ns=0.833                pass    expected pass  ok
   clear_wins           period_ns=0.833                fail    expected fail  ok     ERROR cycle 921: DL_PRBS event in the cycle after the hub_req of a clearing write was not counted
   cplane_lost_stuck    period_ns=0.833                fail    expected fail  ok     ERROR cycle 2283: 2 strobes during a walk: DL_CPLANE_LOST reads 0, expected 1
   cplane_number_load   period_ns=0.833                fail    expected fail  ok     ERROR cycle 3468: lane 0: C-plane message (symbol 1, section entry 4) differs at byte 25: expected 38 bytes 01
   bench_faults: every fault caught at every period, the unfaulted design passes

The copy with ``clear_wins`` also fails the clearing write of
``DL_CPLANE_LOST`` in the cycle of a lost strobe (``clearing write 0 cycles
before a lost strobe: DL_CPLANE_LOST reads 0, expected 1``) at all three
periods. Given a patch that only rewords a comment (``make bench-faults
BENCH_FAULTS=tests/cases/bench_faults/bad/comment_only.patch``), the script reported that
copy as passing at all three periods and exited with 1:

::

   comment_only         period_ns=1.0                  pass    expected fail  WRONG
   comment_only         period_ns=0.833                pass    expected fail  WRONG
   comment_only         period_ns=1.0 ctrl_ps=4016     pass    expected fail  WRONG
   bench_faults: a fault went unseen or the unfaulted design failed; logs in build/checks/bench_faults

Open points
-----------

The slot arithmetic takes the hub's delay from the register port to
``hub_req`` (three core cycles after the cycle that follows the port's edge)
from the RTL. Interfaces of the lane array gives the lane's timing from
``hub_req`` on, but not this delay.

Edges are placed ahead on the assumption that both clocks keep their
periods to the picosecond, as the bench's own clocks do. A clock that did
not would fail the placement check at its next edge rather than be
followed. A ``+ctrl_ps`` with an odd number of ps gets a half period
rounded by the simulator.

Only ``reset_ctrl``, ``reset_sweep``, ``cplane_strobes`` and ``reset_core``
run with a drifting ``ctrl_clk``, each with one seed. ``registers``, whose table bound changed,
passed with ``+ctrl_ps=4016`` at both periods when run by hand, but no entry
of the list runs it so. The gate-level simulations were not run with the new
bench. The times vary by about a third with the load of the machine.
