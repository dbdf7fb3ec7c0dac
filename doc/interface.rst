ossett-sge interface
====================

The engine has one clock, one synchronous reset, a 256-bit packet stream in
at west and two 128-bit streams out at east. Packet formats, the arithmetic
and the internal timing are in the specification (``doc/spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 875 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 22 each
     - scan chains
   * - ``w_valid``, ``w_ready``, ``w_data``
     - in, out, in
     - 1, 1, 256
     - west packet stream
   * - ``e_rg_valid``, ``e_rg_data``
     - out
     - 1, 128
     - row gradient, four FP32 a beat
   * - ``e_rg_credit``
     - in
     - 1
     - one pulse returns one beat of receiver space
   * - ``e_cg_valid``, ``e_cg_data``
     - out
     - 1, 128
     - column-gradient drain, no backpressure

Every input is registered at its pin, and every output comes from a
register. An input that the engine must act on in the cycle it arrives
may also feed a short cone of logic into other registers. Each such input
is listed below with the registers it reaches, the depth of its cone and
the distance from its pin, and each is timed against its input budget,
setup at SS and hold at FF, in its revision's sign-off. No output has
logic between its register and its pin.

.. list-table::
   :header-rows: 1

   * - revisions
     - input
     - register
     - gates
     - from the pin (um)
   * - ``dir``, ``spare``, ``key``, ``ready``
     - ``w_data[3:0]``, ``w_data[63:32]``
     - ``header_unkeyed_q``
     - 3 to 5
     - 7 to 15
   * - ``key``, ``ready``
     - ``w_data[95:64]``
     - ``header_unkeyed_q``
     - 4 or 5
     - 14 to 21
   * - ``ready``
     - ``w_valid``
     - ``ready_body``, ``w_ready``
     - 1, 2
     - 177, 178
   * - ``tall``
     - ``w_data[3:0]``, ``w_data[63:32]``
     - ``header_unkeyed_q``
     - 3 to 6
     - 4 to 29
   * - ``tall``
     - ``w_data[95:64]``
     - ``header_unkeyed_q``
     - 3 to 8
     - 24 to 45
   * - ``tall``
     - ``w_valid``
     - ``ready_body``, ``w_ready``
     - 3, 3
     - 236, 234

Gates count every cell on the longest path from the input buffer to the
register, buffers left out, and distances are Manhattan from the pin to
the register, on each revision's routed ingress. The rows of
``header_unkeyed_q`` are the direction key's compare, which the key
register takes a cycle early so that the header decode does not wait for
it. The ``tall`` rows come from synthesis of revision ``ready``'s RTL in
the portrait ingress (run tall-1). There ``w_valid`` has no input buffer.
Its first cells are four inverters that the timing repair put in as two
repeater pairs, and they are left out like buffers. The compare's own
inverters, for the key's zero bits and between its AND and OR stages,
count as gates.

In ``tall`` these paths keep at least +67.8 ps of setup at SS and
+39.7 ps of hold at FF into ``header_unkeyed_q``. ``w_valid`` has
+99.6 ps of setup into ``ready_body`` and +100.5 ps into ``w_ready``, and
+76.8 and +77.9 ps of hold. These are the ingress's own readings against
its partition budget (60% of the period outside it), on the extraction of
its sign-off run in tall-1. Flat timing of the same run from the top's
``w_valid`` pin, against the chip's 570 ps budget, gives +185.0 and
+185.9 ps of setup and +58.0 and +59.2 ps of hold into the same two
registers.

West stream
-----------

A beat moves at a clock edge at which ``w_valid`` and ``w_ready`` are both
high. Once ``w_valid`` is raised, it and ``w_data`` must hold until the
beat has moved. ``w_ready`` comes from a register and does not depend on
``w_valid`` in the same cycle. The source raises ``w_valid`` without
waiting for ``w_ready``. The first beat of every packet is held for at
least two cycles while its type is decoded and its barrier is checked (the
specification's barriers), so a packet is accepted or waits as a whole.

Revisions ``dir``, ``spare``, ``key`` and ``ready`` add a one-beat loss-direction
packet, type 5 with the key in bits 63:32 and the direction code in bits
9:8 (0 or 3 both sides, 1 rows only, 2 columns only). It waits like a
config packet. The key depends on the revision:

.. list-table::
   :header-rows: 1

   * - revision
     - bits 63:32
     - bits 95:64
   * - ``dir``, ``spare``
     - ``0x0D1EC7ED``
     - ignored
   * - ``key``, ``ready``
     - ``0x0D1EC7ED``
     - ``0x64C0DE64``
   * - 875, 910, 1000
     - none, type 5 is always ignored
     - ignored

A type-5 packet without its revision's key is an ignored packet, as
every type 5 was up to release 1.1 and still is in
revisions 875, 910 and 1000. In revisions ``key`` and ``ready`` that
includes a packet with only one of the two halves. A stream written for
revision ``dir`` must therefore add ``0x64C0DE64`` in bits 95:64 of its
direction packets to keep its direction in revisions ``key`` and
``ready``. A packet with both halves sets the direction in all four
revisions. The formulas and special cases are
in the specification, section Loss direction.

During a row pass the engine takes a row beat at most every other cycle.
A row packet at ``D = 1,024`` (65 beats) therefore needs at most 132 of the
256 cycles of a pass, and a source that keeps ``w_valid`` high sustains one
row every 256 cycles. A row whose first beat is taken while the engine is
idle (every earlier row has sent its gradient, every drain its beats, and
no block beat is still due) is taken at full rate: each of its body beats
moves in the cycle in which it is first offered, whether or not the source
paused before it.

.. list-table::
   :header-rows: 1

   * - revision
     - idle row with a source gap before a body beat
   * - ``ready``
     - every body beat moves in the cycle in which it is first offered
   * - 875, 910, 1000, ``dir``, ``spare``, ``key``
     - after an odd number of idle cycles, the last body beat is held for
       one cycle (a listed miss of these revisions)

Revision ``ready`` differs from ``key`` only there, so a stream written for
revision ``key`` runs unchanged on revision ``ready``.

Row-gradient stream
-------------------

Each row's ``D / 4`` beats leave in order of local dimension ``m``. Beat
``m`` carries ``dI[4m + k]`` in bits ``32k + 31`` to ``32k``. Rows leave in
the order in which they arrived. ``e_rg_data`` is zero when ``e_rg_valid``
is low.

A row taken by an idle engine sends its first gradient beat exactly
``D / 4 + 87`` cycles after the cycle ``T`` in which its last beat moved,
when ``T`` is an even number of cycles after edge ``R`` (see Reset below),
and ``D / 4 + 88`` cycles after it when that number is odd, because passes
start on one phase of a free-running pair toggle. At ``D = 64`` that is
103 or 104 cycles, at ``D = 1,024`` 343 or 344. This holds when the
receiver has granted at least two credits by ``T`` and no row is offered
behind it before that beat: its phase B runs in a flush pass, which waits
while another row is on its way.

The receiver grants credits by pulsing ``e_rg_credit`` high for one cycle
per free beat of its buffer. The engine sends a beat only against a credit.
The receiver must grant at least two credits, because the engine issues
phase-B cycles in pairs, and at most 255. With fewer credits than the round
trip the engine stalls in pairs of cycles, and every beat still leaves
exactly once.

Drain stream
------------

A drain packet empties the column-gradient accumulator. Its ``C D / 4``
beats leave back to back, in the order of local dimension ``m``, then
column ``j``. Beat ``(m, j)`` carries ``dT[j][4m + k]`` in bits ``32k + 31``
to ``32k``. The first beat is on the port exactly 8 cycles after the cycle
in which the drain beat was transferred at west. There is no backpressure.
``e_cg_data`` is zero when ``e_cg_valid`` is low.

A drain sends and clears the sums of the present width. Sums above it, left
by rows of a wider width, stay until a drain at that width.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a drain after rows
     - the drain beat is held until every earlier row has finished phase B
       and its accumulator writes have landed; the drain then carries
       every earlier row's contribution and nothing of later rows
   * - rows after a drain
     - they may start phase A during the drain; phase B waits for the
       drain's last zero write, so their contributions appear in the next
       drain only
   * - two drains in a row
     - the second waits until the first has finished, and sends zeros
       unless rows came between
   * - a block while rows of the previous block are in flight
     - the block loads into the idle buffer while the current block
       computes; the first row after it waits until every earlier row has
       finished phase B, then swaps the buffers
   * - a block after a loaded block that no row has followed
     - the newer block replaces the older one in the idle buffer
   * - a block after a loaded block that a row has followed
     - held until that row's pass has swapped the buffers
   * - a config while anything is in flight
     - held until no row, block load or drain is in flight
   * - a keyed loss-direction packet while anything is in flight
     - held as a config is, so the new direction applies to every later
       row and to none before
   * - an unkeyed or half-keyed type-5 packet, or any other ignored packet
     - held exactly two cycles, then taken, so rows behind it keep their
       pace (behind a config packet, see the specification's Barriers;
       before ``w_ready`` first rises after reset, see Reset)
   * - a stream that stops without a drain
     - the engine runs phase-B-only passes for the last two rows once their
       coefficients are ready, so every row's gradient leaves
   * - credits during reset
     - the engine's count restarts at zero; see below

Reset
-----

``rst_n`` is sampled at every clock edge. Call the first edge that samples
it low edge ``e``, and the first edge that samples it high again edge ``R``.
The minimum length is 8 edges sampled low.

* ``w_ready`` is low from cycle ``e + 1`` and stays low through reset and
  the accumulator clearing that follows. ``w_ready`` rises only for an
  offered packet: in cycle ``R + 140`` or later, and no later than
  ``R + 160`` or two cycles after the packet is first offered, whichever is
  later.
* The source shares the reset: it drops ``w_valid`` from cycle ``e`` and
  restarts at a packet boundary once reset has ended.
* ``e_rg_valid`` and ``e_cg_valid`` are low from cycle ``e + 8`` until new
  work arrives after reset. A row or drain in flight when reset starts is
  cut off, and its beats up to then are as they would have been.
* The engine's credit count is zero after reset. The receiver shares the
  reset, empties its buffer, and grants its credits afresh by pulses from
  cycle ``R + 16`` on. Pulses before cycle ``R + 16`` are not counted.
* The configuration returns to its reset values, and in revisions
  ``dir``, ``spare``, ``key`` and ``ready`` the loss direction to both sides (code 0). The stationary buffers and row
  staging keep stale data, so a block must be sent before the first row.
  The reset configuration applies until the first config packet.
