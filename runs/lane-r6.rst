Lane, run r6
============

Run r6 is the lane at the head of the RTL after the uplink fix, with the
second set of port budgets from flat timing (mac 0.56 and 0.49 ns, iq 0.20
and 0.64, hub 0.32 and 0.16, sym 0.24, cap 0.71 and 0.64, input and output).
It went from synthesis to GDS and its views in about six minutes at eight
threads.

.. image:: fhl_lane_r6.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold FF
     - cells
     - note
   * - synthesis
     - -89.6 ps, ideal clocks and fan-out wires
     -
     - 29,526 (9,138 registers)
     -
   * - placement
     - -73.0 ps, ideal clocks
     - -16.7 ps
     -
     - 54% utilization, no global-route overflow
   * - clock tree and repair
     - +33.0 ps
     - +8.0 ps
     - 38,766
     - 336 SRAM inputs behind hold cells
   * - detailed route
     - +44.4 ps
     - +6.3 ps
     - 41,063
     - 0 router markers, 57% utilization

Sign-off of r6 (``signoff run signoff/fhl_lane.toml``, every check) passed
26 checks and failed one::

   FAIL  sdc          18 of 22 items passed
           fail input_delay/func: hub_addr[0], ... [0, 0.32] ns against the mean
           clock arrival at SS (min at most 0, max at least 0.35); iq_in_data[0],
           ... [0, 0.2] ns ...; sym_frame[0], ... [0, 0.24] ns ...
           fail output_delay/func: hub_ack, hub_rdata[0], ... [0, 0.16] ns ...

The configuration's entry for every port still held the first budget of
0.35 ns, and a named entry can only tighten it, so the lower second-set
budgets of the hub, iq and sym groups read as looser than allowed. The
entry for every port now holds the loosest of the groups' budgets (0.20 ns
in, 0.16 ns out), and each group keeps its own entry. The layout was not
changed. A second whole run passed all 27 checks, and a third, on the
testbench of commit fef331f, passed them again::

   SIGNOFF PASS fhl_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

Figures of the last run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +49.0 ps, +5.4 ps
   * - bench, gate simulation
     - 15 of 15 items; 24 of 24 (synthesized and final netlists, every start)
   * - coverage
     - 100% of 902 lines, 100% of 472 branches
   * - mutants
     - 29 of 30, and 20 of 20 in control logic
   * - power, workload at TT
     - 63.8 mW (estimate, assumed SRAM power)
   * - static IR drop
     - 0.54% VDD, 0.48% VSS (estimate)
   * - DRC
     - 0 judged markers on 69 of 345 windows

The one surviving mutant, ``prb_buffer.v`` line 52 (the reset term of an
entry's clock gate enable stuck inactive), changes only pad bytes of a
U-plane message's last beat, which the specification leaves undefined.

SRAM clock trials
-----------------

In r6 the SRAM clock pins came 10 to 26 ps ahead of their channel registers
at FF (22 to 37 ps at SS), short of the 45 ps that the clock script aims at,
and hold repair put cells in front of 336 of the 1,178 SRAM inputs, against
18 in lane-r5. Three variants of the clock step were run to global route and
then to detailed route in build folders of their own:

.. list-table::
   :header-rows: 1

   * - variant
     - lead at FF
     - SRAM inputs behind hold cells
     - setup SS, routed
     - cells
   * - r6, branches from the tree two levels below the root
     - 10 to 26 ps
     - 336
     - +44.4 ps
     - 41,063
   * - branches from the root net, aim 45 ps
     - 45 to 50 ps
     - 16
     - +4.4 ps
     - 42,854
   * - branches from the root net, aim 30 ps
     - 30 to 32 ps
     - 178
     - +4.7 ps
     - 41,964
   * - one buffer beside the root driver feeding the SRAM branches
     - 19 to 27 ps
     - 317
     - +39.4 ps
     - 41,223

Eight branches on the root net slowed the leaf buffers at its far ends. At
FF the capture register of ``cap_in`` then came 60 ps after the reference
register of the port budgets, and hold repair put seven buffers on each of
its inputs, which became the worst setup paths. A shared buffer beside the
root driver kept the tree intact but was reached too late for most macros.
The stock clock script was kept. Every variant meets the target of SRAM
input hold at FF without a hold cell on each pin.
