Flat timing against the hierarchy
=================================

The top is signed off with its partitions as Liberty views, the top's
own netlist and extraction, and the mode files ``constraints/sge_func.sdc``
and ``sge_shift.sdc``. ``make check-flat`` times the same top linked with
the partitions' routed netlists, each level with its own parasitics. In the
release 1.0 build (run clean-3) the flat setup WNS at 875 MHz was +41.5 ps,
on ``u_lane0/u_ctrl.queue_tail[9]`` to the port ``scan_out[8]``, while the
top's sign-off gave +71.1 ps as its worst and +71.9 ps on that same path.
This record finds where the 30 ps come from. The figures of the first
sections are from run clean-3's build, timed with the new scripts, and the
last section gives run clean-4 (release 1.0.1), with the fix of the views.

Flat timing on sign-off's extraction
------------------------------------

The flat check used to read the layout tool's extraction (``6_final.spef``)
at SS and FF. Its fallback named ``build/signoff/LEVEL/parasitics/slow.spef``,
which sign-off never writes, because sign-off names each extraction after its
corner (``SS.spef``, ``TT.spef``, ``FF.spef``), not after the library role.
The check now reads ``build/signoff/LEVEL/parasitics/SS.spef`` in the SS
sessions and ``FF.spef`` in the FF sessions (``build/signoff/LEVEL_910/`` with
``REVISION=910``), and a missing file fails it. Note that sign-off extracts
one RC corner, so its three files are the same in this build. The level
checks (``check-910``, ``check-clock``) share ``check_spef`` and read the
same files.

Results of ``make check-flat`` (and ``REVISION=910``) on clean-3's build,
in ps:

.. list-table::
   :header-rows: 1

   * - constraints, mode
     - setup SS, release 1.0
     - setup SS, now
     - hold SS / FF, release 1.0
     - hold SS / FF, now
   * - 875 MHz func
     - 41.5
     - 34.2
     - 30.7 / 9.2
     - 30.6 / 10.1
   * - 875 MHz shift
     - 3126.9
     - 3147.4
     - 30.7 / 9.2
     - 30.6 / 10.1
   * - 910 MHz func on the 875 MHz layouts
     - 18.0
     - 12.3
     - 30.7 / 9.2
     - 30.6 / 10.1
   * - 910 MHz func on the ECO results (``REVISION=910``)
     - 18.0
     - 25.5
     - 30.7 / 9.2
     - 30.6 / 8.4

Every check passes (17 of 17 at 875, 11 of 11 at 910). The worst path is
still ``u_lane0/u_ctrl.queue_tail[9]`` to ``scan_out[8]``.

The report now also gives the worst path to a functional endpoint, which is
neither a ``scan_out`` port nor the SI or SE pin of a scan flop. It is for
information only:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - 875 MHz func setup SS
     - 67.6
     - ``u_lane2/u_stat.select_pipe[2]`` to ``u_lane2/u_sim.product5[0][28]/D``
   * - 910 MHz func setup SS (ECO results)
     - 25.7
     - ``u_lane3/u_stat.select_pipe[2]`` to ``u_lane3/u_sim.product5[0][28]/D``
   * - func hold SS
     - 45.5
     - ``u_ingress/u_prob.power_tag[9][0]`` to ``power_tag[10][0]/D``
   * - func hold FF
     - 14.9
     - ``u_ingress/u_stage.u_stage_low.write_data_q[23]`` to the SRAM pin
       ``u_macro/wd_in[23]``

With the extraction missing, the check stops before any session. Shown
with a copy of the build made of symbolic links, with
``signoff/sge_lane/parasitics/FF.spef`` removed::

   FAIL missing .../missing_build/signoff/sge_lane/parasitics/FF.spef: the FF sessions read this extraction
   0 passed, 1 failed
   make: *** [scripts/checks.mk:130: check-flat] Error 1

``tests/test_checks_timing.py`` checks the same failure on its test design.

Method
------

