Design review
=============

The plan was reviewed against the requirements before any design work, in
three passes that each hunted one kind of fault across the whole design:
ordinary operation (O), limits, errors and mode changes (L), and budgets
(B). A second reading of the plan added the cases R1 to R5. Every fault
below was shown with a concrete failing case, and its fix is in the
specification. The last column names the bench run or flow run that covers
it. Bench runs are the ``+test=`` entries of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - critical
     - Lane units are clock-gated on activity, and the gate cell has no
       reset. Under a synchronous reset the enables drop, the gated units
       see no edge while ``rst_n`` is low, and they leave reset with
       unknown or stale valids.
     - Every clock gate is forced open while its unit's reset is asserted.
       The minimum reset length (8 cycles) covers the reset stages, the
       gate's latch and the first gated edge.
     - ``+test=reset`` in the four-state simulator, which starts from
       unknown state, with resets of the minimum length, one of them while idle lanes hold
       queued coefficient sets; assertion in each lane unit that the gate
       enable is 1 during reset.
   * - O1
     - major
     - With ``w_ready`` loaded before a drain's type is known, a drain is
       accepted behind 1,500 cycles of pending passes and its first beat
       comes about 1,555 cycles later.
     - ``w_data`` is registered every cycle, each first beat is held two
       cycles while its type is decoded, and a drain is refused until its
       barrier clears. The latency counts from the transfer.
     - ``+test=workload`` (rows at full rate, drain; rows, block, drain):
       latency of every drain, and every row of a block 256 cycles after
       the one before.
   * - O2
     - major
     - The kit's SRAM models OR a write into the old word: a block load
       over unknown data stays unknown, and a staging row written over an
       older one turns 1.0 into +Inf.
     - The project's own models for all three macros: a write replaces
       the word, read data is valid only in the cycle after a read. Every
       sign-off configuration names them.
     - ``+test=workload`` (more than six rows, two block loads into the
       same buffer) and ``+test=width`` (rows that read words of an older
       load) on RTL and netlists.
   * - L2
     - major
     - A second drain behind a first passes a barrier that only covers
       rows and re-sends the first drain's sums.
     - The drain barrier also waits for any earlier drain's last zero
       write.
     - ``+test=drain``: drain, drain and drain, block, drain at D = 64
       and 1,024, exact beat count, second drain all +0.
   * - L3
     - major
     - ``rst_n`` falls at beat 20 of a row, ``w_ready`` stays high while
       reset travels the pipeline, and beats 20 to 23 are taken and lost;
       the source resumes with image data that is parsed as a header.
     - ``w_ready`` is cleared from the first reset stage. The source
       shares the reset and restarts at a packet boundary.
     - ``+test=reset``: resets at beats 1, 20 and 64 of a row and inside
       a block, no beat taken while the logic behind the port is in
       reset.
   * - L4
     - major
     - A config packet accepted right behind a drain shortens it from
       1,024 to 512 beats and leaves stale words in every bank.
     - A config waits until no row, block load or drain is in flight.
     - ``+test=width``: 1,024 to 512 and back with drains between, beat
       counts and no residue.
   * - L5
     - minor
     - A one-row block followed by another block: the second loads the
       idle buffer before the first has been swapped in.
     - A block waits while the idle buffer holds a block that an accepted
       row still needs.
     - ``+test=block``: a one-row block followed at once by another, with
       rows in flight and after a drain.
   * - L6
     - note
     - A receiver that grants one credit never lets a pair of phase-B
       cycles issue, and a later drain then never clears its barrier.
     - The receiver grants at least two credits (interface).
     - ``+test=credit``: exactly two credits and random returns.
   * - O3
     - minor
     - With a block change every R rows the average row time is
       256 + 1,040 / R cycles, so one throughput figure is ambiguous.
     - ``bench_row_cycles`` is the steady state of one block, and
       ``block_change_cycles`` is reported on its own.
     - ``+test=workload`` prints both.
   * - O4
     - minor
     - All four lanes drain a bank pair a cycle, 512 bits a cycle into a
       128-bit port without backpressure.
     - A drain beat carries one column and one local dimension from all
       four lanes; each lane reads a word every two cycles.
     - ``+test=drain`` checks beat count and order, then a drain of
       zeros.
   * - O5
     - minor
     - Row ``p + 4`` refills row ``p``'s staging slot before the
       probability unit needs row ``p``'s LSE, and coefficients of row
       ``p - 2`` arrive while pass ``p - 1`` still needs those of row
       ``p - 3``.
     - The row LSE and index are copied out of staging at pass start. The
       lanes keep pending coefficient sets apart from the current one.
     - ``+test=workload`` with a different LSE in every row at full
       rate.
   * - B1
     - major
     - A path closed at 40 ps of slack at 875 MHz is at -1.9 ps at
       910 MHz, and the hard classes reach the ECO near -42 ps.
     - Repair with a 50 ps setup margin on every path class, and time
       every routed run with the 910 MHz constraints.
     - 910 MHz timing pass on each routed run, in the runs table.
   * - B2
     - major
     - With the chip's budgets on partition ports, a lane-to-ingress path
       gets 592.8 ps in the sender and 537.8 ps in the receiver, over the
       period before any wire.
     - Each partition segment gets at most 40% of the period, leaving 20%
       for channel, skew and OCV. Port flops sit next to their pins.
     - Flat timing across the hierarchy, worst path through each
       partition boundary at 875 and 910 MHz.
   * - B3
     - minor
     - The SRAMs are timed at SS from typical views plus 10%, while the
       kit's cells slow by 1.45 from TT to SS, so logic after an
       unregistered macro output would be about 77 ps short.
     - Every macro input and output is registered next to the macro. An
       SS pass with a 1.45 late derate on the macro arcs is recorded as an
       estimate.
     - That derated timing pass, per partition, in the runs table.
   * - R1
     - major
     - Rows following a long drain finish phase A, the second row's
       coefficients arrive while no pass has switched sets, and they
       replace the first row's pending set; both gradients are wrong. A
       gap or credit stall longer than the coefficient latency does the
       same.
     - Each lane queues two pending coefficient sets besides the current
       one; a pass with phase B takes the oldest. At most two rows are
       ever pending, so the queue cannot overflow.
     - ``+test=gap``: a drain of about 1,000 cycles followed by rows, and
       gaps and credit stalls longer than the coefficient latency.
   * - R2
     - major
     - The source sends ten rows and waits for the last row's gradient
       before sending a drain; the engine waits for another packet before
       running phase B of the last two rows, so both sides hang.
     - The scheduler runs phase-B-only passes whenever the oldest pending
       row has its coefficients and no row is staged or being received.
     - ``+test=flush``: a stream that ends without a drain, the bench
       waiting for every gradient before sending the drain.
   * - R3
     - major
     - Block A, block B, then rows: block B waits for block A's swap,
       which only a row behind block B can cause, and ``w_ready`` stays
       low for good.
     - A loaded block that no row has followed is overwritten by the next
       block; a block waits only when an accepted row still needs the
       loaded one.
     - ``+test=block``: two block packets with no row between them, rows
       computed with the second.
   * - R4
     - major
     - Counting every boundary and macro register, the drain's first beat
       leaves 11 cycles after the accepting edge, over the limit of 10.
     - The ingress starts the lanes' drain in the cycle after the one in
       which it raises ``w_ready`` for the held drain beat, so acceptance
       and drain start are one decision; the first beat then leaves 8
       cycles after the transfer (specification, Drain).
     - Every bench run, each of which sends drains (``+test=workload``,
       ``narrow``, ``drain``, ``width``, ``block``, ``credit``, ``reset``,
       ``gap``, ``flush`` and ``special``), asserts the latency of exactly
       8 cycles.
   * - R5
     - major
     - The receiver has granted all its credits when the engine is reset;
       the engine's count clears but the empty receiver has nothing to
       return, so the first phase-B pass waits for ever.
     - The receiver shares the reset, empties its buffer and grants its
       credits afresh from cycle ``R + 16``; the engine's count restarts
       at zero (interface, Reset).
     - ``+test=reset`` with credits outstanding.

