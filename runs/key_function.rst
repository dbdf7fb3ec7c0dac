Revision key: the 64-bit direction key
======================================

Revision ``key`` widens the loss-direction key of revision ``dir`` from 32
to 64 bits (specification, section Loss direction). A type-5 packet now
sets the direction only with ``0x0D1EC7ED`` in bits 63:32 and
``0x64C0DE64`` in bits 95:64. With one half alone, or neither, it is an
ignored packet. The RTL change is
``eco/key/key.patch``, which make applies after ``eco/dir/direction.patch``
to the copy ``build/source_key``. This record covers the function, its
cases, simulation, mutants and proofs. The netlist change on revision
``spare`` is not part of it. Figures come from run key-1, this machine at
commit 65d9e67, unless a line names another run.

The change
----------

The compare into ``header_unkeyed_q`` takes the second half next to the
first one, on the way into the pin register as in revision ``dir``. No
register is added, and nothing else in the decode changes.

.. code-block:: text

    dir:  header_unkeyed_q <= !((w_data[3:0] == TYPE_DIRECTION) && (w_data[63:32] == DIRECTION_KEY));
    key:  header_unkeyed_q <= !((w_data[3:0] == TYPE_DIRECTION) && (w_data[63:32] == DIRECTION_KEY) &&
                                (w_data[95:64] == DIRECTION_KEY_HIGH));

The compare's input cone grows from 36 to 68 bits of ``w_data``. Because
the flag is still registered beside the pin register, the header decode
still sees only the one hold gate that revision ``dir`` added.

Model and cases
---------------

``SgeEngine`` takes a revision (``dir`` by default). Revisions ``dir``
and ``spare`` compare bits 63:32, ``key`` compares bits 95:32 against both
halves, and 875, 910 and 1000 ignore type 5. Since the default is
unchanged, ``python3 tests/gen_cases.py`` rewrites all eleven earlier runs
byte for byte (``git status`` shows no change under ``tests/cases``). Five
new model tests cover the key of every revision, each half alone, the
packet encoding and the second key's bit count. The two that test each
revision's key fail when revision ``key`` is given the 32-bit key.

The new run ``key`` (seed 112, 64 credits) is written with the model at
revision ``key``:

.. list-table::
   :header-rows: 1

   * - part
     - content
   * - every code, D = 1,024
     - full-key packets behind rows, a block load and a drain. Between
       rows, bursts of one to six type-5 packets with one half exact and
       the other random or one bit off, or neither half, each with a code
       that differs from the direction in force. The 256-cycle row pace
       is checked on 17 row pairs.
   * - drain and config between
     - rows only survives a drain, a new config and a new block
   * - every code, D = 64
     - wrapping indices, half-keyed bursts with rows in flight, the
       80-cycle pace from row ``r`` to ``r + 2`` checked on 16 rows
   * - other types with both halves in 95:32
     - types 0, 6, 9 and 15, a block header, three row headers (LSE equal
       to the first half), a drain, and a config whose ``N`` and ``s`` are
       the two halves, each with code 2 while rows only is set
   * - body beats that look fully keyed
     - ten D = 64 rows whose four body beats each hold type 5, code 2 and
       both halves, nine of them with source gaps, and one block beat
   * - reset
     - a reset 30 beats into rows in columns-only mode. The rows after it
       run both ways without a packet, and half keys on the idle engine
       leave it so.
   * - full key behind a lone row
     - as in the direction run

It has 4,593 west entries, 82 rows, 9,568 row-gradient beats, 5,504 drain
beats and two segments. Its type-5 headers are 12 fully keyed, 51 with the
low half alone, 40 with the high half alone and 44 with neither. The run
simulates 23,466 cycles.

Simulation
----------