``make flat-hierarchy`` (``scripts/flat_hierarchy.py`` with
``scripts/flat_hierarchy.tcl``) takes the five worst flat setup paths at SS
and the five worst flat hold paths at FF, func mode, and times the same start
and end in a hierarchical session set up as sign-off sets up the top. That
session reads the top's DEF and LEFs with the views, the top's sign-off
extraction, and ``constraints/sge_func.sdc`` (``sge_910_func.sdc`` with
``REVISION=910``). A register inside a partition becomes ``-from
u_laneN/clk``, and the partition pins that the flat path crosses become
``-through`` points, or the ``-to`` point where the flat path ends inside a
partition. A flat path that never leaves its partition has no counterpart,
and is left to the partition's own sign-off.

The hierarchical session runs on two timers: the layout tool, which also
runs the flat session, and OpenROAD, the timer of sign-off. OpenROAD
reproduces the sign-off report exactly (+71.9 and +71.1 ps at SS, +9.8 ps
hold at FF), so its column stands for sign-off. Each report is split into
stages and the slack share of each is summed. The shares add up to the slack,
and the script fails a report where they don't. Each path is reported once
more with the global derates set to 1.0, and the difference gives the
derate's part of each stage.

Ten paths
---------

Slack in ps from ``make flat-hierarchy`` on clean-3's build, with the
views that the top was signed off with in clean-3. The stage columns give the
sign-off timer's share minus the flat share, so a positive figure is a stage
where the hierarchy is more optimistic. The launch side is the launch clock at
the top, the partition (view arc or real cells) and the wire across the
partition pin together.

.. list-table::
   :header-rows: 1

   * - path
     - flat
     - hier, layout tool
     - hier, sign-off timer
     - launch side
     - top cells
     - capture partition
     - capture or reference clock
     - CRPR
   * - setup 1: ``u_lane0`` ``queue_tail[9]`` to ``scan_out[8]``
     - 34.2
     - 24.1
     - 71.9
     - +5.1
     - +0.6
     - 0
     - +44.0
     - -12.2
   * - setup 2: ``scan_in[1]`` to top ``e_rg_data[103]/SI``
     - 46.5
     - 71.0
     - 71.1
     - +24.6
     - +0.1
     - 0
     - 0
     - 0
   * - setup 3 to 5: ``select_pipe[2]`` to ``product5[0][28]`` in lanes 0, 2, 3
     - 67.6
     - inside
     - inside
     -
     -
     -
     -
     -
   * - hold 1: ``scan_in[3]`` to ``u_ingress`` ``lse_column_1[4]/SI``
     - 10.1
     - 10.1
     - 9.8
     - -3.1
     - +1.1
     - +0.5
     - +1.2
     - 0
   * - hold 2 and 4: paths inside ``u_ingress``
     - 11.8, 13.0
     - inside
     - inside
     -
     -
     -
     -
     -
   * - hold 3: ``scan_in[2]`` to ``u_ingress`` ``data_q[131]/SI``
     - 12.9
     - 13.6
     - 13.4
     - -3.1
     - +1.4
     - +1.0
     - +1.2
     - 0
   * - hold 5: ``scan_in[5]`` to ``u_ingress`` ``blk_data[197]/SI``
     - 13.6
     - 12.5
     - 12.2
     - -3.1
     - +0.3
     - +0.2
     - +1.2
     - 0

For the hold rows, the launch side is the input budget's reference clock, and
the capture partition includes the wire across the partition pin. With
``REVISION=910`` setup 1 gives 25.5 flat, 14.3 and 62.1 in the hierarchy,
split the same way.

Where the 30 ps come from
-------------------------

Most of it is how the two timers read an output budget with a reference pin.
The top's budgets are ``set_output_delay -reference_pin`` on the register
nearest the mean clock arrival. For the setup check at ``scan_out[8]``,
sign-off's timer takes the late clock arrival at that register, with no
pessimism removed. The layout tool takes the early arrival and removes the
pessimism of the common clock path, as for any capture clock. In the
hierarchical session on both timers::

   sign-off timer:  476.2 (late)  u_egress.rg_data_q[24]$_DFF_P_/CLK     CRPR  0.0   slack 71.9
   layout tool:     416.2 (early) u_egress.e_rg_data[112]$_SDFF_PP0_/CLK CRPR 12.2   slack 24.1

