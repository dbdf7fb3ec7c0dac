Floorplan
=========

The die is a 1.5:1 rectangle, long from west to east, built from three
kinds of block. The ingress partition is a full-height column at the west
edge. The four lane partitions are strips stacked north to south east of
it, lane 0 at the north. The egress is flat top-level logic in a column at
the east edge. Data enters at the west, crosses the lanes and leaves at the
east, so every partition sees its inputs on its west side and its outputs
on its east side.

.. image:: layout.png
   :width: 100%

The picture is the finished top of run clean-4, drawn from its merged GDS
by ``make gds-picture LEVEL=sge GDS_PICTURE_PNG=doc/layout.png`` on that
run's build. It draws M1, M4 and M7 alone (the rows of cells, the
partitions' wiring and the top's own wires and straps), with the SRAMs
outlined in red and the partitions in black. The white gaps
between the partitions are the channels.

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
     - 359.424 x 239.76
     - 0, 0
   * - top core (margin 2.16)
     - 355.104 x 235.44
     - 2.16, 2.16
   * - port buffer column (top rows)
     - 3.456 wide, rows 2.376 of it
     - 2.16, 2.16
   * - ``u_ingress``
     - 54.864 x 235.44
     - 5.616, 2.16
   * - ``u_lane0`` to ``u_lane3``
     - 257.04 x 54.0 each
     - 66.96, 183.6 / 123.12 / 62.64 / 2.16
   * - egress column (top rows)
     - 26.784 east of a 6.48 channel
     - 330.48, 2.16

The height is set by the lanes. A lane is 200 rows high, and four lanes
with three 6.48 um channels give 4 x 54 + 3 x 6.48 = 235.44 um, which is
also the ingress height, so the die is 239.76 um high with its margins.
The die must be a 1.5:1 rectangle, which asks for 1.5 x 239.76 = 359.64 um
of width. The nearest multiple of 0.432 um is 359.424 um (832 sites), a
ratio of 1.4991, 0.06% under 1.5.

The partition widths come from their routed utilization (below), so the
egress column takes what is left of the width: 359.424 - 2 x 2.16 - 3.456 -
54.864 - 6.48 - 257.04 - 6.48 = 26.784 um. The 3.456 um column west of the
ingress holds the port buffers of the west stream, since sign-off wants a
buffer at every port that switches and the ingress would otherwise fill
the core's west edge. Every channel between partitions
is 6.48 um, under the 12 um limit. The floorplan check holds the top to
1.5:1 within 0.5% and every channel between partitions to 12 um.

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

At 264.384 um the first lane came out of routing at 52.5%, and the first
ingress, at 57.456 um, at 49.8%, so both were narrowed. The lane's routed
design holds 7,494 um2 (macros, cells and taps, without fillers), and
7,494 / (257.04 x 54) = 54.0%. The ingress holds 6,756 um2, and
6,756 / (54.864 x 235.44) = 52.3%. Placement to routing added about 2.5
points on the lane and 3.5 on the ingress, most of it hold buffers for the
scan chains. The floorplan check (``make check-floorplan``) holds placed
layouts to the target minus 5 and plus 2 points, and routed ones to 2
points either way.

Lane
----

The seven SRAMs stand in one row flush with the lane's north edge, so no
short rows are left above them. From west to east:

.. image:: lane.png
   :width: 100%

The lane of run clean-4, drawn as the top above (``make gds-picture
LEVEL=sge_lane GDS_PICTURE_PNG=doc/lane.png``), north up.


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
     - accumulator banks 0 and 1, stacked 0.432 um apart
     - MY
     - east, pin channel 3
   * - 5
     - accumulator banks 2 and 3, stacked 0.432 um apart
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
scan ports on the south edge near the west end, on M5. The M5 straps reach
the south edge in pairs every 2.7 um (the first spans 0.24 to 0.552 um), and
the top's router finds no way into a pin that faces a strap's end, so the
pins are spread over the free spans between the pairs, 0.15 um clear of
each (0.702 to 2.79 um and 3.402 to 5.49 um). The floorplan check fails any
signal pin whose first micron of access comes within 0.1 um of a supply
strap. The ingress's south pins keep clear of its straps the same way.

A bank pair stands 0.432 um apart (nine M4 tracks). The upper bank's
lowest pin lies 0.048 um above its edge, and where the banks abutted its
wire broke the spacing to the lower bank's obstruction.

Ingress
-------

.. image:: ingress.png
   :align: right

The ingress of run clean-4 is drawn at the right (``make gds-picture
LEVEL=sge_ingress GDS_PICTURE_PNG=doc/ingress.png``), north up, with its
two staging macros in red on the west edge.

The two staging macros (16.72 x 84 um) stand one above the other, 0.432 um
apart for the same reason as the lane's banks, flush with the west edge in
the middle of the height (``u_stage_low`` on top),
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
the 22 scan ports are on the south edge between x = 60.5 and 75.5 um, at the
foot of the channel between the ingress and the lanes.

Power grid
----------

