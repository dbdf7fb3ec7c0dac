Derivative tall, run tall-1
===========================

Derivative ``tall`` is revision ``ready``'s RTL synthesized and laid out
afresh at 875 MHz in the portrait outline of ``doc/floorplan.rst``
(Derivative tall). Run tall-1 is the working build of that layout: each
level through ``make views`` or ``make layout REVISION=tall``, the spare
stage with ``make eco REVISION=tall``, the sign-off command on each level
without ``--record`` and ``make checks REVISION=tall``, at the commits
0205e45 to 6355143. The release run clean-10 repeats it from a fresh clone
(``runs/release_15.rst``).

Synthesis
---------

No level was synthesized anew. The lane and the top read the frozen RTL,
so their netlists are revision 875's, and the ingress reads revision
``ready``'s patched sources against the 875 MHz constraints, which is the
synthesis that revision ``ready``'s proofs already read
(``build/sge_ingress/synth_ready``). The synthesis stamp of each level
found its inputs unchanged. The sign-off command's equivalence check
proves every level's routed netlist equal to its RTL with ``scan_en`` low,
and each round of the spare stage does the same with the project's own
proof.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells, routed
     - spare cells
   * - lane
     - 24,165
     - 27,625
     - 534 (1.97% of the other cells)
   * - ingress
     - 22,705
     - 27,717
     - 573 (2.11%)
   * - top
     - 1,077
     - 5,609
     - 150 (2.75%)

Spare shares are from ``make spare-report REVISION=tall``, fill and taps
left out.

First placement and the spans
-----------------------------

The partitions met timing at placement with the released settings. The
lane's worst placed path had +53.5 ps and the ingress's +9.4 ps, both on
arithmetic inside the units, and the routed layouts ended at +67.6 and
+65.8 ps at SS in the layout tool's own reading. The first
top placement showed finding A1 of ``doc/design_review.rst`` as planned.
Its span table stands in ``doc/floorplan.rst`` (Spans of the first
placement). Lane 0's scan ports were the only spans near zero, at -10.8 ps
(``scan_in[7]``), +6.4 ps (``scan_out[7]``) and +14.6 ps
(``scan_in[6]``). The cause is the wire. Lane 0's scan pins lie 280 um up
the west channel from the south edge, the chains' first and last flops
lie further inside the lane, and the func mode keeps the chip's budgets on
these ports. The coefficients, the shared controls, the
partials, the valid gather and the credits all had more than 480 ps.

Closure by class
----------------

Scan ports of the far lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's scan stage (``flow/sge_lane_tall/scan_retime.tcl``) stitches the
released chains and then puts a scan flop beside the lane's ``scan_in``
and ``scan_out`` pins of every chain. The flops take the chain on both D
and SI, so they shift in either mode, and their outputs feed only SI pins
and ``scan_out``, so no functional cycle changes. The lane is one netlist,
so all four lanes carry them, and every lane chain grows by two flops. The
internal part of each scan path is then a few microns, and the top's wire
keeps the budget.

.. list-table::
   :header-rows: 1

   * - path, setup at SS (ps)
     - first placement
     - placement with the flops
     - final, flat on sign-off's extraction
   * - ``scan_in`` into lane 0, worst chain
     - -10.8
     - -13.1 (ideal clock)
     - +75.5
   * - lane 0 into ``scan_out``, worst chain
     - +6.4
     - +50.9
     - +144.8
   * - lane 1, ``scan_in`` / ``scan_out``
     - +86.7 / +83.2
     - +119.0 / +231.3
     - +136.7 / +181.8

