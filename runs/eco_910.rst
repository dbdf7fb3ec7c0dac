910 MHz revision by timing ECO
==============================

The 910 MHz revision is made from each level's signed-off 875 MHz layout by
timing ECO rounds (``make eco LEVEL=sge REVISION=910``, which takes the
partitions first). A round reads the previous layout and, in the first
round, the 875 MHz sign-off parasitics at SS and FF, times it with the
revision's layout constraints (``constraints/LEVEL_910.sdc``), holds the
clock network untouched, and repairs setup and then hold to 10 ps with
resizing, threshold swaps and buffers only. The unchanged cells stay locked
while the new and resized ones are legalised, only the nets whose pins
changed are routed again, and the round adds fill and writes the database,
netlist, parasitics and GDS. A round fails if SLVT passes 32% of the cells,
the buffers added pass 2% of the 875 MHz instances, any cell moves more than
5 um, a cell other than a buffer is added or any cell removed, a clock cell
changes, or the router leaves a violation. Each round's netlist is proved
equal to the frozen RTL, and the partitions' views are written from the last
round for the top's rounds. ``eco/`` holds no patch: no RTL or test change
was needed.

Rounds
------

Two rounds a level, in ps, from run clean-3 (commit fab91c8) and, for the
round that failed, run clean-1 (commit 05f9bce). Setup WNS is given before
and after the round, on the 875 MHz sign-off parasitics before the first
round and on the layout tool's own extraction after each. The sign-off
figures of the result are in the table after this one. The buffer caps are
2% of every instance of the 875 MHz database, fill and taps included.

.. list-table::
   :header-rows: 1

   * - run, level, round
     - setup WNS SS
     - TNS
     - hold SS / FF
     - SLVT
     - resized
     - buffers added
     - largest move (um)
     - router violations
     - verdict
   * - clean-3 lane, 1
     - 25.7 to 18.0
     - 0
     - 37.2 / 14.4
     - 0.0%
     - 0
     - 0 (cap 576)
     - 0.000
     - 0
     - PASS, equivalent
   * - clean-3 lane, 2
     - 18.0
     - 0
     - 37.2 / 14.4
     - 0.0%
     - 0
     - 0
     - 0.000
     - 0
     - PASS, equivalent
   * - clean-3 ingress, 1
     - 42.2 to 28.4
     - 0
     - 30.7 / 11.8
     - 0.0%
     - 0
     - 0 (cap 585)
     - 0.000
     - 0
     - PASS, equivalent
   * - clean-3 ingress, 2
     - 28.4
     - 0
     - 30.7 / 11.8
     - 0.0%
     - 0
     - 0
     - 0.000
     - 0
     - PASS, equivalent
   * - clean-3 top, 1
     - 2.1 to 19.4
     - 0
     - 49.5 / 13.1
     - 0.02% (one SLVT cell)
     - 1
     - 0 (cap 221)
     - 0.000
     - 0
     - PASS, equivalent
   * - clean-3 top, 2
     - 19.4
     - 0
     - 49.5 / 13.1
     - 0.02% (one SLVT cell)
     - 0
     - 0
     - 0.000
     - 0
     - PASS, equivalent
   * - clean-1 top, 1
     - 2.1 to 19.4
     - 0
     - 49.5 / 13.1
     - 0.02% (one SLVT cell)
     - 1
     - 0
     - 0.000
     - 0
     - FAIL: filler placement stopped (DPL-0050)

The partitions needed no change: the lane times at +18.0 ps and the
ingress at +28.4 ps at 910 MHz on the tool's extraction, over the rounds'
10 ps target, so their rounds only re-extract, fill and write the layout.
The top's first round read +2.1 ps on the 875 MHz sign-off parasitics and
sized one cell up (``rebuffer1612`` on the path to ``scan_out[8]``, a
BUFx3 LVT to a BUFx4f SLVT), which gave +19.4 ps. The tool reads setup
worse than sign-off does on the same results, by 9 ps in the lane, 17 ps in
the ingress and 30 ps at the top, where its output-delay reference differs
from sign-off's on the ``scan_out`` paths, so it is only the rounds' guide.

In run clean-1 that resize picked an SLVT cell, and the round's filler
placement stopped (``DPL-0050 No fillers found for SLVTN``), since the fill
list held RVT and LVT cells only; ``make signoff`` stopped there with the
875 MHz revision signed off. SLVT fill and decaps were added to the list
(commit c5929f4). Run clean-2 then passed the top's rounds and was ended
by a machine stop during the top's 910 MHz sign-off, and run clean-3
went through.

Sign-off
--------

Run clean-3 signed off the three ECO results with ``--record``. Each run's
``frozen`` check compares the result with its 875 MHz database, and found
no change in logic, ports, pins, pin order, outline or clock tree at any
level. The project's own checks of the revision (``make checks
REVISION=910``) measure what the command does not.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup func SS
     - hold SS / TT / FF
     - IR drop
     - SLVT (own)
     - buffers added, largest move (own)
   * - ``sge_lane_910``
     - PASS, 29 checks
     - +26.7
     - +39.5 / +23.1 / +14.1
     - 0.251%
     - 0 of 27,414
     - 0 (limit 548), 0 um
   * - ``sge_ingress_910``
     - PASS, 29 checks
     - +45.4
     - +30.6 / +19.7 / +11.8
     - 0.170%
     - 0 of 26,975
     - 0 (limit 539), 0 um
   * - ``sge_910``
     - PASS, 30 checks
     - +49.2
     - +43.7 / +28.7 / +9.8
     - 1.359%
     - 1 of 5,214
     - 0 (limit 104), 0 um

Flat timing across the hierarchy on the ECO results (``check-flat``) gives
+18.0 ps of setup at SS and +30.7 / +9.2 ps of hold at SS / FF. The
own check counts its buffer limit against the placed instances of the
875 MHz layout (27,421, 26,977 and 5,219), the rounds against every
instance of the database, fill and taps included. No round added a buffer,
so the two counts never decided anything.