Partitions carry M1 and M2 rails, M5 straps at a 2.7 um pitch and M6
straps at 5.4 um (``flow/pdn_partition.tcl``), and the M6 straps are their
supply pins. The
SRAMs' supply pins are M4 bars across each macro, which the M5 straps cross
with vias from a macro grid. The top (``flow/pdn_top.tcl``) repeats the
rails and M5/M6 straps for its own rows, adds M7 straps over the whole die
that land on the partitions' M6 pins, and M8 and M9 straps for power only,
with the top's supply pins on M9. The upper grid is sized for the current
of a lane, 49 mA on each rail, which enters the top's grid from the lane's
M6 straps (0.288 um, 1.32 ohm/um):

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of each rail (um)
     - set by
   * - M7
     - 0.544
     - 5.4
     - no point of a partition's M6 more than 2.7 um from its rail's strap,
       and a pair astride the lanes' centre line, where the drop analysis
       feeds each lane's current (``runs/ir_top.rst``)
   * - M8
     - 2.0
     - 7.2
     - carries each lane's current across to the M9 straps, 1.6 um apart
   * - M9
     - 3.2
     - 12.5
     - one strap of each rail through every bump of its 50 um grid

Every crossing of an M7 strap with a partition's M6 pin of its rail has a
via array. The drop at the top is 1.27% on VDD and 1.42% on VSS against
1.6% (run ir-6, ``runs/ir_top.rst``). The M6 to M7 and M8 to M9 vias are given cut pitches of 0.078
and 0.114 um, because the kit's deck wants more via spacing than pdngen's
default arrays. The top's own M5 and M6 straps stop 0.3 um short of every
partition (``flow/pdn_top_post.tcl``). Where one ended under an M7 strap the
core and partition grids both dropped vias there, which broke the V6 cut
spacing, and an M6 to M7 via left across a cut-back strap within 0.1 um of a
partition broke M6 spacing to the partition's blocked M6, so those vias are
removed.
M8 and M9 have no resistance in the platform, so the top's
final report sets them to 8.4e-3 and 8.9e-3 ohm a square first
(``flow/sge/final_pre.tcl``).

Signals route on M2 to M6 in the partitions and on M2 to M7 at the top.

Partition abstracts
-------------------

The top places each partition as its LEF, written from the routed
partition (``flow/abstract.tcl``). The LEF blocks M1 to M6 over the whole
outline, so the top's nets cross a partition on M7 alone, and a partition
that is rerouted later (the 910 MHz ECO) cannot meet a top wire that its
own router never saw. Every signal pin gets a window through the blocks,
one spacing wider than the pin on either side and one pitch deep, inside a
zone that is blocked at minimum width (``flow/abstract_lef.tcl``). The top
then enters each pin in its own layer from the channel. The floorplan check
counts the top's signal wires on M1 to M6 inside any partition outline on
the routed top, and fails on any: the layout before this change had 15,525
such pieces, mostly the ``w_*`` nets to port buffers east of the ingress.
Sign-off wants a buffer at every port that switches, so the west stream's
port buffers now stand in the column of rows west of the ingress (Outline),
and the ingress repairs 25 ps more hold on its west stream in its own
layout, since that column leaves little room for hold buffers.

GDS
---

The GDS carries pins on datatype 251 and drawn metal on datatype 0, and the
kit's DRC deck reads datatype 0 only. After each level's GDS the flow copies
any pin shape without drawn metal under it to datatype 0
(``flow/gds_pins.py``). The top's GDS holds the partitions' GDS.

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
     - 1,087, 1,088, 1,087, 1,088
   * - ``sge_ingress``
     - 4
     - 1,150, 1,151, 1,151, 1,151
   * - ``sge``
     - 2
     - 267, 268

Clock tree
----------

Each partition's tree is built after placement on M5 wire values, with
skew bounded at 25 ps. The SRAMs are taken off the clock before the tree is
built. Each then gets a buffer of its own, fed two stages above the
register leaves of its branch (in the lane, below its unit's clock gate), so
it is clocked about 60 ps ahead of the registers that write it and needs
fewer hold buffers on its inputs. After the tree the flow SDC is read again,
so the port delays count from the registers' mean clock arrival, and
timing is repaired with 50 ps of setup and 15 ps of hold margin.

The top's tree is the one the tree builder made, and it has the shape the
plan asks for: a trunk up the channel between the ingress and the lanes,
with a tap to each partition's clock pin. The root buffer
(``clkbuf_0_clk``, BUFx10) stands in that channel at y = 92 um, fed from
the ``clk`` pin at the foot of the channel. Each lane's clock pin, at the
lane's south-west corner, is reached through one leaf buffer in the channel
beside it, and the ingress's pin, at its south-east corner, through two
buffers down the channel. The top's own registers (reset stages, credit
pipeline, egress) hang on deeper branches of the same root.

The partitions' views carry their insertion delay as ``max_clock_tree_path``
(about 310 ps in the lane and 230 ps in the ingress at SS), and the builder
balances the partitions' registers against the top's own, not their clock
pins. So the lanes' pins are reached first and the ingress's about 70 ps
later, which does what a trunk with a delayed ingress tap would, and the
top's registers last. We keep this tree, since a trunk scripted by hand
would have to repeat that balance, and the 910 MHz ECO freezes it. Late
arrival at SS in the clean rebuild's top (run clean-1, whose slack, drop
and power figures run clean-3 repeats exactly), in ps:

