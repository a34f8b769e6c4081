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
this record. The third answers a second review of the second, on top of
commit 58f6313. It keeps the resets that ``reset_core`` places for phase
coverage inside lane writes, counts a reset phase only while an access is
open, gives each fault its own expected errors, and restores the fourth
round of table accesses in ``registers``.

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
go round it every 250 ns. The second and third changes kept the list as it was.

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
high-half write or a read, eight in all) follows a plain read of ``EAXC_ID``,
and the port takes it at the edge, among the next five, nearest in phase to
that read. Each plain read goes to the phase farthest from those of the reads
before it. The pairing alone does not stop the aliasing. What does is the
spread of the plain reads over the phases, which still reach only some of the
16 (8 of 16 at 0.833 ns, and 1 at 1.0 ns, where the ratio offers no other).
The low-half writes, which the lane answers as registers, no longer count as
table accesses.

The second change fitted only three rounds of accesses into the hold, so
table entry 5 was no longer read during the walk. The third restores the
fourth round (eight pairs). The timer runs at 700 cycles a symbol instead of
600 in this part of ``registers``, and the hold ends 1,250 cycles after
strobe 5 instead of 1,000, still before strobe 7 at 1,400. Strobe 6 still
comes while the held walk is under way.

.. list-table:: P and T in ``registers``, with the project's simulator
   :header-rows: 1

   * - core_clk, ctrl_clk
     - first change
     - second change
     - third change
   * - 1.0 ns, 4.0 ns
     - 15, 16
     - 15, 16 (6 pairs at 1 phase)
     - 15, 16 (8 pairs at 1 phase, 0 ps apart)
   * - 0.833 ns, 4.0 ns
     - 14, 15
     - 14, 15 (6 pairs at 6 phases)
     - 14, 15 (8 pairs at 8 phases, at most 32 ps apart)
   * - 0.833 ns, 3.988 ns
     - 18, 15
     - 14, 15 (6 pairs at 6 phases)
     - not run
   * - 1.0 ns, 4.016 ns
     - 15, 16
     - 15, 16 (6 pairs at 6 phases)
     - 15, 16 (8 pairs at 8 phases, at most 144 ps apart)

The first two changes were measured with seed 3, the third with seed 8 in
``make bench-faults``. Under Verilator, seed 3 gave the third change's
figures at 1.0 ns and 0.834 ns as well.

The check therefore cannot tell every late table answer. A copy of the RTL
whose lane answers table accesses N cycles late (``table_late`` with its
delay set to N) gave the same verdicts from seeds 3 and 8 with the second
change, which the third was not run against:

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
drifting clock at 1.0 ns. What the spread plain reads remove is the
dependence of P on the phases at which they happen to fall, as at 3.988 ns
above. ``table_late`` keeps N = 4, the smallest delay that fails at both
periods.

This resolution is a limit of the bench and is not fixed. The answer is
seen only through ``reg_ack`` at ``ctrl_clk`` edges, the bench may not reach
inside ``dut``, and there is no bench of the lane alone, so nothing at the
array's ports can place a table answer closer than the edges allow.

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

Each run prints the phases at which the port took requests and at which
resets fell while a register access was open, that is after its request
rose and before its ``reg_ack`` did. A run given ``+ctrl_ps`` fails when the
requests met fewer than 16 of 16 phases of ``core_clk``, and, if it runs a
reset test, when such resets met fewer than 16 of 16 phases of ``ctrl_clk``.
Run 12 reached only 2 of 16 reset phases at 1.0 ns before the second change,
because the few resets of ``reset_core`` fall at core cycle times.

The second change ended ``reset_core`` with 16 ``rst_n`` pulses, pulse k
falling k mod 8 ``ctrl_clk`` periods and (k + 0.5) / 16 of a period after
the edge that takes a request. Up to eight periods is longer than an access,
so the review of that change found 6 of the 16 after ``reg_ack`` at 1.0 ns
and 7 at 0.834 ns, all still counted as phases met. It also found the
accesses mixed with reads and top registers, so that only one pulse showed
the four-edge rule for ``rst_n`` through the value of a write acknowledged
inside the window.

