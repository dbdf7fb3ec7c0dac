Floorplan
=========

The die is a 1.5:1 rectangle, long from west to east, built from three
kinds of block. The ingress partition is a full-height column at the west
edge. The four lane partitions are strips stacked north to south east of
it, lane 0 at the north. The egress is flat top-level logic in a column at
the east edge. Data enters at the west, crosses the lanes and leaves at the
east, so every partition sees its inputs on its west side and its outputs
on its east side.

.. image:: layout_placed.png
   :width: 100%

The picture is the placed top (``make place LEVEL=sge``, then
``make layout-picture LEVEL=sge PICTURE_PNG=doc/layout_placed.png``), with
the partitions drawn as their abstracts.

Outline
-------

All coordinates are multiples of 2.16 um vertically (eight rows of 0.27 um,
and 45 M4 tracks of 0.048 um) and 0.432 um horizontally (eight sites, nine
M5 tracks), so every block's rows, pins and supply straps stay on the top's
grids.

.. list-table::
   :header-rows: 1

   * - block
     - size (um)
     - lower left at the top (um)
   * - top die
     - 353.376 x 239.76
     - 0, 0
   * - top core (margin 2.16)
     - 349.056 x 235.44
     - 2.16, 2.16
   * - ``u_ingress``
     - 57.456 x 235.44
     - 2.16, 2.16
   * - ``u_lane0`` to ``u_lane3``
     - 264.384 x 54.0 each
     - 66.096, 183.6 / 123.12 / 62.64 / 2.16
   * - egress column (top rows)
     - about 14 east of a 6.48 channel
     - 336.96, 2.16

The lane height is 200 rows. Four lanes and three 6.48 um channels give
4 x 54 + 3 x 6.48 = 235.44 um, which is also the ingress height. The width
adds the ingress, a 6.48 um channel, the lanes, a 6.48 um channel and the
egress column, so 2.16 + 57.456 + 6.48 + 264.384 + 6.48 + 14.256 + 2.16 =
353.376 um, a ratio of 1.47. Every channel between partitions is 6.48 um,
under the 12 um limit.

Utilization
-----------

Utilization is standard cells, taps and macros over the core, as in
OpenROAD's design area report. The targets (54% in lanes, 52% in the
ingress) hold for the routed design, so the cores are sized from the
synthesized area plus what layout adds:

* The scan swap replaces each DFFHQN (0.29 um2 at x1) by an SDFH
  (0.36 um2), about 0.07 um2 per flop.
* Placement adds port buffers and repair buffers. The lane grew from
  3,197 um2 of synthesized cells to 3,769 um2 placed with taps and scan.
* The clock tree, timing repair and the hold buffers of the scan chains
  are expected to add about 6% of the cell area, 3 points of utilization.

For the lane: 3,551 um2 of macros plus 3,769 um2 of placed cells give
51.3% of 264.384 x 54 um, and 3 more points give 54%. For the ingress:
2,809 um2 of macros plus 3,739 um2 placed give 48.4% of 57.456 x 235.44 um,
and the routed design is expected near 52%. The floorplan check
(``make check-floorplan``) holds placed layouts to the target minus 5 and
plus 2 points, and routed ones to 2 points either way.

Lane
----

The seven SRAMs stand in one row flush with the lane's north edge, so no
short rows are left above them. From west to east:

.. list-table::
   :header-rows: 1

   * - column
     - macro
     - orientation
     - pins face
   * - 1
     - stationary buffer 0 (``u_stat.g_buffer[0]``)
     - R0
     - west, the similarity units
   * - 2
     - stationary buffer 1
     - MY
     - east, pin channel 1
   * - 3
     - row history (``u_hist``)
     - MY
     - east, pin channel 2
   * - 4
     - accumulator banks 0 and 1, stacked
     - MY
     - east, pin channel 3
   * - 5
     - accumulator banks 2 and 3, stacked
     - MY
     - east, the accumulator logic

The stationary buffers and the history serve both sides, so they sit in
the middle, and the banks serve ``lane_cgrad`` only, so they face east.
Each pin channel is 5.616 um wide. Rows stop 3 um short of every macro, so
no row is left in a channel, and a placement blockage keeps each channel
free for the pins' wires. The row starts where the similarity and control
units' share of the cell area ends (``u_sim`` and ``u_ctrl`` against
``u_rgrad`` and ``u_cgrad``, counted from the instance names). The strip
under the macros is 9 um of full-width rows that both sides share.

The ingress interface (``blk_*``, ``row_*``, ``coef_*``, ``part_*``, north
to south) is on the west edge on M4, the egress interface (``rg_*``,
``cg_*``) on the east edge, and ``clk``, ``rst_n``, ``scan_en`` and the
scan ports on the south edge within 8 um of the west end, on M5.

Ingress
-------

