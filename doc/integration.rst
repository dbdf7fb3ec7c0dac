Integration notes
=================

The chip sees ossett-sge as one hard block, ``sge``, of 359.424 x 239.76 um.
Inside it the ingress partition and the four lane partitions are hardened
blocks of their own, and the egress, the reset stages and the credit
pipeline are flat top-level logic. There is one clock, ``clk``, and one
synchronous reset, ``rst_n``. Every input is registered at its pin and every
output comes from a register, with no logic but a buffer between a register
and an output pin. A few inputs also feed a short cone into other
registers, which the interface specification lists by revision (section
Ports): the direction key's compare in revisions dir to ready and
``w_valid`` into the ready registers in revision ready.

We deliver seven revisions. The 875 MHz revision is the routed layout,
the 910 MHz revision is made from it by timing ECOs that only resize
cells, swap threshold voltages and add buffers, and the 1 GHz revision is
made the same way from the 910 MHz one; these three share one RTL.
Revision dir is the 1 GHz design with the loss direction added by a
functional ECO on the routed ingress (Revision dir below). Revision spare
is revision dir with spare cells in every level, and revision key widens
the direction's key to 64 bits by a metal-only change on revision spare's
ingress (Revisions spare and key below). Revision ready keeps idle rows
at full rate after a source gap by a second metal-only change, on
revision key's ingress (Revision ready below). Pins, outline,
power grid and clock tree are the same in all seven, so a floorplan made
for one takes the others. The 875 and 910 MHz revisions are signed off at
every level in run clean-4, the run of release 1.0.1, the first three in
run clean-5, the run of release 1.1, all four in run clean-7, the run
of release 1.2, revisions spare and key in run clean-8, the run of
release 1.3, which rebuilt the other twelve DEFs byte for byte, and
revision ready in run clean-9, the run of release 1.4, which rebuilt the
other eighteen the same way (see Sign-off results, 910 MHz revision, 1 GHz
revision, Revision dir, Revisions spare and key and Revision ready
below). Runs clean-4, clean-5 and clean-7 rebuilt the 875 and
910 MHz layouts of release 1.0's run clean-3 with the same contents, and
clean-7 the 1 GHz layouts of clean-5, so the figures of the layouts
themselves (clock arrival, scan chains, IR drop, power, latency) are the
same in these runs, and where a section below names clean-3, clean-4 or
clean-5 its figures hold for clean-7 as well.

Derivative ``tall`` is revision ``ready``'s function laid out afresh at
875 MHz in a portrait die, with its own outline, pin positions and clock
tree. It is described apart from the seven (Derivative tall below), with
the figures of development run tall-1.

The port protocol is in the interface specification and is not repeated
here, apart from what the chip's reset, credit and drain logic must do.

Hand-off views
--------------

``make handoff`` writes the views of every level into
``build/handoff/<revision>/<level>/``, together with a generated README that
lists the files, the inputs they came from and the clock arrival at each
corner. ``make handoff REVISION=875``, ``REVISION=910``, ``REVISION=1000``,
``REVISION=dir``, ``spare``, ``key`` or ``ready`` builds one revision and stops with a list of the missing
inputs if that revision's layout, sign-off run or constraints are not
there. Without ``REVISION`` an ECO revision joins as soon as any level has
its result. On the results of run clean-7 a plain ``make handoff`` builds
all four revisions of release 1.2, on those of run clean-8 ``make
handoff REVISION=spare`` and ``REVISION=key`` build the two new ones, and
on those of run clean-9 ``make handoff REVISION=ready`` builds revision
ready.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``
     - the layout, the partitions' GDS included at the top
   * - ``<level>.lef``
     - abstract with every signal pin in its own window, every routing
       layer up to the level's own top one blocked over the whole outline,
       and at the top M8 and M9 blocked apart from the supply straps on M9
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF
   * - ``<level>.v``
     - routed netlist, the partitions as instances of their own modules
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics extracted by the revision's sign-off run
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode as plain SDC commands

The sign-off constraints count the port budgets from the mean clock arrival
at the port registers, which a procedure of the sign-off installation
works out at run time. The hand-off SDC is that result written out. Each port
delay names one register clock pin with ``-reference_pin``, the register
whose arrival lies nearest the mean at all three corners, and the file needs
nothing outside itself. Its reference register differs from the mean by
about 0.1 ps at most at every corner. Because the reference is an internal
pin, the hand-off SDC serves for timing the netlist. A chip-level run on the
Liberty view needs no port delays, because the view carries the arcs.

.. figure-source: make handoff on the results of run clean-7, all four revisions (build/handoff/README.rst)

Every Liberty view is written by a run of its own, from the layout-mode
constraints without the port drivers, because the timing model would
otherwise count the driving cell into every arc. The hand-off views and
the partition views that the top is signed off with read the sign-off
runs' own extraction. The ASAP7 kit has one set
of RC rules, so the three SPEF files are the same.

The abstract blocks every routing layer up to the level's own top routing
layer over the whole outline, apart from a window at each signal pin. That
is M1 to M6 in the partitions and M1 to M7 at the top, where the top routes
its own signals. Above M7 the top carries only its power grid. M8 is blocked
everywhere, and on M9 only the 28 VDD and 28 VSS straps (3.2 um wide, the
block's supply pins) are left open. The chip may land its power bumps on
those straps, each on a strap of its own rail, and must route or place
nothing else on M1 to M9 over the block. The hand-off check counts the free
area inside the outline on each blocked layer, outside the pin windows and
the supply straps, and it must be zero. Release 1.0's top abstract left
59,668 um2 of M7, 4,069 um2 of M8 and 43,981 um2 of M9 free, and fails
that check.

The writer of the timing views states a minimum period at ``clk`` that the
block's paths do not bear out. In release 1.0 the lane's slow views that
the top was signed off with said 1,135.5 ps at 875 MHz and 1,098.896 ps at
910 MHz, 4 fs under the period, where the lane's worst register path needs
1,082.9 and 1,080.9 ps. The figure stayed at 1,135.5 ps when the view was
written with a 2 ns clock, fell by 35 ps without the setup uncertainty and
by 91 ps more without the derates, and came from the setup checks at the
five leading-zero registers of the fourth accumulator's FP32 adder in the
similarity unit (``u_sim.g_accumulate[3]``). The timer gives those
registers 92.8 to 96.8 ps of slack, and the sign-off run gives the lane
+68.6 ps. With clock reconvergence pessimism removal switched off
the writer gave the period less 4 fs at 875 MHz as well, so the 910 MHz
figure is the writer clamping at the period, not a path of the block. It
clamped the same way at 1 GHz (999.996 ps). Every
view now states the block's own minimum period in its place, the period
less the worst register-to-register setup slack of the session that
writes the view, with the clock uncertainty included. Port paths are left
out of it, because the chip times them through the view's arcs. The views'
log gives both figures, and integration should read the view's figure as
the block's limit. The top's own views state the largest minimum period
of their cells when that is more than the top's register paths need, which
is the lane's: 1,075.2 ps at 875 MHz, 1,073.2 ps at 910 MHz and
987.7 ps at 1 GHz at SS. The
writer had stated 940.7 and 938.7 ps there, under the lane's figure.

``make handoff`` checks its inputs and outputs. The sign-off run must have
read the layout that is handed off, every file must be present and not
empty, and every SDC must hold plain SDC commands alone and read back in
OpenSTA, with the netlist and the libraries, at each corner and without a
warning. It also counts the free area on every layer that the abstract
must block, as described above. On the results of run clean-7, at commit
3ebc6e1, all 6 input checks and all 78 output checks pass for each of the
four revisions, on those of run clean-8, at commit 2a6484a, for
revisions spare and key, and on those of run clean-9, at commit ff13760,
for revision ready.

.. figure-source: make handoff on the results of run clean-7 at commit 3ebc6e1 (build/handoff/875/, 910/, 1000/ and dir/, inputs.rpt and check.rpt)

Ports and budgets
-----------------

Budgets count from the mean clock arrival at the top's own registers (see
Clock below). An input budget is the time after that arrival by which the
chip's data must be at the pin, and an output budget is the time that the
chip's logic takes after the pin. Every minimum delay is 0, so the chip's
inputs may change no earlier than that arrival. The sign-off runs drive
every input from a ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