The locked testbench was compiled with the key-patched RTL, once in
Verilator and once in the four-state simulator (``tools/checks/simulate.sh``,
start state x), at ``+period_ns=1.0``. A run passes on ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - Verilator
     - four-state
   * - ``key``
     - 23,466
     - pass
     - pass
   * - ``direction``
     - stops at cycle 3,122
     - fail, as expected
     - fail, as expected
   * - ``reset``
     - 14,743
     - pass
     - pass
   * - ``special``
     - 47,395
     - pass
     - pass
   * - ``workload``
     - 11,319
     - pass
     - pass
   * - ``block``, ``credit``, ``drain``, ``flush``, ``gap``, ``narrow``,
       ``width``
     - 5,019 to 19,461
     - pass
     - pass

Each run took at most 2 s in either simulator.

The direction run fails where it relies on the 32-bit key. Its keyed
packets carry random bits in 95:64, so revision ``key`` ignores every one
of them and stays at both ways. The first row after the first keyed packet
(code 1, rows only) is the first difference. The bench stops after ten
wrong beats:

.. code-block:: text

    case direction: 2 segments, 64 credits, 13632 row-gradient beats, 6912 drain beats
    BENCH FAIL: cycle 3122: e_rg beat 1536 of segment 0: expected be21ecea3f9cfd5c3e2e3165be3ecc86, seen bf73ca3c3fcad55abe6a10e5bf1bab9b
    ...
    BENCH FAIL: cycle 3131: e_rg beat 1545 of segment 0: expected 3f001a1abb5a72cbbec7e13dbeef14e9, seen 3ea27d933ea89a843e225b44bff04414

The seen beat 1536 is exactly the model's beat at revision ``key``. When we
write the direction run's stream with expected beats from the model at
revision ``key`` (in a scratch folder, not committed), both simulators
pass it in 28,838 cycles against 31,496 at revision ``dir``. The 2,658
cycles are the barrier waits of the keyed packets, which are now taken at
once. At revision ``key``, 81 of the run's 139 rows, 7,414 of 13,632
row-gradient beats and 17 of 31 drains differ from the committed
expectations. The rest of the run, half-keyed timing included, matches.
The direction run must therefore not be listed for a revision ``key``
bench. The key run takes its place.

In the other direction, the key run fails on revision ``dir``'s RTL at
``e_rg beat 1536`` (cycle 3,888), where dir takes a low-half packet. With
expected beats from the model at revision ``dir`` the stream still breaks
the row pace (``row gradient beats 1280 and 1536 are 672 cycles apart,
expected 256``), because dir holds those packets at the barrier. That
stream equals the key run up to west entry 983, after which the codes
drawn follow dir's direction.

The unit bench ``tests/unit/key_take.sv`` drives ``ing_parse`` alone. Each
half alone, the low half with a zero high word and the halves swapped are
each sent with codes 1 and 2 while the barrier is closed, twice (from both
ways and from rows only). Each must be taken after exactly as many cycles
as a type-0 packet carrying both halves, with the direction unchanged. A
full-key packet must be taken two cycles after the barrier opens, one
cycle after a config packet. A fully keyed row body beat is held at the pin
register for six cycles by a busy pass and must not load. It passes on the
key-patched decode and fails on revision ``dir``'s (8 errors, the first
``the low half alone was not taken with the barrier closed``).

A gap that holds an idle row
----------------------------

A first version of the key run gave ``row beat held while the engine is
idle`` at cycle 16,631 on the key RTL. The row was the first of the keyed-body rows, sent
into an idle engine with source gaps inside it. After a cycle with
``w_valid`` low, the port dropped ``w_ready`` for one cycle with the last
body beat offered. The decode was in a body the whole time
(``direction_wait`` 0, ``valid_seen`` equal to ``valid_q``), so this is the
released ready logic: it counts a raised ``w_ready`` as a beat on its way
whether or not the source sent one. A scratch case of seven gapped D = 64
rows, each sent to an idle engine, fails 6 of 7 rows the same way on the
frozen RTL. The interface specification says that every body beat of such
a row moves in the cycle in which it is first offered, and the bench
checks this for every idle row. No released run or the
direction run sends a gapped row into an idle engine in a pattern that
triggers it. The key run now sends its first keyed-body row whole, and
the gapped rows follow while the engine is busy. The RTL, the testbench
and the interface text are left as they are. The pattern now has a run of
its own, ``idle_gap``, checked by ``tests/test_idle_gap.py``, and stays a
listed miss of the frozen design (next section).

