Top-level IR drop
=================

The top's static drop is held to 1.6% per rail (11.2 mV of 0.7 V), its
share of the 2%, with 0.4% left to each partition. Each rail's bumps stand
on a 50 um grid, and every bump feeds its M9 strap at three points along its
16 um pad. The partitions' power is no longer given as fixed ``macro_mw``
figures: each partition counts with the power of its own sign-off run, which
``signoff/sge.toml`` names by report, so the figure follows the layout that
is signed off. In the runs below the partitions' power was 34.4 mW a lane
and 19.5 mW for the ingress, about 159 mW in all.

Where the current enters
------------------------

The drop analysis does not spread a partition's current over its area. It
draws it at one node of each of the partition's M6 pin shapes, the node
nearest the partition's centre. The lane's abstract has ten full-width M6
straps of each rail and a short piece at each end of every strap, so a
lane's current enters at 30 nodes: ten on its centre line (x = 192.024) and
ten at each end. In the run of the last committed layout (``ir-3`` in
the table below) the ten centre nodes of ``u_lane3`` took 22.8 mA of VSS
current, and the worst point is the partition's own node at its centre::

    u_lane3,VSS,M1,192.0240,29.0080,0.016107
    M6,187.7600,51.2730,M6,192.0240,51.2730,1.718e-03
    M6,192.0240,51.2730,M6,198.5600,51.2730,1.622e-03
    M6,63.5200,51.2730,M6,68.9600,51.2730,1.377e-03
    M6,317.3600,51.2730,M6,320.5280,51.2730,2.027e-03

The first two segments run from a centre node to the nearest M7 straps,
4.26 um and 6.54 um away on 0.288 um M6 (1.32 ohm/um). About 1.7 mA over
4.26 um is 9.6 mV, more than half of the 16.1 mV at that point; M7, M8 and
M9 carry the rest. The last two lines are the end pieces of one strap.

In the real layout a lane's cells draw their current all along the M6
straps, and it enters the top's grid at every M6/M7 crossing over the lane.
The grid was therefore sized for both. M7 pairs run every 5.4 um over the
whole die, so no point of a partition's M6 pins lies more than 2.7 um from a
strap of its rail, and one pair stands astride the lanes' centre line,
0.544 um from it on either side. M8 and M9 were widened to carry each
lane's 49 mA across to the bump columns. The analysis's concentrated feed
puts more current into each M6 segment near the centre than the spread
current of the real layout does, so a grid that meets the limit under it
meets it where the current really enters. No analysis of our own with the
current spread over the partitions was run.

Attempts
--------

Each grid was routed clean and checked with ``signoff run --only
power,ir``. Drop in percent of 0.7 V.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - VDD
     - VSS
   * - ir-1
     - M8 and M9 1.6 um straps every 21.6 um, bumps at fixed points
     - error: a bump lies on no VDD wire
     - error
   * - ir-2
     - M9 straps every 25 um through the bumps, M8 every 21.6 um
     - 3.14
     - 3.79
   * - ir-3
     - M7 0.544 um every 10.8 um, M8 1.6 um every 7.2 um, M9 1.6 um every
       12.5 um (the layout of signoff_final)
     - 1.83
     - 2.30
   * - ir-4
     - M7 every 5.4 um, a pair astride the lanes' centre line
     - 1.52
     - 1.75
   * - ir-5
     - as ir-4, M7 0.8 um, M8 2.0 um, M9 3.2 um
     - 1.96, at the reset stages in the channel south of ``u_lane3``
     - 1.35
   * - ir-6
     - M7 0.544 um every 5.4 um, M8 2.0 um, M9 3.2 um
     - 1.27
     - 1.42
   * - ir-7
     - as ir-6, with the partitions and the M7 pattern 3.456 um east for
       the port buffer column (lanes' centre line at x = 195.48)
     - 1.32
     - 1.31

In ir-5 the 0.8 um M7 VDD strap in the channel between the ingress and
the lanes ended 0.008 um from the lane's edge, and the rule that drops M6 to
M7 vias near a partition (to keep their M6 enclosure off the partition's
blocked M6) took out its vias, and those of the strap beside the ingress,
so the channel's rails lost their way up. The grid of ir-6 keeps the M7
straps at 0.544 um, which leaves 0.26 um to the lane's edge, and drops only
vias within 0.1 um of a partition. With the partitions moved east for the
port buffer column (ir-7) it is the grid in the layout. The partitions'
own drop (at most 0.4%) comes on top.
