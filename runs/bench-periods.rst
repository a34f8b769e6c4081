Testbench at both core periods
==============================

The testbench drives ``fhl_top`` with ``core_clk`` at the period that the
sign-off command appends as ``+period_ns`` and ``ctrl_clk`` at 4.0 ns, or at
``+ctrl_ps`` when a run gives it. Register accesses cross into the core
through the register hub. With c the core cycle that begins at the first
``core_clk`` edge after the ``ctrl_clk`` edge at which the port takes a
request, the hub writes a top register in cycle c + 3 and the lane's
``hub_req`` pulses in cycle c + 7 (Interfaces of the lane array, Hub to
lane). ``cplane_strobes`` places clearing writes and ``LANE_CTRL`` writes at
exact core cycles against strobes and PRB events.

The first change below made the bench hold at any core period. The second
narrows the table access bound, checks the cycle from which ``LANE_CTRL``
applies to strobes, and makes the drifting runs show their phase coverage.
Its runs were made on top of commit 85d7035, before it was committed with
this record.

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
     - the hub's answer bounded from the edges around each access, to the
       resolution given under Table access bound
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
and run 12 moves ``reset_core`` with random initial values to 3.988 ns.
At 4.016 ns the edges drift 16 ps a cycle against a 1.0 ns ``core_clk`` and
go round it every 250 ns. The second change kept the list as it was.

.. list-table::
   :header-rows: 1

   * - run
     - plusargs
   * - 1 to 9
     - ``workload`` to ``reset_core +seed=9``, as before the first change
   * - 10
     - ``+test=reset_ctrl,reset_sweep +seed=10``
   * - 11
     - ``+test=reset_sweep,reset_ctrl,cplane_strobes +seed=11 +ctrl_ps=4016
       +verilator+rand+reset+2 +verilator+seed+11``
   * - 12
     - ``+test=reset_core +seed=12 +ctrl_ps=3988 +verilator+rand+reset+2
       +verilator+seed+12``

Table access bound
------------------

The port sees the hub's answer only at ``ctrl_clk`` edges. The hub's
acknowledge level is taken at the next ``ctrl_clk`` edge and ``reg_ack``
rises two edges later, so the bench knows an answer only to a window of core
cycles between two edges, four cycles wide at 1.0 ns and four or five at
0.833 ns. The windows are counted from cycle c, which is itself fixed by the
edge that took the request, so the phase of the clocks moves a window's ends
by less than one cycle. At 1.0 ns they lie 4, 8, 12 and 16 cycles after c
at every phase, and at 0.833 ns each can lie at one of two places. No
``ctrl_clk`` within 1% of 4.0 ns changes that at 1.0 ns.

The plain reads give the register answer at most P cycles after c, the table
accesses give theirs at least T cycles after c, and ``registers`` fails when
T > P + 2. Before, P came from four reads of ``EAXC_ID`` and T from twelve
table accesses, each at whatever phase the sequence of accesses gave. With
``ctrl_clk`` at 3.988 ns the four reads all fell where the window ends late,
and P came out at 18 instead of 14. Now every table access of lane 1 (a
high-half write or a read, six in all) follows a plain read of ``EAXC_ID``,
and the port takes it at the edge, among the next five, nearest in phase to
that read. Each plain read goes to the phase farthest from those of the reads
before it, so the reads meet every phase that the ratio of the clocks offers.
The low-half writes, which the lane answers as registers, no longer count as
table accesses. The pairs take up to 810 cycles at 0.833 ns, so the hold of
the walk now ends 1,000 cycles after strobe 5 instead of 900, still before
strobe 7.

.. list-table:: P and T in ``registers``, seed 3, with the project's simulator
   :header-rows: 1

   * - core_clk, ctrl_clk
     - before
     - now
     - pairs
   * - 1.0 ns, 4.0 ns
     - 15, 16
     - 15, 16
     - 6 at 1 of 16 phases, 0 ps apart
   * - 0.833 ns, 4.0 ns
     - 14, 15
     - 14, 15
     - 6 at 6 of 16 phases, at most 32 ps apart
   * - 0.833 ns, 3.988 ns
     - 18, 15
     - 14, 15
     - 6 at 6 of 16 phases, at most 30 ps apart
   * - 1.0 ns, 4.016 ns
     - 15, 16
     - 15, 16
     - 6 at 6 of 16 phases, at most 144 ps apart

The check therefore cannot tell every late table answer. A copy of the RTL
whose lane answers table accesses N cycles late (``table_late`` with its
delay set to N) gave the same verdicts from seeds 3 and 8:

.. list-table::
   :header-rows: 1

   * - N
     - 1.0 ns
     - 0.833 ns
     - 1.0 ns, ctrl_clk 4.016 ns
     - 0.833 ns, ctrl_clk 4.016 ns
   * - 1
     - pass
     - pass
     - pass
     - pass
   * - 2
     - pass
     - pass
     - pass
     - pass
   * - 3
     - pass
     - FAIL
     - pass
     - FAIL
   * - 4
     - FAIL
     - FAIL
     - FAIL
     - FAIL