The idle_gap run
----------------

Figures in this section come from run idle-1, this machine at commit
fd4b7ed, at ``+period_ns=1.0``. The run ``idle_gap`` (seed 113, 64 credits,
model at its default revision, no type-5 packet) sends 13 rows, each after
the row before it has left, so the engine is idle at every row header and
the bench checks every one of them. The source waits a chosen number of
idle cycles before each body beat.

.. list-table::
   :header-rows: 1

   * - row
     - D
     - idle cycles before body beats 1 to D / 16
     - frozen RTL
   * - 0, 8
     - 64
     - none
     - pass
   * - 1
     - 64
     - 0, 0, 0, 1
     - last beat held at cycle 367
   * - 2
     - 64
     - 0, 0, 0, 3
     - held at cycle 498
   * - 3
     - 64
     - 1, 0, 2, 1
     - held at cycle 628
   * - 4
     - 64
     - 2, 1, 3, 1
     - held at cycle 762
   * - 5
     - 64
     - 1, 1, 1, 1
     - held at cycle 894
   * - 6
     - 64
     - 0, 0, 0, 2
     - pass
   * - 7
     - 64
     - 3, 1, 2, 0
     - pass
   * - 9
     - 1,024
     - none
     - pass
   * - 10
     - 1,024
     - 37 of 64 beats after a wait of 1 to 3, the last after 1
     - held at cycle 2,601
   * - 11
     - 1,024
     - 38 of 64, the last after 3
     - held at cycle 3,353
   * - 12
     - 1,024
     - 44 of 64, the last after none
     - pass

The run has 599 west entries, 1,168 row-gradient beats and 1,088 drain
beats. Seven rows fail, each for exactly one cycle on its last body beat,
and every gradient beat and drain beat is right. All 13 rows were timed as
idle rows, and their first gradient beats leave on time, counted from the
held beat.

.. code-block:: text

    case idle_gap: 1 segments, 64 credits, 1168 row-gradient beats, 1088 drain beats
    BENCH FAIL: cycle 367: row beat held while the engine is idle
    ...
    BENCH FAIL: cycle 3353: row beat held while the engine is idle
    13 rows sent into an idle engine were timed
    6047 cycles, 7 errors
    BENCH FAIL

The locked testbench was built from ``tb/bench.f`` on each RTL, in the
four-state simulator (``tools/checks/simulate.sh``, start state x) and in
Verilator. Revisions ``dir`` and ``key`` were patched into copies by
``make BUILD=/var/cache/ossett-sge/idlegap/build``. The output is the same
line for line on all three, and the frozen RTL gives the same seven holds
at the default period of 1.1428 ns.

.. list-table::
   :header-rows: 1

   * - RTL
     - four-state
     - Verilator
     - cycles
   * - frozen
     - fail, 7 rows held
     - fail, 7 rows held
     - 6,047
   * - revision ``dir``
     - fail, the same 7
     - fail, the same 7
     - 6,047
   * - revision ``key``
     - fail, the same 7
     - fail, the same 7
     - 6,047
   * - scratch copy of the frozen RTL with the change below
     - pass
     - not run
     - 6,041

The cause is in the body ready logic of ``ing_parse``. ``w_ready`` is
loaded from ``body_next``, which stays high only while ``outstanding``
exceeds ``body_fire + ready_body``. ``body_fire`` is the beat in the pin
register, and ``ready_body`` stands for a beat moving in the current
cycle. It is counted whenever ``w_ready`` is high, whether ``w_valid`` is
or not. With one beat left and the source idle, the compare fails and
``w_ready`` falls. In the next cycle ``ready_body`` is 0, so it rises
again, and the port alternates for as long as the source waits. A last
beat offered after an odd number of idle cycles therefore meets
``w_ready`` low and is taken one cycle later. With two or more beats left
the compare holds, so only the last beat of a row is held, and only the
wait just before it matters (rows 6 and 7). Revisions ``dir`` and ``key``
build ``body_fire`` from ``valid_seen`` instead of ``valid_q``, and the two
are equal inside a body, so they hold the same beats.