.. list-table::
   :header-rows: 1

   * - sink
     - tap buffers
     - clock pin
   * - ``u_lane0`` to ``u_lane3``
     - 1 (BUFx5 to BUFx8, in the channel at the lane's south-west corner)
     - 166 to 175
   * - ``u_ingress``
     - 2 (BUFx4, BUFx8, down the channel to its south-east corner)
     - 241
   * - top registers (``u_egress``)
     - up to 8
     - about 409

Flat timing across the hierarchy (``make check-flat``) judges the balance
at 875 and 910 MHz, setup at SS and hold at SS and FF.

Spare cells
-----------

Revision spare adds spare cells to every level, so that a change found
after a base tapeout can be made in the metal layers alone. A spare gate
sits in the rows with every input on its cluster's tie cell (TIELO) and
its output open, and a change rewires it from V1 up. The spares are
dont_touch, so no later timing round resizes or removes them.

What a late change needs
~~~~~~~~~~~~~~~~~~~~~~~~

Most late changes land in control logic, not in the datapaths, and are one
or two gates deep: an extra term in an enable, a select that takes another
condition, a counter limit, a flag that waits one more cycle. By level:

* In the ingress, the packet decode and the pin registers take a new header
  field or type, which means a compare of up to 32 bits joined into an
  existing one. The schedulers (``u_sched``) and the probability unit's
  selects (``u_prob.term_*``, ``u_prob.sequence_*``) take extra terms in
  their issue and select logic.
* In the lane, the lane control (``u_ctrl.stage*``), the accumulator
  control (``u_cgrad.clear*``, ``drain_*``, ``line_*``), the row-gradient
  and similarity pipelines' valids and the pin registers of the pass.
* At the top, the egress valids and credit, and the credit and reset
  pipelines in the channels, where a change is a stage more or an inverted
  sense.

Wire budget
~~~~~~~~~~~

A spare is further from its loads than a cell that placement put there, so
its distance is what limits it. Every micron of M2 or M3 adds about
0.17 fF, which an x1 SLVT gate drives at SS at about 4.4 ps per fF (NAND3x1
at 20 ps input slew), so 0.75 ps per micron, and the next gate sees a
slower edge on top. The worst 1 GHz control paths have 10 to 40 ps of
slack, and the key compare into ``header_unkeyed_q`` about 28 ps at SS, so
a change there has room for about 35 to 45 um of added wire. A spare put
into a connection adds wire both to and from itself, about twice its
distance from the cells it joins, so a spare should sit within about 20 um
(Manhattan) of them.

A grid of clusters with column pitch ``p_x`` and row pitch ``p_y`` puts every
point within ``(p_x + p_y) / 2`` of a cluster centre. That gives the grids
below:

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch (um)
     - farthest point (um)
   * - ``sge_ingress``
     - 3 columns, 10 rows
     - 18.3 x 23.5
     - 20.9
   * - ``sge_lane``
     - 12 columns, 3 rows
     - 21.4 x 18.0
     - 19.7
   * - ``sge`` (egress column)
     - 1 column, 4 rows
     - 34.3 x 58.9
     - 46.6

Grid points on an SRAM and its 2 um halo are dropped. At the top the grid
covers the egress column only, since the rest of the top is partitions and
channels. The egress is mostly output registers with 35 ps of slack at SS,
so its wider pitch stands there.

Clusters
~~~~~~~~

Four kinds of cluster are used, each with one tie cell. ASAP7 draws its
2:1 multiplexer only at the xp sizes that the flow bars, so an AO22 with an
inverter of the cluster serves as the multiplexer.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - threshold
     - where
   * - general
     - INV, BUF, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21, NAND3,
       NOR3, AO22, SDFH (14)
     - LVT
     - grid points
   * - control
     - 3 INV, 2 BUF, 2 NAND2, 2 NOR2, AND2, OR2, XOR2, XNOR2, AOI21, OAI21,
       AOI22, OAI22, 2 NAND3, 2 NOR3, AO22, SDFH (23)
     - SLVT
     - control registers
   * - decode
     - 4 INV, 2 BUF, 2 NAND2, 2 NOR2, 5 NAND3, 7 NOR3, OR3, OR4, AND2, XNOR2,
       AO22, 2 SDFH (29)
     - SLVT
     - ingress key register and high pin registers
   * - channel
     - INV, BUF, NAND2, NOR2, AND2, OR2, AO22, SDFH (8)
     - SLVT
     - top's channel registers

Control and decode clusters stand at the mean place of the registers that
``flow/LEVEL/spares.tcl`` names for them. Their gates are SLVT, because a
change there lands on the level's tightest paths, where RVT gates miss on
gate delay alone. The flops keep the layout's RVT SDFH.

The decode clusters are sized for the case that the spares must carry: a
compare of another 32-bit header field joined into an existing one. With
3-input gates that is a tree of four or five gates in series, and it needs
about 12 three-input gates, four 2-input gates and the join, far more than
the one or two 3-input gates that an even spread of 2% gives a cluster.
Two decode clusters stand in the ingress, one at ``header_unkeyed_q`` and one
at the pin registers of bits 95:64, and hold 10 NAND3, 14 NOR3, 4 NAND2 and
4 NOR2 between them.

Every spare flop's D, SI and SE sit on the tie cell, and its clock pin is
put on the leaf net of the nearest flop. A flop with its clock tied off
would be an unclocked register, which sign-off's constrained check fails.
No clock cell changes, so the tree's skew moves only by the new pins' load.

Counts
~~~~~~

In the stage's first runs (spare-1 for the partitions, spare-2 for the top,
``make spare-report``), counted against the level's standard cells with
fill and taps left out:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares with ties
     - share
     - spare area (um2)
     - utilization without, with
   * - ``sge_ingress``
     - 31
     - 558
     - 2.06%
     - 71.0
     - 52.73%, 53.28%
   * - ``sge_lane``
     - 32
     - 534
     - 1.95%
     - 67.6
     - 54.00%, 54.48%
   * - ``sge``
     - 9
     - 120
     - 2.30%
     - 14.7
     - (partitions)

