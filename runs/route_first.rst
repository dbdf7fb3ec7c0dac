First routing
=============

Run route-1 took both partitions from placement to GDS and routed views,
with the flow of commit a257b23 and the netlists that ``make synth`` gave
at that commit, on 8 threads. The top was then placed, given its clock
tree and routed on the views of commit 8839664. Slack is in ps from the
flow's final report, which reads the extracted SPEF for each corner.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - routed utilization
     - cells
     - setup SS (WNS / TNS)
     - hold SS / FF
     - overflow
     - router violations
     - run time
   * - ``sge_lane``
     - 257.04 x 54.0
     - 54.0%
     - 28,666
     - +67.2 / 0
     - +11.8 / +8.6
     - 0
     - 0
     - 1 min from the floorplan
   * - ``sge_ingress``
     - 54.864 x 235.44
     - 52.3%
     - 28,662
     - +59.3 / 0
     - +34.1 / +10.5
     - 0
     - 0
     - 1 min
   * - ``sge``
     - 355.104 x 235.44
     - blocks
     - 9,434
     - +95.9 / 0 (global route)
     - +35.8 / +16.1 (global route)
     - 0
     - 37
     - 4.5 min, 3.8 of them in detailed route

No cell is SLVT at any level, because the flow offers only RVT and LVT
(LVT is 10% of the lane's cells and 14% of the ingress's).

Clock tree
----------

The tree is built on M5 wire values with a 25 ps skew bound. Every SRAM
gets a buffer of its own, fed two stages above the register leaves of its
branch, so it is clocked ahead of the registers that feed it::

    lane SS   SRAM clock pins from 262.6 ps, registers up to 335.4 ps
    ingress   SRAM clock pins from 194.5 ps, registers up to 256.5 ps

Repair after the tree added 1,236 hold buffers in the lane and 1,809 in
the ingress. Most of them sit on the scan chains, whose flops drive the
next flop's SI directly. The clock gates sit a branch early on the tree
(84 ps in the lane against a 323 ps register), which the flow's skew
report counts as 257 ps of setup skew at the gates.

Faults found and fixed
----------------------

* The first detailed route of each partition stopped at 1 or 2 M4 spacing
  faults at the lowest pin of a stacked SRAM, where it abutted the SRAM
  below. The stacked macros now stand 0.432 um apart.
* Detailed routing took up to 10 ps of hold from what global route had
  left, and the first routed lane missed hold by 0.1 ps at FF. The flow
  drops the hold margin before global route, so a hook sets it again, and
  the margin is now 15 ps.
* The flow SDC times ``scan_en`` at the functional period, and its paths
  into the clock gates missed setup by 35 ps, which stopped repair from
  closing the rest. The flow gives the scan ports eight functional periods,
  as the top's SDC does (``flow/scan_ports.sdc``).
* The top found no access to the partitions' M5 pins on their south
  edges. The abstracts blocked every used layer whole, 0.023 um past the
  edge, and the lane's clock pin stood beside an M5 strap's end. The views
  now keep merged shapes, and the lane's south pins moved clear of the
  straps.
* Sign-off's electrical check found ``scan_out[0]`` of the lane driven
  straight by a flop. The post-tree hook buffers such scan outputs.

Sign-off timing
---------------

``signoff run signoff/LEVEL.toml --only slack,electrical`` on the final
DEF of each partition passed both groups, in both modes and at every
corner, within 10 ps of the flow's setup and hold::

    sge_lane     setup +70.7 ps, hold +13.6 ps, electrical 13 of 13
    sge_ingress  setup +72.1 ps, hold +9.3 ps, electrical 13 of 13

Top router violations
---------------------

The top's detailed route ends with 37 violations, so ``make route
LEVEL=sge`` fails and the top has no GDS yet::

    24  Cut Spacing               V6, VDD, at x = 286.25 over lanes 1 and 2
     8  Lef58EolKeepOut           M5, at the west pins of every lane
     4  Lef58SpacingEndOfLine     M5, the same four places
     1  Metal Spacing             M6, VDD along the top edge of u_lane0

Giving the M6 to M7 vias a cut pitch in both directions changed none of
them, so the V6 pairs are not from one via array. The M5 faults are two
neighbouring lane inputs reached by vias from M5 on the same track.

Not checked
-----------

The top was routed on views written before the scan output buffers, and
its tree is the stock one, with the partitions' clock pins at 161 ps and
the egress registers at up to 534 ps. The top did not go through
``signoff run --only slack,electrical``, and no full sign-off was run at
any level.
