Top-level IR drop
=================

The top's static drop is held to 1.4% per rail, its share of the 2%. The
partitions' power (lane 35.0 mW each, ingress 19.5 mW, from their own
sign-off runs) is given to the top's run as ``macro_mw``, so about 161 mW
flows through the top's M7 to M9 grid. The bumps of each rail stand on a
50 um grid. Three grids were tried, each routed clean and checked with
``signoff run --only power,ir``:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M8 and M9 1.6 um straps every 21.6 um, bumps at fixed points
     - error: a bump lies on no VDD wire
     - error
   * - M9 straps every 25 um through the bumps, M8 every 21.6 um
     - 3.14%
     - 3.79%
   * - M9 straps every 12.5 um, M8 straps every 7.2 um
     - 1.86%
     - 2.34%

The worst point of every run is the centre of a lane (``u_lane3`` at
192.0, 29.0 and ``u_lane1`` at 192.0, 150.0), where the partition's whole
power is drawn, not at the bumps or in the channels. The partitions' own
drop (0.25% and 0.32%) comes on top. The last grid is the one in the
layout, and the miss stays in ``signoff/pending`` with its figure. The next
grid to try widens the M7 straps over the lanes, which carry the current
from M8 down to the lanes' M6 pins, and checks whether the drop is spread
over the lanes' pins or drawn at one point.