.. figure-source: signoff/sge.toml, signoff/sge_910.toml and their limits at commit fab91c8, as run in clean-3, and the hand-off SDC of clean-3

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - 875 MHz func (ps)
     - 910 MHz func (ps)
     - shift (ps)
   * - ``rst_n``, ``w_valid``, ``w_data``
     - in
     - 570
     - 550
     - 5,000
   * - ``scan_en``, ``scan_in``
     - in
     - 570
     - 550
     - 5,000
   * - ``e_rg_credit``
     - in
     - 515
     - 495
     - 5,000
   * - ``w_ready``, ``scan_out``
     - out
     - 515
     - 495
     - 5,000
   * - ``e_rg_valid``, ``e_rg_data``
     - out
     - 515
     - 495
     - 5,000
   * - ``e_cg_valid``, ``e_cg_data``
     - out
     - 455
     - 440
     - 5,000

.. list-table::
   :header-rows: 1

   * - setting
     - 875 MHz
     - 910 MHz
   * - ``clk`` period in func
     - 1,142.8 ps
     - 1,098.9 ps
   * - ``clk`` period in shift
     - 10 ns
     - 10 ns
   * - uncertainty, setup / hold
     - 35 / 8 ps
     - 33 / 8 ps
   * - on-chip variation
     - 5% early and late
     - 5% early and late

The partitions' views are for the top alone. Their ports have 60% of the
period outside the partition (685.7 ps at 875 MHz, 659.3 ps at 910 MHz and
6 ns in shift), because a path between two partitions crosses both.

Clock
-----

The top's tree is built from the ``clk`` pin, on the south edge at
x = 68.268 um on M5, and balances the partitions' registers against the
top's own. It reaches the ingress's clock pin about 60 to 70 ps after the
lanes', because the lanes' own trees are about 85 ps longer at SS.

The port budgets assume that the chip's registers at the far end of every
port are clocked at the mean arrival of the top's own registers. The chip's
tree must therefore reach the ``clk`` pin earlier than those registers by
that insertion delay, which means treating the pin as a sink with the delay
below, or with the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
of the Liberty view. The source must be a 50% duty clock, the SDC models it
as driven by a ``BUFx4_ASAP7_75t_R``, and its jitter together with the chip's
skew to the block must fit in the clock uncertainty above, which every path
of the block already carries.

Arrival after the ``clk`` pin, in ps, midway between early and late. The
means over registers are the figures of run clean-3, and the partitions'
clock pins come from ``make handoff`` on the layouts and parasitics of that
run.

.. figure-source: clean-3, figures clock_arrival_clk_func_{SS,TT,FF}_ns of each level at 875 and 910 MHz
.. figure-source: make handoff on the results of run clean-3, for the partitions' clock pins (build/handoff/875/work/sge/clock_func.txt and build/handoff/910/work/sge/clock_func.txt)

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - TT
     - FF
   * - top's own registers (mean), the budgets' reference
     - 446.2
     - 327.9
     - 259.5
   * - lane clock pins ``u_lane0/clk`` to ``u_lane3/clk``
     - 163.7 to 172.3
     - 116.1 to 123.4
     - 89.6 to 96.1
   * - ingress clock pin ``u_ingress/clk``
     - 233.8
     - 171.7
     - 136.2
   * - registers inside a lane, from its own pin (mean)
     - 322.2
     - 229.5
     - 177.0
   * - registers inside the ingress, from its own pin (mean)
     - 236.9
     - 175.0
     - 139.3

A lane's registers therefore see the clock about 486 to 495 ps after the
``clk`` pin at SS and the ingress's about 471 ps. Lane 3's pin is reached
7 to 9 ps after the other lanes' pins at SS and 5 to 7 ps after them at FF.
The west stream lands on the ingress's registers and the east streams leave
from the egress, which is top-level logic.

.. figure-source: clean-3, sign-off runs and make handoff of the 910 MHz revision (report.json of each level_910, build/handoff/910/work/sge/clock_func.txt)

The ECOs leave the clock tree as it is, and the table holds for the 910 MHz
revision too. Its sign-off runs give the same means to 0.1 ps, the
hand-off of its layouts gives the same arrival at every partition's clock
pin, and the sign-off command found no change to the clock tree of any
level against the 875 MHz layout.

Reset
-----

``rst_n`` is synchronous and active low, and it is timed like any input
(570 ps, 550 ps at 910 MHz). The clock must run during reset, because every
register and every clock gate needs edges to be cleared. The top registers
``rst_n`` at its pin and sends it to the partitions through two more stages,
and each partition registers it once more.

The reset must be sampled low at 8 consecutive edges at least. Call the
first edge that samples it low ``e`` and the first that samples it high
again ``R``. Then:

.. figure-source: interface specification, section Reset, at commit fab91c8, with every cycle below asserted by the testbench, whose source offers a packet from edge R, and whose reset and credit runs pass in all six sign-off runs of clean-3

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - ``e + 1``
     - ``w_ready`` is low, and stays low through reset and the accumulator
       clearing
   * - ``e + 8``
     - ``e_rg_valid`` and ``e_cg_valid`` are low until new work arrives
   * - ``R + 16``
     - the first cycle in which a credit pulse on ``e_rg_credit`` counts
   * - ``R + 140`` or later
     - ``w_ready`` rises only for an offered packet: in cycle ``R + 140``
       or later, and no later than ``R + 160`` or two cycles after the
       packet is first offered, whichever is later

The cluster staging buffer that drives the west stream must share this
reset. It drops ``w_valid`` from cycle ``e`` and restarts at a packet
boundary, and sends a block before its first row, because reset keeps the
stationary buffers' stale contents and the stream has no start-of-packet
marker. The reset configuration applies until the first config packet.

The project's own reset check runs the testbench's reset case in four
states, from an unknown start and from random ones, and requires every
control output to be known from the end of the first reset on. In run
clean-3 it passed on the RTL, the synthesized and the routed netlists at
875 MHz and on the ECO netlists at 910 MHz.

.. figure-source: clean-3, build/checks/reset.rpt and build/checks_910/reset.rpt

Credits after reset
-------------------

The engine's credit count is zero after reset. The row-gradient receiver
must share the reset, empty its buffer and grant its credits afresh, one
pulse of ``e_rg_credit`` for each free beat, from cycle ``R + 16`` on.
Pulses before then are not counted, so a receiver that grants early loses
those credits for good. It must grant at least two credits, because the
engine issues row-gradient beats in pairs, and at most 255. With fewer
credits than the round trip from the engine to the receiver and back, the
engine stalls in pairs of cycles but still sends every beat once.

Drain slotting
--------------

The vector unit downstream takes the drain stream without backpressure, so
it slots it from the west handshake alone. Call ``T`` the cycle in which the
drain packet's single beat is transferred at west (``w_valid`` and
``w_ready`` both high). The drain's first beat is on ``e_cg_data`` in cycle
``T + 8``, every time, and the ``C D / 4`` beats follow back to back, with
``e_cg_valid`` high throughout. With ``C = 4`` columns that is ``D`` beats,
1,024 at ``D = 1,024``. The engine may hold the drain beat at west until
earlier rows have landed, so the count starts at the transfer and not at
the cycle in which ``w_valid`` rose.