The review also worked the normal stream, the access patterns of every
memory, the rotation under paired stalls, the drain count, the FP32 add
depth, the outline and the pin counts, and found them sound. Two questions
were left to the first full layout: the top-level IR drop, which rests on
the M8 and M9 resistance and the strap pitch, and hold between the egress
clock branch and the lanes at FF, which needs the built clock tree.

Status
------

Every fix above is in the specification and the RTL, and every bench run
named in the table passes on the RTL and on the synthesized and final
netlists (sign-off runs of commit ``bfdbb19``). B1 and B3 are covered by the
project's own timing checks on the routed partitions (``make check-910``:
910 MHz setup of +32.4 ps in the lane and +27.0 ps in the ingress, and the
SRAM arcs with a 1.45 late derate still positive), and B2 by flat timing
across the hierarchy (``make check-flat``, every boundary positive at 875
and 910 MHz). The top-level IR drop that the review left to the first full
pass missed its share in the first sign-off runs and passes since run
clean-3 (``runs/ir_top.rst``, ``runs/closure.rst``).

Hand-off review
---------------

Release 1.0 was read once more from the side of chip integration, through
its scripts and its sign-off reports, before its views were handed off.
Each finding below is a case that the chip would have met, and each is
fixed in release 1.0.1 and recorded in the run named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - major
     - The abstract blocked M1 to M6 by a fixed list at every level. The
       top routes on M7 and has its grid on M8 and M9, so its hand-off LEF
       left 59,668 um2 of M7 free between merged shapes, where a chip
       router could run a net over the block and short or couple to the
       top's own wires.
     - Every routing layer up to the level's own top routing layer is
       blocked over the outline apart from the pin windows, the layer
       taken from the level's settings, and the grid layers above it apart
       from the supply straps. The chip may land bumps on the M9 straps and
       nothing else (integration notes, Hand-off views).
     - The hand-off check of free area on every blocked layer, failed on
       release 1.0's top LEF and passed on both revisions in run clean-4
       (``runs/release_101.rst``).
   * - H2
     - major
     - The lane's 910 MHz slow view stated a minimum period of
       1,098.896 ps, 4 fs under the period, so the top's minimum period
       check passed by 4e-06 ns and a chip-level run would read the block
       as out of margin.
     - Every view states the block's own minimum period, the period less
       the worst register-to-register setup slack of its session, in place
       of the figure of the model's writer, which follows no path of the
       block and clamps at the period.
     - The top's minimum period check in run clean-4
       (``runs/release_101.rst``).
   * - H3
     - major
     - Flat timing read the layout tool's extraction and fell back on a
       file that sign-off never writes. It gave +41.5 ps against the top's
       +71.1 ps with no account of the gap, and the lane's slow view,
       written from the layout tool's extraction, was 5.1 ps short on its
       ``clk`` to ``scan_out[2]`` arc against sign-off's extraction.
     - Flat timing reads sign-off's extraction of each corner and stops on
       a missing file. The views that the top is signed off with are
       written from the partitions' sign-off extraction. The paths are
       compared stage by stage with the hierarchy.
     - ``make check-flat`` and ``make flat-hierarchy`` in run clean-4
       (``runs/flat_hierarchy.rst``).
   * - H4
     - minor
     - The README gave 120,154 cells in all levels beside the top's
       placed count, a figure of logic cells, while 141,845 cells are
       placed and 120,183 synthesized.
     - Placed and synthesized totals and unique counts are given against
       the plan, each with its run, and every figure in the README and the
       integration notes was read against the run's records.
     - Run clean-4's ``runs/signoff.csv`` and own checks.
   * - H5
     - minor
     - The README's picture drew the partitions as blank abstracts, so no
       SRAM, cell or channel could be seen.
     - Pictures of the top, the lane and the ingress are drawn from the
       merged GDS by ``make gds-picture``.
     - The pictures of run clean-4 in the README and the floorplan.
   * - H6
     - major
     - DRC ran on sampled windows alone (173 of 864 at the top, 36 of 156
       in the lane, 36 of 144 in the ingress), with one draw.
     - Four further draws on every 875 MHz level and on the 910 MHz top.
     - ``runs/drc_seeds.rst``.