A table access that adds up to five cycles instead of two passes at 1.0 ns,
and one that adds up to four passes at 0.833 ns. The bench before this change
gave the same verdicts for N from 2 to 4 at both periods and with the
drifting clock at 1.0 ns. What the pairs remove is the dependence of P on the
phases at which the reads happen to fall, as at 3.988 ns above.
``table_late`` keeps N = 4, the smallest delay that fails at both periods.

LANE_CTRL against strobes
-------------------------

A write with ``hub_req`` in cycle h applies to the strobes on the lane's
``sym_strobe`` from cycle h + 1 on. ``ctrl_against_strobe`` in
``cplane_strobes`` restarts the timer in a chosen slot, with a period for
which a ``ctrl_clk`` edge falls where the ``LANE_CTRL`` write must be taken,
so that its ``hub_req`` lands in cycle s - 1 or s, s being the cycle in which
strobe 1 is on ``sym_strobe``. ``mac_tx_ready`` stays high, every walk ends
before the next strobe, and the C-plane messages of each case are compared as
a whole with the model's. Symbol 0 has four sections and symbols 1 and 2 one
each.

.. list-table::
   :header-rows: 1

   * - write
     - ``hub_req``
     - strobe 1
     - messages, by symbol
   * - sets bit 2
     - s - 1
     - walks
     - 1, 2
   * - sets bit 2
     - s
     - ignored
     - 2
   * - clears bit 2
     - s - 1
     - ignored
     - 0, 0, 0, 0
   * - clears bit 2
     - s
     - walks
     - 0, 0, 0, 0, 1

A lane that applies the new value a cycle late fails the first case
(``lane_ctrl_late``, "C-plane messages for symbols 2, expected 1 2"), and
one that applies it a cycle early fails the second (``lane_ctrl_early``).

Phase coverage
--------------

Each run prints the phases at which the port took requests and at which the
resets fell. A run given ``+ctrl_ps`` now fails when the requests met fewer
than 16 of 16 phases of ``core_clk``, and, if it runs a reset test, when the
resets met fewer than 16 of 16 phases of ``ctrl_clk``. Run 12 reached only 2
of 16 reset phases at 1.0 ns, and 3 at 0.833 ns with the project's simulator,
because the few resets of ``reset_core`` fall at core cycle times. ``reset_core`` now ends with 16
more ``rst_n`` pulses during register accesses, through the trial that
``reset_sweep`` uses for its own ``rst_n`` pulses. Pulse k falls k mod 8
``ctrl_clk`` periods and (k + 0.5) / 16 of a period after the edge that
follows the request, so every phase is met at every ratio. ``reset_ctrl``
alone at 4.016 ns reached 10 of 16 and failed
("with +ctrl_ps the resets fell at only 10 of 16 phases of ctrl_clk").

.. list-table:: Phases met under Verilator, requests of 16 and resets of 16
   :header-rows: 1

   * - run
     - 1.0 ns
     - 0.834 ns
   * - 9, ``reset_core``
     - 1, 16
     - 16, 16
   * - 10, ``reset_ctrl,reset_sweep``
     - 1, 4
     - 16, 16
   * - 11, ctrl_clk 4.016 ns
     - 16, 16
     - 16, 16
   * - 12, ctrl_clk 3.988 ns
     - 16, 16 (before, 16, 2)
     - 16, 16

Results
-------

``signoff run CONFIG --only lock,design,bench -j 4`` passed on all four
configurations. The time is the sum of the twelve runs
(``rtl_simulation_s``). The first four were run two at a time, the last two
alone, while other work kept the machine at a load of about four:

.. list-table::
   :header-rows: 1

   * - configuration
     - core_clk
     - bench
     - sum of the runs
   * - ``fhl_top``
     - 1.0 ns
     - 16 of 16 passed
     - 28.1 s, alone 28.1 s
   * - ``fhl_top_1200``
     - 0.834 ns
     - 16 of 16 passed
     - 32.7 s, alone 31.0 s
   * - ``fhl_lane``
     - 1.0 ns
     - 15 of 15 passed
     - 27.6 s
   * - ``fhl_lane_1200``
     - 0.834 ns
     - 15 of 15 passed
     - 31.1 s

After the first change ``fhl_top`` took 26.2 s alone on the same machine.
The longest runs are ``registers`` (4.3 s to 5.0 s), ``reset_core`` (2.5 s
to 4.4 s, with the new pulses) and run 8 with ``cplane_strobes`` (2.8 s to
4.7 s).

::

   NOTE  cycle 32712: during the held walk: register access answered within 15 cycles, table access after at least 16 cycles, 6 pairs at 1 of 16 phases of core_clk, each at most 0 ps apart
   NOTE  cycle 36388: during the held walk: register access answered within 14 cycles, table access after at least 15 cycles, 6 pairs at 6 of 16 phases of core_clk, each at most 32 ps apart
   NOTE  cycle 58420: requests taken at 16 of 16 phases of core_clk, resets at 16 of 16 phases of ctrl_clk

Faults
------

