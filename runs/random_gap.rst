The random_gap run: random source gaps and idle rows
====================================================

A row sent into an idle engine must be taken at full rate, each body beat
in the cycle in which it is first offered (interface specification,
section West stream). Up to revision ``key`` the west port holds the last
body beat of such a row for one cycle when the source was idle for an odd
number of cycles just before it. That listed miss was found with chosen
gaps in the ``idle_gap`` run. Revision ``ready`` counts a beat on its way
only when ``w_valid`` is high and is meant to remove it. The ``random_gap``
run puts random gaps into every packet kind so that both the miss and the
fix are seen in a stream that looks like traffic. Figures come from run
random-1, this machine at commit 4c518f4 with the run's generator added,
at ``+period_ns=1.0``.

The stream
----------

``tests/gen_cases.py random_gap`` writes the run with seed 114 and
expected beats from the model at revision ``key``. The receiver grants 64
credits and frees each slot after a delay taken in turn from a list of
101, nine in ten of them 1 to 24 cycles and the rest 40 to 160. The run has
two parts, one at ``D = 1,024`` and one at ``D = 64``. Each starts with a
config and a block and then mixes three kinds of episode in random order.

.. list-table::
   :header-rows: 1

   * - episode
     - D = 1,024
     - D = 64
     - content
   * - idle row
     - 12
     - 40
     - wait for every earlier gradient and drain, then at random a
       full-key direction packet, one to three ignored packets, a config
       and a block, then one row with gaps in its body
   * - burst
     - 5, 3 to 6 rows
     - 6, 3 to 8 rows
     - rows back to back with gaps of at most 2 cycles before one beat in
       ten and ignored packets between them
   * - drain
     - 3, and 1 at the end
     - 8, and 1 at the end
     - a drain, after a wait for the rows in half of them, behind a
       full-key packet in about a third

An idle row waits 1 to 4 cycles before three in ten of its body beats. The
wait before its last beat is odd (1, 3, 5 or 7 cycles) for nine rows
picked by the seed, three at ``D = 1,024`` and six at ``D = 64``, and 0,
2, 4 or 6 cycles for the others. We keep the odd waits to nine because the
bench stops at its tenth error, and a tenth hold on revision ``key`` would
cut off the rest of the run. An even wait still takes revision ``ready``
through its new term, since the port sees the source idle with one beat
owed whatever the length of the gap. A row that follows a drain waits
``D + 16`` cycles more, so that the drain has left before it.

The ignored packets are types 0 and 6 to 15 and type-5 packets with the
high half of the key alone or neither half. Type-5 packets with the low
half alone are sent only in front of idle rows, because revision ``dir``
takes them as keyed and holds them at the barrier, which would break the
pace of a burst. Every first beat waits 0 to 21 cycles before it is
offered, and a row that follows a drain waits longer as above.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - west entries
     - 4,290
   * - rows (idle)
     - 101 (52, of which 12 at D = 1,024)
   * - idle rows with a gap before the last body beat (odd)
     - 40 (9)
   * - row-gradient beats, drain beats, drains
     - 9,056, 4,672, 13
   * - type-5 packets with both halves, low half, high half, neither
     - 18, 10, 15, 26
   * - packets of other ignored types
     - 40
   * - entries offered after a source gap, idle source cycles
     - 1,154, 7,088
   * - row pairs whose 256-cycle pace is checked
     - 14

What the bench checks
---------------------

The locked testbench already has every check the run needs, so it is
unchanged. It checks every idle row for a held beat, and times the first
gradient beat of each idle row that no row follows before that beat. That
is 45 of the 52 idle rows. The other seven have a burst offered behind
them, and only the hold check applies to them. Every one of the 13 drains
must start exactly 8 cycles after its transfer at west, 8 of them offered
with nothing pending. The 14 row pairs of the bursts at ``D = 1,024`` must
be 256 cycles apart, first beat to first beat, and every row-gradient and
drain beat must match the model's.

Results
-------

The committed run was built from ``tb/bench.f`` with the ingress and
common files taken from each patched copy, in the four-state simulator
(``tools/checks/simulate.sh``, start state x). For the frozen RTL and
revision ``dir`` the same stream was also written with expected beats from
the model at revisions 875 and ``dir`` into a scratch folder, not
committed. The west stream of those variants is byte-equal to the
committed one.

.. list-table::
   :header-rows: 1

   * - RTL
     - expected beats
     - cycles
     - idle row held
     - direction not supported by the RTL
     - other
   * - frozen
     - revision key
     - stops at 12,215
     - 2
     - 8
     - 0
   * - frozen
     - revision 875
     - 31,799
     - 9
     - 0
     - 0
   * - revision ``dir``
     - revision key
     - stops at 25,698
     - 7
     - 3
     - 0
   * - revision ``dir``
     - revision ``dir``
     - 31,889
     - 9
     - 0
     - 0
   * - revision ``key``
     - revision key
     - 31,889
     - 9
     - 0
     - 0
   * - revision ``ready``
     - revision key
     - 31,877
     - 0
     - 0
     - 0