.. figure-source: clean-3, figure bench_drain_latency of each level at 875 and 910 MHz (8 cycles, minimum and maximum alike)

Beat ``C m + j`` carries column ``j`` of local dimension ``m``, and lane
``k`` fills bits ``32k + 31`` to ``32k`` with ``dT[j][4m + k]`` in FP32. For
example, at ``C = 4`` the fifth beat (``m = 1``, ``j = 0``) carries
``dT[0][4]`` to ``dT[0][7]`` from bit 0 up. ``e_cg_data`` is zero whenever
``e_cg_valid`` is low. Every testbench run asserts the latency of exactly 8
cycles, and run clean-3 measured 8 at every level of both revisions.

Scan
----

There are 22 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Every
flip-flop is a scan flop, and every clock gate takes ``scan_en`` on its test
enable, so all clocks run while ``scan_en`` is high. The chain lengths
below are those of the layouts of run clean-3, which the ECOs keep. In func
mode ``scan_en`` must be held at 0. It is timed only in shift mode, so it
may change only while the clock runs at the 10 ns shift period.

.. figure-source: clean-3 layouts, build/<level>/layout/results/asap7/<level>/base/scan_chains.txt
.. figure-source: clean-3, project's scan check at 875 and 910 MHz (build/checks/scan/ and build/checks_910/scan/)

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - registers of
     - flops per chain
   * - 1:0
     - the top
     - 267, 268
   * - 5:2
     - ``u_ingress``
     - 1,150, 1,151, 1,151, 1,151
   * - 9:6, 13:10, 17:14, 21:18
     - ``u_lane0`` to ``u_lane3``
     - 1,087, 1,088, 1,087, 1,088 each

The longest chain has 1,151 flops, so a full load takes 1,151 shift cycles
(11.5 us at 100 MHz). The scan flop (SDFH) has only an inverting output,
which feeds the next flop's scan input, so every stage inverts. A
pattern comes out of a chain with an odd number of flops bit-inverted, and
out of one with an even number as it went in. The project's own scan
check shifted all 22 chains through the top's ports at 10 ns, on the
routed netlists and on the ECO netlists, and found every length and
inversion as listed.

Power
-----

.. figure-source: clean-3, VDD and VSS pins of build/handoff/875/sge/sge.lef and build/handoff/910/sge/sge.lef, which are the same
.. figure-source: power.sources of signoff/sge.toml and signoff/sge_910.toml at commit fab91c8, for the bumps

The block's supply pins are 28 VDD and 28 VSS straps on M9, 3.2 um wide,
with a strap of each rail every 12.5 um, running the full core height from
y = 2.151 to 237.609 um. The VDD straps are centred at x = 17.95 + 12.5 i um
and the VSS straps at x = 11.70 + 12.5 i um, for i = 0 to 27. Below them
the block has M8 straps 2.0 um wide at a 7.2 um pitch and M7 straps
0.544 um wide, a VDD and VSS pair every 5.4 um, which land on the
partitions' M6 supply pins. M8 and M9 carry power alone, and M7 also carries
the top's signals across the partitions.

The static IR drop was computed with ideal supplies at the bumps that the
chip is expected to place on these straps:

* VDD bumps on a 50 um grid at (30.45 + 50 i, 25 + 50 j) um, for i = 0 to 6
  and j = 0 to 4, 35 in all;
* VSS bumps on a 50 um grid at (49.20 + 50 i, 50 + 50 j) um, for i = 0 to 6
  and j = 0 to 3, 28 in all.

Each bump's 16 um pad touches its strap along 16 um, so each feeds the grid
at three points 7 um apart. A different bump pitch or position changes the
drop, and the figures below then no longer hold.

The drop allowed per rail is 2% of the supply, counted from the bump. The
partitions' drop adds to the top's at their pins, so it is shared as 0.4%
in each partition and 1.6% at the top. The chip's own drop up to the bumps
is not part of it. Run clean-3 measured:

.. figure-source: clean-3, items drop/VDD and drop/VSS of the ir check of each level at 875 and 910 MHz

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD, 875 MHz
     - VSS, 875 MHz
     - VDD, 910 MHz
     - VSS, 910 MHz
   * - ``sge_lane``
     - 0.4%
     - 0.245% (1.71 mV)
     - 0.242% (1.69 mV)
     - 0.251% (1.76 mV)
     - 0.248% (1.74 mV)
   * - ``sge_ingress``
     - 0.4%
     - 0.157% (1.10 mV)
     - 0.164% (1.15 mV)
     - 0.163% (1.14 mV)
     - 0.170% (1.19 mV)
   * - ``sge``
     - 1.6%
     - 1.324% (9.27 mV)
     - 1.314% (9.20 mV)
     - 1.359% (9.52 mV)
     - 1.349% (9.44 mV)

The top's worst point lies on lane 3's centre line (195.48, 29.0 um) in
both revisions, where the analysis feeds the lane's current into the top's
grid. The lane's own worst point is at an accumulator SRAM, elsewhere in
the lane, so adding the two shares gives a bound rather than a drop that
any one point sees: 1.57% on VDD and 1.56% on VSS at 875 MHz, 1.61% and
1.60% at 910 MHz.

The top's run takes each partition's power from that partition's sign-off
run of the same revision. The 910 MHz runs simulate the workload at the
revision's period, so every figure rises a little with the clock.

.. list-table::
   :header-rows: 1

   * - power at TT, workload test (mW)
     - 875 MHz
     - 910 MHz
   * - each lane
     - 34.38
     - 35.29
   * - ingress
     - 19.56
     - 20.05
   * - whole block
     - 158.9
     - 163.1

.. figure-source: clean-3, power check of each level at 875 and 910 MHz (total on test=workload, mode func, corner TT)

Sign-off results
----------------

Run clean-7 built every level of the four revisions from a fresh clone of
commit 3ebc6e1, beside the locked limits, with one ``make -j3 signoff``,
and the sign-off command gives ``SIGNOFF PASS`` for every level of every
revision. The release runs below applied the release bars as well. Hold
is repaired once more after detailed routing, on the extracted wires and
with 10 ps of margin by the layout's own timing, and the worst hold slack
of every level lies at FF. The top is timed with partition views written
from the partitions' sign-off extraction. The ECO revisions count one
check more than the 875 MHz ones, because they also compare the result
with the database it started from (logic, ports, pins, pin order, outline
and clock tree, with no change found).

.. figure-source: clean-7, report.json of each level of each revision and of their --release runs (verdict, figures setup_slack_func_SS_ns and hold_slack_ns)

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks passed, release run
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``sge_lane``
     - SIGNOFF PASS
     - 29
     - +68.6
     - +14.1
   * - ``sge_ingress``
     - SIGNOFF PASS
     - 29
     - +87.3
     - +11.8
   * - ``sge``
     - SIGNOFF PASS
     - 30
     - +64.0
     - +7.8
   * - ``sge_lane_910``
     - SIGNOFF PASS
     - 30
     - +26.7
     - +14.1
   * - ``sge_ingress_910``
     - SIGNOFF PASS
     - 30
     - +45.4
     - +11.8
   * - ``sge_910``
     - SIGNOFF PASS
     - 31
     - +49.2
     - +7.8
   * - ``sge_lane_1000``
     - SIGNOFF PASS
     - 30
     - +12.5
     - +14.1
   * - ``sge_ingress_1000``
     - SIGNOFF PASS
     - 30
     - +16.3
     - +11.8
   * - ``sge_1000``
     - SIGNOFF PASS
     - 31
     - +37.8
     - +7.6
   * - ``sge_lane_dir``
     - SIGNOFF PASS
     - 30
     - +12.5
     - +14.1
   * - ``sge_ingress_dir``
     - SIGNOFF PASS
     - 30
     - +16.4
     - +11.8
   * - ``sge_dir``
     - SIGNOFF PASS
     - 31
     - +37.8
     - +7.3

