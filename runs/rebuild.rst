Rebuild from a clean checkout
=============================

``make signoff THREADS=8`` was run in a fresh clone of commit f2eb9a0, with
an empty build folder of its own. It synthesized and laid out the lane,
wrote its views, ran the sign-off command on it, did the same for the top on
those views, wrote the top's views and ran the project's checks. It ended
with exit status 0 after 88 minutes. The eight CI steps ran beside it in
its first 17 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - lane, synthesis to GDS and views
     - 2
   * - lane sign-off, every check
     - 23
   * - top, synthesis to GDS
     - 3.5
   * - top sign-off, every check
     - 58
   * - top views and the project's checks
     - 2

The DEF of each level's final database and both synthesized netlists are
byte for byte those of lane-r6 and top-r5 in the working tree. Read record
by record, the GDS files differ only in the dates of the library and
structure headers (157 records in the lane's, 181 in the top's).

Sign-off
--------

::

   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=29517 ... cell_area_um2=6354.6 power_mw=63.788
   period_ns=1 setup_slack_ns=0.048984 hold_slack_ns=0.005424 ...
   SIGNOFF PASS fhl_lane: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults

   PASS  drc          3 of 3 items passed, 3488 s
           note: the deck ran on 684 of the die's 3420 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=23741 ... cell_area_um2=5911.9 power_mw=528.35
   period_ns=1 setup_slack_ns=0.031614 hold_slack_ns=0.00177 ...
   SIGNOFF PASS fhl_top: 29 passed; not applicable: lock, frozen, antenna,
   rebuilt, faults

The record check of each level found its figures within 2% of
``runs/signoff.csv``. The lock check had nothing to compare in the clone,
which stands apart from the specification's locked files; ``signoff lock``
in the working tree at the same commit passed.

The project's checks
--------------------

::

   check_floorplan: all passed
   scan: 8 of 8 chains pass in 1 s
   scan: 68 of 68 chains pass in 2 s
   xprop: PASS, 302317 samples from reset to 2000 cycles of traffic, none unknown (top_xprop_tb, 1 s)
   xprop: PASS, 16168 samples from reset to 2000 cycles of traffic, none unknown (lane_xprop_tb, 1 s)

   mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   func   SS           31.7        0.0       22.3        0.0
   func   FF          213.8        0.0        6.3        0.0
   shift  SS          983.9        0.0       22.3        0.0
   shift  FF          992.6        0.0        5.7        0.0
   flat timing: PASS, 4 of 4 sessions read

   worst flat setup 71.1 ps, worst flat hold 13.1 ps over 72 rows
   budget table: PASS, written to build/levels/budget_table.rst
   top checks: PASS, 0 failed

The top's scan shift simulation read the netlist view that ``views-top``
now writes. The 72 rows of the budget table equal those of the budget table
document. Not run here: the layout pictures were written but not compared
with the committed ones, and the figures of runs lane-r6 and top-r5 were not
renewed, since every figure above equals them.

Rebuild with the ECO stages
---------------------------

``make signoff THREADS=8`` was run again in a fresh clone of commit
265744e, which adds the ECO stage of each level (``runs/eco.rst``), and
ended with exit status 0 after 87 minutes, with CI beside it for its first
17 minutes. The top's ECO stage wrote ``misses 0`` and repaired nothing.
Both levels gave ``SIGNOFF PASS`` (27 and 29 checks, record included) with
the same figures as above, and every project check passed with the same
figures and the same 72 rows of the budget table. The final DEFs and the
synthesized netlists are again byte for byte those of lane-r6 and top-r5.
