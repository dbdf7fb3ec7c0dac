Loss direction by functional ECO
================================

Revision ``dir`` adds the loss direction of the specification (section
Loss direction) to the routed 1 GHz design. The RTL change is a patch,
``eco/dir/direction.patch``, that make applies to a copy of the sources for
this revision alone (``build/source_dir``). The frozen RTL and every script
of revisions 875, 910 and 1000 read the RTL as it was. The netlist change
is a scripted stage, round 1 of ``make eco LEVEL=sge_ingress REVISION=dir``,
on the routed revision 1000 ingress. The lanes and the top are taken from
revision 1000 as they are. Figures come from run clean-7 (commit
3ebc6e1, ``runs/release_12.rst``) unless a row names run dir-1, this
machine's build of release 1.1 with the commits of revision dir on top,
where the patch was first built and its first fault found.

The change
----------

The patch touches ``ing_parse``, ``ing_prob`` and ``sge_ingress``. In
``ing_parse`` four registers are new:

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - reset
   * - ``header_unkeyed_q``
     - 0 when ``w_data`` holds type 5 with the key, beside the pin register
     - none (a copy of the input)
   * - ``barrier_clear_q``
     - the config barrier, a cycle late
     - none
   * - ``direction_rows``
     - code 1, when a keyed header shows
     - 0
   * - ``direction_columns``
     - code 2, when a keyed header shows
     - 0

The new logic meets the old at two points. The header decode sees
``valid_q && !(keyed && !in_body && !barrier_clear_q)`` in place of
``valid_q``, so a keyed header stays hidden until the barrier has cleared
and is then taken as an ignored packet. The LSE select in front of the
exponent's argument adder takes ``direction_columns || (item_kind &&
!direction_rows)`` in place of ``item_kind``, so both items of a column read
the row's LSE (rows only) or the column's (columns only). The item kind
still steers the pair into the combine adder, whose loop
(``u_prob.u_combine.sum`` to ``s1_small``) the patch does not touch.

A first version compared the key on the pin register's output and used the
barrier directly. In the layout tool that put a 36-input compare and the
barrier logic in front of the decode and missed setup by 360 ps
(``u_parse.data_q[0]`` to ``u_block.base_column_1[28]``). Comparing the key
on the way into the pin register and sampling the barrier a cycle late
leave one gate in the decode's path. The barrier cannot fall in the cycle
that it lags, because a header never shows within two cycles of a take, so
only the keyed packet's own timing changes: when it has waited at the
barrier, it is taken one cycle after a config packet would be.

The netlist patch
-----------------