The top's worst setup at 875 MHz is the output budget of ``scan_out[8]``
from ``u_lane0``, and at 910 MHz and 1 GHz the input path from
``scan_in[1]`` to the egress. Its worst hold at FF runs from ``scan_in[3]``
into the ingress. Both scan paths are timed in the functional mode as
well. The top's minimum period check at ``u_lane0/clk`` passes by 67.6 ps
at 875 MHz, 25.7 ps at 910 MHz and 12.3 ps at 1 GHz and in revision dir.

Sign-off reads the output budgets on the optimistic side (see What was
not checked), so its output items are not taken as they stand. ``make
check-budgets`` times every output budget on the strict reading, and its
worst figures are the top's ``scan_out`` setup, +16.3 ps at 875 MHz,
+6.5 ps at 910 MHz and +29.4 ps at 1 GHz and in revision dir, where
sign-off reads 47.7 ps more. Every partition output keeps 61.7 ps or more of setup and every
output of every level 33.8 ps or more of hold on that reading.

The checks that do not apply are the antenna check, because the kit has
no antenna rules, the checks of rebuilt views and listed faults, which no
configuration asks for, and the comparison of recorded figures, which
``make signoff`` writes. The partitions have no hardened level below them
to check, and the 875 MHz configurations freeze nothing.

The project's own checks ran after each revision's top was signed off,
and every one passed.

.. figure-source: clean-7, build/checks/checks.rpt, build/checks_910/checks.rpt, build/checks_1000/checks.rpt and build/checks_dir/checks.rpt

.. list-table::
   :header-rows: 1

   * - check
     - 875 MHz
     - 910 MHz
     - 1 GHz
     - dir
   * - ECO limits against the revision's start (in dir, the patch's)
     - not run
     - 15 of 15
     - 15 of 15
     - 19 of 19
   * - scan shift, every chain
     - 30 of 30
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - reset in four states
     - 8 of 8
     - 6 of 6
     - 6 of 6
     - 6 of 6
   * - flat timing across the hierarchy
     - 17 of 17
     - 11 of 11
     - 11 of 11
     - 11 of 11
   * - 910 MHz and derated SRAM estimates
     - 6 of 6
     - not run
     - not run
     - not run
   * - SLVT share
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3
   * - clock arrival
     - 12 of 12
     - not run
     - not run
     - not run
   * - partition utilization and channels
     - 55 of 55
     - not run
     - not run
     - not run
   * - output budgets on the strict reading
     - 100 of 100
     - 100 of 100
     - 100 of 100
     - 100 of 100
   * - flat paths against the hierarchy, by kind
     - 13 of 13
     - 13 of 13
     - 13 of 13
     - 13 of 13

Flat timing reads each level's netlist with the sign-off runs' own
extraction of each corner. With the 875 MHz constraints on the 875 MHz
layouts it gives +34.2 ps of setup at SS and +30.6 and +10.1 ps of hold at
SS and FF, with the 910 MHz constraints on the ECO results +25.5, +30.6
and +8.4 ps, at 1 GHz +12.1, +30.6 and +8.5 ps, and in revision dir
+12.1, +30.6 and +8.3 ps. The worst setup path
runs from a register in ``u_lane0`` to ``scan_out[8]`` at 875 and 910 MHz,
a scan output that only shift mode reads, and at 1 GHz it is the lane's
own worst register path. ``runs/flat_hierarchy.rst`` compares the worst
flat paths, and the worst of each kind, with the hierarchy.

910 MHz revision
----------------

The ECO rounds run on each partition first and then on the top. The first
round starts from the 875 MHz layout and its sign-off parasitics, and each
later round from the result of the one before. In run clean-4, as in
clean-3, every level went through two rounds, every round kept within its limits, and every
round's netlist was proved equivalent to the RTL. The slack below comes
from the rounds' own extraction, which reads setup 9 to 30 ps worse than
the sign-off runs above.

.. figure-source: clean-4, build/<level>/eco910/rounds.rpt of each level, the same as clean-3's but for run times

.. list-table::
   :header-rows: 1

   * - level
     - rounds
     - cells changed
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - ``sge_lane``
     - 2
     - 0
     - +18.0
     - +14.4
   * - ``sge_ingress``
     - 2
     - 0
     - +28.4
     - +11.8
   * - ``sge``
     - 2
     - 1
     - +19.4
     - +13.1

Both partitions already meet 910 MHz, so their rounds changed no cell. The
top's first round read +2.1 ps at SS on the 875 MHz sign-off parasitics and
sized one buffer up (``rebuffer1612``, ``BUFx3_ASAP7_75t_L`` to
``BUFx4f_ASAP7_75t_SL``), with two nets routed again. That is the only SLVT
cell in the block. The second round changed nothing. The project's own ECO
check found no instance moved, added or removed at any level.

.. figure-source: clean-4, build/checks_910/eco.rpt and slvt.rpt

The 910 MHz revision is signed off at every level (see Sign-off results),
and its views are built by ``make handoff`` from its ECO results and its
own sign-off parasitics.

1 GHz revision
--------------

The 1 GHz revision (revision 1000) is the same block with the same pins,
outline, power grid and clock tree, closed at a period of 1.000 ns by
timing ECO rounds on the 910 MHz databases (``runs/eco_1000.rst``). The
rounds resized cells and swapped them to SLVT, added no buffer and moved
no cell by more than 1.8 um. A floorplan made for the other revisions
takes this one.

Its port budgets in func mode are those of 875 MHz scaled with the period
and rounded up to 5 ps, while the uncertainty stays at 35 ps for setup and
8 ps for hold. Shift mode is unchanged.

.. list-table::
   :header-rows: 1

   * - ports
     - 1 GHz func (ps)
   * - inputs (``w_valid``, ``w_data``, ``rst_n``, ``scan_en``, ``scan_in``)
     - 500
   * - ``e_rg_valid``, ``e_rg_data`` and the input ``e_rg_credit``
     - 455
   * - ``e_cg_valid``, ``e_cg_data``
     - 400
   * - other outputs (``w_ready``, ``scan_out``)
     - 455
   * - every partition port, outside the partition
     - 600

.. figure-source: constraints/sge.sdc and the partitions' SDC bodies, revision 1000

The ECO keeps the clock tree, so the insertion delay is that of the other
revisions within half a picosecond.

.. list-table::
   :header-rows: 1

   * - level
     - clock arrival SS (ps)
     - TT (ps)
     - FF (ps)
     - minimum period at SS (ps)
   * - ``sge_lane``
     - 322.2
     - 229.5
     - 177.0
     - 987.7
   * - ``sge_ingress``
     - 236.9
     - 175.0
     - 139.3
     - 983.9
   * - ``sge``
     - 445.5
     - 327.4
     - 259.1
     - 987.7

.. figure-source: clean-5, figures clock_arrival_clk_func_{SS,TT,FF}_ns of each level_1000, and the slow views' logs of make handoff REVISION=1000

The minimum period is the one that the slow views state. The writer of
the lane's slow view gave 999.996 ps again, 4 fs under the period, where
the lane's register paths need 987.7 ps, so the view states the
latter, as at the other revisions (Hand-off views).

Power at TT on the workload of each revision comes from the power check of
each sign-off run (``make power-table``). That check gives the internal,
switching and leakage power of every instance that has a Liberty view, the
SRAMs included. Its macro figure holds the SRAMs a second time, each with
the power that the sign-off limits add to it (``power.macro_mw``: 2.0 mW
for a 256x64 SRAM, 1.2 mW for a 128x64 one and 3.5 mW for a 256x128 one),
and at the top each partition at the total of its own run. The total is
the standard cells and the macro figure. Sign-off's internal, switching and
macro figures therefore overlap by the SRAMs' Liberty power, which is why
the lane's 19.08, 3.59 and 25.16 mW at 875 MHz come to more than its
34.38 mW.

