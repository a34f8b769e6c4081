Lane, change eco1
=================

Run lane-eco1 is release 1.2's lane: the routed database of lane-r7 with the
counter ``DL_CPLANE_LOST`` and the strobe rules of the C-plane builder added
by the stage ``flow/fhl_lane/eco1.tcl`` (make ``eco-lane-eco``). The frozen
flow rebuilds lane-r7 unchanged, and the stage starts from its
``final.odb``. The change's logic is written once on the frozen registers in
``eco/lane_delta.v`` and synthesized alone (209 cells, 32 of them flops). The
patched RTL is synthesized too (29,329 cells), as the reference that
sign-off's equivalence check compares with. The figures below are from the
stage at commit 0313f77 and from sign-off of that layout.

.. image:: fhl_lane_eco1.png
   :width: 640

The new cells are marked in the picture (``make image-lane-eco``;
``fhl_lane_eco1_detail.png`` shows the south-west corner). They sit beside
``u_lane_regs``, with two inverters and a buffer beside the
``pending_number`` flops.

How the change is made
----------------------

The stage finds every object by name or connection. The counter's inputs are
the QN nets of ``cmd_valid``, ``cmd_we``, ``cmd_addr``, ``cfg_cp_enable``,
``strobe_pending``, ``walk_active``, ``found_valid``, ``msg_valid`` and the
reset synchronizer's last stage, and the port ``test_mode``. The D net of
each ``hub_rdata`` flop becomes an input of the change, and the flop's D pin
takes the change's output, an OR of the old value and the counter when
offset 0x01E is read. The strobe reaches the 22 ``pending_number``
multiplexers through a tree of buffers and inverters. Each net of that tree
is kept with its polarity against ``strobe_q``, and the multiplexers' 44
select pins move to ``strobe_taken`` or its complement by that polarity. The two strobe inputs of the change take the
tree net of their polarity nearest their cells, and a net whose loads all
moved to the new selects comes first, so no buffer of the tree is left
without a load.

Fill is taken out while the new cells are placed, every other cell is
locked, and legalisation puts each new cell into the nearest free sites. Fill
and decap cells go back in their own places under their own names, except
277 that a new cell covers, which ``eco1_fill_removed.txt`` lists. The 32
counter flops become SDFHx1 scan flops, each on an ungated leaf net (at most
four new flops to a leaf, nine leaves in all) and that leaf's scan enable.
The port budgets count from the register nearest the mean clock arrival, so
each flop takes, among the ungated leaves that end within 15 um of the
nearest one, the leaf whose arrival lies nearest the mean at SS and FF
(237 to 241 ps at SS against a mean of 240 ps on the stage's estimate). The
views' mean arrival moves by 0.03 to 0.04 ps. Four join each chain, at the chain's link whose two ends lie nearest,
so every chain grows from 1,142 to 1,146 flops (``eco1_scan.txt``,
``scan_chains.txt``).

The wires of the 75 nets whose pins changed are removed and the incremental
route lays them again with the new nets. Repair then runs with every other
cell and net held: 6 BUFx2 buffers, on the chain links of the chains that
pass 34 to 107 um from the register block, and a few threshold-voltage swaps
of new cells. The stage fails if an existing cell
has changed its master or place, if a new cell stands within 20 um of the
clock root or the SRAM clock source (the nearest is 26.0 um away), or if a
strobe buffer is left without a load.

The change's own cells, as its synthesis gives them (``eco1_cells.txt``):

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - DFFHQNx1, swapped to SDFHx1
     - 32
   * - INVx1
     - 66
   * - AO21x1
     - 34
   * - OA211x2
     - 24
   * - OR2x2, OR3x1, OR4x1, OR5x1
     - 26
   * - AND2x2, AND3x1, AND4x1
     - 18
   * - AO33x2, AO331x1, OA21x2
     - 9

Results
-------

Release sign-off of the layout (``make signoff`` in a fresh clone,
``runs/release.rst``), against lane-r7's own release run:

.. list-table::
   :header-rows: 1

   * - figure
     - lane-r7
     - lane-eco1
   * - cells added (change, repair)
     - 
     - 215 (209, 6)
   * - cells moved, removed, resized
     - 
     - 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 
     - 342
   * - placed cells without taps
     - 34,876
     - 35,091
   * - setup at SS, func
     - +38.6 ps
     - +32.1 ps
   * - hold at FF, both modes
     - +7.6 ps
     - +5.9 ps
   * - static IR drop
     - 0.95%
     - 0.949%
   * - workload power at TT (estimate, assumed SRAM power)
     - 63.5 mW
     - 63.58 mW
   * - DRC, LVS, equivalence, RTL match, frozen
     - pass
     - pass

From the release run's report::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: cells_added=215 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=342
   placed_cells=35091 power_mw=63.5777 ir_drop_pct=0.9494 setup_slack_ns=0.032136 hold_slack_ns=0.005921

The setup figure fell by 6.5 ps with no path changed: sign-off counts the
lane's port budgets from the register nearest the mean clock arrival, and
the new flops moved that mean enough to pick another register (see the runs
below).

An earlier layout of the stage, before each chain took four of the new flops
(commit 0a510dc) and before the flops went on leaves near the mean arrival
(commit 0313f77), was signed off without the function group in
``build/signoff/eco1-lane-b``. It had 218 cells added (209 and 9 repair
buffers), 338 nets rerouted, 35,094 cells, setup +38.8 ps and hold +7.6 ps.
These figures stood in this table until they were corrected to the release
layout's.

``make equiv-lane-eco`` proves the final database equal to the patched RTL
by the equivalence checker (verdict EQUIVALENT, with ``scan_en`` held at 0).

Runs that failed
----------------

- The first stage stopped on a scan link that passes an inverter pair of
  repair (``rebuffer887``). The chain walk now passes inverters, whose pairs
  keep the polarity.
- The next one put its 32 flops four to each chain, at the link whose
  capturing flop lay nearest. In chains 6 and 7 that link ran from
  ``u_cap_stage`` flops 110 um east, and repair placed slew buffers 19.9 um
  from the clock root, which the stage's own check stopped. Links are now
  chosen by the distance of both their ends.
- Another put the 32 flops in groups of four at such links, two groups at
  most to a chain. Chains 0, 1, 3 and 4 grew to 1,150 and the others stayed
  at 1,142, which the floorplan check failed, since the chains must stay
  equal. Each chain now takes four, at its link whose two ends lie nearest.
- With the flops on the nearest ungated leaves, the mean arrival rose by
  0.06 ps at SS, sign-off's helper picked another reference register for
  the lane's port budgets (``u_lane_regs.count[12]`` in place of a
  ``u_downlink.u_buffer`` flop), and the lane's own timing of the MAC
  outputs gained 9.9 ps of path-pessimism credit (20.4 ps against 10.5 ps).
  Flat timing did not change, so the budget table's smallest difference fell
  from +17.4 to +7.3 ps (``u_lane6`` MAC outputs), under the target of
  +10 ps. With the leaves chosen near the mean it is +17.4 ps again.
- One run took the strobe for the new selects from the tree's inverted net
  alone and left ``rebuffer754`` driving nothing. Another, with the strobe
  from that buffer's net alone, read -96 ps at placement and its repair
  widened an existing cell (``_32969_``) into a fill cell's site, which the
  placement check found. The change now has both strobe inputs, and the stage
  checks every existing cell's master after repair.

Not checked here
----------------

The bench, coverage and mutants of the patched RTL ran in their own runs on
the patched copy. Hold at the chain links into gated leaves is read by
sign-off's slack check only.