Revision ``ready`` passes, with 45 idle rows timed. Revision ``key``
holds exactly the nine idle rows with an odd wait before the last beat,
each for one cycle, and nothing else fails. Verilator gives the same output
line for line on both. A run takes about 1.5 s in the four-state
simulator.

.. code-block:: text

    case random_gap: 1 segments, 64 credits, 9056 row-gradient beats, 4672 drain beats
    BENCH FAIL: cycle 842: row beat held while the engine is idle
    ...
    BENCH FAIL: cycle 29872: row beat held while the engine is idle
    FIGURE drain_latency 8
    45 rows sent into an idle engine were timed
    31889 cycles, 9 errors
    BENCH FAIL

.. list-table::
   :header-rows: 1

   * - row
     - D
     - wait before the last beat
     - held at cycle (key, dir)
     - held at cycle (frozen)
   * - 0
     - 1,024
     - 7
     - 842
     - 842
   * - 15
     - 1,024
     - 5
     - 11,671
     - 11,671
   * - 25
     - 1,024
     - 1
     - 19,703
     - 19,697
   * - 32
     - 64
     - 5
     - 23,139
     - 23,133
   * - 47
     - 64
     - 3
     - 25,063
     - 25,057
   * - 49
     - 64
     - 3
     - 25,441
     - 25,429
   * - 50
     - 64
     - 7
     - 25,592
     - 25,580
   * - 76
     - 64
     - 7
     - 28,378
     - 28,300
   * - 85
     - 64
     - 1
     - 29,872
     - 29,794

On the frozen RTL the holds come earlier from row 25 on because that RTL
takes full-key packets at once instead of holding them at the barrier.
The 31 idle rows with an even wait and the 12 without a wait pass on every
RTL. We found no other interface miss.

The committed run fails on the frozen RTL and on revision ``dir`` where
their direction differs from revision ``key``, and the bench stops at ten
errors. The frozen RTL ignores type 5, so row 15, which follows a
full-key packet with code 1 (west entry 2,031), is the first to differ
(``e_rg beat 3840 of segment 0`` at cycle 12,208, after the holds of rows
0 and 15). Revision ``dir`` takes a type-5 packet with the low half alone
and code 0 (west entry 3,819) that revision ``key`` ignores, so row 50 is
the first to differ (``e_rg beat 8240`` at cycle 25,696). These are not
interface misses, and with expected beats from their own revision both
RTLs show the nine holds and nothing else.

The test
--------

``tests/test_random_gap.py`` builds the ``key`` and ``ready`` copies with
make into its own temporary folder and runs the committed run on each in
the four-state simulator, in about 5 s together. On revision ``key`` it is
a strict expected failure that accepts only the nine holds at the cycles
above, the 45 timed rows and the closing ``9 errors``. On revision
``ready`` it wants ``BENCH PASS`` with no failure line. We checked that it
fails on bad inputs, each in a scratch copy of the test. Pointed at
revision ``ready``'s RTL, the first test fails with ``XPASS(strict)``, and
pointed at revision ``dir``'s, it fails on the three wrong beats. With the
first listed cycle changed to 841 it fails on the list of holds. The
second test, pointed at revision ``key``'s RTL, fails with the nine hold
lines. With the simulator path made absent, both fail with ``simulator
/opt/absent/sim not found``. With the first pace entry of a scratch copy of
the case set to 255 cycles, the bench reports ``row gradient beats 1280
and 1536 are 256 cycles apart, expected 255``, so the pace entries are
read.

Drain latency with nothing pending
----------------------------------

The bench counts a drain's latency from its transfer at west, as the
interface specification does, and every drain of the run starts 8 cycles
after it. We also counted from the cycle in which ``w_valid`` rose, in a
scratch copy of the bench. On revisions ``key`` and ``ready``, 8 drains
were offered with nothing pending, and their first beats came 10 cycles
after that cycle for 3 of them and 11 cycles for 5. The drain is taken
only on one phase of the pair toggle, which adds the odd cycle. No check
counts from the offer.

Not run or not checked
----------------------

* Only nine idle rows have an odd wait before the last beat, because of
  the bench's stop at ten errors.
* The idle-row count, the waits before last beats and the drain figures
  above come from a scratch copy of the bench that prints each idle row.
  The locked bench prints only the number of timed rows.
* The pace is checked at ``D = 1,024`` only, and only on bursts whose
  gaps are small. Widths other than 64 and 1,024 and resets are not in the
  run, and block beats have no rate to check.
* The variants for the frozen RTL and revision ``dir`` are not committed,
  and no test runs them.
* Sign-off's bench holds twelve runs at most, and revision ``ready``'s
  holds revision ``key``'s eleven and ``idle_gap``. The random_gap run
  stands in revision ``ready``'s second bench, the one with the monitors
  of ``tb/sge_watch.sv``, which sign-off runs in its coverage and mutant
  checks on the RTL and not on a netlist. There it passes in 31,877
  cycles. A release run does not count that bench.