The table below splits the total into parts that add up to it: the
standard cells' internal and switching power, the SRAMs' power by their
Liberty views, the SRAM power that the limits add, and the partitions. The
standard cells' leakage, at most 11 uW in a level, is below the table's
rounding and is given by threshold class in the last column. The SRAMs'
share counts both SRAM columns, and at the top the SRAMs inside the
partitions.

.. list-table::
   :header-rows: 1

   * - level, revision
     - total (mW)
     - cells, internal (mW)
     - cells, switching (mW)
     - SRAMs, Liberty (mW)
     - SRAMs, added (mW)
     - partitions (mW)
     - SRAMs' share
     - cells' leakage RVT / LVT / SLVT (uW)
   * - ``sge_lane``, 875 MHz
     - 34.38
     - 5.73
     - 3.49
     - 14.36
     - 10.80
     - –
     - 73.2%
     - 2.87 / 2.63 / 0.00
   * - ``sge_lane``, 910 MHz
     - 35.29
     - 5.96
     - 3.63
     - 14.90
     - 10.80
     - –
     - 72.8%
     - 2.87 / 2.63 / 0.00
   * - ``sge_lane``, 1 GHz
     - 37.63
     - 6.56
     - 3.99
     - 16.28
     - 10.80
     - –
     - 71.9%
     - 2.80 / 2.81 / 4.34
   * - ``sge_lane``, dir
     - 37.63
     - 6.56
     - 3.99
     - 16.28
     - 10.80
     - –
     - 71.9%
     - 2.80 / 2.81 / 4.34
   * - ``sge_ingress``, 875 MHz
     - 19.56
     - 5.66
     - 1.87
     - 5.01
     - 7.00
     - –
     - 61.4%
     - 2.69 / 4.74 / 0.00
   * - ``sge_ingress``, 910 MHz
     - 20.05
     - 5.89
     - 1.95
     - 5.20
     - 7.00
     - –
     - 60.9%
     - 2.69 / 4.74 / 0.00
   * - ``sge_ingress``, 1 GHz
     - 21.30
     - 6.47
     - 2.14
     - 5.69
     - 7.00
     - –
     - 59.6%
     - 2.68 / 4.60 / 2.95
   * - ``sge_ingress``, dir
     - 21.32
     - 6.47
     - 2.14
     - 5.69
     - 7.00
     - –
     - 59.5%
     - 2.68 / 4.60 / 3.07
   * - ``sge``, 875 MHz
     - 158.93
     - 1.22
     - 0.62
     - –
     - –
     - 157.09
     - 70.9%
     - 0.63 / 0.48 / 0.00
   * - ``sge``, 910 MHz
     - 163.13
     - 1.27
     - 0.64
     - –
     - –
     - 161.22
     - 70.5%
     - 0.63 / 0.48 / 0.03
   * - ``sge``, 1 GHz
     - 173.94
     - 1.39
     - 0.70
     - –
     - –
     - 171.84
     - 69.6%
     - 0.63 / 0.39 / 1.37
   * - ``sge``, dir
     - 173.95
     - 1.39
     - 0.70
     - –
     - –
     - 171.85
     - 69.6%
     - 0.63 / 0.39 / 1.37

.. figure-source: make power-table (build/checks/power.rpt) on run clean-7, from the power checks of its sign-off runs

The SRAMs take most of the power at every revision, about 72% of a lane,
60% of the ingress and 70% of the whole block. The limits' addition is
10.8 mW of that in a lane and 7.0 mW in the ingress. The SLVT cells that
the rounds brought in (and the SLVT fill beside them) leak more than the
cells they replaced, so the lane's standard cells leak 9.9 uW against
5.5 uW at 875 MHz, but that stays small against the SRAMs' 902 uW in a
lane. Power rises with the clock: the workload runs the same cycles in
11.3 us in place of 12.9 us. Revision dir takes the 1 GHz lane as it is,
and its patched ingress draws 0.01 mW more than at 1 GHz. The static drop
on the 1 GHz workload is 0.266% in the lane, 0.187% in the ingress and
1.450% at the top, against 0.4% and 1.6%, with the grid unchanged.

Revision dir
------------

Revision ``dir`` is the 1 GHz block with the loss direction of the
specification (section Loss direction) added by a functional ECO. It has
the same pins, outline, power grid, clock tree, clock and port budgets as
revision 1000, so a floorplan and constraints made for that revision take
this one. What integration gains is a one-beat packet on the west stream:
type 5 with the key ``0x0D1EC7ED`` in bits 63:32 sets the direction code in
bits 9:8 (both sides, rows only or columns only). No port changes. A keyed
packet waits at the config barrier, and an unkeyed type-5 packet is still
an ignored packet, so a stream written for the other revisions runs
unchanged, cycle for cycle, unless a type-5 filler happens to carry the
key (a chance of 2^-32 a packet).

The lanes and the top are those of revision 1000, byte for byte in the
DEF. The ingress gained 53 cells and lost one buffer
(``runs/eco_dir.rst``), and its chains 0 to 2 are one or two flops longer:

.. list-table::
   :header-rows: 1

   * - chain
     - revision 1000 flops
     - revision dir flops
   * - ingress chain 0 (``scan_in[0]``)
     - 1,150
     - 1,151
   * - ingress chain 1
     - 1,151
     - 1,152
   * - ingress chain 2
     - 1,151
     - 1,153
   * - ingress chain 3
     - 1,151
     - 1,151

.. figure-source: scan_chains.txt of the 875 MHz ingress layout and of round 1 of make eco LEVEL=sge_ingress REVISION=dir

The longest chain of the block is therefore 1,153 flops, and a full load
takes 1,153 shift cycles. The hand-off folder holds revision dir's views
under ``dir`` beside the other revisions. Compared file by file with
revision 1000's in run clean-7:

* The lane's files are the same, but for the date line of its parasitics.
* Every file of the ingress is written again from the patched layout. Its
  LEF has the same 810 pins and the same metal blockages, with the
  threshold-implant shapes of the new cells added. Its SDC names
  ``u_prob.u_logit.s2_full[47]`` in place of ``s2_full[45]`` as the
  register nearest the mean clock arrival, which the four new flops moved
  by 0.4 to 0.5 ps, so its port budgets count from a register 0.4 to
  0.5 ps later.
* The top's LEF, netlist and SDC are the same and its parasitics differ in
  the date line alone. Its GDS and its Liberty views differ through the
  ingress inside them: in sign-off the top's hold at FF is +7.3 ps against
  +7.6 ps in revision 1000, on ``scan_in[3]`` into the ingress, whose view
  states a 0.3 ps longer hold time there.

.. figure-source: clean-7, cmp of build/handoff/1000/ and build/handoff/dir/, file by file

Revisions spare and key
-----------------------

Revision ``spare`` is revision ``dir`` with about 2% of spare cells in every
level, and revision ``key`` is revision ``spare`` with a 64-bit direction
key, made by a metal-only change on the ingress. Both have the pins,
outline, power grid, clock, port budgets and targets of revisions 1000 and
``dir``, so a floorplan and constraints made for those take these too. No
port changes.

What integration gains from revision ``spare`` is a base that takes later
fixes in the metal layers alone. Each level holds clusters of tied-off
gates (inverters, buffers, NAND, NOR, AND, OR, XOR, XNOR, AOI, OAI, an AO22
as multiplexer) and scan flops, on a grid about 20 um apart and, larger and
in SLVT, at the control logic where late changes land (``doc/floorplan.rst``,
section Spare cells). The spare flops sit on the clock tree with their D,
SI and SE tied low and are in no chain, so the chains keep revision
``dir``'s lengths (1,153 flops at most), and the block behaves exactly as
revision ``dir`` does. The spares add 0.5 points of utilization in each
partition.