A later revision can count the moving beat only when it is there, with
``ready_body && w_valid`` in place of ``ready_body`` in ``body_next``. The
count is then exact, and ``w_ready`` stays high over a gap. In a scratch
copy (not committed) this one change passes ``idle_gap`` in 6,041 cycles
and the ten released runs in the same cycles as the frozen RTL. It puts
the ``w_valid`` pin into the cone of the ``w_ready`` and ``ready_body``
registers. Written as a select by ``w_valid`` between two compares of
registered terms, that path is one gate deep, but the interface
specification (section Ports) has no logic between an input pin and its
register, so it needs an exception there and a budget in the ingress
constraints. No change that keeps the pin rule can remove the hold,
because the pin register shows a beat one cycle after the edge at which
the next ``w_ready`` must already be chosen. The other way out is to let
the interface specification (section West stream) allow the one-cycle
hold after a source gap and to change the bench with it. Either belongs to
a later revision. For the frozen design the hold stays a listed miss.

``tests/test_idle_gap.py`` runs ``idle_gap`` on the frozen RTL in the
four-state simulator in about 2 s. It is marked as a strict expected
failure that accepts only the seven hold lines at the cycles above and the
closing ``7 errors``. We checked that it fails on bad inputs, each in a
scratch copy of the test: pointed at the ``gap`` run, and at the scratch
copy with the change above, both benches pass and the test fails with
``XPASS(strict)`` and its note that the miss is gone. With the simulator
path made absent it fails with ``simulator /opt/absent/sim not found``,
and with the first listed cycle changed to 366 it fails on the list of
holds. In the project's tree it reports ``1 xfailed``, next to 110 passed.

Mutants
-------

``scripts/mutate_key.py`` edits only the lines that ``eco/key/key.patch``
adds. It builds the locked bench on each mutant in Verilator and runs the
key run, the ten released runs and the unit bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - killed by
   * - ``high_bit0``
     - high key bit 0 set (a zero bit)
     - key, unit
   * - ``high_bit2``
     - high key bit 2 cleared (a one bit)
     - key, unit
   * - ``high_bit31``
     - high key bit 31 set
     - key, unit
   * - ``high_dropped``
     - high half not compared (revision dir)
     - key, unit
   * - ``low_dropped``
     - low half not compared
     - key, unit
   * - ``either_half``
     - ``&&`` before the high half taken as ``||``
     - key, unit
   * - ``high_inverted``
     - high compare inverted
     - key, unit
   * - ``high_field``
     - high half compared in bits 127:96
     - key, unit
   * - ``high_shifted``
     - high half compared in bits 96:65
     - key, unit
   * - ``halves_swapped``
     - each half compared with the other key
     - key, unit
   * - ``type_dropped``
     - any type with both halves is keyed
     - key, unit
   * - ``high_byte``
     - only bits 71:64 of the high half compared
     - key, unit
   * - ``high_ones``
     - only the one bits compared (NAND gates, no NOR gates)
     - key, unit
   * - ``high_zeros``
     - only the zero bits compared (NOR gates, no NAND gates)
     - key, unit

.. figure-source: python3 scripts/mutate_key.py on build/source_key of run key-1

All 14 mutants are killed, each by both the key run and the unit bench.
No released run kills one, which is expected, since no released run sends
type 5. The last two stand for a spare-cell build that leaves out one
gate kind. The key run's one-bit-off halves catch them. Two equivalent
edits (the high key written in decimal, and the compare split into two
16-bit words) run with ``--probes``. Both survive, so the script exits 1
and a survivor is seen to fail the check.