The utilization targets (54% in the lane, 52% in the ingress) are the
function's, and the spares add half a point. Half of the cells of each
partition lie within 9.5 um of a spare of every common type, and 90% within
16 um. The report gives the full spread by type.

Budget of revision ready's change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision ready reads ``w_valid`` ahead of its pin register, so the change
has to carry the port's input path across the ingress to the ready
registers. We read the places and slacks below from revision key's routed
ingress with its extraction from run clean-8, before the stage was written.
Places are cell origins in um, and the port is at the south end of the
west edge.

.. list-table::
   :header-rows: 1

   * - what
     - cell
     - place
   * - ``w_valid`` port
     - 
     - (0.0, 1.0)
   * - input buffer
     - ``input403`` (BUFx2)
     - (2.9, 27.8)
   * - hold buffers into the pin register
     - ``hold4545``, ``hold4546``, ``hold4925`` (BUFx2)
     - (40.8 to 41.3, 79.4 to 79.9)
   * - pin register ``valid_q``
     - SDFH
     - (40.7, 79.7)
   * - ``ready_body`` and ``w_ready``
     - SDFH
     - (40.7, 137.2) and (40.6, 138.0)
   * - body counter ``outstanding``
     - SDFH
     - (44.5 to 47.8, 141.5 to 143.9)
   * - unused SLVT control clusters
     - ``block_control``, ``parse_count``, ``sched_rows``, ``sched_issue``
     - (33.6 to 48.6, 136.9 to 141.8)
   * - unused SLVT control cluster halfway
     - ``decode_control``
     - (40.6 to 43.4, 114.2 to 115.3)

The input buffer's run to the hold buffers is already 90 um long, and the
ready registers sit 58 um further north, so ``w_valid`` reaches them over
about 150 um of wire from the input buffer. The rest of the cone (the
count compare, ``in_body``, ``body_open``, the reset term) stands within
5 um of the ready registers, so the owed term is formed there from
registers and ``w_valid`` joins it at the last gate.

Setup at SS counts from the input buffer's output, 932.8 ps after the
edge (258.3 ps of clock latency, the 600 ps input budget, the port and
the buffer). ``ready_body`` requires its input by 1,154.9 ps, so 222 ps
remain for wire and gates. With about 0.17 fF and 32 ohm a micron on M2
to M4, the 58 um branch adds about 10 fF and 2 kohm, which a BUFx2
drives at SS in about 30 ps. An x1 SLVT gate with its output beside the
registers takes 15 to 30 ps, and the ``w_ready`` register's AO21 another
25 ps. From a tap after the hold buffers (1,043 ps at SS), that leaves
about 50 ps at ``w_ready``, and each hold buffer skipped gives back 25 to
60 ps.

Hold at FF sets how far ahead of the hold buffers the tap may go. After
all three, ``w_valid`` arrives at 209.3 ps and ``ready_body`` needs it
after 165.4 ps, so one x1 gate of about 10 ps leaves about 54 ps in
sign-off's constraints. The layout's constraints give the west inputs
25 ps more hold than sign-off, for the chip's port buffers in the narrow
column west of the ingress, so about 29 ps there. Each hold buffer skipped
costs 11.5 to 30 ps at FF. The stage moves the tap ahead one buffer at a
time while the estimate in the layout's constraints stays at or above
15 ps, which we expect to skip the last buffer only.

The change takes SLVT control spares within 4 um of the ready registers:

.. list-table::
   :header-rows: 1

   * - term
     - spare
     - inputs
   * - count above the firing beat, out of reset
     - NOR3 of ``sched_rows``
     - count zero, last beat firing, reset
   * - in a body, open and ready raised
     - NOR3 of ``block_control``
     - ``in_body`` and ``ready_body`` (QN), body closed
   * - owed term, low when owed
     - NAND3 of ``block_control``
     - the two above and the compare's "not above"
   * - last gate into ``ready_body``
     - OAI21 of ``block_control``
     - owed term, ``w_valid``, the old term (low when it would raise)