Revision ``key`` changes what a stream must send to set the direction. A
type-5 packet acts only when bits 63:32 hold ``0x0D1EC7ED`` and bits 95:64
hold ``0x64C0DE64``, so a random type-5 beat sets it with a chance of 2^-64
in place of 2^-32. A stream written for revision ``dir`` must add the second
half to its direction packets, or the engine ignores them and stays at both
sides. A packet with either half alone is ignored, as an unkeyed one is.
Streams that send no direction packet run unchanged.

The lane and the top of revision ``key`` are revision ``spare``'s, byte for
byte in the DEF, and the ingress differs from revision ``spare``'s in its
wiring alone: every cell, fill included, keeps its master and place, so the
base layers of revision ``spare`` serve both. Eighteen of the ingress's
spares were used (``runs/eco_key.rst``).

Run clean-8 signed off both revisions at every level, in ``make signoff``
and in the release runs (``runs/release_13.rst``). Their timing is revision
``dir``'s within half a picosecond at the partitions: setup at SS +13.0 ps
in the lane, +16.4 ps in the ingress and +37.3 ps at the top, hold at FF
+14.1, +11.8 and +7.7 ps. The top's hold at FF, on ``scan_in[3]`` into the
ingress, is under the 10 ps that the layout repairs to but over zero, as in
revision ``dir`` (+7.3 ps). Power at TT on the workload is 174.18 mW and
the static drop 1.451% at the top, against 173.95 mW and 1.450% in
revision ``dir``. The hand-off folder holds both revisions' views under
``spare`` and ``key``.

Revision ready
--------------

Revision ``ready`` is revision ``key`` with one change at the west port: a
row sent into an idle engine keeps its full rate when the source pauses
before a body beat. In every other revision the last body beat of such a
row waits one cycle when an odd number of idle cycles comes before it.
No beat is lost there, since the source holds the beat valid, but a chip
that paces its sends on the interface's full-rate rule sees the row take
one cycle more. In revision ``ready`` each body beat moves in the cycle in
which it is first offered, gaps or not, so streams written for revision
``key`` run unchanged and idle rows finish on the cycle that the rule
gives.

What integration sees besides:

* No port, pin, outline, power grid, clock tree, clock or budget changes.
  The lane and the top are revision ``key``'s, byte for byte in the DEF,
  and the ingress differs in its wiring alone, so revision ``key``'s base
  layers serve revision ``ready`` as well.
* ``w_valid`` now feeds the ready registers through one spare gate, beside
  its pin register, 177 um from the pin. ``w_ready`` still comes from a
  register and does not depend on ``w_valid`` in the same cycle. The
  interface specification lists every input read ahead of its pin
  register by revision (section Ports), the direction key's compare among
  them. Each is timed against its port budget in the revision's sign-off.
* From the top's ``w_valid`` pin, flat timing gives the new path +104.8 ps
  of setup at SS into ``w_ready`` and +44.0 ps of hold at FF into
  ``ready_body``, so the budget of ``w_valid`` stays the one in Ports and
  budgets. The pin register's own input lost setup to the new branch
  (+59.9 ps in the ingress, from +108.6 ps), and gained hold.
* The scan chains are revision ``key``'s, since the change adds no flop.

Four spares of the ingress were used (``runs/eco_ready.rst``). The
hand-off folder holds the revision's views under ``ready``.

Run clean-9 signed off revision ready at every level, in ``make signoff``
and in the release runs (``runs/release_14.rst``). Its partitions' timing,
power and drop are revision ``key``'s to the tenth of a picosecond and of a
milliwatt: setup at SS +13.0 ps in the lane, +16.4 ps in the ingress and
+37.3 ps at the top, hold at FF +14.1, +11.8 and +7.1 ps. The top's hold at
FF, on ``scan_in[3]`` into the ingress, is 0.6 ps under revision
``key``'s, because the new wire slows a clock buffer of the ingress by that
much at FF. It stays over zero and under the 10 ps that the layout repairs
to. Power at TT on the workload is 174.18 mW and the static drop 1.451% at
the top.

Derivative tall
---------------

Derivative ``tall`` has revision ``ready``'s function in a portrait die.
Its RTL is revision ``ready``'s, synthesized and laid out afresh at
875 MHz, and its spare cells go in by revision ``spare``'s stage. It is a
new layout, not an ECO on a released database, and a chip floorplan made
for the released landscape outline does not take it. The
figures below are from run tall-1, a development layout and sign-off of
every level. The floorplan (section Derivative tall) derives the outline
and the pin order.

The die is the released one turned a quarter, long from south to north.
Every port keeps its edge and its layer, but the positions along the edges
are new, and the south edge, where the clock, reset and scan ports enter,
is now the short one.

.. list-table::
   :header-rows: 1

   * - block
     - released (um)
     - ``tall`` (um)
   * - die
     - 359.424 x 239.76, 86,176 um2
     - 239.76 x 358.56, 85,968 um2
   * - ``u_ingress``
     - 54.864 x 235.44
     - 36.72 x 354.24
   * - ``u_lane0`` to ``u_lane3``
     - 257.04 x 54.0
     - 168.912 x 82.08

Pins
~~~~

The table gives the pin centres on the routed top of run tall-1, from
south to north on the west and east edges and from west to east on the
south edge. No pin is on the north edge.

.. figure-source: tall-1, PINS of build/sge/ecotall/sge.def

.. list-table::
   :header-rows: 1

   * - ports, in order along the edge
     - edge, layer
     - span (um)
   * - ``w_valid``, ``w_ready``, ``w_data[128]`` to ``w_data[255]``
     - west, M4
     - y 3.180 to 91.260
   * - ``w_data[0]`` to ``w_data[127]``
     - west, M4
     - y 267.276 to 355.404
   * - ``e_rg_data[96]`` to ``[127]``, ``e_cg_data[96]`` to ``[127]`` (lane 3)
     - east, M4
     - y 10.620 to 88.716
   * - ``e_rg_data[64]`` to ``[95]``, ``e_cg_data[64]`` to ``[95]`` (lane 2)
     - east, M4
     - y 99.180 to 177.276
   * - ``e_rg_valid``, ``e_rg_credit``, ``e_cg_valid``
     - east, M4
     - y 181.500, 182.508, 183.516
   * - ``e_rg_data[32]`` to ``[63]``, ``e_cg_data[32]`` to ``[63]`` (lane 1)
     - east, M4
     - y 187.740 to 265.836
   * - ``e_rg_data[0]`` to ``[31]``, ``e_cg_data[0]`` to ``[31]`` (lane 0)
     - east, M4
     - y 276.300 to 354.396
   * - ``scan_in[0]`` to ``scan_in[21]``
     - south, M5
     - x 42.300 to 49.164
   * - ``scan_en``, ``rst_n``, ``clk``
     - south, M5
     - x 49.500, 49.836, 50.124
   * - ``scan_out[0]`` to ``scan_out[21]``
     - south, M5
     - x 50.460 to 57.324

Each lane's slice of the east words leaves level with its lane, and the
valids and the credit sit in the channel between lanes 1 and 2.

Abstract and power
~~~~~~~~~~~~~~~~~~

