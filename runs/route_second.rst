Second routing
==============

Run route-2 rebuilt every level from synthesis to GDS on 8 threads, with
the flow of commit ed41bb0 and the partitions' M5 straps at 2.7 um (commit
0d2fb99). It is the first run in which the top routes clean and reaches
GDS, merged with the partitions' GDS. Slack is in ps from the flow's final
report on the extracted SPEF of each corner.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - setup SS (WNS / TNS)
     - hold SS / FF
     - global route overflow
     - router violations
     - run time
   * - ``sge_lane``
     - 28,625
     - +74.3 / 0
     - +5.2 / +1.7
     - 0
     - 0
     - 76 s, views included
   * - ``sge_ingress``
     - 28,574
     - +68.9 / 0
     - +37.3 / +13.4
     - 0
     - 0
     - 66 s, views included
   * - ``sge``
     - 8,897
     - +69.1 / 0
     - +21.4 / +9.8
     - 13 edges after the first pass, none left at the end
     - 0 (37 in route-1)
     - 139 s

No cell is SLVT at any level (``make check-slvt``).

Router violations
-----------------

The 37 markers of route-1 came from the partition abstracts, in two ways.

The top's core grid repeats the M5 and M6 straps for its own rows. The
abstracts written by the stock command keep the partitions' shapes merged
into blocks, with gaps between them, and pdngen ran the top's straps into
those gaps (down to x = 274 um inside lane 2, for example). Where such an
M6 strap ended under an M7 strap (x = 286.22 um, lanes 1 and 2; x = 296.8
um, lane 0), the core grid and the partition grid each dropped a via
array on the same overlap, 1 nm apart::

    via6_7_35_288_4_1_78_78   286.220 - 286.254
    via6_7_101_288_4_1_78_78  286.220 - 286.320
    via6_7_34_288_4_1_78_78   286.286 - 286.320

That gave the 24 V6 cut spacing markers, and a third such strap ran 0.039 um
from a lane 0 shape (the M6 spacing marker). A macro grid ``-halo`` did not
keep the straps out. A hook after the grid (``flow/pdn_top_post.tcl``) now
cuts the top's M5 and M6 straps back to 0.3 um outside every partition and
removes the vias below M7 left inside one, keeping the partition grid's
vias on the M6 supply pins. ``check_power_grid`` still finds both nets
whole.

The merged M4 block of the lane's abstract ran from x = 0 to 0.248 um along
its whole west edge, over the pins, so the router could reach those pins
only by a via from M5. Two neighbouring pins 0.288 um apart got M5 stubs on
the same track at x = 63.564 um, 0.026 um end to end (the 12 end-of-line
markers, three at each lane). The abstract now has a window through the
blocks in front of every signal pin (``flow/abstract_lef.tcl``), blocked at
minimum width around it, and the top reaches the pins in M4 from the
channel.

Blocking M5 and M6 of the partitions whole was tried first. It stops the
straps too, but the top's port buffers for ``w_*`` stand east of the
ingress, so each of the 258 ``w_*`` nets crosses the ingress twice, and global
route then overflowed on 5,000 gcell edges. The gaps in M2 to M6 stay open.

Clock tree
----------

The top keeps the stock tree. The tree builder reads the insertion delay
of each partition from its view (``max_clock_tree_path``) and balances the
partitions' registers, not their clock pins, so the ingress's pin is reached
about 80 ps after the lanes'. Late arrival at SS, with the partitions'
registers taken from each level's own tree::

    u_lane0..3/clk  148 to 154 ps, registers a further 301 to 370 (mean 334)
    u_ingress/clk   231 ps, registers a further 214 to 264 (mean 238)
    top registers   446 to 484 ps (mean 451)

At FF the same sums are about 265 ps in the lanes, 259 in the ingress and
253 at the top.

Flat timing
-----------

``make check-flat`` on the routed levels passed all 17 checks. The worst
path through each boundary is a scan port, in func mode::

    875 MHz func SS  setup +68.9  hold SS +32.9  FF +8.5
    910 MHz func SS  setup +27.0
    boundary setup SS (func, 875 / 910): ingress in +132.5 / +110.6,
      ingress out +182.0 / +160.1, lane 0 in +136.0 / +114.1,
      lane 0 out +127.7 / +105.8, lane 1 out +100.0 / +78.1,
      lane 3 in +261.0, lane 3 out +189.5
    boundary hold FF: lowest +22.5 (scan_in into lane 3)

Before the scan ports' multicycle was cut back to ``scan_en``, the same
check missed setup by 255 ps from lane 0's chain output to ``scan_out[9]``,
which the layout had not repaired.

GDS
---

The flow's GDS has pins on datatype 251 and drawn metal on 0, which is all
the kit's deck reads. The GDS step now copies any pin shape without drawn
metal to datatype 0. The partitions and the final top have none; an earlier
top of this run had three, on M4. The machine notes' copy from datatype 16
to 20 is a sky130 one: on ASAP7, 16/0 is LIG and 20 is M2.

``signoff run --early`` on each level's final DEF passed (5 of 5 at each
level).

Not checked
-----------

No ``signoff run --only slack,electrical`` was run on the top, and no full
sign-off on any level of this run. The top's signals still route over the
partitions in the gaps of their abstracts on M2 to M6, so coupling to the
partitions' own wires is not in the flat timing. The lane's hold at FF
ends at +1.7 ps in its own run, under the 15 ps margin, and flat timing
reads +8.5 ps there. The lane's south pins were placed for M5 straps at
5.4 um, and ``scan_in[3]`` now abuts a strap of the 2.7 um grid 0.16 um
above it.
