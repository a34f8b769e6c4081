Runs
====

Each row is one run of the flow that decided something. Setup is the worst
slack at SS and hold the worst at FF, in ps; overflow counts global-route
edges over the adjusted capacity; DRC counts the router's markers after
detailed routing and sign-off's deck markers outside the kit's stock classes.
Area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL and flow commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
   * - `lane-r1 <lane-r1.rst>`_
     - ``fhl_lane``
     - 585e98c, 6d4a3a7
     - GDS, sign-off without function checks
     - +88.9
     - 0
     - +7.3
     - 20 (all with free tracks)
     - 0, 0
     - 45,956
     - 7,351
   * - `lane-r3 to r5 <lane-r4.rst>`_
     - ``fhl_lane``
     - 41498a4
     - GDS, sign-off without function checks
     - +72.6
     - 0
     - +6.7
     - 0 over real tracks
     - 0, 0
     - 40,862
     - 6,360
   * - `top-r2 <top-r2.rst>`_
     - ``fhl_top``
     - 0c9858e
     - GDS, sign-off timing and most logic and layout checks
     - +29.5
     - 0
     - +0.7 (shift)
     - 0
     - 0, not run
     - 41,584
     -
   * - `lane-r6 <lane-r6.rst>`_
     - ``fhl_lane``
     - 463103b
     - GDS, whole sign-off run
     - +49.0
     - 0
     - +5.4
     - 0 over real tracks
     - 0, 0
     - 41,063
     - 6,355
   * - `top-r3 <top-r3.rst>`_
     - ``fhl_top``
     - 463103b
     - GDS, whole sign-off run stopped in DRC; ir and gatesim failed
     - +28.3
     - 0
     - +8.4 (shift)
     - 0
     - 0, 0 on 684 of 3,420 windows
     - 41,758
     -
   * - `top-r4 and r5 <top-r5.rst>`_
     - ``fhl_top``
     - 15ae6bf
     - GDS, r5 whole sign-off run: SIGNOFF PASS
     - +31.6
     - 0
     - +1.8
     - 0
     - 0
     - 42,901
     - 5,912
   * - `top ECO trials <eco.rst>`_
     - ``fhl_top``
     - a76b511
     - ECO stage and GDS; 12 ps hold margin in both modes, rejected
     - -38.0 (flow)
     - -368.7 (flow)
     - +14.1 (flow)
     - 0
     - 0, not run
     - 56,616
     -
   * - `top-r6 to r9 <top-r9.rst>`_
     - ``fhl_top``
     - b62eed3
     - GDS; stations at the lanes' pins (r6), output hold margin (r7 to r9); r9 whole sign-off run with release bars: SIGNOFF PASS
     - +70.3
     - 0
     - +5.0
     - 0
     - 0, 0 on 684 of 3,420 windows
     - 45,481
     - 6,036
   * - `rebuild <rebuild.rst>`_
     - both
     - f2eb9a0, 265744e
     - ``make signoff`` from a clean checkout, twice: SIGNOFF PASS at both levels, every project check passes
     - +49.0, +31.6
     - 0
     - +5.4, +1.8
     - 0
     - 0
     - 41,063, 42,901
     - 6,355, 5,912
   * - `release 1.0 <release.rst>`_
     - both
     - 6deb219, 93c82a0
     - whole sign-off runs with release bars: SIGNOFF PASS at both levels;
       ``make signoff`` from a clean checkout of 93c82a0: SIGNOFF PASS, every project check passes
     - +49.0, +70.3
     - 0
     - +5.4, +5.0
     - 0
     - 0, 0
     - 41,063, 45,481
     - 6,355, 6,036
   * - `DRC draws <drc.rst>`_
     - both
     - 6deb219
     - sign-off DRC on four more draws of the lane and one more of the top
     -
     -
     -
     -
     - 0 on each draw
     -
     -
   * - `hand-off set <handoff.rst>`_
     - both
     - 6deb219
     - ``make handoff``: 34 files, stand-alone constraints within 0.000 ps of the committed ones
     -
     -
     -
     -
     -
     -
     -
   * - `lane-r7 <lane-r7.rst>`_
     - ``fhl_lane``
     - daf9978, 4c8a65c
     - GDS, whole sign-off run: ``SIGNOFF PASS``, also with the release bars
     - +38.6
     - 0
     - +7.6
     - 0 over real tracks
     - 0, 0
     - 34,876
     - 5,826
   * - `top-r10 <top-r10.rst>`_
     - ``fhl_top``
     - daf9978, a17aee2
     - GDS, whole sign-off run with the release bars: ``SIGNOFF PASS``
     - +57.7
     - 0
     - +0.9 (shift)
     - 0
     - 0, 0
     - 37,722
     - 5,628
   * - `lane-eco1 <lane-eco1.rst>`_
     - ``fhl_lane``
     - patched copy, 0313f77
     - change on lane-r7's routed database, GDS, whole sign-off run, also
       with the release bars: ``SIGNOFF PASS``
     - +32.1
     - 0
     - +5.9
     - incremental
     - 0, 0
     - 35,091
     - 5,852
   * - `top-eco1 <top-eco1.rst>`_
     - ``fhl_top``
     - patched copy, 0313f77
     - hold change on top-r10's routed database with lane-eco1's views, GDS,
       whole sign-off run with the release bars: ``SIGNOFF PASS``
     - +57.7
     - 0
     - +5.3
     - incremental
     - 0
     - 37,851
     - 5,636
   * - `trial a, lane <trial-1200.rst>`_
     - ``fhl_lane``
     - 9d83441 constraints, merged sources
     - 0.833 ns, 1.0 GHz budgets scaled: global route, then GDS
     - +17.6 (+17.5 routed)
     - 0
     - +6.7
     - 0 over real tracks
     - 0, not run
     - 34,333
     -
   * - `trial b <trial-1200.rst>`_
     - ``fhl_lane``
     - 7ba7b76
     - 0.833 ns, first 1,200 MHz budget set: global route
     - +6.7
     - 0
     - +5.6
     - 0 over real tracks
     - not routed
     - 34,629
     -
   * - `trial b <trial-1200.rst>`_
     - ``fhl_top``
     - 7ba7b76
     - 0.833 ns on trial b's lane abstract: global route
     - -103.7
     - -5,020
     - +10.0
     - 0 over real tracks
     - not routed
     - 38,149
     -
   * - `trial c <grade-1200.rst>`_
     - ``fhl_lane``, ``fhl_top``
     - 50fd41d
     - both grades' budgets (lane), 0.833 ns (top on the lane's abstract): global route
     - +2.2 (lane), -57.5 (top)
     - 0 (lane), -3,068 (top)
     - +5.3, +7.9
     - 0 over real tracks
     - not routed
     - 34,597, 40,309
     -
   * - `trial d <grade-1200.rst>`_
     - ``fhl_lane``, ``fhl_top``
     - b775f5e
     - as trial c: global route
     - +15.2, +8.2
     - 0, 0
     - +5.2, +9.0
     - 0 over real tracks
     - not routed
     - 35,025, 42,541
     -
   * - `lane-r8, top-r11 <grade-1200.rst>`_
     - ``fhl_lane``, ``fhl_top``
     - c661655
     - GDS and views, flat timing at both grades
     - +15.0, +5.3 (after the ECO stages, the flow's extraction)
     - 0, 0
     - +7.5, +5.4
     - 0 over real tracks
     - 0, not run
     - 35,750, 40,612
     -
   * - `lane-r9 <grade-1200.rst>`_
     - ``fhl_lane``
     - bc58275 (second 1,200 MHz budget set)
     - GDS, whole sign-off runs with the release bars at both grades
     - +75.0 at 1.0 GHz, +8.0 at 0.833 ns
     - 0
     - +7.5
     - 0 over real tracks
     - 0, 0
     - 36,057
     - 5,955
   * - `top-r12 to top-r16 <grade-1200.rst>`_
     - ``fhl_top``
     - bc58275 to 66e138f
     - GDS, project checks, sign-off record runs (top-r15, top-r16)
     - +15.3 to +21.5 (after the ECO stage)
     - 0
     - -0.4 to +7.6 (sign-off and flow)
     - 0 over real tracks
     - 0, not run
     - 38,770 to 39,639
     -
   * - `top-r17 <grade-1200.rst>`_
     - ``fhl_top``
     - eaa8a54
     - GDS, project checks, sign-off record runs
     - +99.0 at 1.0 GHz, +15.0 at 0.833 ns
     - 0
     - +2.7 (sign-off), +7.7 (flow)
     - 0 over real tracks
     - 0, not read
     - 39,253
     - 5,715
   * - `lane-r10 <readout-queue.rst>`_
     - ``fhl_lane``
     - f64e1a9 (readout queue), fbd45f5 (flow)
     - GDS, whole sign-off runs with the release bars at both grades
     - +71.6 at 1.0 GHz, +4.6 at 0.833 ns
     - 0
     - +6.7
     - 49 edges over the adjusted capacity, routed clean
     - 0, 0
     - 36,466
     - 6,041
   * - `top-r18 <readout-queue.rst>`_
     - ``fhl_top``
     - e6552e6
     - GDS, project checks, sign-off record runs, whole runs to all but DRC and the checks after it
     - +99.7 at 1.0 GHz, +15.7 at 0.833 ns
     - 0
     - +4.3 (sign-off), +9.2 (flow)
     - 0
     - 0, not read (sign-off's DRC had not ended)
     - 41,437
     - 5,925
   * - `top-r19 <top-r19.rst>`_
     - ``fhl_top``
     - 930e808 (top-r18's routed database, ECO stage again)
     - GDS, project checks, hand-off set, whole sign-off runs with the release bars at both grades, clean rebuild
     - +99.7 at 1.0 GHz, +15.7 at 0.833 ns
     - 0
     - +4.3 (sign-off), +9.2 (flow)
     - 0
     - 0, 0
     - 41,437
     - 5,925