``flow/eco_patch.tcl`` reads the 1 GHz database with its sign-off
parasitics, frees the fill, and sources ``eco/dir/direction.tcl``, which
builds the new logic from the registers' QN nets, moves the loads of the two
meeting points, stitches the four flops into the ingress chains and hangs
each on the clock leaf of the flop that it follows. New cells start at the
middle of the cells that share their nets, and the legalizer places them
with every other cell locked. Only the touched nets lose their wires.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells added
     - 53, 0.20% of the ingress's 26,977 instances with fill and taps left
       out (4 scan flops, 21 SLVT gates of the key compare, 28 RVT and LVT
       gates), under the 1% past which the record would owe a reason
   * - cells removed
     - 1: ``rebuffer2121``, the buffer that drove the decode from
       ``valid_q``, whose loads the hold gate (``dir_patch_hold``, AO31)
       now drives. This is the replaced cone.
   * - pins moved
     - 115 (the decode's valid, 34 select loads, the key taps and 4 scan
       inputs)
   * - nets routed again
     - 134 (sign-off's frozen check counts 139)
   * - largest move of an existing cell
     - 0 um
   * - clock tree cells
     - unchanged; four new sinks on existing leaves
   * - scan chains
     - 1,151 / 1,152 / 1,153 / 1,151 flops (one to two more in chains 0 to 2)
   * - buffers added after the patch
     - 0 (round 2 finds nothing to repair)
   * - router violations
     - 0

The inputs reach the pin register through three to seven buffers that hold
repair put there. The key compare taps each bit ahead of as many of them as
its hold at FF allows (at least 15 ps, estimated in the patch session), one
to three buffers, so its SS delay is spent where those buffers were.

.. image:: eco_dir.png
   :width: 240

The picture (``make eco-picture LEVEL=sge_ingress REVISION=dir``) marks the
53 new cells in red over M1 and M4 of the ingress's merged GDS. The key
compare sits beside the pin register at the top left, the barrier logic by
the scheduler, and the select gates by the probability unit.

Timing
------

Before is the revision 1000 database and after the revision dir result, each
on its own sign-off extraction. Sign-off's figures are the worst of every
endpoint. TNS is the layout tool's, on the same parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - TNS
     - hold SS
     - hold TT
     - hold FF
   * - ingress, before (clean-5)
     - +16.3
     - 0
     - +30.6
     - +19.7
     - +11.8
   * - ingress, after patch and round 2
     - +16.4
     - 0
     - +30.6
     - +19.7
     - +11.8
   * - lane (taken as it is)
     - +12.5
     - 0
     - +39.5
     - +23.1
     - +14.1
   * - top, before (clean-5)
     - +37.8
     - 0
     - +31.4
     - +26.3
     - +7.6
   * - top, on the patched ingress
     - +37.8
     - 0
     - +31.4
     - +25.9
     - +7.3

The worst paths of the ingress do not pass through the patch, and their
stage split is that of revision 1000 (``make path-mix LEVEL=sge_ingress
REVISION=dir PATH_STAGE=start`` and ``result``):

.. code-block:: text

     slack  launch   CK-Q   cells  wires capture  setup uncert   CRPR    R/L/SL  path
    start (revision 1000)
      16.1   255.8   86.5   817.1    4.6   216.0  -31.0  -35.0   30.1   2/10/ 6  u_reduce.u_add_total.sum[2] -> u_prob.u_logit.s1_low[29]
      16.2   258.2  129.4   784.6    2.6   218.2  -22.8  -35.0   30.5   6/11/ 2  u_prob.u_combine.s1_subtract -> u_prob.u_combine.s2_leading_zeros[1]
    result (revision dir)
      15.7   255.8   86.5   817.3    4.6   216.1  -31.0  -35.0   30.1   2/10/ 6  u_reduce.u_add_total.sum[2] -> u_prob.u_logit.s1_low[29]
      16.1   255.7  127.2   757.4   10.6   213.9  -33.2  -35.0   21.5   1/14/ 3  u_reduce.u_add_high.s2_leading_zeros[2] -> u_reduce.u_add_high.sum[17]

The paths through the new cells (``make eco-paths LEVEL=sge_ingress
REVISION=dir``, on sign-off's SS and FF extraction of run clean-7):

.. code-block:: text

    setup, SS: the worst paths through the patch
          36.4 ps  w_data[32] -> u_parse.header_unkeyed_q/D (through dir_patch_1)
          96.3 ps  u_parse.header_unkeyed_q/QN -> u_sched.slot_index[0][20]/D
         140.3 ps  u_parse.barrier_clear_q/QN -> u_sched.slot_index[0][6]/D
         170.3 ps  u_parse.direction_rows/QN -> u_prob.term_lse[10]/D
    hold, FF: the worst paths through the patch
          20.7 ps  u_parse.barrier_clear_q/QN -> u_sched.slot_index[3][18]/SI
          28.0 ps  u_parse.direction_rows/QN -> u_reduce.u_add_high.s2_total[9]/SI
          49.8 ps  w_data[32] -> u_parse.header_unkeyed_q/D

    w_data[32] -> header_unkeyed_q: input delay 600.0, input buffer 30.8,
    three hold buffers 99.6, key compare 127.5 (five SLVT gates), setup 31.8

Proofs
------

.. list-table::
   :header-rows: 1

   * - proof
     - result
   * - round 1 netlist (the patch) against the patched RTL, ``tools/equiv/prove.sh``
     - EQUIVALENT, 16 s
   * - round 2 netlist against the patched RTL
     - EQUIVALENT, 13 s
   * - sign-off ``equiv`` (layout against the patched RTL's synthesis) and ``rtl``
     - 6 of 6 items each, in the SIGNOFF PASS of ``sge_ingress_dir``
   * - the 1 GHz ingress netlist (revision 1000, round 2) against the patched RTL
     - NOT-EQUIVALENT, as it must be: this is the failure that a patch
       reaching every revision would have caused
   * - the patched RTL against the frozen RTL with no keyed packet
     - proved, in three parts (below), 25 s; fails as it must without the
       key filter

The proof of the patched against the frozen RTL (``make equiv-dir-rtl``)
is split, because one sequential job on the whole ingress from reset was
undecided after 20 minutes twice. A copy of the patched RTL is cut back to
the released decode by two line edits (``valid_seen = valid_q`` and
``item_select = item_kind``), after which the four new registers have no
reader. The equivalence checker proves, register by register (mode strict,
all 4,603 registers paired, the two SRAMs at their pins), that the frozen
RTL and the cut copy each equal the cut copy's bit-level form. An induction
(SymbiYosys, k-induction, ``eco/dir/direction_hold.sv``) then proves on the
patched decode that ``valid_seen`` equals ``valid_q`` from the first clock,
and that both direction registers stay 0 once ``rst_n`` has been low at an
edge, while no valid west beat carries a keyed direction header. Those two
facts are exactly where the patched and the cut copy differ.

* The assumption is held by ``eco/dir/unkeyed_west.sv``, which inverts key
  bit 32 of every valid type-5 beat with the key in front of the decode.
  It also excludes valid body beats that happen to look like a keyed
  header (about 2^-36 a random beat), which the direction run sends but the
  proof does not cover.
* The statement holds from the second clock after an edge with ``rst_n``
  low, since the partition registers its reset once. The power-up cycles
  before that are not covered: the proof shows that the frozen ingress does
  from the same state what the patched one does, not that both reach the
  same state from one power-up.
* ``scan_en`` and ``scan_in`` are free, and ``scan_out`` is compared. Only
  RTL is covered, and only the clock ``clk``.
* With ``DIR_KEY_FILTER=0`` the induction fails at step 1 on
  ``w_data = 0x0D1EC7ED_00000005`` with ``w_valid`` high and the barrier
  closed, where ``valid_seen`` drops below ``valid_q``.

The checker's verdict of round 1 reads: "EQUIVALENT (exit 0): the Lean
checker accepted the certificate of mode replace, with registers free (not
paired one to one), assuming inputs held at constants: scan_en=0".

Mutants of the new logic
------------------------

``scripts/mutate_direction.py`` edits only the lines that the patch adds,
builds the locked bench with each mutant, and runs the direction run, and
the ten released runs where a mutant could reach released traffic. Two
mutants cannot be seen at the chip ports by any bench check, so they also
run the decode's unit bench (``tests/unit/direction_take.sv``), which
times a keyed packet's acceptance and holds a keyed-looking body beat at the
pin register with a busy pass.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - runs
     - killed by
   * - ``key_bit``
     - key bit 0 flipped
     - direction
     - direction
   * - ``type_six``
     - direction type 5 read as 6
     - direction
     - direction
   * - ``key_field``
     - key compared in bits 95:64
     - direction
     - direction
   * - ``key_inverted``
     - key compare inverted
     - direction and released
     - direction
   * - ``type_dropped``
     - any type with the key is keyed
     - direction and released
     - direction
   * - ``unkeyed_inverted``
     - header_unkeyed_q inverted
     - direction and released
     - direction and all ten released runs
   * - ``barrier_direct``
     - wait reads config_clear, not its register
     - direction and unit bench
     - unit
   * - ``barrier_stuck``
     - barrier_clear_q stuck at 1
     - direction
     - direction
   * - ``wait_in_body``
     - wait without !in_body
     - direction
     - direction
   * - ``wait_barrier``
     - wait without the barrier term
     - direction
     - direction
   * - ``wait_stuck``
     - direction_wait stuck at 0
     - direction
     - direction
   * - ``seen_inverted``
     - valid_seen takes || for &&
     - direction and released
     - direction, block, flush, narrow, reset
   * - ``visible_valid_q``
     - header_visible reads valid_q
     - direction
     - direction
   * - ``load_in_body``
     - load without !in_body
     - direction and unit bench
     - unit
   * - ``load_unkeyed``
     - every header loads bits 9:8
     - direction and released
     - direction and all ten released runs
   * - ``code_swap``
     - codes 1 and 2 swapped
     - direction
     - direction
   * - ``code_three``
     - code 3 taken as 1
     - direction
     - direction
   * - ``code_field``
     - code read from bits 11:10
     - direction
     - direction
   * - ``reset_rows``
     - direction_rows resets to 1
     - direction and released
     - direction and all ten released runs
   * - ``reset_columns``
     - direction_columns resets to 1
     - direction and released
     - direction and all ten released runs
   * - ``reset_hold``
     - reset keeps the direction
     - direction
     - direction
   * - ``select_kind``
     - item_select stuck at item_kind
     - direction
     - direction
   * - ``select_rows``
     - direction_rows term dropped
     - direction
     - direction
   * - ``select_columns``
     - direction_columns term dropped
     - direction
     - direction
   * - ``wiring_swap``
     - direction wires swapped at the probability unit
     - direction
     - direction

.. figure-source: python3 scripts/mutate_direction.py on build/source_dir of run dir-1 (25 of 25 killed, 6 min 18 s at 2 threads)

Three more edits are equivalent and are run with ``--probes``, where they
must survive: ``body_fire`` reading ``valid_q`` (after reset
``ready_body_q`` is high only in a body, proved by a separate induction),
the columns code decoded bit by bit (the same function), and the load
without the ready terms (argued only: while ``w_ready`` or ``ready_q`` is
high the pin register still holds the header just taken, so the load
repeats its code).

A scan fault found by the own checks
------------------------------------

The first patch moved every load of the replaced buffer to the hold gate.
One of them was the scan input of ``u_block.blk_data[160]``, which follows
``u_parse.valid_q`` in ingress chain 2, so in shift mode that flop took the
hold gate's output in place of ``valid_q``. Sign-off holds ``scan_en`` at 0
and passed it, and so did the round's equivalence proof. ``make check-scan
REVISION=dir`` failed chain 2 (11 flops off, the pattern never arriving
intact) and the top's chain through it. The patch now keeps a scan input
behind the replaced buffer on ``valid_q``, and every chain shifts. Setup and
hold in the layout tool stayed at 10.1 and 11.8 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - notes
   * - ``sge_ingress_dir``
     - SIGNOFF PASS, 29 checks
     - frozen keeps ports, pins, outline and the clock tree, the four new
       flops excepted; lines 903 of 903 and branches 522 of 523 covered
       (the branch missed is in ``ing_sched``, as at revision 1000);
       mutants 30 of 30 and 19 of 20 in control logic; IR 0.187%; power
       21.32 mW against 21.30 at revision 1000
   * - ``sge_lane_dir``
     - SIGNOFF PASS, 29 checks
     - the 1 GHz lane's DEF byte for byte, benched with the patched ingress
       and top RTL around it, direction run included
   * - ``sge_dir``
     - SIGNOFF PASS, 30 checks
     - the 1 GHz top's DEF byte for byte, GDS merged again with the patched
       ingress, timed on the ingress's views of revision dir; setup,
       hold at SS and the minimum period (+12.3 ps at ``u_lane0/clk``) as
       at revision 1000, hold 0.4 ps less at TT and 0.3 ps less at FF
       (+7.3 ps, ``scan_in[3]`` into the ingress, whose view states a
       0.3 ps longer hold time there), IR 1.450%, power 173.95 mW against
       173.94, so no top round was needed

Not checked
-----------

* The direction run is checked on the locked bench, which compares every
  east beat with the model. Its D = 64 rows between type-5 packets leave in
  pairs that are not the 16 / 64 split of back-to-back rows, so the run
  checks 80 cycles between row r and row r + 2 there; the split itself is
  checked by the workload run.
* The key compare's hold margin was estimated in the patch session, on
  placement parasitics of the new nets. On the routed result sign-off's
  timer reads +27.9 ps of setup at SS (``w_data[40]``) and +39.1 ps of hold
  at FF (``w_data[44]``) into ``header_unkeyed_q``, where the layout tool's
  session above reads +36.4 and +49.8 ps (``w_data[32]``); the 8 to 11 ps
  between the two timers on these input paths was not traced.
* The proof of the patched against the frozen RTL holds its assumption with
  a wrapper that never passes a keyed beat, so it says nothing of traffic
  whose body beats carry type 5 and the key in the same positions.
