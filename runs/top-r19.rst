MAC input budgets at 1,200 MHz: top-r19
=======================================

On lane-r10 in top-r18, the 1,200 MHz budget table failed at the MAC inputs
of ``u_lane0`` and ``u_lane1`` (-3.2 and -2.9 ps against the budget of
460 ps), although flat timing met setup. Top-r17 had met every row of that
table. The worst path of both rows starts at ``mac_tx_ready`` and passes two
delay cells before the lane's pin (flat timing at 0.833 ns, SS)::

    mac_tx_ready[0]                                   980.1
    mac_hold24836/Y   HB1xp67_ASAP7_75t_L            1003.0
    input11863/Y      BUFx2_ASAP7_75t_L              1025.0
    hold22348/Y       HB2xp67_ASAP7_75t_L            1066.0
    u_lane0/input3619/Y  BUFx3_ASAP7_75t_SL          1094.0
    ...
    u_lane0/u_downlink.u_egress.u_skid_gate.u_icg/ENA  1191.0   slack 47.7

The HB2xp67 is the tree's hold cell of that input. The HB1xp67 in front of
the port buffer is the top's ECO stage's own, which it puts at each MAC and
IQ input under 14 ps of hold at FF. Less the cell's own 9.8 ps, these two
ports read about +13.8 ps without it, since the clock pins of ``u_lane0`` and
``u_lane1`` come about 5 ps later at FF than those of lanes 2 to 5
(``mac_tx_ready[6]``, whose lane is as late, reads +14.0 ps with no such
cell). With both cells, their hold at FF read +23.6 ps in the stage's
extraction. The stage's MAC budget step takes a port's hold cell
one size down where hold at FF leaves 20 ps, and these ports qualified, but
the step looked for the hold cell only behind the cell at the port. With the
stage's HB1xp67 at the port, that cell was the port buffer, so the step found
no hold cell and both stayed. The README of top-r18 gave the cause as
HB3xp67 cells on ports under 20 ps of hold, which was wrong on both counts.

The step now looks past a hold cell at the port (commit 930e808). A trial on
top-r18's routed database, with the swap alone and the stage's extraction,
found five ports, each with an HB2xp67 taken to HB1xp67: ``mac_tx_ready[0]``
and ``[1]`` and ``mac_rx_data[901]``, ``[927]`` and ``[966]``. At
``mac_tx_ready[0]`` setup at SS went from +45.3 to +62.7 ps and hold at FF
from +23.6 to +17.8 ps in func mode (+19.6 ps in shift mode), above the
stage's port margin of 14 ps.

Top-r19 is top-r18's routed database through the changed ECO stage, with
``THREADS=8`` as before. Every other step of the stage placed the same cells
as on top-r18 (196 port hold cells, 310 of 352 register ends), and the step
resized 1,443 cells where top-r18 had resized 1,438. The stage's own timing
reports are the same to the digit as top-r18's (setup at 0.833 ns +11.2 ps,
hold at FF +9.2 ps in func mode and +8.5 ps in shift mode, 41,437 cells),
and the final layout picture is byte for byte that of top-r18.

.. list-table:: Budget table rows of the two lanes' MAC inputs (ps, ``make budget-table``)
   :header-rows: 1

   * - row
     - top-r18
     - top-r19
   * - ``u_lane0`` flat setup, 0.833 ns
     - 47.7
     - 65.2
   * - ``u_lane0`` difference, 0.833 ns (at least 0)
     - -3.2
     - +14.3
   * - ``u_lane1`` difference, 0.833 ns (at least 0)
     - -2.9
     - +14.4
   * - ``u_lane0`` and ``u_lane1`` difference, 1.0 GHz (at least 10)
     - +29.8, +30.0
     - +47.3, +47.4
   * - ``u_lane0`` and ``u_lane1`` flat hold at FF
     - 14.7, 15.2
     - 14.7, 15.2
   * - smallest difference in the table, 0.833 ns
     - -3.2
     - +12.3 (``u_lane3`` MAC inputs)
   * - smallest difference in the table, 1.0 GHz
     - +16.9
     - +16.9 (``u_lane1`` MAC outputs)

Flat timing of the array is unchanged: setup +97.6 ps at 1.0 GHz and
+13.6 ps at 0.833 ns, hold at FF +5.5 ps in func mode and +5.6 ps in shift
mode. Every project check passes at both grades (``make THREADS=4
project-checks`` at commit 930e808), and ``make handoff`` at commit 8706b51
built the hand-off set of lane-r10 and top-r19 (48 files), with the
stand-alone constraints equal to the committed ones at every grade, mode and
corner (difference 0.000 ps).

Sign-off
--------

Lane-r10 was signed off again with the release bars at both grades (``make
THREADS=4 -j2 signoff-lane signoff-lane-1200`` at commit 918ea1a), with the
same figures as at commit e5dc436. The top's whole runs with the release
bars (``signoff run -j 7 --release`` on each top configuration at commit
8706b51) ran to their end in about 67 minutes each, DRC on all 684 windows of its
sample::

    SIGNOFF PASS fhl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fhl_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3995 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    FAIL  constrained  18 of 19 items passed, 1839 s
          fail crossings/func: core_clk to ctrl_clk: no bound on the paths to u_reg_hub.req_level$_DFFE_PP_/SI
    SIGNOFF FAIL fhl_top (not signed off): 29 passed; failed: constrained; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL fhl_top_1200 (not signed off): 29 passed; failed: constrained; not applicable: frozen, antenna, rebuilt, faults

The figures of both top runs equal those of top-r18's record runs, except
the cell area (5,925.3 against 5,925.4 um2)::

    fhl_top       setup_slack_ns=0.099678 hold_slack_ns=0.004308 power_mw=532.39 cell_area_um2=5925.3
    fhl_top_1200  setup_slack_ns=0.015678 hold_slack_ns=0.004308 power_mw=634.5  cell_area_um2=5925.3
    hold/shift/FF 0.004525 ns, iq_out_ready[7] to u_iq_out_station7.out_data[100]$_DFFE_PP_/D
    drop/VDD 1.4147 %, drop/VSS 1.5779 % (1.0 GHz power); 1.6863 %, 1.8807 % (1,200 MHz power)

The ``constrained`` item and the hold of +4.3 ps are those of top-r18, and
both stay in the pending list. The 1,200 MHz configuration's mutants left
``egress_mux.v:50`` beside the two survivors of the 1.0 GHz draw (27 of 30
caught), as its run on top-r18 had; the README gives the reason that no
test at the ports can catch it.

Clean rebuild
-------------

``make THREADS=8 signoff`` in a fresh clone of commit f76fa39, with an empty
build folder, rebuilt both levels. The final databases of both levels equal
those above byte for byte, and the GDS files differ only in their date
fields. Its sign-off runs read the same figures at every level and grade
(only the simulators' run times differ) and the same verdicts::

    SIGNOFF PASS fhl_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fhl_lane_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL fhl_top (not signed off): 29 passed; failed: constrained; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL fhl_top_1200 (not signed off): 29 passed; failed: constrained; not applicable: frozen, antenna, rebuilt, faults

The make stops at the top's failing verdict before the project's checks, so
``make THREADS=8 project-checks`` was run after it in the clone. Every check
passes, and both budget tables equal those above.

``.ci/run`` passes all fifteen steps in a fresh clone of commit 10085e2
with an empty home folder. Not run: ``make handoff`` in the clean clone.