Review of release 1.0.1
-----------------------

Release 1.0.1 was read again before the 1 GHz revision was built on it.
Each finding is closed in release 1.1, with the run named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R6
     - major
     - Output budgets were read two ways. Sign-off's timer takes the
       reference register's late clock arrival for setup and its early one
       for hold, with no common clock pessimism removed, while the layout
       tool takes the early arrival for setup and the late one for hold,
       less CRPR. On the top's ``scan_out`` paths the two stood 47.7 ps
       apart, so an output that passed sign-off by less than that would
       fail when the chip times it on the capture register's early arrival.
     - The small case of ``tests/reference_pin/`` shows which arrival each
       timer takes, for setup and for hold. ``make check-budgets`` times
       every output budget of every level and revision on the strict
       reading, with the level's own reference register and on sign-off's
       extraction, and stands in for sign-off's output items. The 1 GHz
       top was repaired to the strict reading, and the README and the
       integration notes say that sign-off's reading is the optimistic one.
     - ``runs/reference_pin.rst``, and ``check-budgets`` in every
       revision's own checks of run clean-5.
   * - R7
     - major
     - Flat timing was compared with the hierarchy on ten paths, none
       through an SRAM pin or a clock-gate enable.
     - ``make flat-hierarchy`` also compares the worst path of each kind
       (SRAM clock to data out, SRAM address and data in, clock-gate enable,
       partition input and output) for setup at SS and hold at FF, on the
       top's sign-off reading and on each partition's own.
     - ``runs/flat_hierarchy.rst``, and ``flat-hierarchy`` in the 1 GHz
       own checks of run clean-5.
   * - R8
     - minor
     - The clean ``make signoff`` of release 1.0.1 ran in a clone with no
       locked limits beside it, so its lock item was not applicable.
     - Release 1.1's clean ``make signoff`` runs in a fresh clone with the
       locked limits beside it.
     - Run clean-5 (``runs/release_11.rst``).