``make handoff REVISION=tall`` writes the same set of views as for the
released revisions (Hand-off views), from the final databases and the
sign-off runs' extraction, into ``build/handoff/tall/``. In run clean-10
of release 1.5, whose DEFs equal tall-1's, it passed its 6 input checks and
78 output checks. The top's LEF holds the outline, every signal pin in its own window,
M1 to M7 blocked over the whole outline, M8 blocked everywhere, and M9
blocked apart from the supply straps. On the routed top of run tall-1
those are 18 VDD straps at x = 17.95 + 12.5 i um (i = 0 to 17) and 19 VSS
straps at x = 11.70 + 12.5 i um (i = 0 to 18), 3.2 um wide and running
from y = 2.151 to 356.409 um, where the released top has 28 of each. The
M8 straps under them run east to west, 2.0 um wide at 7.2 um.

The drop is computed with the released bump grids on the new die, each
bump on an M9 strap of its rail and fed at three points 7 um apart along
it:

.. figure-source: power.sources of signoff/sge_tall.toml

* VDD bumps at (30.45 + 50 i, 25 + 50 j) um, for i = 0 to 4 and j = 0 to
  6, 35 in all;
* VSS bumps at (49.20 + 50 i, 50 + 50 j) um, for i = 0 to 3 and j = 0 to
  6, 28 in all.

That is the released count, with the columns and rows swapped. In run
tall-1 the static drop on VDD at the top is 0.605% (4.23 mV) against 1.6%,
worst in lane 0 on the lanes' centre line at (133.272, 315.386) um. In its
first sign-off the upper feed point of each bump in the top row of VSS
bumps, at y = 357.0 um, lay 0.6 um beyond the north end of the VSS straps,
where the pads reach past the core, and sign-off stopped the analysis
there. The sign-off configuration now feeds that row at 343, 350 and
356 um, and the drop on VSS is 0.823% (5.76 mV), worst in lane 3 at
(133.272, 49.678) um, in run tall-1's run of the drop check alone and in
run clean-10.
The partitions' drop, on the worse rail, is 0.230% in the lane and 0.212%
in the ingress, against 0.4% each. Power at TT on the workload is
158.2 mW for the whole block.

.. figure-source: tall-1 and clean-10, items drop/VDD and drop/VSS of the ir check of sge_tall, figures ir_drop_pct of sge_lane_tall and sge_ingress_tall, figure power_mw of sge_tall

Scan
~~~~

There are 22 chains, mapped to the ports as released. The lane's scan
stage adds a scan-only retiming flop at both ends of every lane chain,
beside the lane's ``scan_in`` and ``scan_out`` pins, so every lane chain is
two flops longer than released. The ingress, synthesized afresh from
revision ``ready``'s RTL, has four flops more than the released 875 MHz
ingress, as revisions ``dir`` to ``ready`` have, spread over its chains
differently. The top's chains are as released.

.. figure-source: tall-1, build/<level>/ecotall/round1/scan_chains.txt and the project's scan check (build/checks_tall/scan/sge.rpt)

.. list-table::
   :header-rows: 1

   * - chain (``scan_in`` / ``scan_out`` bit)
     - registers of
     - flops
   * - 0, 1
     - the top
     - 267, 268
   * - 2 to 5
     - ``u_ingress``
     - 1,151, 1,152, 1,152, 1,152
   * - 6 to 9
     - ``u_lane0``
     - 1,089, 1,090, 1,089, 1,090
   * - 10 to 13
     - ``u_lane1``
     - 1,089, 1,090, 1,089, 1,090
   * - 14 to 17
     - ``u_lane2``
     - 1,089, 1,090, 1,089, 1,090
   * - 18 to 21
     - ``u_lane3``
     - 1,089, 1,090, 1,089, 1,090

The longest chain has 1,152 flops, so a full load takes 1,152 shift
cycles (11.5 us at 100 MHz). Every stage still inverts, so chains 0, 2, 6, 8, 10, 12, 14, 16,
18 and 20, which have an odd number of flops, return a pattern
bit-inverted. The project's scan check shifted all 22 chains through the
top's ports of run tall-1 and found every length and inversion as listed.

Timing
~~~~~~

The clock, uncertainty and port budgets are those of the 875 MHz
revision in Ports and budgets. Every input but ``e_rg_credit`` has 570 ps,
``e_rg_credit`` and every output but the drain stream 515 ps, and
``e_cg_valid`` and ``e_cg_data`` 455 ps, with 5 ns each way in shift mode.
A partition port has 685.7 ps outside the partition.

The clock tree is new. Arrival after the ``clk`` pin in ps, midway between
early and late, on the final top of run tall-1 and its sign-off
extraction:

.. figure-source: tall-1, figures clock_arrival_clk_func_{SS,TT,FF}_ns of sge_tall, sge_lane_tall and sge_ingress_tall, and the arrival at each partition's clock pin on build/sge/ecotall/sge.odb with build/signoff/sge_tall/parasitics, read as make handoff reads it

.. list-table::
   :header-rows: 1

   * - sinks
     - SS
     - TT
     - FF
   * - top's own registers (mean), the budgets' reference
     - 446.1
     - 326.5
     - 257.3
   * - lane clock pins ``u_lane0/clk`` to ``u_lane3/clk``
     - 174.3 to 192.0
     - 121.6 to 144.6
     - 91.9 to 116.5
   * - ingress clock pin ``u_ingress/clk``
     - 198.1
     - 142.2
     - 110.7
   * - registers inside a lane, from its own pin (mean)
     - 261.5
     - 186.7
     - 144.8
   * - registers inside the ingress, from its own pin (mean)
     - 287.1
     - 210.4
     - 166.3

Lane 2's pin is reached first and lane 0's last. The mean arrival at the
top's own registers is within 2.2 ps of the released block's at every
corner, so the chip's tree can treat ``clk`` as it does there. The ingress's
registers now see the clock about 485 ps after the pin at SS and a lane's
about 436 to 454 ps. The layout's final report of the top gives the
earliest sink, ``u_lane2/clk``, at 152.5 ps and the latest register at
489.0 ps at SS (79.5 and 272.8 ps at FF), on the layout's own extraction
with the derates.

.. figure-source: tall-1, build/sge_tall/layout/reports/asap7/sge_tall/base/6_final_summary.rpt

In run tall-1 the sign-off runs give setup at SS of +75.3 ps in the lane,
+66.8 ps in the ingress and +73.3 ps at the top, and hold at FF of +14.7,
+14.1 and +15.6 ps. The top's worst setup is ``scan_in[8]`` into
``u_lane0`` and its worst hold ``scan_in[3]`` into the ingress. Flat timing
across the hierarchy gives +70.9 ps of setup at SS, on ``scan_in[8]`` into
lane 0's retiming flop about 280 um from the port, and +9.0 ps of hold at
FF, on ``e_rg_credit`` into ``u_egress.credit_q``, which is under the 10 ps
that the layout repairs to but over zero. From the top's ``w_valid`` pin it
gives +185.0 ps of setup into ``ready_body`` and +58.0 ps of hold.

On the strict reading of the output budgets (``make check-budgets``) the
closest output is the top's ``scan_out[9]``, launched by lane 0's retiming
flop, at +130.2 ps of setup, where sign-off reads 41.2 ps more. On the
released block at 875 MHz it was +16.3 ps. Every output of every level keeps 29.8 ps
or more of hold on that reading, the least at the lane's ``scan_out[0]``.
The project's own checks of run tall-1 passed, nine checks with 319 items.

.. figure-source: tall-1, report.json of each level's sign-off run, build/checks_tall/flat.rpt, build/checks_tall/budgets/*.rpt and build/checks_tall/checks.rpt

Function
~~~~~~~~

The function is revision ``ready``'s, so a stream written for revision
``ready`` or ``key`` runs unchanged. A direction packet needs both halves
of the key, ``0x0D1EC7ED`` in bits 63:32 and ``0x64C0DE64`` in bits 95:64,
as in revision ``key``. Idle rows keep their full rate after a source
gap, as in revision ``ready``. The inputs read ahead of their pin
registers are the same, with their own depths and distances (interface
specification, section Ports).