Proofs
------

``make equiv-key-rtl`` proves the key RTL against the frozen RTL and
against revision ``dir``'s RTL. As in ``make equiv-dir-rtl``, each proof
cuts a copy of the key RTL back to the design it is compared with.
Equivalence checks, register by register, show that the cut and the other
design are equal, and an induction shows that the cut holds under the
proof's assumption.

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - frozen RTL against the frozen cut's bit level (``valid_seen =
       valid_q``, ``item_select = item_kind``)
     - EQUIVALENT, 4,603 registers paired
   * - frozen cut against its own bit level
     - EQUIVALENT, 4,603 paired
   * - dir's RTL against the dir cut's bit level (the compare back to
       bits 63:32)
     - EQUIVALENT, 4,607 paired (dir's four new registers included)
   * - dir cut against its own bit level
     - EQUIVALENT, 4,607 paired
   * - induction, against the frozen RTL: ``valid_seen`` equals
       ``valid_q`` from the first clock, and both direction registers
       stay 0 once ``rst_n`` has been low at an edge
     - proved (k-induction)
   * - induction, against dir: ``valid_seen`` and ``direction_load``
       equal what dir's 32-bit compare would give, from the first clock
     - proved (k-induction)

The whole target took 54 s at 4 threads, the checker 12 to 15 s per
part. Each cut is checked to change exactly the lines it should (two
lines for the frozen cut, the two-line compare into one for the dir cut),
so a later edit of the patch cannot pass through silently.

* Against the frozen RTL the assumption is that no valid west beat
  carries type 5 and both halves. ``eco/key/full_key_west.sv`` holds it
  by inverting bit 64 of such a beat in front of the decode, which then
  reads as a low-half packet. As in revision ``dir``'s proof, this also
  excludes valid body beats that look fully keyed, which the key run sends.
* Against dir the assumption is that no valid type-5 beat carries the low
  half without the high half. ``eco/key/half_key_west.sv`` holds it by
  writing ``0x64C0DE64`` into bits 95:64 of such a beat. The proof covers
  every valid beat, so it is stronger than headers alone. Body beats with
  the low half alone are outside it, and the key run does not send them.
  Beats with ``w_valid`` low are not filtered. The induction shows that
  their flag never reaches the decode, because every reader of
  ``header_unkeyed_q`` is gated by ``valid_q``.
* The statements hold once the pin registers have been loaded, and the
  direction registers' part once ``rst_n`` has been low at an edge, as for
  revision ``dir``. The power-up cycles before that are not covered.
  ``scan_en`` and ``scan_in`` are free, only the clock ``clk`` is covered,
  and only RTL.
* With ``KEY_FILTER=0`` both inductions fail at step 1, and make exits 2.
  Against the frozen RTL the counterexample is ``w_data =
  0x64C0DE64_0D1EC7ED_00000005`` with ``w_valid`` high and the barrier
  closed. Against dir it is ``w_data = 0x0D1EC7ED_00000005`` (the high
  half zero), where dir hides the header and key does not.

Not run or not checked
----------------------

* The netlist ECO from spare cells, its timing and every sign-off of
  revision ``key`` are outside this record. The proofs cover RTL only.
* The bench runs here are ours, not the sign-off bench. A revision ``key``
  bench configuration has to list ``+test=key`` and leave out
  ``+test=direction``. CI does not yet build ``source_key`` or run
  ``make equiv-key-rtl``, the mutants or the unit bench (the unit bench
  and its mutant checks run under pytest in ``tests/test_mutate_key.py``).
* Body beats that carry the low half alone are covered neither by the
  proof against dir nor by the key run.
* The gapped idle row is a listed miss of the frozen design. The
  ``idle_gap`` run is in no sign-off bench list, it was not run with the
  monitors of ``tb/sge_watch.sv`` or on a netlist, and the change proposed
  for it was neither synthesized nor timed.