Review of the loss direction
----------------------------

The plan for revision ``dir`` was read against the repository before the
change was built. Each finding is closed in release 1.2, with the run named
in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - major
     - The ECO rounds applied every patch in ``eco/`` to every level and
       revision, so the unchanged 910 MHz and 1 GHz netlists would have been
       proved against the patched RTL and failed.
     - Patches apply to their own revision only (``eco/REVISION/``), and
       only the ingress of revision ``dir`` reads the patched copy. The
       1 GHz ingress netlist proved against the patched RTL is
       NOT-EQUIVALENT, which is the failure that the old rule would have
       caused.
     - ``runs/eco_dir.rst`` (Proofs), and every 910 MHz and 1 GHz round's
       proof against the frozen RTL in run clean-7.
   * - D2
     - major
     - Built like the ECO revisions, revision ``dir`` would have started
       the lane and the top from their 875 MHz layouts, or rounded the
       1 GHz lane again.
     - The lane and the top of revision ``dir`` are copies of the 1 GHz
       results. ``make eco`` fails where a copied DEF differs from its
       source, and their sign-off keeps the netlist, placement and clock
       tree of the 1 GHz revision against its start.
     - ``make eco LEVEL=sge REVISION=dir`` and ``sge_lane_dir`` and
       ``sge_dir`` in run clean-7.
   * - D3
     - major
     - A direction packet on an unused type that always waited at the
       config barrier would hold a released source's filler of that type
       behind the rows ahead of it and break the 256-cycle row pace, and
       random filler bits would set the direction half the time.
     - The packet acts only with a 32-bit key (chance 2^-32 for a random
       beat). An unkeyed type-5 packet is an ignored packet and does not
       wait for rows in flight; only a keyed one does.
     - The direction run, which sends unkeyed type-5 packets between rows
       at full rate and checks the row pace, on every level's bench.
   * - D4
     - major
     - The lane's sign-off bench simulated the frozen ingress RTL, which
       ignores the direction, so the direction run could not pass there,
       and the top's levels check wants each block's run on the top's RTL.
     - ``sge_lane_dir`` signs off the 1 GHz lane with the patched ingress
       and top RTL around it.
     - ``sge_lane_dir`` in run clean-7.
   * - D5
     - minor
     - Doubling an exponential of 2^127 or more overflows where
       ``e_r + e_c`` may not, and ``c = s / 2N`` can flush to zero where
       ``s / N`` would not.
     - The specification states both (section Loss direction), and the
       model carries them bit for bit.
     - ``tests/test_model.py`` and the direction run's special cases.

