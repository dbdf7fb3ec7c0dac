Release 1.0.1
=============

Release 1.0.1 keeps the design of release 1.0 and corrects what chip
integration receives with it: the abstracts, the timing views, flat timing
and the records. Run clean-4 is one ``make signoff THREADS=4
LAYOUT_THREADS=8 SIGNOFF_JOBS=10`` from a fresh clone of commit 97871d0
with an empty ``build/`` and an empty ``HOME``, followed by ``make
handoff`` and ``signoff run --release`` on every level of both revisions,
each with its own ``--out``. Every layout it built, DEF and GDS, is the
same as in run clean-3 (release 1.0): the DEFs are byte for byte equal and
KLayout's layout comparison finds the GDS files of all six layouts equal.
The GDS files differ only in their time stamps.

Top abstract
------------

The abstract writer blocked M1 to M6 over the outline by a fixed list at
every level. That suits the partitions, which route up to M6, but the top
routes its own signals on M7 and carries its grid on M8 and M9, so its
hand-off LEF kept those layers as merged shapes with gaps between them. We
now take the level's top routing layer from ``MAX_ROUTING_LAYER`` in its
settings, block every routing layer up to it over the whole outline apart
from the signal pin windows, and block every layer above it that holds
the level's own grid, apart from the supply pin shapes. The chip may land
bumps on the 56 M9 supply straps and nothing else. The partitions' LEFs
come out byte for byte as before (all four, both revisions), so the top's
layout did not change.

The hand-off check now counts the free area inside the outline on every
layer that must be blocked, outside the signal pin windows and, on grid
layers, the supply pin shapes. It takes the layers from the level's
settings and its grid script. On release 1.0's top LEF::

   FAIL sge/sge.lef M7: free area 59667.862976 um^2 outside 0 signal pin windows, first at (0, 0)
   FAIL sge/sge.lef M8: free area 4068.92864 um^2 outside 0 supply pin shapes, first at (0, 0)
   FAIL sge/sge.lef M9: free area 43981.42464 um^2 outside 56 supply pin shapes, first at (0, 0)

.. list-table::
   :header-rows: 1

   * - layer of ``sge.lef``
     - free area, release 1.0 (um2)
     - free area, clean-4, 875 and 910 MHz (um2)
   * - M1 to M6
     - 0
     - 0
   * - M7
     - 59,667.9 (69% of the outline)
     - 0
   * - M8
     - 4,068.9
     - 0
   * - M9, outside the supply straps
     - 43,981.4
     - 0

Minimum period in the views
---------------------------

The lane's 910 MHz slow view stated ``minimum_period`` 1,098.896 ps at
``clk``, 4 fs under the 1,098.9 ps period, and the top's minimum period
check passed by 4e-06 ns. We wrote the lane's 875 MHz slow view again in
scratch sessions on the clean-3 layout and varied one thing at a time.

.. list-table::
   :header-rows: 1

   * - session
     - view's minimum period (ps)
   * - as written (1,142.8 ps clock)
     - 1,135.487
   * - clock of 2,000 ps
     - 1,135.487
   * - setup uncertainty 0
     - 1,100.487
   * - uncertainty and derates off
     - 1,044.489
   * - clock reconvergence pessimism removal off
     - 1,142.796 (the period less 4 fs)
   * - false paths to every register of ``u_sim``
     - 1,074.800, the timer's own figure for the rest
   * - false paths to ``u_sim``'s registers but ``g_accumulate[3].u_add.s2_leading_zeros[*]``
     - 1,135.487
   * - the same, one of those five registers at a time
     - 1,125.2 to 1,135.5

The figure does not follow the period, so it is no share of the clock, and
it comes from the setup checks at the five leading-zero registers of that
one adder. The timer gives those registers 92.8 to 96.8 ps of slack, and
its own minimum period for the block (``report_clock_min_period``,
register to register) is 1,082.9 ps. At 910 MHz, and at 875 MHz with
pessimism removal off, the writer's figure would pass the period and is
held at the period less 4 fs. It is therefore the writer's figure and not
a path of the block. The ingress's views and the lane's typical and fast
views agreed with the timer to 0.03 ps.

