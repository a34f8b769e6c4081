Releases
========

Release 2.0
-----------

Release 2.0 holds lane-r9 and top-r17 (``runs/grade-1200.rst``), one layout
of each level for both grades, under the four configurations
``signoff/fhl_lane.toml``, ``signoff/fhl_top.toml``,
``signoff/fhl_lane_1200.toml`` and ``signoff/fhl_top_1200.toml``. The lane's
figures were recorded in ``runs/signoff.csv`` by runs of the figure checks
(bench, size, placement, routing, power, slack, constrained, exceptions) with
``--record`` in the working tree on lane-r9, and the top's in the same way on
top-r17. Both lanes then passed whole runs with the release bars in the
working tree::

   SIGNOFF PASS fhl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fhl_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's record runs on top-r17 passed every figure check and failed one
check, ``constrained``, at both grades::

   FAIL  constrained  18 of 19 items passed, 4399 s
         fail crossings/func: core_clk to ctrl_clk: no bound on the paths to u_reg_hub.req_wdata[4]$_DFFE_PP_/SI
   PASS  slack        45 of 45 items passed, 781 s
   figures: ... power_mw=530.51 period_ns=1 setup_slack_ns=0.098972 hold_slack_ns=0.002726 ...
   figures: ... power_mw=632.24 period_ns=0.833 setup_slack_ns=0.014972 hold_slack_ns=0.002726 ...

The func-mode setup exception from ``scan_in`` (Interfaces of the lane
array, Scan) also covers ``scan_in[2]``'s path into the SI pin of a
``ctrl_clk`` register of the hub, and there it removes the one-core-period
bound that every path from ``core_clk`` to ``ctrl_clk`` carries. The check
counts such a crossing as unbounded. The exception must leave those paths a
bound of their own.

A fresh clone of commit bc9a2d4 began ``make THREADS=8 signoff`` with an
empty build folder, and was moved to eaa8a54, which changes only the top's
ECO stage, before its top stage ran again. Its final DEFs of both levels equal
the working tree's byte for byte, and both lanes passed their whole runs with
the release bars there too (the clone lies beside the specification's files,
so the lock check ran)::

   SIGNOFF PASS fhl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fhl_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone's 1.0 GHz top run ended with the verdict::

   SIGNOFF FAIL fhl_top (not signed off): 27 passed; failed: crossings, constrained, record; not applicable: frozen, antenna, rebuilt, faults

Besides the same ``constrained`` item, its ``crossings`` check found 64
crossings from ``scan_in`` to the lanes' ``scan_in`` with no entry, since the
func-mode exception leaves those inputs unclocked, and its ``record`` check
compared with the figures that the clone's commit still held. Its power,
628.7 mW against the working tree's 530.5 mW, took each lane's 76.23 mW from
the lane's 1,200 MHz run, which stood beside the 1.0 GHz run under
``build/signoff``. The configurations now list ``scan_in``'s mission-mode
crossing with its reason and name each top's lane run (commit 0671678), and
a run of the ``crossings`` check alone on top-r17 then passed, with
``other/scan_in`` listed with its reason and not verified. The clone's
``make THREADS=8 signoff`` began at 11:01 and stopped at 13:14 with exit 2
when the 1.0 GHz top's run failed. The 1,200 MHz top's run, started beside
it, ended without a verdict, so the top's whole run at that grade, its IR
drop at the grade's power among its checks, has not been read in the clean
rebuild. Release 2.0 is not tagged.

Release 1.2
-----------