Review of release 1.1
---------------------

Release 1.1 was read again alongside the plan for revision ``dir``. Each
finding is closed in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - minor
     - The power table gave internal, switching and "SRAMs and blocks"
       columns that did not add up to the total (the lane at 875 MHz:
       19.08 + 3.59 + 25.16 = 47.83 mW against 34.38 mW), and did not say
       which overlapped.
     - Sign-off's internal and switching figures hold the SRAMs' Liberty
       power, and its macro figure holds it again with the power that the
       limits add. The table now gives the standard cells, the SRAMs by
       their views, the SRAM power added and the partitions, which add up
       to the total, and the SRAMs' share (73.2% of the lane at 875 MHz).
       ``make power-table`` fails where sign-off's own figures do not add
       up.
     - ``make power-table`` on run clean-7, ``doc/integration.rst``
       (Power).
   * - S2
     - minor
     - The layout tool and sign-off took different reference registers for
       the port budgets in five of six sessions, and no record gave how
       far apart their arrivals were.
     - ``make check-budgets`` reports both registers of each level and
       revision with their arrivals at SS and FF. They differ by at most
       0.41 ps (the ingress's setup session at 875 and 910 MHz), under the
       5 ps at which the rounds would time the budgets against sign-off's
       register.
     - ``check-budgets`` in every revision's own checks of run clean-7,
       ``runs/reference_pin.rst``.
   * - S3
     - minor
     - Flat paths by kind were compared with the hierarchy at 875 and
       910 MHz only on a rebuild.
     - ``make signoff`` runs ``flat-hierarchy`` in the own checks of every
       revision.
     - ``flat-hierarchy`` in the own checks of run clean-7 (13 items at each
       revision).

Review of release 1.2 and of the spare cells
--------------------------------------------

Release 1.2 was read again alongside the plan for revisions ``spare`` and
``key``, and that plan was read against the repository before the spare
stage was written. Findings T1 to K5 are closed in release 1.3. Finding G1
was found while the key run was written and stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - major
     - Revision ``dir``'s 32-bit key matches a random type-5 header with a
       chance of 2^-32. At one such header a cycle that is one false switch
       of the direction about every 4.3 s per engine at 1 GHz, while the
       specification says the key keeps the meaning of older streams.
     - Revision ``key`` needs a second 32-bit key, ``0x64C0DE64`` in bits
       95:64, so the chance is 2^-64, beyond 500 years at that rate. It is
       made by a metal-only change on revision ``spare``.
     - The key run on every level's bench, ``make equiv-key-rtl`` (two
       proofs) and the metal-only stage's own proof
       (``runs/key_function.rst``, ``runs/eco_key.rst``).
   * - T2
     - minor
     - The layout tool read +36.4 ps of setup on ``header_unkeyed_q`` and
       sign-off +27.9 ps, and the gap was never traced.
     - The patch report kept the first path that it found into an
       endpoint and read the SDC before the extraction, which moved the
       input budgets' reference register 1.1 ps early. It now reads the
       extraction first and keeps each endpoint's worst path, and reads
       +27.8 ps. The metal-only stage reads its extraction first too.
     - ``runs/timing_gap.rst`` (runs t2-1 to t2-6), ``make eco-paths`` on
       revisions ``dir`` and ``key``.
   * - K1
     - major
     - Spare flops with every input tied, the clock pin included, are
       unclocked registers, and sign-off's constrained check fails them.
     - Each spare flop takes the clock leaf of the nearest existing flop,
       with D, SI and SE on the tie cell. ``[frozen]`` excepts the spares
       with their reason.
     - The constrained and frozen checks of all six new configurations.
   * - K2
     - major
     - The key compare is five SLVT gates deep with +27.9 ps at SS. In
       metal alone each bit of the high half crosses five gates on spare
       sites with room for only 35 to 45 um of added wire, and spares
       spread evenly at 2% give a cluster one or two 3-input gates.
     - The spacing comes from a wire budget, and two SLVT decode clusters
       of 29 cells stand at the key register and at the pin registers of
       bits 95:64 (``doc/floorplan.rst``, Spare cells). The stage also
       moves every key tap ahead of hold buffers where hold allows.
     - ``runs/eco_key.rst``: the key register reads +23.7 ps of setup at
       SS on sign-off's extraction.
   * - K3
     - minor
     - The third fallback, the high half into its own spare flop, adds a
       register that the RTL lacks, so equivalence fails on a header that
       carries the low half alone.
     - Not needed: the first attempt met timing. A fallback that changes
       the registers must change ``eco/key/``'s RTL with it and redo its
       proofs and bench runs.
     - ``runs/eco_key.rst``.
   * - K4
     - minor
     - The checks and rounds read a patched chain list and patch for
       revision ``dir`` alone, so revision ``spare`` would shift the
       875 MHz chains without dir's four flops and prove its rounds
       against the frozen RTL.
     - Each revision reads its own patch series from one patched copy, and
       each ECO stage and check takes its chain list from the last revision
       that patched the level.
     - ``check-scan`` of revisions ``spare`` and ``key`` (the ingress chains
       at dir's lengths, 1,151 to 1,153 flops), and every round's proof.
   * - K5
     - minor
     - Six revisions take about 5 h 40 min of ``make signoff`` and 6.5 to
       7 h with hand-off and release runs, past the time in which a session
       must land.
     - ``make signoff SIGNOFF_FULL="spare key"`` signs off the new revisions
       in full, runs only the extraction of the older ones, and compares
       their twelve DEFs with ``runs/released_defs.txt``.
     - ``runs/release_13.rst``.
   * - G1
     - minor, open in every revision but ``ready``
     - A row sent into an idle engine with a gap in the source before its
       last body beat has that beat held one cycle, while the interface
       specification says every body beat of such a row moves in the cycle
       in which it is offered. ``ready_body`` counts a raised ``w_ready`` as
       a beat whether or not ``w_valid`` is high.
     - None in this release: every revision keeps its function. Counting
       ``ready_body && w_valid`` fixes it in a scratch copy, but puts
       ``w_valid`` into logic ahead of a register, which the interface
       specification's port rule does not allow. The choice between an
       exception and a relaxed interface rule is left to a later revision.
     - The ``idle_gap`` run (7 of 13 idle rows held on the frozen, dir and
       key RTL) and ``tests/test_idle_gap.py``, which fails once the miss
       is gone (``runs/key_function.rst``).

Review of revision ready
------------------------

The plan of revision ``ready`` was read against the repository before its
change was made. Each finding is fixed in the revision and checked by the
test or run in the last column. Row G2 closes finding G1 for revision
``ready``, and G1 stays a listed miss of every other revision.

.. list-table::
   :header-rows: 1

   * - finding
     - severity
     - problem
     - fix
     - test or run
   * - P1
     - major
     - The fix needs ``w_valid`` at both ``w_ready`` and ``ready_body``.
       ``w_valid`` enters at the south end of the west edge, the ready
       registers sit with the body counter 58 um north of its pin
       register, and the cone runs through the count compare. About
       220 ps remain at SS after the input buffer, so ``w_valid`` at the
       head of the compare, or a long detour, would not fit in metal.
     - The owed term is formed from registers by three spares beside the
       counter, and ``w_valid`` joins it at the last gate, a spare OAI21
       beside the two registers. The path was budgeted from the database
       before the stage (``doc/floorplan.rst``, Spare cells).
     - ``runs/eco_ready.rst``: +81.6 ps of setup at SS into
       ``ready_body``, +70.9 ps into ``w_ready``, and at least +54.2 ps of
       hold at FF, on sign-off's extraction.
   * - P2
     - minor
     - A safety proof that every beat that moves is a header being taken
       or an owed body beat already holds on revision key's RTL, so it
       passes with or without the fix.
     - The proof states the exact count and that ``w_ready`` rises exactly
       when a beat is owed, and is seen to fail on key's decode.
     - ``make equiv-ready-rtl`` (``runs/ready_function.rst``).
   * - P3
     - minor
     - A random stream with gaps is almost never idle at a row header, and
       G1 needs a gap just before an idle row's last beat, so the key
       run's gapped rows passed because the engine was busy.
     - The random gap run sends a fixed share of rows into an idle engine
       and counts those with a gap before their last beat.
     - The ``random_gap`` run (``runs/random_gap.rst``).
   * - W1
     - minor
     - Revisions ``dir``, ``spare`` and ``key`` compare west data into
       ``header_unkeyed_q`` ahead of the pin register, up to five gates,
       while the interface and the plan said that no input has logic
       between pin and register, and G1 cited that rule against its fix.
     - The interface states the port rule afresh and lists every input
       read ahead of its pin register by revision, with its register,
       gate depth and distance from the pin (interface document, Ports).
     - Each listed input is timed in its revision's sign-off, and the
       table's figures come from each routed ingress.
   * - G2
     - minor, closed in ``ready``
     - Finding G1 of the review of release 1.2 above.
     - Revision ``ready`` counts the beat in flight only where ``w_valid``
       is high, with ``w_valid`` at the last gate. Every other revision
       keeps the miss.
     - The ``idle_gap`` and ``random_gap`` runs pass on the ready RTL and
       in revision ``ready``'s sign-off, the first in the bench and the
       second in the bench with monitors. ``tests/test_idle_gap.py`` keeps
       the seven holds on the frozen, dir and key RTL and expects none on
       the ready RTL.
   * - R9
     - minor
     - Sign-off's bench takes twelve runs at most. Revision ``key``'s
       eleven with ``idle_gap`` and ``random_gap`` make thirteen, and the
       design check failed the first release run of revision ``ready`` on
       that count.
     - ``idle_gap`` joins the eleven in the bench, and ``random_gap``
       stands in the second bench, with the monitors, which sign-off runs
       in its coverage and mutant checks but does not count at a release.
       ``tests/test_random_gap.py`` runs it in CI on the key and ready RTL.
     - The design, bench and coverage checks of the three ``ready``
       configurations (``runs/release_14.rst``).

Review of derivative tall
-------------------------

Derivative ``tall`` lays the block out afresh in a portrait outline, 1.5
times as long from south to north as it is wide, at 875 MHz with revision
``ready``'s function. Its plan was read against the requirements and
against the released floorplan, interface and run records before the
layout was started. Two faults were found. Both are fixed in the plan, the
second also in the ingress area goal, and each is checked by the run in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - major
     - The scan ports keep the chip's functional budgets and were already
       the block's tightest paths. Lane 0's chain end to ``scan_out[8]``
       had +34.2 ps flat and +16.3 ps on the strict reading at 875 MHz,
       with about 500 ps inside the lane and about 320 ps over 184 um at
       the top. With the scan pins on the short south edge, lane 0 moves
       about 84 um farther from them and lane 1 about 56 um. At about
       1.5 ps per um, ``scan_out`` of lanes 0 and 1 would end about 90 ps
       short and ``scan_in`` into lane 0 would fall to about +8 ps. The
       clock tree cannot rebalance this, because the lane clock launches
       one of these paths and captures the other.
     - The scan ports are budgeted with the other spans from the first
       placement, and scan-only retiming flops are added where they are
       short.
     - The span table of the first placement and the flat check's named
       scan paths of derivative ``tall`` (``runs/tall.rst``).
   * - A2
     - minor
     - At the released ingress area a full-height column is 36.288 um
       wide. The carried-over ingress with spares (6,882 um2 in revision
       ``spare``, 53.28% of 12,917 um2) would start at 53.5%, too close to
       the floorplan check's 54% before the taller clock tree, the chains
       and the repeaters are in. The released ingress grew by 3.5 points
       from placement to routing.
     - The ingress is 36.72 um wide (13,008 um2, about 52.9% with spares)
       and the egress column gives up the 0.432 um (13.392 um wide), so the
       die is unchanged. The ingress area goal is 13,008 um2.
     - The floorplan check on the placed and routed ingress of derivative
       ``tall``, and sign-off's ``die_area_um2`` goal (``runs/tall.rst``).