The ``w_ready`` register's AO21 takes the OAI21's output in place of the
old ``ready_body`` term. If setup had not fit, the next steps were a spare
BUFx4 of ``decode_control`` as a repeater halfway, or the tap ahead of
more hold buffers.

Derivative tall
---------------

Derivative ``tall`` is revision ``ready``'s function laid out afresh from
RTL at 875 MHz in a portrait outline. The released die is turned a quarter,
so it is 1.5 times as long from south to north as it is wide, and its area
stays within the released die's. The blocks keep their roles and their
order from west to east: the ingress is a full-height column at the west
edge, the four lanes are strips stacked east of it with lane 0 at the north,
and the egress is a column at the east edge. Every pin keeps its edge. The
west stream enters on the west edge, the east streams leave on the east
edge, and ``clk``, ``rst_n``, ``scan_en`` and the scan ports are on the south
edge, which is now the short one. The settings are in ``flow/sge_tall``,
``flow/sge_lane_tall`` and ``flow/sge_ingress_tall``, and ``make ...
REVISION=tall`` builds each level in ``build/LEVEL_tall``. The lane's pin and
macro scripts, the ingress's macro script and both power grid scripts are
the released ones, since they derive from the outline.

Outline of the portrait die
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Coordinates stay on the released grids, multiples of 2.16 um vertically and
0.432 um horizontally.

.. list-table::
   :header-rows: 1

   * - block
     - size (um)
     - lower left at the top (um)
   * - top die
     - 239.76 x 358.56
     - 0, 0
   * - top core (margin 2.16)
     - 235.44 x 354.24
     - 2.16, 2.16
   * - port buffer column (top rows)
     - 3.456 wide, rows 2.376 of it
     - 2.16, 2.16
   * - ``u_ingress``
     - 36.72 x 354.24
     - 5.616, 2.16
   * - ``u_lane0`` to ``u_lane3``
     - 168.912 x 82.08 each
     - 48.816, 274.32 / 185.76 / 97.2 / 8.64
   * - egress column (top rows)
     - 13.392 east of a 6.48 channel
     - 224.208, 2.16

The width is the released height, 239.76 um (555 sites). A 1:1.5 die then
asks for 1.5 x 239.76 = 359.64 um of height, which is 166.5 steps of
2.16 um. 167 steps (360.72 um) would give 86,486 um2, more than the released
86,176 um2, so the die is 166 steps high: 358.56 um, 85,968 um2 and a ratio
of 1.4955, 0.3% under 1.5. The floorplan check allows 0.5%.

From west to east the die is 2.16 + 3.456 + 36.72 + 6.48 + 168.912 + 6.48 +
13.392 + 2.16 = 239.76 um: margin, port buffer column, ingress, channel,
lanes, channel, egress column and margin. The lanes take the width that the
ingress, the channels and the egress column leave, 235.44 - 3.456 - 36.72 -
2 x 6.48 - 13.392 = 168.912 um (391 sites). Up the die the core is
354.24 um (1,312 rows), which is also the height of the ingress. A lane is
82.08 um high (304 rows), so four lanes and three channels take 4 x 82.08 +
3 x 6.48 = 347.76 um. The remaining 6.48 um is a fourth channel under lane 3
along the south edge, where the clock, reset and scan ports enter. Lane 3
therefore starts at y = 8.64 um, the lanes repeat every 88.56 um, and lane 0
ends flush with the ingress at y = 356.4 um.

Partition sizes
~~~~~~~~~~~~~~~

Each partition is sized from its routed area as released, with room for its
spare cells at its utilization target. The released lane's routed design
holds 7,494 um2, and at 54% it asks for 13,878 um2 (the area goal is
13,881 um2). At the width of 168.912 um, 304 rows give 13,864 um2, which puts
the released lane's routed area at 54.05% and about 54.5% with its spares. A lane one
step of 2.16 um higher would not fit four times into the core.

The ingress is a full-height column, so its area sets its width. At the
released ingress area (12,917 um2) the column would be 36.288 um wide (84
sites). The released ingress with its spares holds 6,882 um2 (53.28% in
revision spare), and in that column it would start at 53.5%. That is too
close to the floorplan check's 54% before the taller clock tree, the scan
chains and the repeaters go in, since the released ingress grew by 3.5
points from placement to routing (design review, finding A2). The column is
therefore one site wider, 36.72 um (85 sites, 13,008 um2, about 52.9% with
spares), and the egress column gives up the 0.432 um, so the die stays as
derived above. The ingress area goal is 13,008 um2.

Macros in the new shapes
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's macro row is the released one (Lane above): five columns of
16.72 um and three pin channels of 5.616 um, 100.448 um wide and 43.632 um
deep at the bank pairs, flush with the north edge. In the 82.08 um strip it
leaves 38.4 um of rows under it, where the released lane had about 10 um.
The row starts where the west units' share of the cell area ends. In the
tall lane the two shares are nearly equal, so the row stands at x =
34.128 um with about 34 um of rows on either side of it (run tall-1).

The ingress's two staging macros (16.72 x 84 um) stand flush with the west
edge in the middle of the height as released, 0.432 um apart, with
``u_stage_high`` at y = 93.12 um and ``u_stage_low`` above it at
177.552 um. Their pins face east into the 20 um of rows that the column
keeps beside them. The west stream enters above and below them.