The two registers have the same late arrival (476.2 ps), so the choice of
register does not matter here. The 47.8 ps are the 0.95 and 1.05 derates on
the reference clock, less the 12.2 ps of CRPR. This makes sign-off optimistic
on every output budget with a reference pin, not only the scan ports. Input
budgets are read the same way by both timers (late arrival at the reference
for setup).

The reference register itself moves in the flat session. The mean that
``at_mean_arrival`` takes counts every register of the chip there, and the
partitions' registers sit behind the partitions' own trees. The flat reference
is ``u_lane1/u_sim.partial[0][90]``, 24.5 ps later than the top's own
reference. That costs every input budget 24.5 ps of setup (setup 2) and gives every
output budget about 16 ps at the early arrival. For hold the flat input
budgets gain 3.1 ps.

The launch side of setup 1 is 5.1 ps shorter through the view than through
the lane's real cells, as explained in the next section. The rest is below
1.5 ps (slew at the top's first cells).

On sign-off's extraction this adds up to the 37.7 ps between 34.2 flat and
71.9 in sign-off: +47.8 from the timers' reading of the output budget, -16.0
from the flat session's later reference register, and +5.9 from the view and
the top's first cells. The release 1.0 figure of 41.5 ps was timed on the
layout extraction, which made the flat path 7.3 ps faster, so the 30.4 ps
are 37.7 less 7.3. A run on the layout extraction (``FLAT_SPEF`` overridden
with the ``6_final.spef`` files, top included) gives 41.5 flat, and 29.0 and
76.6 in the hierarchy.

Derates fall in the same place on both sides. The views are written without
derates on their arcs, and the top's 1.05 late derate scales the whole arc
(23.4 ps on the 490.4 ps arc of setup 1, against 22.4 plus 1.0 ps on the
lane's cells and the pin wire in the flat session). The views' setup and hold
checks already hold the partitions' own derates, which the top's SDC does not
touch, because it derates delays and not checks.

Optimistic views
----------------

On sign-off's extraction, the ``sge_lane`` slow view is optimistic for setup
on ``clk`` to ``scan_out[2]``. From the top's clock buffer ``clkbuf_leaf_2_clk``
to the top's first cell ``load_slew2891``, the flat session takes 670.5 ps
(clock wire into the lane, its clock tree, clock to QN and
``u_lane0/load_slew2038``) and the hierarchy 665.4 ps (wire to
``u_lane0/clk``, arc of 490.4 ps, pin wire). On the layout extraction, which
the view was written from, the same comparison gives 653.0 ps flat against
654.7 ps through the view. The view is therefore exact for its own
parasitics, and 5.1 ps short because sign-off's extraction of the lane
(with its own via resistances) is slower than the layout tool's.

The ``sge_ingress`` fast view is optimistic for hold by 0.2 to 1.0 ps on
``scan_in[0]``, ``scan_in[1]`` and ``scan_in[3]`` (capture partition and pin
wire together, hold 1, 3 and 5 above), from the same cause. These are too
small to matter, but they have the same sign as the setup case.

We fixed it in the views that the top is signed off with. ``make
signoff-views`` writes each partition's views again, once the partition is
signed off, from the same layout and the sign-off run's own SS, TT and FF
extraction, and ``make signoff`` runs it before each revision's top
(``signoff/sge.toml`` and ``sge_910.toml`` name these views). The top's
layout and ECO rounds keep the layout's views, so no layout changed.

Run clean-4
-----------

``make check-flat`` in run clean-4 gives the figures of the first table
again (the layouts are the same as clean-3's): +34.2 ps of setup at SS and
+30.6 and +10.1 ps of hold at SS and FF at 875 MHz, and +25.5, +30.6 and
+8.4 ps at 910 MHz on the ECO results, 17 of 17 and 11 of 11 passed. ``make
flat-hierarchy`` on that build, now with the views from sign-off's
extraction, gives for the paths that cross a partition pin:

.. list-table::
   :header-rows: 1

   * - path
     - flat
     - hier, layout tool
     - hier, sign-off timer
     - partition and pin wire, hierarchy less flat
   * - setup 1 (``scan_out[8]``), 875 MHz
     - 34.2
     - 16.2
     - 64.0
     - -5.0
   * - setup 2 (``scan_in[1]``), 875 MHz
     - 46.5
     - 71.0
     - 71.1
     - 0
   * - hold 1 (``scan_in[3]``), FF
     - 10.1
     - 8.0
     - 7.8
     - -1.1
   * - hold 3 (``scan_in[2]``), FF
     - 12.9
     - 11.0
     - 10.8
     - -1.0
   * - hold 5 (``scan_in[5]``), FF
     - 13.6
     - 11.0
     - 10.7
     - -1.2
   * - setup 1 (``scan_out[8]``), 910 MHz on the ECO results
     - 25.5
     - 6.4
     - 54.2
     - -5.0

The views are now 5.0 ps pessimistic on the lane's output arc and 1.0 to
1.2 ps pessimistic for hold into the ingress, so no view is optimistic on
these paths. The top's sign-off moved with them: +64.0 ps of setup at
875 MHz (was +71.1) and +7.8 ps of hold at FF (was +9.8) at both
revisions. What is left between flat and sign-off on ``scan_out[8]``,
29.8 ps, is the two readings of the output budget less the flat session's
later reference register, as above.

The reading of the output budget stays as it is in this release. The flat
check takes the stricter reading and passes at both revisions, so the
budgets hold under either reading. The flat session's reference register
is the mean over every register of the chip, which favours flat output
setup by about 16 ps, so with the top's own reference the flat
``scan_out[8]`` path would have about +18 ps at 875 MHz and about +9 ps at
910 MHz. These two are estimates from the stage split, not timed runs.

Not checked
-----------

The shift mode was not compared, nor the TT corner, nor setup at FF or hold at
SS. Only five paths a check were taken, and six of the ten stay inside a
partition, so the views' arcs were compared on four partition pins only. The
reference-pin reading was seen on these two timers' versions (OpenROAD 26Q2
and the layout tool of ``tools/README.rst``). We did not establish which
reading the SDC intends, so sign-off's output budgets may be up to about
48 ps optimistic. Paths through SRAM pins and clock-gate enables were not
among the ten.

SRAM, clock-gate and partition-pin paths
----------------------------------------

None of the ten paths above runs through an SRAM pin or ends at a
clock-gate enable, so ``make flat-hierarchy`` now also takes the worst flat
path of six kinds in each partition type, for setup at SS and hold at FF in
func mode:

.. list-table::
   :header-rows: 1

   * - kind
     - flat search
   * - SRAM clock to data out
     - from the ``clk`` pin of every SRAM
   * - SRAM address
     - to the SRAMs' ``addr_in`` pins
   * - SRAM data in
     - to the SRAMs' ``wd_in`` pins
   * - clock-gate enable
     - to the ``ENA`` pin of every ``ICG*`` cell
   * - partition input
     - through an input pin of a partition instance
   * - partition output
     - through an output pin of a partition instance

Each of these paths is timed again in two ways. The top's session with the
views reads it as before wherever it crosses a partition pin. A session of
the partition alone, set up as the partition's sign-off sets it up, reads the
rest. It takes the partition's routed netlist, its sign-off extraction of the
corner and ``constraints/PART_func.sdc`` (``PART_910_func.sdc`` or
``PART_1000_func.sdc`` with ``REVISION``). A path inside the partition is
timed whole. Across a partition pin the session times the segment inside the
partition, from the input port or to the output port, against that port's
budget. On OpenROAD this session gives the partitions' own sign-off figures,
for example 68.6 ps of setup on the lane's ``select_pipe[2]`` to
``product5[0][28]``, 11.8 ps of hold in the ingress, and the slack that the
partitions' sign-off gives at each SRAM address and data pin and clock-gate
enable below.

The check fails on a missing input, on any report line that it cannot place
(a timer warning printed into a report among them), on a kind with no pins
in the design and on a partition type whose pins of a kind give no path. Its
last line is still ``N passed, M failed``, with one count for the ten worst
paths and one for each kind and check. ``tests/test_flat_hierarchy.py`` runs
it on a small two-level design with one SRAM and one clock gate on both
timers, and shows it failing without the clock gate, with the gate's enable
tied and without the partition's SDC.

.. list-table::
   :header-rows: 1

   * -
     - before
     - now
   * - flat paths compared, setup and hold
     - 10
     - 32 (10 worst and 22 of the kinds)
   * - paths through an SRAM pin or to a clock-gate enable
     - 0
     - 14
   * - readings by the partition's own session
     - 0
     - 27
   * - counted checks
     - 1
     - 13

Slack in ps on a rebuild of release 1.0.1's commit at 875 MHz, 13 of 13
passed. The ten worst paths came out as in run clean-4 (34.2 ps flat and
64.0 ps in sign-off on ``scan_out[8]``, 10.1 and 7.8 ps of hold on
``scan_in[3]``), and the top's sign-off of this build also gives 64.0 and
7.8 ps. The top and partition columns are OpenROAD's readings. On these
paths the layout tool reads the partitions within 0.4 ps of OpenROAD, except
at output ports, where it reads the budget's reference clock as described
above.

.. list-table::
   :header-rows: 1

   * - kind
     - partition
     - setup flat
     - setup top
     - setup partition
     - hold flat
     - hold top
     - hold partition
   * - SRAM clock to data out
     - ``sge_ingress``
     - 774.5
     - inside
     - 774.5
     - 168.0
     - inside
     - 168.0
   * - SRAM clock to data out
     - ``sge_lane``
     - 785.5
     - inside
     - 785.3
     - 174.9
     - inside
     - 174.9
   * - SRAM address
     - ``sge_ingress``
     - 766.1
     - inside
     - 766.1
     - 19.7
     - inside
     - 19.7
   * - SRAM address
     - ``sge_lane``
     - 749.4
     - inside
     - 749.5
     - 19.9
     - inside
     - 19.9
   * - SRAM data in
     - ``sge_ingress``
     - 743.0
     - inside
     - 742.9
     - 14.9
     - inside
     - 14.9
   * - SRAM data in
     - ``sge_lane``
     - 701.9
     - inside
     - 701.7
     - 19.1
     - inside
     - 19.1
   * - clock-gate enable
     - ``sge_lane``
     - 278.4
     - inside
     - 278.4
     - 158.9
     - inside
     - 158.9
   * - partition input
     - ``sge_ingress``
     - 172.6
     - 197.1
     - 120.7
     - 10.1
     - 7.8
     - 15.7
   * - partition input
     - ``sge_lane``
     - 135.8
     - 154.0
     - 211.0
     - 28.3
     - 25.2
     - 23.8
   * - partition output
     - ``sge_ingress``
     - 283.9
     - 315.0
     - 211.7
     - 70.1
     - 101.9
     - 50.0
   * - partition output
     - ``sge_lane``
     - 34.2
     - 64.0
     - 228.0
     - 67.9
     - 68.4
     - 71.6

Every SRAM and clock-gate path stays inside its partition. They are the read
data into the read registers, the address and write-data registers into the
SRAMs, and the ``linger`` registers into the gates' enables. There the
partition's reading and the flat one agree within 0.2 ps, which is the
difference between the two timers on the same cells (the layout tool's
partition reading equals flat exactly). The clock tree above the partition is
common to launch and capture and drops out, so neither reading is more
pessimistic. The smallest margins among them are hold at the SRAMs' data and
address pins, 14.9 to 19.9 ps.

The readings part at the partition pins. The partition-pin paths are
``w_data[123]`` and ``scan_in[9]`` into the partitions for setup, and
``scan_out[2]`` and ``scan_out[8]`` out of them, with ``scan_in[3]``,
``scan_in[20]``, ``scan_out[4]`` and the lane's ``part_valid`` into
``u_ingress`` for hold. For setup into a partition the top's sign-off is
optimistic by 24.5 ps (ingress) and 18.2 ps (lane), and 24.6 ps of it is the
flat session's later reference register for the input budget, as above. For
setup out of a partition it is optimistic by 31.2 ps (ingress) and 29.8 ps
(lane), mostly from the two readings of an output budget (+44.0 ps on the
reference clock, less 12.2 ps of CRPR). Hold to ``scan_out[4]`` has the same
cause (+38.2 and -6.2 ps), so sign-off reads it 31.8 ps higher than flat. For
hold into the partitions the top is 2.3 and 3.0 ps more pessimistic than
flat. The report gives each verdict on one line::

   setup, partition input, sge_lane: flat more pessimistic than top by 18.2, flat more pessimistic than sge_lane by 75.1
   setup, partition output, sge_ingress: flat more pessimistic than top by 31.2, sge_ingress more pessimistic than flat by 72.2
   setup, partition output, sge_lane: flat more pessimistic than top by 29.8, flat more pessimistic than sge_lane by 193.8
   hold, partition output, sge_ingress: flat more pessimistic than top by 31.8, sge_ingress more pessimistic than flat by 20.1

The partitions' own port budgets are pessimistic on the ingress's setup paths
(by 51.9 and 72.2 ps) and optimistic on the lane's scan ports (by 75.1 ps in
and 193.8 ps out). The chip's scan budgets of 570 and 515 ps and the top's
scan wiring take more of the cycle than the 60% that the lane's budgets leave
outside. The top's sign-off times these lane paths too and reads them within
30 ps of flat, so neither is signed off on the lane's budget alone. For hold
the partitions' budgets are within 5.7 ps of flat on the inputs, and 20.1 ps
pessimistic (ingress) and 3.7 ps optimistic (lane) on the outputs. Every
flat slack of the kinds is positive, and nothing in the design or the
constraints was changed.

With ``REVISION=910`` on the ECO results of the same rebuild the check also
passes, 13 of 13. The SRAM and clock-gate rows agree within 0.2 ps again,
with setup about 42 ps lower than at 875 MHz and hold unchanged. The lowest
figures are 25.5 ps flat and 54.2 ps in sign-off on ``scan_out[8]``, as in
run clean-4, and 8.4 ps of hold flat against 7.8 ps in sign-off on
``scan_in[3]``. The worst setup path out of the ingress is then
``coef_data[58]`` into ``u_lane3``, which the top reads 2.4 ps more
pessimistically than flat.

``REVISION=1000`` was not run. The rebuild has no 1 GHz ECO result or
sign-off of the top yet, and the check stops at its inputs::

   FAIL missing build/signoff/sge_1000/parasitics/SS.spef
   FAIL missing build/sge_lane/signoff_views/1000/sge_lane_slow.lib
   ...
   FAIL missing build/sge/eco1000/sge.def
   0 passed, 8 failed

Shift mode, the TT corner, setup at FF and hold at SS were not compared. Each
kind gives one path for each partition type, not one for each instance or
SRAM type, and the ingress has no clock gate. The five worst paths that cross
a partition pin still have no partition reading, since no kind names the side
whose segment would be timed.

At 1 GHz
--------

Run clean-5 (commit 1f7ada1) runs ``make flat-hierarchy REVISION=1000`` as
one of the revision's own checks, on the ECO results with each level's
sign-off extraction and the views written from it: 13 of 13 passed. Slack
in ps on sign-off's timer (OpenROAD):

.. list-table::
   :header-rows: 1

   * - kind
     - partition
     - setup flat
     - setup top
     - setup partition
     - hold flat
     - hold top
     - hold partition
   * - SRAM clock to data out
     - ``sge_ingress``
     - 631.8
     - inside
     - 631.7
     - 168.0
     - inside
     - 168.0
   * - SRAM clock to data out
     - ``sge_lane``
     - 642.7
     - inside
     - 642.6
     - 174.8
     - inside
     - 174.8
   * - SRAM address
     - ``sge_ingress``
     - 623.3
     - inside
     - 623.3
     - 19.7
     - inside
     - 19.7
   * - SRAM address
     - ``sge_lane``
     - 606.6
     - inside
     - 606.7
     - 19.9
     - inside
     - 19.9
   * - SRAM data in
     - ``sge_ingress``
     - 600.2
     - inside
     - 600.0
     - 14.9
     - inside
     - 14.9
   * - SRAM data in
     - ``sge_lane``
     - 559.1
     - inside
     - 558.9
     - 19.1
     - inside
     - 19.1
   * - clock-gate enable
     - ``sge_lane``
     - 135.5
     - inside
     - 135.6
     - 158.9
     - inside
     - 158.9
   * - partition input
     - ``sge_ingress``
     - 99.8
     - 124.5
     - 64.0
     - 8.5
     - 7.6
     - 15.6
   * - partition input
     - ``sge_lane``
     - 62.1
     - 80.4
     - 153.1
     - 26.3
     - 24.8
     - 23.7
   * - partition output
     - ``sge_ingress``
     - 146.8
     - 144.4
     - 205.5
     - 68.4
     - 102.1
     - 50.1
   * - partition output
     - ``sge_lane``
     - 50.0
     - 79.6
     - 170.9
     - 67.9
     - 68.3
     - 71.3

The SRAM and clock-gate paths stay inside their partition, and the flat
and partition readings agree within 0.2 ps, as at 875 and 910 MHz. The
SRAM paths keep 560 ps or more of setup and 14.9 ps or more of hold. The
clock-gate enable, at 135.5 ps of setup, lost 142.9 ps against 875 MHz,
which is the change of period. On the partition pins the top's
sign-off is the optimistic reading for setup, by 18.4 and 24.7 ps on the
inputs, where flat timing takes the budget from a later register, and by
29.6 ps on ``scan_out[8]``, where the layout tool, with the strict reading,
gives 31.9 ps against sign-off's 79.6 ps. The ten worst paths are the
lane's own register paths at +12.1 ps flat (+16.6 and +12.5 ps in the
lane's own sign-off) and hold into the ingress's scan inputs at +8.5 ps.

At every revision
-----------------

From release 1.2 ``make signoff`` runs ``make flat-hierarchy`` in the own
checks of every revision. On the layouts of run clean-5 (875, 910 and
1000 MHz) and on revision dir of run dir-1 every revision gives 13 passed,
0 failed. The worst path of each kind, flat slack in ps, setup at SS and
hold at FF:

.. list-table::
   :header-rows: 1

   * - kind, group
     - 875 MHz
     - 910 MHz
     - revision dir
   * - SRAM clock to data out, ingress / lane
     - 774.5, 168.0 / 785.5, 174.9
     - 732.6, 168.0 / 743.6, 174.9
     - 631.7, 168.0 / 642.7, 174.8
   * - SRAM address, ingress / lane
     - 766.1, 19.7 / 749.4, 19.9
     - 724.2, 19.7 / 707.5, 19.9
     - 623.3, 19.7 / 606.6, 19.9
   * - SRAM data in, ingress / lane
     - 743.0, 14.9 / 701.9, 19.1
     - 701.1, 14.9 / 660.0, 19.1
     - 600.2, 15.0 / 559.1, 19.1
   * - clock-gate enable (lane)
     - 278.4, 158.9
     - 236.5, 158.9
     - 135.5, 158.9
   * - partition input, ingress / lane
     - 172.6, 10.1 / 135.8, 28.3
     - 151.9, 8.4 / 115.1, 26.6
     - 67.1, 9.4 / 62.1, 27.3
   * - partition output, ingress / lane
     - 283.9, 70.1 / 34.2, 67.9
     - 250.2, 68.4 / 25.5, 67.9
     - 146.7, 69.4 / 50.0, 67.8

.. figure-source: make flat-hierarchy REVISION=875, 910 and dir (build/checks*/flat_hierarchy.rpt)

The lane's ``scan_out[8]`` reads 34.2 ps flat at 875 MHz against 16.2 ps on
the layout tool's reading of the top and 64.0 ps on sign-off's (25.5, 6.4
and 54.2 ps at 910 MHz), so sign-off's top is the optimistic reading there
at every revision, as ``make check-budgets`` says. Revision dir reads within
1 ps of revision 1000 (At 1 GHz, above) on every kind but the ingress's
partition input, whose worst flat setup path now ends at the key compare's
register and keeps 67.1 ps against 99.8 ps.
