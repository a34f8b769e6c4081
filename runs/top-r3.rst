Top, run r3
===========

Run r3 placed the routed lane of lane-r6 (its LEF, Liberty at SS, TT and FF,
each written in a session of its own, and GDS) in all eight places and took
the top to GDS at eight threads in about six minutes, with the same scripts
as top-r2. The trunk was balanced again to the lane's new insertion.

.. image:: fhl_top_r3.png
   :width: 720

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF, func
     - hold FF, shift
     - overflow
     - cells
   * - synthesis
     - -181.2 ps, ideal clocks and fan-out wires
     -
     -
     -
     - 23,749 (8,548 registers)
   * - placement, ideal clocks
     - +64.0 ps
     - +8.2 ps
     -
     - 0
     - 32,941
   * - clock tree and repair
     - -34.5 ps
     - +10.0 ps
     - +0.6 ps
     -
     - 40,886
   * - global route and repair
     - +28.6 ps
     - +10.0 ps
     -
     - 0
     - 41,758
   * - detailed route
     - +29.3 ps
     - +8.2 ps
     - +0.2 ps
     - 0 router markers
     - 41,758

After routing the strip registers arrive at 535 to 550 ps and the lanes'
registers at 533 to 543 ps at SS (343 to 352 ps at FF). Hold repair placed
8,479 cells (8,683 in top-r2), almost all on port paths, for the reason
given in the top-r2 record.

The flow's shift-mode hold of +0.2 ps is on ``reg_addr[1]`` into the hub's
request register. Sign-off's own extraction reads it as +8.4 ps, so no ECO
was run.

Sign-off timing (``--only timing``, every check of the group)::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   figures: setup_slack_ns=0.028315 hold_slack_ns=0.008436

Flat timing of lane-r6 in top-r3 (``make flat-timing``), worst slack of each
session:

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
   * - func SS
     - +26.1 ps (``iq_out_ready[6]`` into its station)
     - +22.3 ps
   * - func FF
     - +215.2 ps
     - +6.3 ps
   * - shift SS
     - +984.2 ps
     - +22.3 ps
   * - shift FF
     - +992.3 ps
     - +3.6 ps

The budget table (``doc/budget_table.rst``) has positive flat slack in every
row, worst setup +91.1 ps and worst hold +14.2 ps over 72 rows. Two rows show
the top taking more than the second set allows: the hub outputs of
``u_lane0`` (difference -72.2 ps, flat slack +552.4 ps) and the symbol inputs
of ``u_lane7`` (-1.0 ps, flat slack +522.8 ps). The project's top checks
(channels, SLVT share, port register skew at every lane, both modes, SS and
FF) all passed; SLVT cells are 3.1% of the lane and 3.5% of the top.

A whole sign-off run of top-r3 passed 25 checks, among them bench,
coverage, mutants, power, lvs and routing, and failed two before it was
stopped during DRC. A DRC run of its own on the same GDS passed, with the
deck on 684 of the die's 3,420 windows, in 83 minutes::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.8149 % (at most 2), 26.7 mV at u_lane5 (1302.78, 94.257)
           fail drop/VSS: 3.9224 % (at most 2), 27.5 mV at u_lane0 (123.417, 93.873)
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload,seed=1: fails from seed1, seed2, ones: BENCH FAIL,
           after: ERROR cycle 2: reg_ack without a request

The gate simulations start with ``ctrl_rst_n`` low and every register at a
random value or at one, and the bench judged ``reg_ack`` at the first
``ctrl_clk`` edges, before the control reset had acted. The bench's
power-up window on the control side was corrected (top-r5 record).

The drop analysis draws each lane's 63.8 mW from its M6 pins at the lane's
middle, so one M7 strap and the mesh around it carried a whole lane's
current. Top-r4 and top-r5 changed the grid to answer that.