What tall-1 did not measure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Run tall-1's sign-off runs are development runs without ``--record``,
  and its top failed ``ir`` on the VSS feed points above. Run clean-10
  (``runs/release_15.rst``) signed off all three levels with ``--record``
  on the same DEFs, with the hand-off and the release bars
  (``SIGNOFF PASS``, 29, 29 and 30 checks passed), so the figures above
  stand for the release.
* The other limits of What was not checked hold for tall as for the
  released revisions.

What was not checked
--------------------

The following were left out or estimated by the sign-off runs or the
project's own checks. Figures are from run clean-4 and hold for the 875
and 910 MHz revisions of runs clean-5 and clean-7 as well, whose layouts
are the same, unless two are given. The 1 GHz revision was run and judged
the same way in clean-5 and clean-7, and revision dir in clean-7.

.. figure-source: clean-4 and clean-5, notes of the drc, lvs, slack, power, ir, rtl, crossings and mutants checks of each level of each revision, and of their release runs

* DRC ran on sampled windows alone: 173 of the top's 864, 36 of the lane's
  156 and 36 of the ingress's 144 in each draw. Four further draws of
  every 875 MHz level and of the 910 MHz top found no judged marker either
  (``runs/drc_seeds.rst``), but the reports do not say which windows were
  drawn, so no coverage is claimed. Markers in the rules that stock blocks
  break too are not judged (250,824 markers in 15 rules at the top at
  875 MHz and 250,822 at 910 MHz, 19,699 and 19,875 in 12 rules in the lane
  and the ingress, in the first draw).
* ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins with no device extracted. The SRAMs were taken as their LEF pins, and
  at the top the partitions were traced to their pins alone. The kit has no
  antenna rules.
* The SRAM Liberty views are typical only, so every path through the 30
  SRAMs is an estimate with 10% added each way. The project's own SS pass
  with a 1.45 late derate on the SRAM arcs is an estimate too. It gives
  +59.9 ps in the lane, +70.3 ps in the ingress and +69.5 ps at the top,
  and it ran on the 875 MHz layouts alone.
* At the top the partitions are timed through their Liberty views, not
  flat. Flat timing across the hierarchy is the project's own check
  (``make check-flat``), not sign-off's, and it passes at every revision
  (see Sign-off results). The views were compared with flat timing on ten
  paths only, five of setup at SS and five of hold at FF in the functional
  mode, and six of them stay inside a partition. From release 1.1 the
  worst path of each kind (SRAM clock to data out, SRAM address and data
  in, clock-gate enable, partition input and output) is compared as well,
  in the own checks of every revision from release 1.2 on
  (``runs/flat_hierarchy.rst``), for setup at SS and hold at FF only. A
  partition's own port budgets read its scan ports more leniently than
  flat timing does (by 75.1 ps in and 193.8 ps out in the lane at
  875 MHz), which the top's sign-off covers.
* Sign-off's timer reads an output budget's reference register on the
  optimistic side, the late clock arrival for setup and the early one for
  hold, with no common clock pessimism removed (``runs/reference_pin.rst``).
  On the top's ``scan_out`` paths that is 47.7 ps more lenient for setup
  and 17.2 ps for hold than the strict reading, which takes the early
  arrival for setup and the late one for hold, less CRPR. The project's
  own ``make check-budgets`` times every output budget of every level and
  revision on the strict reading, on sign-off's extraction, and stands in
  for sign-off's output items. It passes everywhere (Sign-off results).
  Input budgets were not checked this way, and the check leaves out shift
  mode, TT, setup at FF and hold at SS.
* Flat timing takes each port budget from the register nearest the mean
  clock arrival of the whole chip, a different register from the top's
  own. At 1 GHz that put the input budget of ``scan_in[1]`` 24 ps later
  than at the top, and the top's rounds repair setup to 35 ps so that both
  readings pass (``runs/eco_1000.rst``).
* The layout tool's own pick of the reference register differs from
  sign-off's in five of the six sessions of each revision, so its rounds
  time some budgets against another register than sign-off does. The two
  registers' clock arrivals differ by at most 0.41 ps early or late and
  0.05 ps in the mean in run clean-7, at SS and FF (``make check-budgets`` reports both),
  so no round needed sign-off's register. The strict check gives it
  sign-off's register.
* The views' minimum period is the timer's register-to-register figure
  and the cells' own, with the clock uncertainty. How the model's writer
  came to its higher figure in the lane's slow view was narrowed to one
  adder's registers but not explained further (Hand-off views).
* The own checks of the 910 MHz and 1 GHz revisions leave out clock
  arrival and channels, because the ECO keeps the tree and the outline,
  which the sign-off command compares with the revision's start. The 910 MHz estimate
  and the derated SRAM pass ran on the 875 MHz layouts only.
* Power and IR drop are estimates. The SRAMs count with what their Liberty
  views state and the power that the limits add to each, the partitions at
  the top with the power of their own runs,
  and switching activity comes from a simulation without cell delays, so
  glitch power is left out.
* The IR analysis of a partition holds its M6 pin shapes (30 in the lane,
  132 in the ingress) at ideal supply, and the top's analysis feeds each
  partition's current into the top's grid at those pin shapes. The drop
  inside a partition and the top's drop at its pins are thus computed
  apart, and their sum is a bound, as Power explains.
* Equivalence holds with ``scan_en`` at 0 alone, with the scan outputs left
  out. The sign-off comparison of registers against the RTL is not a full
  proof either. In the lane 75 of 13,673 compare points and in the ingress
  266 of 14,493 rest on 20,000 random cycles.
* The crossing check took ``scan_en`` and ``scan_in`` as 0, so paths along
  the scan chains were not searched.
* The mutant scores count a second run of the bench with monitors bound
  inside the design, which a release run does not count. By the
  design's own bench alone, in the release runs of clean-4, the mutants
  caught are 90.0% of all and 95.0% of control mutants in the lane, 96.7%
  and 95.0% in the ingress, and 100% and 85.0% at the top. Their
  survivors (lane 0, 12, 32 and 97, ingress 5 and 102, top 95, 96 and 103)
  are discussed one by one in the run record Mutant survivors.
* The sign-off runs of ``make signoff`` in clean-4 ran from a clone away
  from the locked limits, so their lock check had nothing to compare. Run
  clean-5 and run clean-7 ran ``make signoff`` from a clone beside them,
  and every one of their runs passed the lock check.

Open misses
-----------

No revision has an open sign-off miss. Run clean-7 gives ``SIGNOFF PASS``
at every level of the four revisions of release 1.2, run clean-8 at
every level of revisions spare and key, and run clean-9 at every level of
revision ready, in their own runs and in the release runs. The project's
own checks of every revision pass, and ``signoff/pending`` holds no open
item. The top's hold at FF, +7.1 to +7.8 ps, is under the 10 ps that the
layout repairs to, though over zero at every revision.

One listed miss of the function stands in every revision but ready, since
they keep the frozen design's ready logic. A row sent into an idle engine
with a gap in the source just before its last body beat has that beat held
for one cycle, where the interface specification says every body beat of
such a row moves in the cycle in which it is offered (finding G1 of the
design review). No beat is lost, because the source holds the beat valid
until it is taken, and a source that sends rows without gaps is not
affected. The ``idle_gap`` run holds 7 of its 13 idle rows this way on the
frozen, dir and key RTL, and the ``random_gap`` run 9 of its 52 idle rows
on the key RTL. Revision ready passes both, and ``tests/test_idle_gap.py``
and ``tests/test_random_gap.py`` fail once either changes.

.. figure-source: signoff/pending at commit ff13760, runs clean-7, clean-8 and clean-9, and runs idle-1 and random-1