Pins
~~~~

Each script spreads its pins evenly over a span in the order below, from
south to north on the west and east edges and from west to east on the
south edge. Spans are in the level's own coordinates, and no level has pins
on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 6 22 54

   * - level
     - edge
     - layer
     - span (um)
     - pins from south or west
   * - ``sge``
     - west
     - M4
     - y 3.16 to 91.28
     - ``w_valid``, ``w_ready``, ``w_data[128]`` to ``w_data[255]``
   * - ``sge``
     - west
     - M4
     - y 267.28 to 355.4
     - ``w_data[0]`` to ``w_data[127]``
   * - ``sge``
     - east
     - M4
     - lane k's bottom + 2 to its top - 2
     - ``e_rg_data[32k]`` to ``e_rg_data[32k+31]``, ``e_cg_data[32k]`` to
       ``e_cg_data[32k+31]``, level with lane k
   * - ``sge``
     - east
     - M4
     - y 181.52 to 183.52
     - ``e_rg_valid``, ``e_rg_credit``, ``e_cg_valid``, in the channel
       between lanes 1 and 2
   * - ``sge``
     - south
     - M5
     - x 42.312 to 57.312
     - ``scan_in[0]`` to ``scan_in[21]``, ``scan_en``, ``rst_n``, ``clk``,
       ``scan_out[0]`` to ``scan_out[21]``
   * - ``sge_ingress``
     - west
     - M4
     - y 1.0 to 89.12
     - ``w_valid``, ``w_ready``, ``w_data[128]`` to ``w_data[255]``
   * - ``sge_ingress``
     - west
     - M4
     - y 265.12 to 353.24
     - ``w_data[0]`` to ``w_data[127]``
   * - ``sge_ingress``
     - east
     - M4
     - y 157.36 to 203.36
     - ``part_data[0]`` to ``part_data[127]``, ``part_valid[0]`` to
       ``part_valid[3]``, ``crd_valid``, ``coef_data[0]`` to
       ``coef_data[63]``, ``coef_valid``, ``row_drain``, ``row_first``,
       ``row_last``, ``row_phase_a``, ``row_phase_b``, ``row_swap``,
       ``row_valid``, ``row_width[0]`` to ``row_width[3]``, ``blk_addr[0]``
       to ``blk_addr[7]``, ``blk_valid``
   * - ``sge_ingress``
     - east
     - M4
     - lane 3: y 7.48 to 86.56, lane 2: 96.04 to 155.36, lane 1: 205.36 to
       264.68, lane 0: 273.16 to 353.24
     - for lane k, ``row_elem[16k]`` to ``row_elem[16k+15]``,
       ``blk_data[64k]`` to ``blk_data[64k+63]``
   * - ``sge_ingress``
     - south
     - M5
     - x 28.12 to 29.79, 30.402 to 32.49 and 33.102 to 35.19
     - ``scan_en``, ``rst_n``, ``w_rst_n`` in the first span, ``scan_in[0]``
       to ``scan_in[3]`` and ``clk`` in the second, ``scan_out[0]`` to
       ``scan_out[3]`` in the third
   * - ``sge_lane``
     - west
     - M4
     - y 1.0 to 81.08
     - ``part_valid``, ``part_data[31]`` to ``part_data[0]``,
       ``coef_valid``, ``coef_data[63]`` to ``coef_data[0]``,
       ``row_width[3]`` to ``row_width[0]``, ``row_valid``, ``row_swap``,
       ``row_phase_b``, ``row_phase_a``, ``row_last``, ``row_first``,
       ``row_elem[15]`` to ``row_elem[0]``, ``row_drain``, ``blk_valid``,
       ``blk_data[63]`` to ``blk_data[0]``, ``blk_addr[7]`` to
       ``blk_addr[0]``
   * - ``sge_lane``
     - east
     - M4
     - y 4.0 to 78.08
     - ``cg_valid``, ``cg_data[31]`` to ``cg_data[0]``, ``rg_valid``,
       ``rg_data[31]`` to ``rg_data[0]``
   * - ``sge_lane``
     - south
     - M5
     - x 0.702 to 2.79 and 3.402 to 5.49
     - ``scan_en``, ``rst_n``, ``scan_in[0]`` to ``scan_in[3]`` in the
       first span, ``clk``, ``scan_out[0]`` to ``scan_out[3]`` in the second

The lane's
pins are those of the released script on the new outline, so its west side
still reads north to south as block words, row stream, coefficients and
partials. The ingress's middle span is centred on the channel between
lanes 1 and 2 (y = 180.36 um in the ingress, 182.52 um at the top), where
the credit pipeline arrives, and the spans of lanes 1 and 2 beside it stop
2 um short of it. The top's west pins are level with the ingress's, 2.16 um
higher. The top's south pins start 0.024 um west of the channel between the
ingress and the lanes and run on under lane 3, so ``clk`` (x = 50.14 um)
stands 1.3 um east of the channel.

Channels and the egress column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every channel is 6.48 um wide, under the floorplan check's 12 um:

