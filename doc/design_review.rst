Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Each row
below is a fault shown with its failing case. R1 to R11 came from the first
review and R12 to R17 from a second review of the corrected plan. R18 to R27
came from a review of the clock changes of release 1.1, worked on trial
layouts of the top before run top-r10. R28 to R36 came from a review of the
specification change and the ECO plan of release 1.2, worked on the patched
RTL and on a trial of the lane's change. R37 to R39 came from a review of
the 1,200 MHz grade's plan, R40 to R44 from a review of the testbench
change that followed, worked by hand at both core periods and on trial
builds of the bench, and R45 to R49 from a second review of the answers. R50
to R57 came from a review of the constraints and placement changes of the
release 2.0 layouts, worked at both core periods on lane-r9 in top-r12, and
R58 to R62 from a review of the uplink readout rules that keep every
readout in a queue of eight, worked by hand on the specification. The fixes
are carried by the plan (Lane array plan) and the interface specification
(Interfaces of the lane array). Testbench runs are named as the testbench
selects them (``+test=NAME``). All seventeen tests, in the bench's twelve
runs, pass on the RTL of the readout queue (commit f64e1a9), and every row's
check has been run; the
checks of R18 to R27 ran on lane-r7 and top-r10.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - R1
     - With the set freed only at the end of readout, a symbol period near 546
       cycles makes the last PRBs of every symbol arrive after their readout
       has started. The throughput window of 500 PRBs also spanned symbols.
     - high
     - Throughput is measured within one symbol's traffic (PRB 20 to 220).
       Set ownership never stalls ``mac_rx``. The specification states the
       shortest symbol period, ``UL_READ_DELAY`` + 546 + 16.
     - ``workload`` measures ``dl_prb_per_kcycle`` and ``ul_prb_per_kcycle``
       within one symbol's traffic. ``min_period`` runs at the shortest
       period (594) and fails on any PRB read out as zero or counted late.
   * - R2
     - A late PRB's third word, still queued, is written in the cycle that
       readout samples its valid bit, so it reads as zero and is not counted
       late. Queued words of symbol s written after the set has reopened for
       s+2 set valid bits there, so s+2 reads out the data of s.
     - high
     - Every queued word carries its symbol and PRB. A set opens only when no
       queued word of its old symbol remains. Lateness is decided when the
       PRB commits.
     - ``late_readout`` ends frames as the readout samples their PRBs, at
       every bank offset and phase, and as the set reopens. Every readout PRB
       is checked against the reference model for its own symbol.
   * - R3
     - One PRB every two cycles is 112 Gb/s of PRB data. A 100GbE line
       carries about 443 PRBs per 1,000 cycles, and headers and C-plane
       messages share the 12.5% of egress words that the PRBs leave.
     - medium
     - Throughput is specified at the full 128-bit bus rate with sections of
       at least 32 PRBs. The line-rate figure (443) is given separately.
     - ``workload``, with the MAC streams at the bus rate and sections of 39
       PRBs.
   * - R4
     - A frame flagged by ``mac_rx_error`` on its last word has already set up
       to 273 PRBs valid. A truncated frame leaves a PRB with two of its three
       words written.
     - high
     - A frame's PRBs stay pending until its last word is written and
       ``mac_rx_last`` has arrived without error, and then become valid
       together. A PRB cut short never reaches the queue.
     - ``uplink_errors`` sends errored and truncated frames, one of them
       ending inside a PRB, and checks the readout and the counters.
   * - R5
     - A section one frame early stalls ``mac_rx_ready`` for 10 ms. A
       ``symbolId`` of 14 or 15 stalls it until reset. A ``startPrbu`` of 341
       wraps to row 0 and overwrites PRB 0.
     - high
     - Only the current symbol and the one before it are accepted. Other
       sections, a ``symbolId`` above 13 and PRBs at 273 and above are
       dropped and counted. A ``numPrbu`` of 0 means 273.
     - ``uplink_errors`` sends early, stale and out-of-range sections and
       malformed headers, and later symbols must still pass.
   * - R6
     - During reset the idle logic closes its clock gates, so gated flops
       never see the synchronous reset and keep a random or unknown state.
     - high
     - Every clock gate is forced open while its domain is in reset. The
       minimum reset length includes the gate's latch.
     - ``reset_core``, ``reset_ctrl`` and ``reset_sweep`` apply 16 ns
       resets. Sign-off's gate simulations run every test on both levels'
       netlists from three random starts and from all ones, and pass. The
       project's four-state check (``make xprop-check``) finds no
       unknown control output after both resets at 16 ns, on the RTL and on
       the lane's netlist.
   * - R7
     - ``mac_tx`` back-pressure during a table walk blocks a table access and
       with it the whole register port. A ``ctrl_rst_n`` alone leaves a
       lane's access pending, and its late acknowledge completes the next
       access.
     - high
     - A register access takes the table port when it needs it and the
       builder repeats its read. Every hub access carries a sequence tag and
       a stale acknowledge is discarded and counted in ``HUB_STALE``.
     - ``registers`` writes and reads the table during a walk held by
       ``mac_tx`` back-pressure. ``reset_ctrl`` asserts ``ctrl_rst_n`` alone in
       mid-access and makes an access in the first cycle after it.
   * - R8
     - Over the inner macros M6 carried the capture bus, both channels' read
       data and up to two write buses, 669 to 809 wires against 818 usable
       tracks.
     - high
     - Even banks in the west half and odd banks in the east half, with one
       read and one write bus in each half, about 540 wires over any macro.
     - Global route congestion report of the lane, M6 usage over the macro
       row. In lane-r6 at most 540 wires cross a macro on M6, 48% of the
       1,124 tracks that the straps leave free, and global routing has no
       overflow.
   * - R9
     - Lane budgets of 0.45 ns on ``mac_*`` and 0.60 ns on ``cap_*`` left the
       top 50 ps for its port buffer and the derate on its part of the clock
       tree, which need 47 to 100 ps.
     - medium
     - Lane budgets raised to 0.50 ns and 0.65 ns, leaving the top at least
       0.1 ns. Flat timing then showed the top taking 0.546 ns on ``mac_*``
       inputs and 0.690 ns on ``cap_*`` inputs at ``u_lane0``, and the second
       set of lane budgets covers these with 10 ps to spare (0.56 ns and
       0.71 ns).
     - Flat timing budget table, every port group in all eight lanes, run on
       lane-r5 in top-r2 with the first set. The second set is judged by the
       same table. On lane-r6 in top-r5 three rows took more than their
       budget (the hub outputs of ``u_lane0`` by 65.3 ps, the symbol inputs of
       ``u_lane7`` by 23.7 ps and the MAC inputs of ``u_lane6`` by 3.2 ps).
       With each lane's last hub and symbol stations placed at its pins, every
       row of lane-r6 in top-r9 is within its budget (the closest by 0.6 ps)
       and has positive flat hold at FF.
   * - R10
     - Sixteen two-entry IQ station slices alone need about 12,000 cells, so
       the top lands near 16,000 cells against the estimate of 14,000.
     - medium
     - None to the design. Full slices are kept so that every boundary has
       plain valid and ready, and the top's figure is settled at the first
       synthesis.
     - First synthesis of the top, cell count: 23,749 cells in top-r3, over
       the 16,000 expected. The sixteen slices take 18,768 of them, and the
       planned size of the top is corrected to the measured 23,750 (plan,
       section Size).
   * - R11
     - SRAM inputs need 50 ps of hold. A channel register's clock to output at
       FF is 36 to 47 ps, so about 1,180 pins a lane fail hold by 15 to 28 ps.
     - medium
     - SRAM clock pins are taken from the tree about 30 ps ahead of their
       channel registers.
     - Sign-off hold at FF on the lane, with the hold cells on SRAM inputs
       counted. Lane-r6 meets hold at FF by 5.4 ps with the SRAM clock pins
       10 to 26 ps ahead of their channel registers at FF, and 336 of the
       1,178 SRAM inputs behind a hold cell (``runs/lane-r6.rst``).
   * - R12
     - Symbol period 1,200, ``UL_READ_DELAY`` 100 and ``iq_out`` accepting one
       beat in three. The readout of symbol s takes 1,638 cycles and ends 538
       cycles after the strobe of s+2, but the set reopened for s+2 at that
       strobe, so s+2 overwrote PRBs 183 to 272 of s before they were read. A
       frame of the previous symbol still arriving across a strobe likewise
       wrote into the reopened set.
     - high
     - A set opens only after the readout, the queued words and the accepted
       frames of its old symbol have all ended. Sections for the new symbol
       are dropped and counted in ``UL_DROP_WINDOW`` until then. A symbol
       whose set never opened is read out as zeros and counted in
       ``UL_ZERO_READOUT``.
     - ``readout_hold`` runs period 1,200 with ``UL_READ_DELAY`` 100,
       ``iq_out`` accepting one beat in three on four lanes, and a frame of the
       previous symbol across each strobe.
   * - R13
     - A frame commits PRB p of a symbol. A repeat of the same section writes
       the three words of p and then ends with ``mac_rx_error``. The valid
       bit of p still stands from the first frame, so the readout sends the
       errored frame's data.
     - high
     - The first committed write wins. A PRB that is valid, or owned by an
       earlier frame still in progress, is not written by a later frame,
       which discards it whole and counts it in ``UL_DUP_PRB``. An owner that
       fails releases the PRB.
     - ``uplink_errors`` repeats committed PRBs in good and errored frames,
       and rewrites a PRB after its owner failed.
   * - R14
     - A ``ctrl_rst_n`` alone clears the hub's core-side registers at an
       asynchronous edge that can fall inside their setup window, so a lane
       performs a register write with part of its address or data cleared.
       An ``rst_n`` alone likewise clears part of ``reg_rdata`` while
       ``reg_ack`` is high.
     - high
     - The core reset, the one reset that clears flops in the other clock
       domain (the hub's port side), passes through a synchronizer there that
       synchronizes assertion as well as release, so those flops clear
       together at one edge. Its cycles are counted in the 16 ns minimum
       reset length. The control reset is not carried into the core domain.
     - ``reset_sweep`` asserts each reset alone and both together, for 16 ns,
       at every cycle offset of a register access. ``reset_ctrl`` repeats
       ``ctrl_rst_n`` alone during lane writes, reads and table writes.
       Sign-off's crossing check of the routed top (top-r2) passes with the
       hub's synchronizers and qualified fields listed.
   * - R15
     - Nothing ties downlink IQ to its symbol. PRBs that wait behind a strobe
       go out in U-plane messages that carry the new symbol's number.
     - high
     - ``iq_in_last`` marks the last beat of a symbol. The symbol number is
       taken from ``sym_*`` when the symbol's first beat is accepted and is
       carried with its PRBs into every U-plane header.
     - ``backpressure`` and ``downlink_edges`` hold a symbol's U-plane
       messages behind the next strobe and check their symbol numbers.
   * - R16
     - A core reset in mid-traffic misaligns the streams. A playback engine
       that resumes with the second beat of a PRB makes the lane pair the
       halves of two PRBs for the rest of the symbol, and a MAC that resumes
       a frame in its middle is parsed as a new frame.
     - high
     - Both ends of every stream restart with ``rst_n``. The first beat after
       the reset starts a new frame, PRB and symbol, and a ``mac_tx``
       message cut by the reset has no last beat and is discarded by the MAC.
     - ``reset_core`` asserts ``rst_n`` alone in mid-traffic and offers a new
       frame and a new symbol on every stream in the first cycle after it.
   * - R17
     - In scan capture both clock pins were pulsed from the one scan clock.
       A path across the hub crossing was then launched by one clock tree and
       captured by the other in the same cycle, and the two trees are not
       balanced to each other, so the capture races.
     - medium
     - During capture the two clock pins are driven separately and only one
       is pulsed in each capture cycle. The rule is stated in the plan's scan
       section and in the integration notes.
     - None in the project. The rule binds the pattern generator's setup.
   * - R18
     - The lane's SRAM clock pins now hang on a source buffer at its clock
       port, so the shortest clock path of the lane's view ends at an SRAM.
       Its minimum clock tree path fell from 166.5 to 120.3 ps at SS, the
       midpoint of the view's paths fell with it, and the top aimed every
       strip branch about 24 ps early at SS. The IQ input stations' registers
       then stood 53.5 to 62.5 ps from the mean at SS, against the window of
       50 ps, and flat hold at ``iq_in_ready[2]`` missed by 14.3 ps.
     - high
     - The lane's views session writes the mean clock arrival at its
       registers for each corner, and the top balances its strip to that
       mean, moved by the slew at the lane's pin as the view's clock paths
       move.
     - ``make top-checks`` (port registers of every lane and of the strip
       within the window at SS and FF, both modes) and ``make flat-timing``
       pass on top-r10; sign-off's clock check of top-r10.
   * - R19
     - ``iq_in_ready`` is launched by the IQ input station's flag on the
       early branch, so its output loses the branch's offset as hold slack,
       which the top alone absorbs (11.7 ps left at FF) but flat timing does
       not.
     - high
     - The stations' ready flags, and the output stations' skid flags, stay on
       the branch of the rest of the strip.
     - ``make flat-timing`` on top-r10: hold at FF +7.4 ps in func mode and
       +7.9 ps in shift mode.
   * - R20
     - The lane's chains, stitched again along the tree, end away from their
       ``scan_out`` pins, and the lane's clock to ``scan_out`` grew by up to
       162 ps at SS. The top's budget of 100 ps on ``scan_out`` in func mode
       then missed by 29.5 ps at the tree stage of a trial layout, and only
       the top's repair on global routes recovered it.
     - medium
     - None in release 1.1. The top's repair meets the budget in every layout
       built, and the lane alone meets its own scan budget. Listed as open.
     - Flat timing and sign-off's slack check of top-r10 time the
       ``scan_out`` ports in func mode.
   * - R21
     - The MAC and capture inputs were held out of the first hold-repair pass
       only up to their port buffer. Where repair had made that buffer a hold
       cell, the nets behind it were open, and a capture input took three
       HB1xp67 and an HB4xp67 of 79.1 ps, leaving 58.2 ps of setup where
       release 1.0 had 127.6.
     - medium
     - The held nets follow the port's net through every buffer and hold cell
       to the lane pins.
     - The budget table of top-r10: every row within budget, the smallest
       difference +17.4 ps.
   * - R22
     - The delay cells at the IQ input ports were guarded with 70 ps of setup
       each, but measured 74.7 to 79.1 ps at SS. Together with the hold cells
       that the lanes' IQ outputs took behind the output station's select,
       ``iq_out_ready`` kept 12.6 ps of setup at the tree stage and 27.1 ps
       after routing, the worst on the top.
     - medium
     - The guard is 80 ps. The nets into the output stations' data registers
       are held during hold repair, so that the lanes' IQ outputs take their
       hold delay ahead of the select, and ``iq_out_ready`` gets the smaller
       hold cells.
     - Setup at SS of top-r10: +60.5 ps in the flow, and sign-off's slack
       check.
   * - R23
     - Hold while shifting was repaired once, after the tree. After routing,
       the ``ctrl_clk`` tree came 8 to 18 ps later against the strip than its
       balance on global routes gave, and the hub's crossings, timed in shift
       mode, lost that hold with nothing to repair it.
     - medium
     - The ECO stage repairs hold under 5 ps in each mode, shift mode
       included, on the routed top, and only at the ends that miss.
     - ``eco_misses.txt`` of top-r10 (both modes at 3.0 ps before, 8.5 ps
       after); sign-off's slack check in shift mode.
   * - R24
     - A delay chain of one cell size cannot meet the late branch's aim at
       both corners. Its trial missed by 7.4 to 9.7 ps, and the branch landed
       about 24 ps after the lanes' registers at SS and 8 ps at FF.
     - low
     - Chains may swap one or two cells for another size. The late branches
       of top-r10 miss by 5.7 to 6.2 ps, inside the window.
     - ``route_branch_delays.txt`` and ``make top-checks`` of top-r10.
   * - R25
     - The rule that a chain ends on an output station's skid register
       contradicts the branch order it follows, since the last link runs from
       an early flop to a late one, about 84 ps apart at the tree stage.
     - low
     - The link takes one or two hold cells, which the repair places. The
       comment in the scan script says so.
     - Hold in shift mode on top-r10 (flow and sign-off).
   * - R26
     - The branches are balanced at SS and FF only, while the window of the
       port registers holds at every corner.
     - low
     - None needed if the window holds at TT.
     - Sign-off's clock check of top-r10 at TT.
   * - R27
     - The budget table lists lane pin groups only, so the delay cells at the
       top's IQ input ports do not show there.
     - low
     - The cells are named as hold cells and counted with them.
     - ``make hold-cells`` on top-r10 (port iq in group).
   * - R28
     - The rule that a strobe in the cycle in which the waiting strobe's walk
       begins replaces nothing depends on a cycle that no port shows.
       Releasing ``mac_tx_ready`` 11 or 10 cycles before the third strobe
       gives a count of 1 or 2 and different symbol numbers, and nothing
       said which is right.
     - medium
     - The specification gives the cycle (the last beat of the previous walk
       standing in the builder's output register) and states the count over
       any span: strobes taken while bit 2 was 1, less the walks begun, less
       one still waiting. A fault that swaps the numbers exactly in that
       cycle still looks like a switch-over one cycle earlier, and stays
       open.
     - ``+test=cplane_strobes`` (the release time bisected across a symbol
       period; each trial must fit one of the two outcomes exactly).
   * - R29
     - The cycle in which a register write acts was not given, so the bench
       measured it from ``DL_PRBS``, and a fault shared by every counter
       (the clear winning over an event in the same cycle) passed.
     - medium
     - Hub to lane now gives it: a write with ``hub_req`` in cycle h acts in
       h + 1. The test requires that cycle.
     - ``+test=cplane_strobes`` on the correct RTL and on a copy with the
       shared fault.
   * - R30
     - The plan put four new flops into each of the eight chains, but four
       chains pass 34 to 107 um from the register block, and no scan check
       covered the changed chains.
     - medium
     - Four flops go into each chain at its link whose two ends lie
       nearest, so the chains stay equal (1,146 flops), and the stage fails
       if a cell lands within 20 um of the clock root. A trial with two
       groups in each of four chains left them unequal, which the
       floorplan check failed. ``make project-checks-eco`` runs the scan
       shift of the changed lane and of the top built on it.
     - ``eco1_scan.txt`` of lane-eco1; scan shift of every chain.
   * - R31
     - The stage took each new flop's clock from the nearest scan flop, and
       5,233 of the 9,136 scan flops are on gated leaves, some within 10 um
       of the counter. Nothing in the flow proved the changed lane.
     - medium
     - New flops take only ungated leaves, at most four to a leaf, near the
       mean arrival so that the port budgets keep their reference register,
       and ``make equiv-lane-eco`` proves the changed database against the
       patched RTL.
     - ``eco1_cells.txt`` (nine leaves); the equivalence checker's verdict
       and sign-off's equiv and rtl checks on lane-eco1.
   * - R32
     - The top's trial repair took ends under +5.0 ps alone and left
       ``mac_rx_data[972]`` at +5.007 ps in sign-off, with lane-r7's views.
     - medium
     - The release top is built on lane-eco1's views, and ends are taken up
       to +5.3 ps, the 0.24 ps by which the stage's reading can differ from
       sign-off's with some margin.
     - Sign-off's slack check of top-eco1 in both modes.
   * - R33
     - The new flops make a clock leaf later, and hold at the lane's hub
       inputs at FF drops (``cmd_addr[9]`` +20.7 to +17.1 ps).
     - low
     - The top is timed on lane-eco1's views, and flat timing joins the
       changed lane.
     - Sign-off of top-eco1; ``make flat-timing`` in the project checks of
       release 1.2.
   * - R34
     - A comment in the change's logic said the strobe joins the increment
       last, while synthesis chained it first, and its synthesis was timed
       with the plain flop's setup.
     - low
     - The comment is corrected. Setup of the new paths is repaired and
       read on the routed lane.
     - Setup at SS of lane-eco1 (+32.1 ps in the release sign-off; an
       earlier layout read +38.8 ps).
   * - R35
     - The plan and the stage differed (hold read with both corners in the
       lane, the distance to the clock root), and rewiring the selects left
       the buffer ``rebuffer754`` without a load.
     - low
     - The plan follows the stage. The strobe inputs of the change prefer a
       tree net that lost all its loads, and the stage fails if a strobe
       buffer is left without one.
     - ``eco1_cells.txt`` (taps ``net754`` and ``net755``).
   * - R36
     - The downlink text still opened with "at each strobe the builder walks
       the table", and a comment in the RTL patch said the opposite of the
       signal it described.
     - low
     - Both reworded.
     - Reading of the specification and the patch.
   * - R37
     - The testbench took a ``ctrl_clk`` period as int(4.0 / 0.833) = 5 core
       cycles and stopped at 0.833 ns, since 5 x 0.833 ns is not 4.0 ns. Its
       write slots and its search for a clearing write's period assumed an
       edge every whole number of core cycles.
     - high
     - The bench records each ``ctrl_clk`` edge with the core cycle that
       follows it and places every slot from observed and predicted edges.
       Run 11 drifts ``ctrl_clk`` to 4.016 ns.
     - All twelve runs under the four configurations; ``make bench-faults``
       at 1.0 ns, 0.833 ns and with the drifting clock
       (``runs/bench-periods.rst``).
   * - R38
     - At the 1.0 GHz delays of 400, 500 and 550 ps the capture ends keep
       833 - 550 - 30 = 253 ps at 0.833 ns against the 340 to 355 ps that
       they take, with no register allowed, so the grade could not close.
     - high
     - The grade's delays keep their share of the period (40%, 50%, 55%),
       stated as its requirement on the neighbours. The same layout is also
       signed off at 1.0 GHz with the specification's delays.
     - Plan and integration notes, Speed grade of 1,200 MHz; sign-off under
       both grades' configurations.
   * - R39
     - Even at the grade's delays the capture ends limit: scaled from flat
       timing of release 1.1 the ``u_lane0`` input reads about -9.5 ps and
       the ``u_lane7`` output +5.0 ps, and skew on the capture register
       cannot mend their sum.
     - medium
     - The lane's first budget set of the grade budgets the capture ends
       first (610 and 530 ps), and the capture register and the top's edge
       paths are placed for them.
     - Trial b at global route: +6.7 and +9.1 ps in the lane, +21.3 and
       +19.5 ps at the array's ends (``runs/trial-1200.rst``).
   * - R40
     - A table access may answer at most two core cycles after a register
       access, but the port sees the answer only at ``ctrl_clk`` edges: at
       1.0 ns a table answer three cycles late passed, and four plain samples
       could alias the bound to 18 cycles at 0.833 ns.
     - medium
     - Each table access of ``registers`` follows a plain read, and the
       plain reads spread over the phases, eight pairs in four rounds of the
       held walk, which kept the bound from aliasing in the runs tried. The
       port's resolution is a limit of the array's ports: a table answer up
       to 3 cycles late passes at 1.0 ns and up to 2 at 0.833 ns. It is
       listed, not fixed.
     - ``registers`` (run 3); ``table_late`` in ``make bench-faults``.
   * - R41
     - A lane that applied a new ``LANE_CTRL`` to strobes one cycle late
       passed every run, since the bench checked the rule only with margin.
     - medium
     - ``ctrl_against_strobe`` in ``cplane_strobes`` puts the ``LANE_CTRL``
       write's ``hub_req`` at s - 1 and at s of strobe 1, setting and
       clearing bit 2, and expects exactly the specified walks.
     - ``cplane_strobes`` (runs 8 and 11); ``lane_ctrl_late`` and
       ``lane_ctrl_early`` in ``make bench-faults``.
   * - R42
     - The bench took the hub's three cycles from the register port to
       ``hub_req`` from the RTL, and a hub one stage longer, which the
       specification allowed, failed its exact-cycle tests.
     - low
     - The specification gives the hub's cycles (Hub to lane): the top
       register write in cycle c + 3 and the lane's ``hub_req`` in cycle
       c + 7 after the ``ctrl_clk`` edge that takes the access.
     - ``cplane_strobes`` (clear against event), runs 8 and 11.
   * - R43
     - The fault check counted any failure as a catch, ran one seed of one
       test, and lacked the boundary faults that the exact slots exist for
       (a clear one cycle early or late, ``LANE_CTRL`` late).
     - low
     - Each fault patch lists the errors it must cause, in order, and errors
       that must not appear. Clears one cycle early and late, ``LANE_CTRL``
       a cycle late or early and table answers 4 cycles late were added.
       ``clear_wins`` and ``clear_late`` still give the same errors.
     - ``make bench-faults``, also in CI.
   * - R44
     - The phase coverage of the drift runs was printed but not checked, and
       run 12 met only 2 of 16 reset phases at 1.0 ns.
     - low
     - A run given ``+ctrl_ps`` fails below 16 of 16 request phases, and
       below 16 of 16 phases of resets that fell while an access was open,
       where it runs a reset test. ``reset_core`` ends with 16 ``rst_n``
       pulses (R45).
     - Runs 11 and 12; ``reset_ctrl`` alone at 4.016 ns met 10 of 16 reset
       phases and failed the check.
   * - R45
     - The 16 resets at the end of ``reset_core`` were not all during
       accesses: at 1.0 ns six fell after ``reg_ack``, and the reset-phase
       check counted them, so it read 16 of 16 where 10 phases had an access
       open.
     - medium
     - The 16 pulses fall inside lane writes, capped below the write's
       measured length, and a trial fails if its reset falls after
       ``reg_ack``. A reset phase counts only while an access is open, and
       the run fails unless some writes are acknowledged inside the four-edge
       window and some after it (3 of 16 inside at both periods).
     - ``reset_core`` (runs 9 and 12); runs 11 and 12 meet 16 of 16 reset
       phases at both periods.
   * - R46
     - A fault counted as caught when its first error matched, and a lane
       that delayed every command by a cycle gave the same first error as a
       late clear, so it passed as that fault.
     - medium
     - Patches list several expected errors in order and rejected ones,
       with the observed symbol lists and values. A lane with every command
       a cycle late was added (``lane_cmd_late``), and the same fault given
       ``clear_late``'s lines is now reported wrong.
     - ``make bench-faults``.
   * - R47
     - ``registers`` made three rounds of table accesses during the held
       walk where it had made four.
     - low
     - The timer runs 700 cycles a symbol in that part and the hold lasts
       1,250 cycles after strobe 5, which fits four rounds again.
     - ``registers`` (run 3).
   * - R48
     - The record said the paired reads met every phase that the clocks
       offer, against its own table (6 of 16 at 0.833 ns), and counted the
       table bound as fixed.
     - low
     - The record is corrected. The bound's resolution is a limit of what
       the array's ports show, since the bench may not reach inside a lane.
     - ``runs/bench-periods.rst``.
   * - R49
     - The fault check ran one seed, and its failure on bad patches was
       shown only by hand.
     - low
     - The C-plane faults run with seeds 8 and 12, and ``make
       bench-faults-bad`` passes only when the check reports every run of
       three bad patches wrong (one that changes a comment, two real faults
       with wrong lines).
     - ``make bench-faults-bad`` in CI.
   * - R50
     - The capture and MAC outputs were swapped to BUFx6f before repair,
       which sized them again: none of the 1,353 in top-r12 was a BUFx6f,
       against the plan and the integration notes.
     - medium
     - The swapped buffers are kept from repair (top-r13).
     - Top checks: every capture and MAC output driven by a BUFx6f (fails
       on top-r12 with 0 of 1,353).
   * - R51
     - The four-state run behind the func-mode exception on the scan pins
       never enabled a lane, so downlink, uplink and C-plane stayed idle,
       there was no structural check of the scan nets, and the failing run
       was not among the project's checks.
     - medium
     - The four-state benches enable the lanes and carry traffic, a
       structural check follows every ``scan_in``, SI, ``scan_en`` and
       ``scan_out`` net of the final netlists, and both failing runs are
       among the project's checks.
     - ``make xprop-check``, ``scan-structure`` and their failing runs.
   * - R52
     - Recovery and removal at the lanes' reset synchronizers are seen only
       in flat timing, since the lane's views carry a setup arc alone on
       ``rst_n`` and the trunk is kept from repair.
     - medium
     - None in the layout. Flat timing times both, and read recovery
       +303.4 ps at SS and removal +9.6 ps at FF at 0.833 ns on top-r12.
     - Flat timing at both grades.
   * - R53
     - The plan still gave the first 1,200 MHz budget set where the
       constraints held the second.
     - medium
     - The plan gives both sets and the time the top took.
     - Review of the constraints at 833 ps against the plan's table.
   * - R54
     - The lane bounds ``rst_n`` by one core period from its pin, while the
       top tolerates about 330 ps there. A lane with 337 ps inside passed its
       own check and failed the top by 57.5 ps (trial c).
     - medium
     - The synchronizer stands at the pin (25.8 ps inside). The lane's bound
       is unchanged in this release, and the top's sign-off and flat timing
       catch a regression.
     - Sign-off of both tops; flat timing.
   * - R55
     - The reset's assertion is not timed. The trunk takes 387.6 ps at SS to
       ``u_lane7``, ahead of the lane synchronizer's clear, so the first
       edge after ``rst_n`` falls holds only for a fall well ahead of that
       edge.
     - low
     - Listed open. The specification's reset window is unchanged.
     - None.
   * - R56
     - The two budget sets come from different layouts of the top, so the
       strip's groups get different time at the two grades, and the
       envelope's IQ outputs rest on release 1.2's figure.
     - low
     - The 1.0 GHz set stays as released, and both budget tables pass on
       the 2.0 layouts.
     - Budget tables at both grades.
   * - R57
     - Comments said the scan pins are held still where the specification
       lets ``scan_in`` change, a change of ``GRADE`` in one build folder did
       not rebuild, and the plan and README gave a few figures loosely.
     - low
     - Comments and plan corrected. A build folder records its grade and
       refuses another.
     - ``make GRADE=1200`` in a folder built with ``GRADE=both`` stops.
   * - R58
     - The readout and set rules did not say whether a readout is matched to
       a symbol number or to the strobe that made its set request. Matched by
       number, a readout stalled by ``iq_out_ready`` for 14 symbols or more,
       or nine timer restarts in a row, leave eight waiting readouts that
       are not readouts of zeros, and the discard rule has no outcome.
     - high
     - Each readout is matched to the set request of the strobe before it,
       so at most four waiting readouts are not readouts of zeros. Frames
       still find their set by ``symbolId``, and both cases in which a frame
       lands in an older symbol of the same number are stated.
     - ``readout_limit`` (34 discards with two readouts of held sets kept,
       symbols 14 and 15 landing in symbols 0 and 1, and a restart with
       eight waiting), ``timer_restart``.
   * - R59
     - The cycle in which a section is accepted or dropped against a set that
       opens or closes, or a strobe that changes the current symbol, is not
       given, so a frame at those edges has two outcomes.
     - medium
     - None in this release. The outcome rests on the parser's stalls,
       which the counter window of 15 cycles bounds, and the bench takes
       either outcome within its window.
     - None.
   * - R60
     - The symbol period P = ``UL_READ_DELAY`` + 546 + D was given as the
       shortest period for which every accepted PRB is written before its
       readout. At a delay of 0 no period achieves that, and at a delay of 32
       shorter periods also achieve it.
     - medium
     - The specification and the plan give P as a sufficient bound for a
       delay of 32 or more, which also lets every set open at its own
       strobe.
     - ``min_period`` at P = 594.
   * - R61
     - Within one strobe the order of replacing a waiting set request and
       placing or discarding the strobe's own readout request was not
       stated, and it decides which readout of zeros is discarded.
     - low
     - The replacement applies first.
     - ``readout_limit``.
   * - R62
     - The cycle in which a readout begins, the delay value that applies to
       a write in the strobe's cycle and the span of ``LANE_STATUS`` bit 2
       were left to guess, as were a clearing ``TIMER_CTRL`` write in the
       cycle a strobe falls due and a ``SYM_PERIOD`` write in a strobe's
       cycle.
     - low
     - The first three are stated (a readout begins in cycle t + 2 + d or
       the cycle after the previous readout's last beat, 6 cycles ahead of
       its first beat). The timer's two cases are not stated yet.
     - ``readout_order`` and every readout of the bench (first beats timed
       exactly). ``LANE_STATUS`` bit 2 and the timer cases: none.
