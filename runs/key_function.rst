Revision key: the 64-bit direction key
======================================

Revision ``key`` widens the loss-direction key of revision ``dir`` from 32
to 64 bits (specification, section Loss direction). A type-5 packet now
sets the direction only with ``0x0D1EC7ED`` in bits 63:32 and
``0x64C0DE64`` in bits 95:64. With one half alone, or neither, it is an
ignored packet and is taken at once. The RTL change is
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
and the interface text are left as they are. This is an open item for
their owners.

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
* The tool notes in ``tools/`` do not yet list the new proof target, and
  the cases folder's README does not yet name the key run.
* Body beats that carry the low half alone are covered neither by the
  proof against dir nor by the key run.
* The gapped idle row above is open.