* between the ingress and the lanes (x = 42.336 to 48.816 um), which carries
  the clock trunk,
* between lanes 3 and 2, 2 and 1, and 1 and 0 (y = 90.72, 179.28 and
  267.84 um to 6.48 um above each),
* under lane 3 along the south edge (y = 2.16 to 8.64 um), where the scan,
  clock and reset ports enter,
* between the lanes and the egress column (x = 217.728 to 224.208 um).

The top's rows come within 1.08 um of the partitions, so every channel keeps
16 rows for the reset stages, the credit pipeline and repeaters. The credit
pipeline runs in the channel between lanes 1 and 2, level with the
ingress's ``crd_valid`` pin and the top's ``e_rg_credit`` pin. The egress
column (x = 224.208 to 237.6 um) runs the full height of the core and holds
the egress registers, and each lane's slice of the east words leaves level
with its lane.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The partitions' grids are the released ones. The top's grid is the released
one too, with one setting for the new outline. Its M7 pairs stand every
5.4 um, and ``PDN_M7_OFFSET`` = 0.968 um puts one pair astride the lanes'
centre line, x = 48.816 + 168.912 / 2 = 133.272 um, as the released offset
of 3.776 um did at x = 195.48 um. In run tall-1's floorplan the VSS strap of
that pair spans x = 132.456 to 133.0 um and the VDD strap 133.544 to
134.088 um, so the line runs through the middle of the gap. M8 and M9 are
as released. The M9 straps run north to south, VSS centred at x = 11.7 +
12.5k and VDD at x = 17.95 + 12.5k.

The bumps keep the released 50 um grids, each bump on an M9 strap of its
rail:

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - bumps
   * - VDD
     - (30.45 + 50i, 25 + 50j), i = 0 to 4, j = 0 to 6
     - 35
   * - VSS
     - (49.2 + 50i, 50 + 50j), i = 0 to 3, j = 0 to 6
     - 28

That is the released count, five columns by seven rows of VDD bumps and
four by seven of VSS where the landscape die had seven by five and seven by
four. As released, sign-off's power analysis feeds each bump at three
points 7 um apart along its strap, the length over which the 16 um pad
touches it.

Clock trunk
~~~~~~~~~~~

The top's tree is built as released, by the tree builder with skew bounded
at 25 ps and the clock wires estimated on M5. It starts at ``clk`` on the
south edge and runs as a trunk up the channel between the ingress and the
lanes, with a tap to each partition's clock pin. The ingress's pin is on
its south edge near its east end, and each lane's pin is on its south edge
3.4 um from its west end, so every lane tap leaves the channel at the
lane's south-west corner. The channel is 354 um long, and the trunk climbs
it as far as lane 0's tap. Distances from the port to the clock pins are:

.. list-table::
   :header-rows: 1

   * - clock pin
     - place (um)
     - Manhattan distance from ``clk`` (um)
   * - ``u_ingress/clk``
     - (38.1, 2.2)
     - 14.2
   * - ``u_lane3/clk``
     - (52.2, 8.7)
     - 10.8
   * - ``u_lane2/clk``
     - (52.2, 97.2)
     - 99.3
   * - ``u_lane1/clk``
     - (52.2, 185.8)
     - 187.9
   * - ``u_lane0/clk``
     - (52.2, 274.4)
     - 276.4

Lane 0's pin is 91 um farther from the port than on the released die
(185.7 um there, from the released pin scripts). As released, the tree
builder balances the partitions' insertion delays, which their views carry,
against the top's own registers, so lane 0's tap has to arrive about as
early as lane 3's over 266 um more of trunk. The span report gives the late
arrival at every partition's clock pin once the tree is built (``make
spans REVISION=tall SPAN_STAGE=4_cts``).

On run tall-1's tree (``4_cts.odb`` of the top) the late arrival at SS, on
placement parasitics, is 206.6 ps at the ingress's pin and 195.5, 189.5,
181.7 and 194.7 ps at lanes 0 to 3, so the 276 um to lane 0 cost the
builder no skew: the four lanes' taps lie within 13.8 ps of one another.
The lane scan ports of lane 0 read +63.5 ps of setup there at the least,
where the ideal clock of the placement read them short.

Spare clusters
~~~~~~~~~~~~~~

The spares keep the released cluster kinds and anchors
(``flow/LEVEL_tall/spares.tcl``). The grids are laid out afresh, so that the
clusters stay about 20 um apart in the new shapes. The partitions keep
their number of grid points, 36 in the lane and 30 in the ingress, and the
egress column, now 354 um long, takes six for the released four:

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch (um)
     - farthest point (um)
   * - ``sge_ingress``
     - 2 columns, 15 rows
     - 18.4 x 23.6
     - 21.0
   * - ``sge_lane``
     - 9 columns, 4 rows
     - 18.8 x 20.5
     - 19.6
   * - ``sge`` (egress column, x = 224.208 to 237.6 um)
     - 1 column, 6 rows
     - 13.4 x 59.0
     - 36.2

Grid points on an SRAM and its halo are dropped as released, which in the
lane takes the points under the macro row.

Scan retiming flops
~~~~~~~~~~~~~~~~~~~

