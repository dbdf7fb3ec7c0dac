Closure of the 875 MHz revision
===============================

After RTL freeze the lane and the ingress signed off and the top missed its
static drop alone. This record takes the remaining faults by class, each
fixed at its cause, up to one ``make signoff`` from a fresh clone. Run clean-1 (commit
05f9bce) closed the 875 MHz revision, and run clean-3 (commit fab91c8)
rebuilt and signed off both revisions with the same figures
(``signoff_clean.rst``). Slack is in ps, from the sign-off
command's timing unless said otherwise. Before is run signoff-1 (commit
bfdbb19).

Top wires inside the partitions
-------------------------------

The partitions' abstracts kept the stock merged shapes with the gaps between
them open, and the top used the gaps. Its port buffers for ``w_*`` stood
east of the ingress, so each ``w_*`` net crossed the ingress twice on M2 to
M6, and other top nets took the same gaps. A partition rerouted on its own,
as the 910 MHz ECO does, sees none of those wires, and coupling between the
two levels' wires was in no timing run.

Each abstract now blocks M1 to M6 over the whole outline apart from the pin
windows, so the top crosses a partition on M7 alone. Sign-off wants a
buffer at every port that switches, so the port buffers stay, but in a
column of rows 2.376 um wide west of the ingress: the ingress and the lanes
moved 3.456 um east, a multiple of the 0.432 um at which the M5 tracks and
the sites repeat, and the egress column gave up the width. A first try
without port buffers routed clean but failed ``electrical`` (``258 ports
meet logic with no buffer or pad between``), and a shift of 3.24 um put the
partitions' south pins off the M5 tracks (``DRT-0073``, 56 pins). The
floorplan check now counts the top's signal wires on M1 to M6 inside any
partition outline on the routed top.

.. list-table::
   :header-rows: 1

   * - run
     - top wire pieces on M1 to M6 in partitions
     - flat setup, 875 / 910 MHz
     - flat hold SS / FF
   * - signoff-1 (flat timing from route-2)
     - 15,525 (check fails)
     - +68.9 / +27.0
     - +32.9 / +8.5
   * - clean-3
     - 0 (check passes)
     - +41.5 / +18.0
     - +30.7 / +9.2

Flat timing at 875 MHz lost 27 ps of setup. Its worst path now runs from
lane 0's last chain register to ``scan_out[8]`` (+41.5 ps), where the top's
sign-off run, which times the lane through its view, reads +71.9 ps. The
cause of the 30 ps between the two was not analysed, since both are
positive at 875 MHz and, after the top's ECO round, at 910 MHz (+31.7 ps
flat). At 910 MHz the worst flat path (+18.0 ps) lies inside the lane, as
in the lane's own run.

Hold margin
-----------

The layout repaired hold with 15 ps of margin, yet the lane signed off at
+3.4 (SS), +1.4 (TT) and +2.0 ps (FF), all on ``coef_data`` port paths.
One path (``coef_data[35]`` to ``coefficient_data[35]``, fast corner) read
three ways on the same routed lane:

.. list-table::
   :header-rows: 1

   * - parasitics
     - port to D
     - capture clock less reference
     - slack
   * - placement estimate
     - 50.9
     - 22.8
     - 16.0
   * - global-route estimate
     - 42.1
     - 11.5
     - 18.4
   * - extracted
     - 33.6
     - 17.9
     - 3.5

The estimates gave the input buffer's short output net more capacitance
than extraction finds (its delay fell from 35.6 to 28.2 ps), and the capture
flop's clock moved 6.4 ps later against the reference register once the
tree was routed. Neither the SRAMs' early clocks nor the scan chains' hold
buffers were on these paths. The cause is repair against estimates, so the
layout now repairs hold once more after detailed routing, on the extracted
wires, to 10 ps (``flow/drt_post.tcl``): the new buffers are placed with
every other cell locked and only their nets are routed again.

.. list-table::
   :header-rows: 1

   * - level
     - before: SS / TT / FF
     - after (clean-1, clean-3): SS / TT / FF
     - buffers added after routing
   * - ``sge_lane``
     - +3.4 / +1.4 / +2.0
     - +39.5 / +23.1 / +14.1
     - 149
   * - ``sge_ingress``
     - +35.9 / +21.3 / +12.7
     - +30.6 / +19.7 / +11.8
     - 0 (worst +11.7 before)
   * - ``sge``
     - +20.2 / +18.6 / +9.8
     - +43.7 / +28.7 / +9.8
     - 0 (worst +12.8 before)

Pins facing supply straps
-------------------------

The lane's south pins were spread between 1.2 and 5.2 um, chosen when the
partition's M5 straps had a 5.4 um pitch; at 2.7 um a strap pair stands at
3.0 um and ``scan_in[3]`` ended 0.16 um below its VSS strap. The ingress
had two such pins. The pins now lie in the free spans between strap pairs,
0.15 um clear of each, and the floorplan check fails any signal pin whose
first micron of access comes within 0.1 um of a supply strap. On the old
lane it printed ``FAIL pins off straps: 1 pins faced by a strap, such as
scan_in[3] 0.163 um from a strap at (3.132, 0.247)``; in clean-1 and clean-3 every level
passes.

Top static drop
---------------

See ``ir_top.rst``: the analysis feeds each partition's current at its
centre line and ends, the M7 grid went to 5.4 um with a pair astride the
lanes' centre line, and M8 and M9 were widened. In clean-1 and clean-3
the drop is 1.32% on VDD and 1.31% on VSS (9.27 and 9.2 mV at
``u_lane3``) against 1.6%, and 1.36% and 1.35% at 910 MHz.
The partitions' power now comes from their own runs.

Clock structure at the top
--------------------------

The tree builder's tree has the planned shape, a trunk up the ingress-lane
channel with a tap to each partition; ``doc/floorplan.rst`` gives it with
the arrival at each tap. It was kept as built, since the 910 MHz ECO
freezes it.

Mutant survivors
----------------

See ``mutants.rst``. The bench now checks the idle-row rate and latency,
and an extra bench with monitors checks stopped lane clocks and SRAM reads
from inside. Mutants caught in clean-1 and clean-3, all / control: lane
96.7% / 100%, ingress 100% / 95%, top 100% / 90%.

What was not checked
--------------------

* DRC ran on the windows that the sign-off command samples, not on the
  whole layout of any level.
* The SRAM views are typical only, so every path through an SRAM is an
  estimate with 10% taken each way.
* The drop analysis feeds each partition's current at one node of each of
  its pin shapes; no analysis of our own with the current spread over the
  partitions was run (``ir_top.rst``).
* The top's hold at FF is +9.8 ps by sign-off, 0.2 ps under the 10 ps that
  the layout repairs to after routing, because sign-off's extraction reads
  the top's port paths slightly differently from the layout's. It is over
  the +5 ps that the 910 MHz ECO was to start from.
* In run clean-1 ``make signoff`` stopped at the top's first 910 MHz ECO
  round (``eco_910.rst``), and run clean-2 was ended by a machine stop in
  the top's 910 MHz sign-off. Run clean-3 ran every step, the own checks of
  both revisions included.