At placement the clock is ideal, and the ``scan_in`` paths of lane 0 still
read short there. After the clock tree the lane's insertion delay moves
their capture later, and the span report on the top's tree gives +63.5 ps
at the least. The hold of the new flops at FF is +33.3 ps at the least
(lane 3's ``scan_in``, flat), and the own budget check reads lane
``scan_out`` hold at +29.8 ps on the strict reading. The top's ``scan_out``
setup on the strict reading is +130.2 ps, where the released block had
+16.3 ps.

Top supply points
~~~~~~~~~~~~~~~~~

The top's first sign-off failed its drop check on one item: the upper
feed point of the top row of VSS bumps, at y = 357.0 um, lay past the end
of the M9 straps at the core's edge (356.4 um). The point moved to 356.0 um,
still under the pad, and ``signoff run --only ir`` gave 0.823% (5.76 mV)
against the 1.6% limit (commit 6355143).

Hold at FF
~~~~~~~~~~

Every level holds with more than the 10 ps that the routed repair aims at
in sign-off's own reading (lane +14.7, ingress +14.1, top +15.6 ps). Flat
timing across the hierarchy reads +9.0 ps on ``e_rg_credit`` into
``u_egress.credit_q``, which is above zero and under the repair target. The
released top had +7.1 ps there, so this was left as it is.

Sign-off of run tall-1
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - ingress
     - top
   * - checks passed
     - 28
     - 28
     - 27
   * - setup at SS, func (ps)
     - +75.3
     - +66.8
     - +73.3
   * - hold at SS / TT / FF (ps)
     - +35.3 / +23.5 / +14.7
     - +39.0 / +23.5 / +14.1
     - +49.9 / +28.0 / +15.6
   * - power at TT on the workload (mW)
     - 34.19
     - 19.62
     - 158.21
   * - static drop
     - 0.230%
     - 0.212%
     - 0.823% (``--only ir``)
   * - utilization, routed
     - 54.52%
     - 53.21%
     - 83.13% of the top's rows
   * - clock latency / skew (ps)
     - 261.5 / 15.3
     - 287.1 / 20.0
     - 446.1 / 29.5
   * - die area (um2)
     - 13,864
     - 13,008
     - 85,968

The bench gives a row every 256 cycles and the first drain beat 8 cycles
after the drain packet at every level. Each partition failed only the
``record`` check, since a working run writes no row to ``runs/signoff.csv``.
The top failed ``record``, ``levels`` (which reads those two verdicts) and
``ir`` (above). Run clean-10 signs off all three with ``--record``.

Own checks
----------

``make checks REVISION=tall`` gave 9 checks with 319 items, none failed.

.. list-table::
   :header-rows: 1

   * - check
     - items
     - result
   * - ``check-eco``
     - 21
     - no existing cell removed, largest move 0.35 um, clock cells unchanged
   * - ``check-scan``
     - 30
     - every chain shifts, lane chains of 1,089 to 1,090 flops
   * - ``check-reset``
     - 6
     - no control output unknown after reset
   * - ``check-flat``
     - 79
     - setup +70.9 ps, hold +9.0 ps, all named paths met
   * - ``check-slvt``
     - 3
     - 0.5% / 0.8% / 0.9% SLVT
   * - ``check-clock``
     - 12
     - every register clock pin reached
   * - ``check-channels``
     - 55
     - outline 1:1.4955, channels 6.48 um, lane 54.5% (54.0% without
       spares), ingress 53.2% (52.6%)
   * - ``check-budgets``
     - 100
     - closest setup +130.2 ps, closest hold +29.8 ps
   * - ``flat-hierarchy``
     - 13
     - flat and hierarchical readings agree

The named paths of the flat check are every lane's ``scan_in`` and
``scan_out`` and ``w_valid`` into ``ready_body`` and ``w_ready`` (+185.0 and
+185.9 ps setup, +58.0 and +59.2 ps hold).

Pictures
--------

Drawn from the merged GDS of the spare stage's results, with the SRAMs and
partitions outlined from their LEF sizes (``make gds-picture
REVISION=tall``).

.. image:: tall_top.png
   :width: 300

.. image:: tall_lane.png
   :width: 500

.. image:: tall_ingress.png
   :width: 120

What was not checked
--------------------

* DRC is sampled, as for every released level, and no extra seeds were
  run for derivative tall.
* The SRAM views are typical only, so paths through the SRAMs are
  estimates.
* The spare stage's first round reads the layout's own extraction at both
  corners, as every later round does, since derivative tall has no earlier
  sign-off to start from.
* The ingress spans of the first placement were read on one placement
  alone; no alternative ingress pin order was tried, since every span had
  more than 150 ps.
