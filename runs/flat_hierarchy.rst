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