Now all 16 pulses fall into lane writes (``ETH_DST_LO``). ``reset_core``
first measures a lane write as the number of edges L from the edge that
takes it to the one at which ``reg_ack`` rises, and pulse k falls
k mod (L - 1) periods and (k + 0.5) / 16 of a period after the taking edge.
The last period before ``reg_ack`` is left out because the answer can come
an edge earlier at another phase. A pulse that falls after ``reg_ack``
fails the run, as does a write that the port did not take at the first edge,
and the run fails unless some of the 16 writes are acknowledged inside the
four edges and some after them. L is 6 at both periods, and 3 of the 16
writes were acknowledged inside the window. With the pulses stretched to
k mod (L + 2) periods, a trial copy failed the four pulses that fell after
``reg_ack`` ("rst_n 25625 ps after the edge that took the write to 00003803
fell after reg_ack").

.. list-table:: Phases met under Verilator, requests of 16 and resets during accesses of 16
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
     - 16, 16
     - 16, 16

Results
-------

``signoff run CONFIG --only lock,design,bench -j 4`` passed on all four
configurations with the third change. The time is the sum of the twelve
runs (``rtl_simulation_s``). The configurations were run two at a time,
while other work loaded the machine:

.. list-table::
   :header-rows: 1

   * - configuration
     - core_clk
     - bench
     - second change
     - third change
   * - ``fhl_top``
     - 1.0 ns
     - 16 of 16 passed
     - 28.1 s
     - 26.0 s
   * - ``fhl_top_1200``
     - 0.834 ns
     - 16 of 16 passed
     - 32.7 s
     - 29.6 s
   * - ``fhl_lane``
     - 1.0 ns
     - 15 of 15 passed
     - 27.6 s
     - 29.2 s
   * - ``fhl_lane_1200``
     - 0.834 ns
     - 15 of 15 passed
     - 31.1 s
     - 30.9 s

The longest runs of ``fhl_top`` are now run 12 (4.0 s), run 11 (3.6 s),
``reset_core`` (3.1 s) and ``registers`` (3.1 s, with the fourth round).

::

   NOTE  cycle 33400: during the held walk: register access answered within 15 cycles, table access after at least 16 cycles, 8 pairs at 1 of 16 phases of core_clk, each at most 0 ps apart
   NOTE  cycle 37146: during the held walk: register access answered within 14 cycles, table access after at least 15 cycles, 8 pairs at 8 of 16 phases of core_clk, each at most 32 ps apart
   NOTE  cycle 63330: a lane register write is acknowledged 6 ctrl_clk edges after the edge that takes it
   NOTE  cycle 65965: 3 of 16 writes acknowledged in the four ctrl_clk edges after rst_n fell
   NOTE  cycle 65965: requests taken at 16 of 16 phases of core_clk, resets at 16 of 16 phases of ctrl_clk

Faults
------

``make bench-faults`` (``scripts/bench_faults.sh``) copies ``rtl/`` once
for the unfaulted design and once for each patch of
``tests/cases/bench_faults``, and runs the bench on each copy with the
project's simulator at 1.0 ns, 0.833 ns, and 1.0 ns with ``+ctrl_ps=4016``.
``registers`` runs with ``+seed=8``, ``cplane_strobes`` with seeds 8 and
12. The unfaulted copy runs every test that a patch names, and must pass.

A patch opens with the errors that the fault must cause, one ``expect:``
line each and in the order printed, and with texts that no error may
contain (``reject:``). A ``test:`` line names the test, else
``cplane_strobes``. Both kinds of line are shell patterns, in which ``*``
stands for what varies with the period or the seed. A fault counts as
caught when the bench fails, its first error matches the first ``expect:``,
each later ``expect:`` matches a later error in turn, and no error matches a
``reject:``. The bench prints up to 1,000 errors here, so that the later
ones are seen. The script exits with 1 when a fault copy passes or fails
otherwise, when the unfaulted copy fails, or when a run ends without the
bench's verdict.

Before, a first error alone decided. A copy whose lane takes every command a
cycle late (``lane_cmd_late``) failed first as ``clear_late`` does, and
given that patch's expect line was counted as caught. ``lane_cmd_late`` is
now a patch of its own, and ``clear_late`` rejects ``LANE_CTRL``, which the
late commands also break. The runs go one at a time, since a run of the
simulator takes several cores whatever its thread count, and the 60 runs
took 94 s with ``THREADS=4``, ``make bench-faults-bad`` 41 s.

.. list-table::
   :header-rows: 1

   * - copy
     - fault
     - expected errors, in order
     - rejected
   * - unfaulted
     -
     - none, every run passes
     -
   * - ``cplane_number_load``
     - the waiting number loaded at every strobe, as before release 1.2
     - C-plane message (symbol 1, section entry 4) differs at byte 25,
       expected bytes ``01010191002680...``, got ``03010191002880...``
     - ``DL_CPLANE_LOST``, ``LANE_CTRL``
   * - ``cplane_lost_stuck``
     - ``DL_CPLANE_LOST`` never counts
     - 2 strobes during a walk (reads 0, expected 1), 3 strobes during a
       walk (0, expected 2), before rst_n (0, expected 1)
     - ``DL_PRBS``, ``LANE_CTRL``
   * - ``clear_wins``
     - a clearing write drops the event of cycle h + 1
     - DL_PRBS event in the cycle after the clearing write's hub_req not
       counted, clearing write 0 cycles before a lost strobe (reads 0,
       expected 1)
     - ``LANE_CTRL``
   * - ``clear_early``
     - a clearing write acts in cycle h
     - DL_PRBS event in the hub_req cycle still counted, clearing write -1
       cycles before a lost strobe (reads 1, expected 0)
     - ``LANE_CTRL``
   * - ``clear_late``
     - a clearing write acts in cycle h + 2
     - as ``clear_wins``
     - ``LANE_CTRL``
   * - ``lane_cmd_late``
     - every lane command a cycle late (an extra stage before the command
       register)
     - as ``clear_late``, then ``LANE_CTRL`` bit 2 set a cycle before
       strobe 1 (symbols 2, expected 1 2) and cleared a cycle before it
       (symbols 0 0 0 0 1, expected 0 0 0 0)
     -
   * - ``lane_ctrl_late``
     - ``LANE_CTRL`` applies to strobes from cycle h + 2
     - bit 2 set a cycle before strobe 1 (symbols 2, expected 1 2), cleared
       a cycle before it (symbols 0 0 0 0 1, expected 0 0 0 0)
     - ``DL_PRBS``, ``clearing write``
   * - ``lane_ctrl_early``
     - ``LANE_CTRL`` bit 2 applies to strobes from cycle h
     - bit 2 set in the cycle of strobe 1 (symbols 1 2, expected 2), cleared
       in it (symbols 0 0 0 0, expected 0 0 0 0 1)
     - ``DL_PRBS``, ``clearing write``
   * - ``table_late`` (``registers``)
     - the lane answers table accesses four cycles late
     - table access answered at least 20 cycles after the port took it, a
       plain register access within 1* (15 at 1.0 ns, 14 at 0.833 ns)
     -

Every fault was caught in all of its runs, six for each patch of
``cplane_strobes`` and three for ``table_late``, and the unfaulted copy
passed all nine. Seed 12 gave every error at the same cycle as seed 8,
because the exact-cycle cases are placed from the clocks and not from the
random tables.

``make bench-faults-bad`` runs the same check on
``tests/cases/bench_faults/bad`` and passes only when the script exits with
1 and every run of every patch there is reported WRONG. It holds a patch
that only rewords a comment, a copy of ``clear_early`` given ``clear_late``'s
expect line, and a copy of ``lane_cmd_late`` given ``clear_late``'s lines.
It passed in 34 s, and failed when given a good patch instead
(``BENCH_FAULTS_BAD=tests/cases/bench_faults/cplane_lost_stuck.patch``):

::

   comment_only         cplane_strobes seed=8 period_ns=1.0    pass  expected fail  WRONG
   clear_early_misnamed cplane_strobes seed=8 period_ns=1.0    fail  expected fail  WRONG  expected first 'DL_PRBS event in the cycle after the hub_req of a clearing write was not counted', got: DL_PRBS event in the h...
   lane_cmd_late_as_clear_late cplane_strobes seed=8 period_ns=1.0  fail  expected fail  WRONG  rejected 'LANE_CTRL' printed: LANE_CTRL bit 2 set by a write with hub_req a cycle before strobe 1 is on sym_strobe: C-p...
   bench-faults-bad: the check failed, with every run of 3 bad patches reported WRONG

Open points
-----------

The table access bound is checked only to the resolution given above, and
that cannot be improved from the array's ports. A table answer up to three
cycles late passes at 1.0 ns, and up to two at 0.833 ns. The specification
gives no latency from the hub's answer to ``reg_ack``, so the bench can
compare a table access with a plain one but cannot place either answer in an
absolute cycle.

The bench sees ``hub_req`` only through what a write does to strobes and
counters. A hub that put a lane's ``hub_req`` a cycle late together with a
lane that applied writes a cycle early would pass every exact-cycle case.
``clear_wins`` and ``clear_late`` give the same errors, and no access at the
port can tell them apart, since the next read reaches the lane many cycles
after the clear. Their patches therefore hold the same lines, and a copy of
one given the other's lines would be counted as caught.

Only bit 2 of ``LANE_CTRL`` is checked at exact cycles. Bits 0, 1 and 3 are
checked with margin.

The 16 pulses at the end of ``reset_core`` are placed from one measured
write and are checked to fall before ``reg_ack``, but the resets of
``reset_sweep`` and ``reset_ctrl`` are not, since they sweep on past the
acknowledge on purpose. Those that fall after it no longer count towards the
phases. Run 11 still reached 16 of 16 from them at both periods.

The specification counts a ``ctrl_clk`` edge at the instant ``rst_n`` falls
as the first of the four edges in which ``reg_ack`` may still rise. The bench
never applies that case, since it moves every reset 1 ps off the clock edges
to keep the order of the flops out of the simulator's hands.

Edges are placed ahead on the assumption that both clocks keep their periods
to the picosecond, as the bench's own clocks do. A ``+ctrl_ps`` with an odd
number of ps gets a half period rounded by the simulator. Only
``reset_ctrl``, ``reset_sweep``, ``cplane_strobes`` and ``reset_core`` run
with a drifting ``ctrl_clk``, each with one seed, and ``registers`` runs
with it only in ``make bench-faults``, with one seed there. The second seed
of ``cplane_strobes`` in the fault check moved no error, so it adds little. The fault table comes from the
project's simulator and the sign-off runs from Verilator. Gate-level
simulation, coverage and mutants were not run with the changed bench. The
times vary by about a third with the load of the machine.