The scan ports keep the chip's functional budgets, and in the portrait die
lane 0's scan pins are about 280 um from the top's scan ports (design
review, finding A1). The tall lane's scan stage (``flow/sge_lane_tall/
scan_retime.tcl``) therefore stitches the four chains as released and then
adds a scan-only retiming flop at both ends of each chain, an SDFHx1 placed
at the lane's ``scan_in`` or ``scan_out`` pin. Both its D and SI take the
chain, so it shifts in either mode, its SE is on ``scan_en``, and its QN
feeds only the chain's next SI or the ``scan_out`` pin. The top's scan paths
then end at a flop beside the lane's pin, without the lane's own wire to a
chain end deep in the strip.

Every lane chain is two flops longer than released, 1,089, 1,090, 1,089 and
1,090 flops, and the chain list written after the stage has them at both
ends. Because each SDFH inverts, the two added stages leave the inversion of
a shifted pattern as it was. The ingress and top chains are stitched by the
released stage with no retiming flop, and their lengths follow their own
synthesis and placement: 1,151, 1,152, 1,152 and 1,152 flops in the ingress
and 267 and 268 at the top (run tall-1).

Spans of the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spans REVISION=tall`` reads a placed top and a placed ingress with
placement parasitics and reports every span of the new outline. A span is
given by its driver and load places, the Manhattan distance between them
and the worst setup slack at SS through it (``flow/span_report.tcl``). A bus
is given by its worst bit and its longest bit. The figures below are from
run tall-1, on the first top placement
(``build/sge_tall/layout/results/asap7/sge_tall/base/3_place.odb``, before
the lane retiming flops, timed with the partition views it was placed with)
and its ingress placement
(``build/sge_ingress_tall/layout/results/asap7/sge_ingress_tall/base/3_place.odb``),
at the ideal clock and with the layout's constraints. Slack is in ps.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - span
     - length (um)
     - worst setup at SS
   * - ``scan_in`` ports to lane 0's ``scan_in`` pins
     - 280.4 to 280.7
     - -10.8 (``scan_in[7]``), then +14.6, +108.7, +122.1
   * - lane 0's ``scan_out`` pins to the ``scan_out`` ports
     - 274.7 to 275.2
     - +6.4 (``scan_out[7]``), then +65.5, +81.9, +145.8
   * - lane 1, ``scan_in`` / ``scan_out``
     - 190.6 to 190.8 / 186.1 to 186.7
     - +86.7 / +83.2
   * - lane 2, ``scan_in`` / ``scan_out``
     - 100.7 to 100.9 / 98.9 to 99.5
     - +225.4 / +202.2
   * - lane 3, ``scan_in`` / ``scan_out``
     - 10.8 to 11.1 / 11.7 to 12.2
     - +301.9 / +336.9
   * - coefficients and shared controls, ingress to lane 0 / lane 3
     - up to 158.1 (``blk_addr``) / 184.8 (``coef_valid``)
     - +509.5 (``row_drain``) / +492.2 (``row_width``)
   * - partials, lane 0 / lane 3 to the ingress
     - up to 135.4 / 184.2
     - +619.6 / +591.0
   * - lanes' ``rg_valid`` and ``cg_valid`` to the egress valid registers
     - 7.6 to 173.2 (lane 3's ``cg_valid``)
     - +601.9 (lane 3's ``cg_valid``)
   * - ``e_rg_credit`` to ``u_egress.credit_q``
     - 49.6
     - +489.1
   * - ``u_egress.crd_valid`` through ``credit_pipe`` to the ingress's
       ``crd_valid``
     - 69.9, 0.4, 70.1 and 10.7 by stage
     - +794.8
   * - ingress pin registers to the east pins, lane 0 ``row_elem`` /
       ``blk_data``
     - up to 91.4 / 38.7
     - +194.7 / +209.5
   * - the same, lane 3 ``row_elem`` / ``blk_data``
     - up to 63.4 / 17.2
     - +152.5 / +162.9

Only the scan ports of lane 0 come near zero, and every other span has more
than 80 ps at placement. The three worst figures are those of the layout's
own placement report for that database (-10.8, +6.4 and +14.6 ps), so the
span report times the placement as the layout did. In the ingress the row
elements of lanes 1 and 2 leave within 34 um of their pins and their block
words within 18 um.

Layout results
--------------

From run clean-3 (``runs/signoff_clean.rst``), one ``make signoff`` from
a fresh clone of commit fab91c8, with the same figures as run clean-1
(commit 05f9bce). Slack is the sign-off command's, in ps; the cells
are the placed instances of the level alone.

.. list-table::
   :header-rows: 1

   * - level
     - routed utilization
     - cells
     - setup SS
     - hold SS / TT / FF
     - router violations
   * - ``sge_lane``
     - 54.0%
     - 27,414
     - +68.6
     - +39.5 / +23.1 / +14.1
     - 0
   * - ``sge_ingress``
     - 52.7%
     - 26,975
     - +87.3
     - +30.6 / +19.7 / +11.8
     - 0
   * - ``sge``
     - blocks
     - 5,214
     - +71.1
     - +43.7 / +28.7 / +9.8
     - 0