The two staging macros (16.72 x 84 um) stand one above the other, flush
with the west edge in the middle of the height (``u_stage_low`` on top),
mirrored so their pins face east to the staging logic. The west stream
enters above and below them: ``w_data[127:0]`` at the north, which feeds
lanes 0 and 1 and the low staging macro, and ``w_data[255:128]``,
``w_valid`` and ``w_ready`` at the south.

On the east edge, each lane's row element and block word
(``row_elem[16k+15:16k]``, ``blk_data[64k+63:64k]``) leave level with lane
k. The probability unit's interfaces (``part_*``, ``coef_*``), the
broadcast row and block controls and ``crd_valid`` sit at the middle of the
east side, around the channel between lanes 1 and 2, where the credit
pipeline arrives. Clock, resets and scan ports are on the south edge near
the east end, beside the channel that carries the clock trunk.

Top pins
--------

``w_*`` are on the west edge, level with the ingress's stream pins. Lane k
fills bits 32k+31 to 32k of ``e_rg_data`` and ``e_cg_data``, so those slices
leave on the east edge level with lane k, and the valids and
``e_rg_credit`` at the middle channel. ``clk``, ``rst_n``, ``scan_en`` and
the 22 scan ports are on the south edge between x = 57 and 72 um, at the
foot of the channel between the ingress and the lanes.

Power grid
----------

Partitions carry M1 and M2 rails and M5 and M6 straps at a 5.4 um pitch
(``flow/pdn_partition.tcl``), and the M6 straps are their supply pins. The
SRAMs' supply pins are M4 bars across each macro, which the M5 straps cross
with vias from a macro grid. The top (``flow/pdn_top.tcl``) repeats the
rails and M5/M6 straps for its own rows, adds M7 straps (0.544 um, 10.8 um
pitch) over the whole die that land on the partitions' M6 pins, and M8 and
M9 straps (1.6 um, 21.6 um pitch) for power only, with the top's supply
pins on M9. The M6 to M7 and M8 to M9 vias are given cut pitches of 0.078
and 0.114 um, because the kit's deck wants more via spacing than pdngen's
default arrays. M8 and M9 have no resistance in the platform, so the final
report needs a ``set_layer_rc`` for them before any drop analysis.

Signals route on M2 to M6 in the partitions and on M2 to M7 at the top.

Scan
----

After the floorplan every DFFHQN is replaced by the SDFH of the same drive
and threshold, with SE on ``scan_en`` (``flow/scan_swap.tcl``). The SDFH has
only QN, so each chain shifts through QN into the next SI and inverts at
every stage: a pattern shifted in comes out bit-inverted after an odd
number of flops. After global placement the flops are cut into vertical
slices of equal count, one chain each, and each chain runs north through
even bands of 10 rows and back south through the odd ones, so it starts
and ends near the scan ports at the south edge (``flow/scan_stitch.tcl``).
The order of every chain is written to
``build/<level>/layout/results/asap7/<level>/base/scan_chains.txt`` for the
scan shift simulation. Timing repair after global placement builds the
``scan_en`` tree, and the flow fails if the port still drives more than 64
loads.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops per chain
   * - ``sge_lane``
     - 4
     - 1,088, 1,089, 1,088, 1,089
   * - ``sge_ingress``
     - 4
     - 1,185, 1,186, 1,186, 1,186
   * - ``sge``
     - 2
     - 267, 268

Placement results
-----------------

From ``make place`` at each level, with the flow of commit 9fd29e7 and the
netlists that ``make synth`` gave from the RTL of that commit. Setup is
at the slow corner with scan flops, clock gates, 5% OCV, the SRAM derate and
the uncertainty, before the clock tree (ideal clocks).

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - utilization
     - cells placed
     - WNS / TNS (ps)
     - worst functional path
   * - ``sge_lane``
     - 264.384 x 54.0
     - 51.3%
     - 25,734
     - +25.7 / 0
     - ``u_stat.select_pipe[2]`` to ``u_rgrad.product5[1][22]``, 22 cells, +35.7
   * - ``sge_ingress``
     - 57.456 x 235.44
     - 48.4%
     - 23,853
     - +18.6 / 0
     - ``u_reduce.u_add_total.sum[16]`` to ``u_prob.u_logit.s1_high[32]``, 19 cells, +18.6
   * - ``sge``
     - 349.056 x 235.44
     - blocks
     - 3,617
     - -41.1 / -215.9
     - ``u_lane0/scan_out[3]`` to ``scan_out[9]``, -22.7

At the top the worst path runs from ``scan_en`` into ``u_lane0`` (-41.1 ps),
and the worst functional paths are the lanes' scan outputs to the chip's
scan ports, which cross up to 180 um of the die against a 515 ps output
budget. The top was placed with the log check relaxed, because the lane's
view leaves ``row_dims[3:0]`` unconstrained (run record First placement). The placement report of each level is
``build/<level>/layout/reports/asap7/<level>/base/3_place_paths.rpt``.