Release 1.2 holds lane-eco1 and top-eco1, the changes of ``eco/`` and
``flow/*/eco1.tcl`` on the routed databases of lane-r7 and top-r10, under the
configurations ``signoff/fhl_lane_eco1.toml`` and ``signoff/fhl_top_eco1.toml``.
Their figures were recorded in ``runs/signoff.csv`` by runs with
``--record`` in the working tree on the layouts of commit 0313f77: the lane
in one whole run, the top in runs of the function checks, of size,
placement, routing, slack, power, IR drop and the levels check (which need
the lane's run), and of the constrained check. The release runs with the
release bars are those of the clean rebuild below. Lines of the lane's
record run::

   PASS  frozen       7 of 7 items passed, 176 s
   PASS  slack        42 of 42 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 1248 s
   PASS  bench        15 of 15 items passed, 1293 s
   PASS  power        3 of 3 items passed, 1560 s
   PASS  ir           2 of 2 items passed, 1780 s
   PASS  drc          3 of 3 items passed, 1901 s
   PASS  gatesim      24 of 24 items passed, 1920 s
   PASS  mutants      2 of 2 items passed, 2086 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fhl_lane_eco1: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Lines of the top's release run in the clean rebuild below::

   PASS  frozen       7 of 7 items passed, 204 s
   PASS  slack        45 of 45 items passed, 166 s
   PASS  bench        16 of 16 items passed, 713 s
   PASS  lvs          7 of 7 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1538 s
   PASS  mutants      2 of 2 items passed, 2535 s
   PASS  drc          3 of 3 items passed, 4560 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fhl_top_eco1: 31 passed; not applicable: antenna, rebuilt,
   faults

Main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fhl_lane_eco1``
     - ``fhl_top_eco1``
   * - setup slack at SS, ps
     - +32.1
     - +57.7
   * - hold slack at FF, ps (func, shift)
     - +5.9, +5.9
     - +5.3, +5.3
   * - cells added, moved, removed, resized
     - 215, 0, 0, 0
     - 129, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 342
     - 258
   * - standard-cell area, um2
     - 5,851.7
     - 5,635.7
   * - wire length, um
     - 415,175
     - 422,236
   * - power at TT on the workload, mW (estimate)
     - 63.6
     - 527.6
   * - static IR drop, worst rail, % (estimate)
     - 0.95
     - 1.56
   * - DRC markers judged, on the sampled windows
     - 0 (69 of 345 windows)
     - 0 (684 of 3,420 windows)
   * - mutants caught, all / control, %
     - 96.7 / 100
     - 93.3 / 100
   * - lines and branches covered, %
     - 100, 100
     - 100, 100

The lane's setup slack at SS fell from +38.6 to +32.1 ps, on the capture
inputs (``cap_in_data[32]``), whose budget counts from the register nearest
the mean clock arrival. Sign-off took ``u_downlink.u_buffer.g_entry[4]``
where it took ``g_entry[6]`` in lane-r7, and no path of the capture bus
changed. Its hold slack at FF, +5.9 ps, is on a scan link into a new counter
flop in func mode.

The project's own checks (``make project-checks-eco``) passed on the same
layouts::

   check_floorplan: all passed
   scan: PASS, 8 chains, 1210 bits each, 2356 shift cycles
   scan: PASS, 68 chains, 2199 bits each, 4334 shift cycles
   xprop: PASS, 302317 samples from reset to 2000 cycles of traffic, none unknown (top_xprop_tb, 1 s)
   xprop: PASS, 16168 samples from reset to 2000 cycles of traffic, none unknown (lane_xprop_tb, 1 s)
   flat timing: PASS, 4 of 4 sessions read
   budget table: PASS, written to build/levels-eco1/budget_table.rst
   top checks: PASS, 0 failed

``make handoff-eco`` wrote the hand-off set of release 1.2 (34 files in
``build/handoff-eco1``) with every difference between the committed and the
stand-alone constraints at 0.000 ps.

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fresh clone of commit ff7ab06 with an empty build folder built release
1.1's layouts with ``make finish-lane views-lane finish-top views-top
THREADS=4`` (20 minutes); its final DEFs, netlists and FF timing views of
both levels equal the working tree's byte for byte. The clone was then
checked out at a145e26, where every input of those stages is unchanged, so
make's content sums ran none of them again, and ``make signoff THREADS=8``
applied the patches, ran both changes and signed off release 1.2 with the
release bars. The changed lane's and top's final DEFs, view netlists and FF
timing views equal the working tree's byte for byte. Before the top's
sign-off run ended, the clone was moved to 740e90d (tag ``v1.2``), which adds
only the top's last recorded figure (``timed_endpoints``), documents and a
row taken out of ``tb/pending``, so the top's record check compared with the
release's full record. The clone lies beside the specification's files, so
the lock check ran and passed at both levels::

   SIGNOFF PASS fhl_lane_eco1: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   SIGNOFF PASS fhl_top_eco1: 31 passed; not applicable: antenna, rebuilt,
   faults
   check_floorplan: all passed
   scan: PASS, 8 chains, 1210 bits each, 2356 shift cycles
   scan: PASS, 68 chains, 2199 bits each, 4334 shift cycles
   xprop: PASS, 302317 samples from reset to 2000 cycles of traffic, none unknown (top_xprop_tb, 1 s)
   xprop: PASS, 16168 samples from reset to 2000 cycles of traffic, none unknown (lane_xprop_tb, 1 s)
   flat timing: PASS, 4 of 4 sessions read
   budget table: PASS, written to build/levels-eco1/budget_table.rst
   top checks: PASS, 0 failed

The record checks of both runs found every main figure within 2% of
``runs/signoff.csv``, and the figures equal the README's: lane setup
+32.1 ps and hold +5.9 ps, top setup +57.7 ps and hold +5.3 ps in both modes,
array power 527.6 mW, top IR drop 1.56%. The lane's run took 32 minutes and
the top's 76, most of it in the DRC deck on 684 of the top's 3,420 windows.
``make signoff-1.1`` was not run again; release 1.1's layouts are the ones
that its release signed off.

``.ci/run`` ran in another fresh clone, of commit a145e26, with an empty home
folder: ``ci: 9 passed, 0 failed`` in 19 minutes, beside the rebuild,
including the lock, design and bench checks of the changed lane on the
patched copy (``eco-function``, 197 s).

Release 1.1
-----------

Release 1.1 holds the lane of run lane-r7 and the top of run top-r10, on the
frozen RTL of release 1.0. Both levels were judged by whole runs of the
sign-off command with its release bars, the lane first, after the figures
that these runs compare with were renewed in ``runs/signoff.csv`` by runs
with ``--record``.

The lane's run was made in the working tree at commit f323a26 on the layout
of lane-r7, the top's at commit 4c8e960 on the layout of top-r10. Lines of the
two release runs::

   PASS  slack        42 of 42 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  bench        15 of 15 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  drc          3 of 3 items passed, 825 s
   PASS  gatesim      24 of 24 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 942 s
   PASS  ir           2 of 2 items passed, 1128 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fhl_lane: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

   PASS  slack        45 of 45 items passed, 412 s
   PASS  bench        16 of 16 items passed, 803 s
   PASS  coverage     3 of 3 items passed, 819 s
   PASS  lvs          7 of 7 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 1560 s
   PASS  ir           2 of 2 items passed, 1583 s
   PASS  mutants      2 of 2 items passed, 2993 s
   PASS  drc          3 of 3 items passed, 5256 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fhl_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

The top's run was killed once by the machine's memory limit while a clean
rebuild and a CI run shared the machine, and was run again whole.
Neither run held a sign-off item open. ``tb/pending`` lists one target of the
release that is missed, the top's hold at FF (+0.9 ps against +5.0 ps),
under a project key that no check reads. Release 1.2 meets it.

Main figures of the release runs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fhl_lane``
     - ``fhl_top``
   * - setup slack at SS, ps
     - +38.6
     - +57.7
   * - hold slack at FF, ps
     - +7.6
     - +0.9 (both modes; this record first gave +14.8 for func mode, which
       is a removal check, see ``top-eco1.rst``)
   * - clock latency at SS, ps
     - 232.9
     - 575.2
   * - clock skew, ps
     - 33.6
     - 64.0
   * - cells at synthesis
     - 29,517
     - 23,733
   * - cells placed and routed, without taps
     - 34,876
     - 37,722
   * - standard-cell area, um2
     - 5,826
     - 5,628
   * - wire length, um
     - 412,580
     - 422,206
   * - power at TT on the workload, mW (estimate)
     - 63.5
     - 527.4
   * - static IR drop, worst rail, % (estimate)
     - 0.95
     - 1.56
   * - DRC markers judged, on the sampled windows
     - 0 (69 of 345 windows)
     - 0 (684 of 3,420 windows)
   * - mutants caught, all, %
     - 96.7
     - 93.3
   * - lines and branches covered, %
     - 100, 100
     - 100, 100


The project's own checks (``make project-checks``: the floorplan check, the
scan shift simulation of both levels' final netlists, the four-state check,
flat timing, the budget table and the top checks) passed on the same layouts
at commit a17aee2::

   check_floorplan: all passed
   scan: PASS, 8 chains, 1206 bits each, 2348 shift cycles
   scan: PASS, 68 chains, 2199 bits each, 4334 shift cycles
   xprop: PASS, 302317 samples from reset to 2000 cycles of traffic, none unknown (top_xprop_tb, 1 s)
   xprop: PASS, 16168 samples from reset to 2000 cycles of traffic, none unknown (lane_xprop_tb, 1 s)
   flat timing: PASS, 4 of 4 sessions read
   budget table: PASS, written to build/levels/budget_table.rst
   top checks: PASS, 0 failed

``make handoff`` wrote the hand-off set with every timing difference at
0.000 ps (``runs/handoff.rst``).

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` ran in a fresh clone of commit a17aee2, whose
flow and layouts are those of the release, with an empty build folder. Its
lane reached ``SIGNOFF PASS fhl_lane: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults``. Its top passed 28 checks and
failed one, the record check, on the standard-cell area (5,628.1 um2 against
the 6,036.4 um2 of top-r9 that ``runs/signoff.csv`` still held at that
commit, since the top's new figures were recorded in a later commit). The
clone was then moved to commit 5271ee8, which differs from a17aee2 only in
documents, ``runs/``, ``sizes.mk`` and ``tb/pending``, and the top's sign-off
run and ``make project-checks`` were run again there (66 minutes for the
sign-off run)::

   SIGNOFF PASS fhl_lane: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS fhl_top: 29 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults
   check_floorplan: all passed
   scan: PASS, 8 chains, 1206 bits each, 2348 shift cycles
   scan: PASS, 68 chains, 2199 bits each, 4334 shift cycles
   xprop: PASS, 302317 samples from reset to 2000 cycles of traffic, none unknown (top_xprop_tb, 1 s)
   xprop: PASS, 16168 samples from reset to 2000 cycles of traffic, none unknown (lane_xprop_tb, 1 s)
   flat timing: PASS, 4 of 4 sessions read
   budget table: PASS, written to build/levels/budget_table.rst
   top checks: PASS, 0 failed

The build and the lane's run took 117 minutes at eight threads beside the
release runs. The clone has no copy of the specification's locked files, so
its lock check had nothing to compare; ``signoff lock`` passed in the working
tree, and the release runs above include the lock check. Its record checks
found every main figure within 2% of ``runs/signoff.csv``.

Compared with the working tree, the final DEFs, the netlists of the views
and the FF timing views of both levels are byte for byte the same. The GDS
files differ only in their date stamps: klayout's layout comparison finds
each pair identical.

``.ci/run`` ran in another fresh clone, of commit 4c8e960, with an empty home
folder: ``ci: 8 passed, 0 failed`` in 24 minutes, beside the rebuild.

Release 1.0
-----------

Release 1.0 holds the lane of run lane-r6 and the top of run top-r9. Both
levels were judged by whole runs of the sign-off command with its release
bars (``signoff run -j N --release signoff/NAME.toml``), the lane first, so
that the top's levels check read the lane's own run. The figures that these
runs compare with were renewed beforehand in ``runs/signoff.csv`` by runs of
their own with ``--record`` on the checks that give them, since a release
run compares with the record and cannot write it.

Release runs
~~~~~~~~~~~~

Both runs were made in the working tree at commit 6deb219, which differed
from it only in the README, this record and the hand-off set's run name. Its
layouts are those of lane-r6 and top-r9. Lines of the two runs' output:

::

   PASS  slack        42 of 42 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  bench        15 of 15 items passed, 616 s
   PASS  coverage     3 of 3 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  drc          3 of 3 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 910 s
   PASS  ir           2 of 2 items passed, 979 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fhl_lane: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

   PASS  slack        45 of 45 items passed, 132 s
   PASS  bench        16 of 16 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 342 s
   PASS  gatesim      24 of 24 items passed, 452 s
   PASS  lvs          7 of 7 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  ir           2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1890 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fhl_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults

Neither run held any item open: the release bars fail an open item, and
``signoff/pending`` has no row. The checks marked not applicable are these.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - reason given by the command
   * - frozen
     - both
     - the configuration freezes nothing (no ECO was asked for)
   * - rebuilt
     - both
     - no view is listed as rebuilt
   * - antenna
     - both
     - the kit has no antenna rules
   * - levels
     - lane
     - the lane holds no hardened block
   * - faults
     - both
     - no planted fault is listed

Main figures of the release runs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fhl_lane``
     - ``fhl_top``
   * - setup slack at SS, ps
     - +49.0
     - +70.3
   * - hold slack at FF, ps
     - +5.4
     - +5.0
   * - clock latency at SS, ps
     - 230.6
     - 552.8
   * - clock skew, ps
     - 34.9
     - 39.3
   * - cells at synthesis
     - 29,517
     - 23,741
   * - cells placed and routed, without taps
     - 41,063
     - 45,481
   * - standard-cell area, um2
     - 6,355
     - 6,036
   * - die area, um2
     - 33,402
     - 326,361
   * - wire length, um
     - 409,299
     - 422,163
   * - power at TT on the workload, mW (estimate)
     - 63.8
     - 528.3
   * - static IR drop, worst rail, % (estimate)
     - 0.54
     - 1.57
   * - DRC markers judged, on the sampled windows
     - 0
     - 0
   * - mutants caught, all, %
     - 96.7
     - 93.3
   * - lines and branches covered, %
     - 100, 100
     - 100, 100
   * - bench cycles of the workload
     - 18,104
     - 18,104

The project's own checks (``make project-checks``: the floorplan check, the
scan shift simulation of both levels' final netlists, the four-state check,
flat timing, the budget table and the top checks) passed on the same layouts
in the working tree at commit 347e455, and ``make handoff`` wrote the
hand-off set at commit 6deb219 with every timing difference at 0.000 ps.

Rebuild from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` ran in a fresh clone of the release commit
(93c82a0, tag ``v1.0``) with an empty build folder, followed by
``make handoff THREADS=4``. ``.ci/run`` ran beside them in another fresh
clone with an empty home folder, two steps at a time of three threads each.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``make signoff``
     - exit 0: both levels to GDS and views, the sign-off command on each,
       the project's checks
     - 75 minutes
   * - ``make handoff``
     - exit 0: 34 files, manifest from a clean tree at 93c82a0
     - 43 seconds, on the builds of ``make signoff``
   * - ``.ci/run``
     - 8 of 8 steps passed
     - 17 minutes

::

   SIGNOFF PASS fhl_lane: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS fhl_top: 29 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults
   check_floorplan: all passed
   scan: PASS, 8 chains, 1206 bits each, 2348 shift cycles
   scan: PASS, 68 chains, 2199 bits each, 4334 shift cycles
   xprop: PASS, 302317 samples from reset to 2000 cycles of traffic, none unknown (top_xprop_tb, 0 s)
   xprop: PASS, 16168 samples from reset to 2000 cycles of traffic, none unknown (lane_xprop_tb, 1 s)
   flat timing: PASS, 4 of 4 sessions read
   budget table: PASS, written to build/levels/budget_table.rst
   top checks: PASS, 0 failed

The clone has no copy of the specification's locked files, so its lock check
had nothing to compare and is not applicable there; ``signoff lock`` passed
in the working tree, and the release runs above include the lock check. Its
record checks found every main figure within 2% of ``runs/signoff.csv``.

Compared with the working tree, the final DEF of each level, both
synthesized netlists and the FF timing views are identical byte for byte, as
are the budget table, the flat timing summary and every stand-alone SDC of
the hand-off set. The GDS files differ in their header dates only, as in
earlier rebuilds. Every figure of the README's targets table was found
again, so there is no difference to list.