Every view is now given the block's own minimum period, the period less the
worst register-to-register setup slack of the session that writes it
(``flow/view_period.tcl``, used by the partition views, the views of the
top's sign-off and the hand-off views). Its log gives both figures. The
top's minimum period check at ``u_lane0/clk`` now passes by 67.6 ps at
875 MHz and 25.7 ps at 910 MHz in run clean-4, against 7.3 ps and
4e-06 ns in clean-3.

Views for the top's sign-off
----------------------------

Flat timing on sign-off's extraction showed the lane's slow view 5.1 ps
short on its ``clk`` to ``scan_out[2]`` arc, because it was written from
the layout tool's extraction, which is faster than sign-off's
(``runs/flat_hierarchy.rst``). ``make signoff-views`` now writes each
partition's three views again from its layout, or its ECO result, and the
SS, TT and FF extraction of its own sign-off run, and ``make signoff`` runs
it before each revision's top. The top's layout and ECO rounds keep the
layout's views, so the layouts did not change. The top's sign-off moved as
follows.

.. list-table::
   :header-rows: 1

   * - item of the top's slack check (ps)
     - 875 MHz, clean-3
     - 875 MHz, clean-4
     - 910 MHz, clean-3
     - 910 MHz, clean-4
   * - output setup at SS, ``u_lane0/scan_out[2]`` to ``scan_out[8]``
     - +71.9
     - +64.0
     - +62.1
     - +54.2
   * - worst setup at SS
     - +71.1
     - +64.0
     - +49.2
     - +49.2
   * - hold at SS, ``scan_in[20]`` to ``u_lane3/scan_in[2]``
     - +43.7
     - +32.0
     - +43.7
     - +32.0
   * - hold at TT / FF, ``scan_in[3]`` to ``u_ingress/scan_in[1]``
     - +28.7 / +9.8
     - +26.4 / +7.8
     - +28.7 / +9.8
     - +26.4 / +7.8
   * - minimum period at SS, ``u_lane0/clk``
     - +7.3
     - +67.6
     - +0.004
     - +25.7

Every item moved the way flat timing said it should: the setup through
the lane's outputs lost the 5 ps that the old view lacked and a little
more, and hold into the partitions' scan inputs lost 2 to 12 ps. The worst
hold slack at FF, +7.8 ps on a shift path into the ingress that the
functional mode times as well, is under the 10 ps that the layout repairs
to and over the 5 ps that the ECO rounds start from.

Figures
-------

The README gave the top's placed cells as "5,214 (120,154 in all levels)".
The 120,154 is sign-off's count of logic cells in all levels, without the
SRAMs and partitions, beside a count of placed cells. The totals of run
clean-4 are below, from sign-off's figures ``placed_cells`` and
``synth_cells`` of each level. They are the same as clean-3's.

.. list-table::
   :header-rows: 1

   * - cells
     - lane, each
     - ingress
     - top
     - unique (lane, ingress and top)
     - all levels (four lanes)
   * - placed
     - 27,414
     - 26,975
     - 5,214
     - 59,603
     - 141,845
   * - synthesized
     - 24,165
     - 22,446
     - 1,077
     - 47,688
     - 120,183
   * - plan (estimates)
     - 27,000
     - 18,000
     - 9,000
     - 54,000
     - about 135,000 placed

Placed cells are sign-off's ``placed_cells`` of each routed layout, and
synthesized cells its ``synth_cells`` of each synthesis netlist, which
count the SRAMs and the partitions as one instance each. Placed, the design is 5.1% over the plan's 135,000, and its
unique cells are 10.4% over the 54,000, because the ingress took 26,975
cells against its estimate of 18,000 while the top took 5,214 against
9,000. Every other figure in the README and the integration notes was read
against ``runs/signoff.csv``, the sign-off reports and the own checks of
run clean-4.

Pictures
--------

The README's picture was drawn from the top's DEF with the partitions as
abstracts, so no SRAM, cell or channel could be seen. ``make gds-picture``
draws a level from its merged GDS (M1, M4 and M7, with the SRAMs and the
partitions outlined from their placement and LEF sizes, since the SRAMs
have no layout). ``doc/layout.png``, ``doc/lane.png`` and
``doc/ingress.png`` are drawn from run clean-4.

Release runs
------------

``make signoff`` of run clean-4 took 2 h 9 min on a machine shared with
the DRC runs of ``runs/drc_seeds.rst``. Its six sign-off runs passed, and
its own checks passed at both revisions: 875 MHz 7 of 7 (scan 30, reset 8,
flat 17, 910 MHz estimate 6, SLVT 3, clock 12, channels 55 items) and
910 MHz 5 of 5 (ECO limits 12, scan 30, reset 6, flat 11, SLVT 3).
``runs/signoff.csv`` is its ``--record``, which changed the top's setup and
hold slack alone.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``make signoff``
     - ``--release``
   * - ``sge_lane``
     - PASS, 27 checks
     - PASS, 29 checks
   * - ``sge_ingress``
     - PASS, 27 checks
     - PASS, 29 checks
   * - ``sge``
     - PASS, 28 checks
     - PASS, 30 checks
   * - ``sge_lane_910``
     - PASS, 28 checks
     - PASS, 30 checks
   * - ``sge_ingress_910``
     - PASS, 28 checks
     - PASS, 30 checks
   * - ``sge_910``
     - PASS, 29 checks
     - PASS, 31 checks

The clone of ``make signoff`` stood away from the locked limits, so its
lock check had nothing to compare and its ``record`` check did not apply.
The release runs ran from a clone of the same commit beside the locked
limits, each with its own ``--out``, and passed the lock check and the
record check as well::

   SIGNOFF PASS sge: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS sge_lane_910: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` on clean-4's build passed 6 input and 78 output checks for
each revision, first at commit 97871d0 and again at commit f8551fb, which
adds the cells' own minimum periods to the views' figure. That changed the
top's hand-off views alone (minimum period 1,075.2 ps at 875 MHz and
1,073.2 ps at 910 MHz at SS, where the top's own paths need 853.1 and
851.1 ps and the writer had stated 940.7 and 938.7 ps). Every partition
view of the hand-off came out byte for byte the same at both commits, and
the partitions' views for the top's sign-off take the same figure, so the
sign-off runs of clean-4 stand for commit f8551fb, which is release 1.0.1.

What was not checked
--------------------

- The minimum period of the lane's slow view was traced to the setup
  checks at one adder's leading-zero registers, but how the model's writer
  reaches 1,135.5 ps there was not found. The views no longer carry that
  figure.
- The sign-off runs of commit f8551fb itself were not repeated. Its only
  change to what ``make`` builds is the top's hand-off views, which no
  sign-off run reads.
- The hand-off check proves that nothing is left open outside the pin
  windows and supply straps, not that those openings are right, and it
  copies the writer's window margins. The Pad layer above M9 is neither
  blocked nor checked.
- The release runs' mutant scores leave out the extra bench's monitors
  (top 100% of all, 85.0% of control mutants).
- The other open points of release 1.0 stand as listed in
  ``doc/integration.rst`` (What was not checked).