``make bench-faults`` (``scripts/bench_faults.sh``) copies ``rtl/`` once
for the unfaulted design and once for each patch of
``tests/cases/bench_faults``, and runs the bench on each copy with the
project's simulator at 1.0 ns, 0.833 ns, and 1.0 ns with ``+ctrl_ps=4016``,
all with ``+seed=8``. Each patch opens with the first error that it must
cause (``expect:``) and may name the test that shows it (``test:``, else
``cplane_strobes``). The unfaulted copy runs every test that a patch names.
A fault counts as caught only when the bench fails and its first error
contains the expected text. The script exits with 1 when a fault copy passes
or fails with another first error, when the unfaulted copy fails, or when a
run ends without the bench's verdict. The 30 runs took 47 s and 54 s in two
passes with ``THREADS=4``.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - expected first error
     - 1.0 ns
     - 0.833 ns
     - 1.0 ns, ctrl_clk 4.016 ns
   * - unfaulted
     -
     -
     - PASS
     - PASS
     - PASS
   * - ``cplane_number_load``
     - the waiting number loaded at every strobe, as before release 1.2
     - C-plane message (symbol 1, section entry 4) differs at byte 25
     - FAIL
     - FAIL
     - FAIL
   * - ``cplane_lost_stuck``
     - ``DL_CPLANE_LOST`` never counts
     - 2 strobes during a walk: DL_CPLANE_LOST reads 0, expected 1
     - FAIL
     - FAIL
     - FAIL
   * - ``clear_wins``
     - a clearing write drops the event of cycle h + 1
     - DL_PRBS event in the cycle after the hub_req of a clearing write was
       not counted
     - FAIL
     - FAIL
     - FAIL
   * - ``clear_early``
     - a clearing write acts in cycle h
     - DL_PRBS event in the hub_req cycle of a clearing write was still
       counted
     - FAIL
     - FAIL
     - FAIL
   * - ``clear_late``
     - a clearing write acts in cycle h + 2
     - DL_PRBS event in the cycle after the hub_req of a clearing write was
       not counted
     - FAIL
     - FAIL
     - FAIL
   * - ``lane_ctrl_late``
     - ``LANE_CTRL`` applies to strobes from cycle h + 2
     - LANE_CTRL bit 2 set by a write with hub_req a cycle before strobe 1 is
       on sym_strobe
     - FAIL
     - FAIL
     - FAIL
   * - ``lane_ctrl_early``
     - ``LANE_CTRL`` bit 2 applies to strobes from cycle h
     - LANE_CTRL bit 2 set by a write with hub_req in the cycle strobe 1 is
       on sym_strobe
     - FAIL
     - FAIL
     - FAIL
   * - ``table_late`` (``registers``)
     - the lane answers table accesses four cycles late
     - table access answered at least
     - FAIL
     - FAIL
     - FAIL

``clear_early`` and ``clear_late`` were already caught by the bench's
clearing writes against ``DL_PRBS`` and are kept as patches to hold that.
Given the patch that only rewords a comment (``make bench-faults THREADS=4
BENCH_FAULTS=tests/cases/bench_faults/bad/comment_only.patch``), the script
reported the copy as passing at all three periods and exited with 1. A copy
of ``clear_early`` given the expected error of ``clear_late`` was reported
WRONG at all three as well:

::

   comment_only         cplane_strobes period_ns=1.0                  pass    expected fail  WRONG
   misnamed_clear_early cplane_strobes period_ns=1.0                  fail    expected fail  WRONG  expected 'DL_PRBS event in the cycle after the hub_req of a clearing write was not counted', got: ERROR cycle 704: DL_PRBS event in the hub_req cycle of a clearing write was still counted

Open points
-----------

The table access bound is checked only to the resolution given above. The
specification gives no latency from the hub's answer to ``reg_ack``, so the
bench can compare a table access with a plain one but cannot place either
answer in an absolute cycle.

The bench sees ``hub_req`` only through what a write does to strobes and
counters. A hub that put a lane's ``hub_req`` a cycle late together with a
lane that applied writes a cycle early would pass every exact-cycle case. ``clear_wins``
and ``clear_late`` count the same events and give the same first error, and
no access at the port can tell them apart, since the next read reaches the
lane many cycles after the clear.

Only bit 2 of ``LANE_CTRL`` is checked at exact cycles. Bits 0, 1 and 3 are
checked with margin.

The specification counts a ``ctrl_clk`` edge at the instant ``rst_n`` falls
as the first of the four edges in which ``reg_ack`` may still rise. The bench
never applies that case, since it moves every reset 1 ps off the clock edges
to keep the order of the flops out of the simulator's hands.

Edges are placed ahead on the assumption that both clocks keep their periods
to the picosecond, as the bench's own clocks do. A ``+ctrl_ps`` with an odd
number of ps gets a half period rounded by the simulator. Only
``reset_ctrl``, ``reset_sweep``, ``cplane_strobes`` and ``reset_core`` run
with a drifting ``ctrl_clk``, each with one seed, and ``registers`` runs
with it only in ``make bench-faults``. The fault table comes from the
project's simulator and the sign-off runs from Verilator. Gate-level
simulation, coverage and mutants were not run with the changed bench. The
times vary by about a third with the load of the machine.
