ossett-sge specification
========================

ossett-sge computes the backward pass of an image-text contrastive loss for
one block of text embeddings. A block of ``C`` text embeddings (the columns)
is loaded once and held stationary, and BF16 image embeddings (the rows)
stream past it, each with the log-sum-exp of its row from the forward pass.
For row ``i`` and column ``j`` the engine recomputes the similarity
``S = sum_d I[d] T[j][d]``, forms the logit ``x = s S`` and the coefficient::

    G = (s / 2N) (exp(x - lse_row) + exp(x - lse_col[j]) - 2 [row index == column index])

rounded to BF16. The row gradient ``dI[d] = sum_j G_j T[j][d]`` leaves east
in FP32 on every pass. The column gradient ``dT[j][d] += G_j I[d]``
accumulates in FP32 until a drain packet empties it.

``C`` is the RTL parameter ``COLS``. The design is built and signed off at
``COLS = 4``, and every number below is for that value and for an embedding
width ``D`` of 1,024 unless stated. The port-level behaviour is in
the interface specification (``doc/interface.rst``); this document fixes the
arithmetic, the internal organisation and the timing.

Levels and clocking
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - SRAM macros
   * - top
     - ``sge``
     - 1
     - 9,000 (own, with ``sge_egress``)
     - none of its own
   * - ingress partition
     - ``sge_ingress``
     - ``u_ingress``
     - 18,000
     - 2 x fakeram_256x128
   * - lane partition
     - ``sge_lane``
     - ``u_lane0`` to ``u_lane3``
     - 27,000 each
     - 3 x fakeram_256x64, 4 x fakeram7_128x64

There is one clock, ``clk``, and nothing is asynchronous. The modes are
``func`` (875 MHz, a period of 1.1428 ns, ``scan_en`` held at 0) and
``shift`` (100 MHz, ``scan_en`` free, so that shift and a slow capture are
both timed). Uncertainty is 35 ps for setup and 8 ps for hold in both modes.
Setup is signed off at ASAP7 SS (0.63 V, 100 C), and hold at SS and FF.

Revisions
~~~~~~~~~

The same RTL, floorplan, outline and pins are signed off at three clocks.
The 910 MHz and 1 GHz revisions are speed grades of the frozen design,
reached by timing ECOs on the released databases, and every cycle figure of
this document holds at each of them. Shift mode stays at 10 ns, and hold
uncertainty at 8 ps.

Revision ``dir`` is the 1 GHz database with the loss direction (below)
added by a functional ECO. Its RTL change is a patch applied for that
revision alone, so the frozen RTL stays as it is and revisions 875, 910 and
1000 keep their function. It has the clock, uncertainty and budgets of
revision 1000, and every cycle figure of this document holds for it too.

Revision ``spare`` is revision ``dir`` with spare cells added to every
level, and has dir's RTL and function. Revision ``key`` is a metal-only ECO
on spare's ingress, built from those spare cells, that widens the direction
key to 64 bits (see Loss direction). Its RTL change is a second patch,
applied after dir's. Both revisions have the clock, uncertainty and budgets
of revision 1000, and every cycle figure holds for them as well.

Revision ``ready`` is a second metal-only ECO, on key's ingress, with key's
function except at the west port. A row taken while the engine is idle
must move each body beat in the cycle in which it is first offered (see
West packet stream in the interface document). Revision ``ready`` keeps
that rule after a source gap. Every other revision holds the last body
beat for one cycle when an odd number of idle source cycles comes before
it, a listed miss of those revisions. Its RTL change is a third patch,
applied after dir's and key's, and its clock, uncertainty and budgets are
revision 1000's.

Derivative ``tall`` is revision ``ready``'s RTL synthesized and laid out
afresh in a portrait outline, the released die turned a quarter
(239.76 x 358.56 um), with every pin on its released edge. It is a new
layout, not an ECO on a released database. Its clock, uncertainty and
budgets are those of the 875 MHz revision. Since its RTL is revision
``ready``'s, it has that revision's function, and every cycle figure of
this document holds for it too. The lane's layout adds a scan-only
retiming flop at both ends of each lane chain, which lengthens those
chains by two flops and leaves the function as it is.

.. list-table::
   :header-rows: 1

   * - revision
     - ``func`` period (ns)
     - setup uncertainty (ps)
     - inputs (ps)
     - ``e_rg_*`` (ps)
     - ``e_cg_*`` (ps)
     - other outputs (ps)
   * - 875 MHz
     - 1.1428
     - 35
     - 570
     - 515
     - 455
     - 515
   * - 910 MHz
     - 1.0989
     - 33
     - 550
     - 495
     - 440
     - 495
   * - 1 GHz (revision 1000)
     - 1.000
     - 35
     - 500
     - 455
     - 400
     - 455
   * - 1 GHz with loss direction (revision ``dir``)
     - 1.000
     - 35
     - 500
     - 455
     - 400
     - 455
   * - 1 GHz with spare cells (revision ``spare``)
     - 1.000
     - 35
     - 500
     - 455
     - 400
     - 455
   * - 1 GHz with the 64-bit direction key (revision ``key``)
     - 1.000
     - 35
     - 500
     - 455
     - 400
     - 455
   * - 1 GHz with full-rate idle rows after a gap (revision ``ready``)
     - 1.000
     - 35
     - 500
     - 455
     - 400
     - 455
   * - 875 MHz in the portrait outline (derivative ``tall``)
     - 1.1428
     - 35
     - 570
     - 515
     - 455
     - 515

The port columns are the top's budgets in ``func`` mode, counted from the
mean clock arrival at the port registers, with a BUFx4_ASAP7_75t_R driver
and 10 fF on every port. ``e_rg_*`` covers both the row-gradient outputs and
the credit input. The scan and reset ports have the budgets of the other
ports. At 1 GHz the budgets are those of 875 MHz scaled with the period and
rounded up to 5 ps, while the uncertainty is not scaled. Shift mode gives
every port 5 ns each way. A partition port gets 60% of the period outside
the partition (600 ps at 1 GHz), as at the other clocks.

Each revision meets setup at SS and hold at SS and FF, with SLVT at most
32% of the standard cells of every level, a static drop of at most 0.4% in
a partition and 1.6% at the top on that revision's own workload, a row
interval of 256 cycles at 1,024-wide rows, and the drain latency that the
testbench checks. The power grid may be strengthened where the drop calls
for it.

In this document "cycle n" is the interval between clock edges n and n + 1.
A register loaded at edge n holds its value in cycle n.

Numeric formats
---------------

Inputs are BF16 (1 sign, 8 exponent, 7 fraction bits) and FP32. Every
arithmetic result inside the engine is FP32 until the coefficient is
rounded to BF16. All operations use the following rules, and the reference
model carries them bit for bit.

* Subnormal operands are taken as zero of their sign (denormals are zero).
* A result is first rounded to 24 significant bits, round to nearest even,
  as if the exponent range were unbounded. A rounded magnitude below
  2^-126 becomes zero with the sign of the exact result. A rounded magnitude
  of 2^128 or more becomes infinity of that sign.
* Any NaN result is the canonical quiet NaN, 0x7FC00000 in FP32 and 0x7FC0
  in BF16. NaN operands give NaN whatever their payload. Infinity times
  zero and the sum of opposite infinities give NaN. Otherwise infinities
  follow IEEE 754.
* The exact sum of two operands of opposite sign that cancels to zero is
  +0. The sum of two zeros is -0 only when both are -0. A product's sign is
  the exclusive OR of the operands' signs, zeros included.

BF16 products
~~~~~~~~~~~~~

A product of two BF16 numbers has at most 16 significant bits, so it is
exact in FP32 and needs no rounding. Only the range rules apply. With
biased exponents ``ea`` and ``eb`` and normalized product significand, the
product's biased exponent is ``ea + eb - 127`` or one more. A biased
exponent of 0 or less gives zero, and 255 or more gives infinity. No
product array is truncated anywhere in the design. The reference document
"Faithfully Rounded Truncated Multipliers" (section 3) gives the conditions
under which a truncated array would stay faithful, but the lane's timing
closes with full arrays, and exact products keep the reference model simple.

Summation orders
~~~~~~~~~~~~~~~~

Every sum is a chain of two-operand FP32 additions in a fixed order.

Similarity partial in lane ``k`` for column ``j``. The lane keeps four
interleaved sums, ``P_r`` for ``r = 0`` to 3, each starting at +0. The
product for local dimension ``m`` is added into ``P_(m mod 4)``, in
increasing ``m``. At the end of the pass the lane partial is
``L_k = (P_0 + P_1) + (P_2 + P_3)``. The interleave lets the adder's
pipeline sit inside the loop: a sum is needed again only four cycles after
it was last updated.

Similarity in the ingress: ``S = (L_0 + L_1) + (L_2 + L_3)``.

Row gradient for local dimension ``m`` of lane ``k``, with
``q_j = G_j T[j][4m + k]``: ``dI = (q_0 + q_1) + (q_2 + q_3)``.

Column gradient: ``acc_j[m] = acc_j[m] + G_j I[4m + k]``, in row order,
one addition per row.

Coefficient
~~~~~~~~~~~

For each row the ingress computes, per column ``j``, in this order and
each step rounded as above:

#. ``x = s * S``
#. ``z_r = x - lse_row`` and ``z_c = x - lse_col[j]`` (additions of the
   negated LSE)
#. ``e_r = exp(z_r)`` and ``e_c = exp(z_c)`` by the algorithm below
#. ``u = e_r + e_c``, or ``u = e_r + e_r`` or ``u = e_c + e_c`` when the
   loss direction is rows only or columns only (see Loss direction)
#. ``v = u + (-2.0)`` when the row's global index equals the column's,
   else ``v = u``
#. ``w = c * v``, where ``c = s / 2N`` is formed when the configuration
   is accepted
#. ``G = bf16(w)``: round to nearest even on bit 16 of the FP32 pattern.
   An infinite or NaN ``w`` keeps its class. A finite ``w`` that rounds to
   2^128 becomes infinity.

``c`` is the correctly rounded quotient ``s / (2N)`` under the rules above
(an unsigned 32-bit ``N``). ``N = 0`` gives infinity of the sign of ``s``,
or NaN if ``s`` is zero or NaN.

Exponential
~~~~~~~~~~~

``exp(z)`` is computed as ``2^y`` with ``y = z * log2(e)``, where
``log2(e)`` is the FP32 constant 0x3FB8AA3B and the product is rounded as
above. Then:

#. NaN ``y`` gives NaN, ``+inf`` gives ``+inf``, and ``-inf`` gives +0.
#. ``Y = floor(y * 2^24)``, as a signed integer (exact, toward minus
   infinity). If ``y >= 128`` the result is ``+inf``, and if
   ``y < -127`` it is +0.
#. ``k = Y >> 24`` (arithmetic) and ``F = Y mod 2^24``, so ``y`` lies in
   ``[k + F / 2^24, k + (F + 1) / 2^24)``.
#. ``i = F >> 16`` (eight bits) and ``r = F mod 2^16``.
#. ``E[i] = round(2^(i / 256) * 2^23)``, a table of 256 entries of 24
   bits, rounded to nearest (no entry is a tie).
#. ``M = E[i] + floor(E[i] * r * 45426 / 2^40)``. 45426 is
   ``round(ln 2 * 2^16)``. ``M`` lies in ``[2^23, 2^24)``.
#. If ``k < -126`` the result is +0, and if ``k > 127`` it is ``+inf``.
   Otherwise it is the FP32 number with sign 0, biased exponent
   ``k + 127`` and significand ``M`` (fraction ``M - 2^23``).

The linear step leaves a relative error under 2^-17 against ``2^y``, which
is far below the half unit of BF16 (2^-9) at which the coefficient is
finally rounded. The reference model's tests hold the whole function to
2^-16 relative against double precision over ``y`` in [-126, 127].

Packets
-------

The west stream carries 256-bit beats. The first beat of every packet has
the packet type in bits 3:0. Lengths follow from the type and the
configured width, so there is no end-of-packet signal.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - beats
     - first beat fields
   * - 1
     - config
     - 1
     - 11:8 width code ``w`` (``D = 64 (w + 1)``), 63:32 ``N``, 95:64
       ``s`` (FP32), 127:96 row index base, 159:128 column index base
   * - 2
     - block
     - ``1 + D / 4``
     - ``lse_col[j]`` (FP32) in bits ``128 + 32j + 31`` to ``128 + 32j``
   * - 3
     - row
     - ``1 + D / 16``
     - 63:32 ``lse_row`` (FP32)
   * - 4
     - drain
     - 1
     - none
   * - 5
     - loss direction (revisions ``dir``, ``spare``, ``key`` and
       ``ready``), ignored without the key
     - 1
     - 63:32 key ``0x0D1EC7ED``, 95:64 second key ``0x64C0DE64`` (revisions
       ``key`` and ``ready``), 9:8 direction code
   * - other
     - ignored
     - 1
     - none

Unused bits are ignored. A block body beat ``b`` (``b = 0`` to
``D / 4 - 1``) is local dimension ``m = b`` for every lane: bits
``64k + 16j + 15`` to ``64k + 16j`` hold ``T[j][4b + k]`` in BF16. A row
body beat ``b`` (``b = 0`` to ``D / 16 - 1``) holds ``I[16b + e]`` in bits
``16e + 15`` to ``16e``.

After reset the configuration is ``D = 1,024``, ``N = 1``, ``s = 1.0``,
``c = 0.5``, both index bases 0 and, in revisions ``dir``, ``spare``,
``key`` and ``ready``, direction code 0. Reset does not clear the stationary buffers, so
a block must be loaded after reset and after a config that widens ``D``
before rows are sent.

Global indices
~~~~~~~~~~~~~~

A row's global index is the row index base plus the number of rows accepted
since the last block packet (the first row after a block has the base
itself). Column ``j`` of a block has the column index base that was in
force when the block's first beat was accepted, plus ``j``. Indices are
32-bit and wrap. A block load does not touch the column-gradient
accumulator: gradients of successive blocks add unless a drain separates
them.

Loss direction
~~~~~~~~~~~~~~

Revisions ``dir``, ``spare``, ``key`` and ``ready`` can form the gradient of one side
of the contrastive loss alone. A type-5 packet sets the direction when its
beat carries the revision's key, and bits 9:8 then give the direction code.
Every other bit is ignored. Up to release 1.1 type 5 was an ignored packet,
and a type-5 packet without the key still is one.

.. list-table::
   :header-rows: 1

   * - revision
     - key
     - chance that a random type-5 beat carries it
   * - 875, 910, 1000
     - none, every type-5 packet is ignored
     - 0
   * - ``dir``, ``spare``
     - ``0x0D1EC7ED`` in bits 63:32
     - 2^-32
   * - ``key``, ``ready``
     - ``0x0D1EC7ED`` in bits 63:32 and ``0x64C0DE64`` in bits 95:64
     - 2^-64

In revisions ``key`` and ``ready`` a type-5 packet with either half alone, or with
neither, is an ignored packet like any other packet without the key.

A keyed packet waits at the config packet's barrier, until no row, block
load or drain is in flight, and is then taken in one beat. The ingress
samples the barrier a cycle late for this packet, so when it has waited at
the barrier it is taken one cycle after a config packet would be, and with
the barrier already clear it is taken as a config packet would be. The new code
therefore applies to every later row and to none before. Reset returns the
code to 0, as released, and a config packet leaves it as it is.

With ``P_row = exp(x - lse_row)``, ``P_col = exp(x - lse_col[j])`` and
``[i = j]`` equal to 1 where the row's global index equals the column's, the
codes give:

.. list-table::
   :header-rows: 1

   * - code
     - direction
     - ``u``
     - ``G`` up to rounding
   * - 0
     - both (after reset)
     - ``e_r + e_c``
     - ``(s / 2N) (P_row + P_col - 2 [i = j])``
   * - 1
     - rows only
     - ``e_r + e_r``
     - ``(s / N) (P_row - [i = j])``
   * - 2
     - columns only
     - ``e_c + e_c``
     - ``(s / N) (P_col - [i = j])``
   * - 3
     - both, as code 0
     - ``e_r + e_c``
     - as code 0

The later steps of the coefficient are unchanged. ``v`` subtracts 2.0 on a
matching index, ``w = c * v`` with ``c = s / 2N``, and ``G = bf16(w)``
feeds both the row gradient and the column-gradient accumulator. The
probability unit still evaluates two exponentials per column, and a
one-sided code gives both the same LSE, so ``u`` is the FP32 sum of two
equal values. A one-sided code never reads the other side's LSE, so an
infinite or NaN value there does not reach ``G``.

Two results differ from the table's last column by more than rounding:

* Doubling is exact unless it overflows. An exponential of 2^127 or more
  doubles to ``+inf``, where ``e_r + e_c`` may stay finite. With ``S = 0``,
  ``s = 1`` and ``lse_row = -88.5``, for example, ``e_r`` is about
  2^127.7, so code 1 gives ``G = +inf`` while code 0 stays finite when
  ``e_c`` is small.
* ``c`` stays the quotient ``s / 2N`` formed at the config packet. Where it
  flushes to zero and ``s / N`` would not (``s = 1.5 * 2^-126`` with
  ``N = 1``), every coefficient is zero, or NaN where ``v`` is infinite
  or NaN.

The key keeps the meaning of older streams, whose type-5 packets may carry
a random payload. With the 32-bit key, a source that sends one random
type-5 header a cycle at 1 GHz switches the direction falsely every 2^32
cycles, about every 4.3 s. Revision ``key`` adds the second half, which
puts that at 2^64 cycles, about 585 years.

The second key ``0x64C0DE64`` has 14 ones and 18 zeros. Revision ``key``
changes only metal, so its compare must be built from the spare cells
placed at the packet decode. The zero bits map onto six 3-input NOR gates
and the one bits onto four 3-input and one 2-input NAND gates, which is
what those spare cells are sized for, and that is the reason for the
value.

A stream written for revision ``dir`` needs the second half in bits 95:64
of every direction packet to act in revisions ``key`` and ``ready``, where a packet
without it is ignored, so integration must add it. A packet with both
halves acts in revisions ``dir`` and ``spare`` as well, since they ignore
bits 95:64.

Operation
---------

Lanes and dimensions
~~~~~~~~~~~~~~~~~~~~

Lane ``k`` owns the global dimensions ``4m + k``, where ``m = 0`` to
``D / 4 - 1`` is its local dimension. A pass visits the local dimensions in
order, one a cycle in every lane, so at ``D = 1,024`` a pass is 256 cycles.

A pass does up to two jobs on the same local dimension, so one read of the
stationary word serves both:

* phase A for a new row ``p``: the four products ``I_p[m] T[j][m]`` go into
  the similarity sums, and ``I_p[m]`` is written into the row history;
* phase B for an older row ``q``: ``dI[m]`` goes east, and
  ``acc_j[m] += G_j I_q[m]``.

At the end of phase A every lane sends its four partials west. The ingress
adds them, forms the coefficients and broadcasts the four BF16 values back
to every lane. The time from the last phase-A cycle to the coefficients'
arrival in the lanes is the coefficient latency ``L``, well under 256
cycles.

Pass scheduling
~~~~~~~~~~~~~~~

The scheduler in the ingress keeps the rows in order. A row is *pending* once
its phase A has started and until its phase B has started. A pass starts
when the following hold:

* Phase A runs for the next row if that row is fully staged and at most one
  pending row would remain without phase B in this pass.
* Phase B runs for the oldest pending row if its coefficients have reached
  the lanes, no drain is reading or clearing the accumulator, and two
  row-gradient credits are available for the first pair of cycles.
* A pass with only phase B starts only when no row is staged or being
  received, so a stream that stops without a drain still delivers its last
  two rows' gradients (the flush passes).
* The first row after a block packet starts only once every earlier row has
  finished phase B. Its pass swaps the stationary buffers and has no
  phase B.

In steady state pass ``p`` therefore pairs phase A of row ``p`` with phase B
of row ``p - 2``. When ``D / 4`` is longer than the coefficient latency, as
at ``D = 1,024``, the engine takes one row every ``D / 4`` cycles. At narrow
widths a pass must wait for the coefficients of the row two passes back, so
two passes run back to back and the pair then waits for the coefficients,
as below.

In the RTL the coefficient latency ``L`` is 57 cycles, from the last phase-A
cycle to ``coef_valid`` at the lane ports, and the pass that needs the
coefficients starts 8 cycles after they arrive. At ``D = 64`` rows therefore
leave in pairs, the second row's first gradient beat 16 cycles after the
first row's and each pair 80 cycles after the pair before
(``+test=workload``). That split holds for rows sent back to back. One-beat
packets between the rows (ignored packets, for example) can move the second
row of a pair within its 80 cycles, as the direction run shows, while row
``r + 2`` still leaves 80 cycles after row ``r``.

Pass cycles are issued in pairs aligned to a free-running pair toggle, so
every pass starts on an even cycle and every stall (a credit stall in
mid-pass, or a gap between passes) lasts an even number of cycles. In a
phase-B cycle the local dimension's parity always equals the toggle. Each
pair of phase-B cycles needs two credits, checked before the pair is
issued.

Each lane holds two pending coefficient sets in a queue besides the current
set. A coefficient broadcast enters the queue, and a pass with phase B takes
the oldest entry as its current set. With at most two rows pending the queue
never overflows, and a drain or stall of any length between passes cannot
make a later row's coefficients replace an earlier row's.

Row latency
~~~~~~~~~~~

A row sent into an idle engine shows the whole row path. Its pass carries
phase A only, and its phase B follows in a flush pass once its coefficients
are in the lanes. While no pass is running or committed, the west port
takes row beats in every cycle, so the row arrives at full rate. The count
runs from the cycle ``T`` in which its last beat moves at west, for ``T``
an even number of cycles after edge ``R`` (the interface specification's
reset edges):

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - T + 1
     - last beat in the pin register, row staged
   * - T + 2
     - pass committed
   * - T + 4
     - pass taken on the issuing phase of the pair toggle
   * - T + 5
     - first issue register, staging read of ``m = 0`` requested
   * - T + 9
     - first phase-A cycle at the lane ports
   * - T + 8 + D / 4
     - last phase-A cycle at the lane ports
   * - T + 65 + D / 4
     - ``coef_valid`` at the lane ports (``L = 57``)
   * - T + 73 + D / 4
     - first phase-B cycle at the lane ports
   * - T + 85 + D / 4
     - lane ``rg_valid``
   * - T + 87 + D / 4
     - ``e_rg_valid``, after the egress input and output registers

For odd ``T - R`` the pass waits one cycle more for the toggle, and every
later entry moves by one, so the first gradient beat leaves at
``T + 88 + D / 4``. At ``D = 64`` that is ``T + 103`` or ``T + 104``. The
count needs two credits at the receiver by ``T``, and no row offered behind
this one before its first gradient beat, because a flush pass waits while a
row is on its way. In general a phase-B cycle at the lane ports in cycle
``x`` gives its ``e_rg`` beat in cycle ``x + 14``.

Barriers
~~~~~~~~

Packets are processed in order. A packet's first beat is held (``w_ready``
low) until its barrier clears:

* A config packet waits until no row, block load or drain is in flight.
* A block packet waits while the idle stationary buffer holds a loaded block
  that an accepted row still needs. A loaded block that no row has followed
  yet is simply overwritten, so two block packets in a row never deadlock.
* A drain packet waits until every earlier row has finished phase B with its
  accumulator writes landed, and no earlier drain is still running.
* A keyed loss-direction packet (revisions ``dir``, ``spare``, ``key`` and ``ready``)
  waits as a config packet does, and is taken one cycle after the barrier
  clears. Ignored packets, an unkeyed or half-keyed type-5 packet among
  them, are taken without waiting, except behind a config packet.
* Every packet behind a config packet is held while ``c`` is formed. Its
  first beat moves no earlier than cycle ``T + 37 + z``, where ``T`` is the
  config's transfer cycle and ``z`` the number of leading zeros of ``N``.
  With ``N = 0``, or ``s`` zero, subnormal, infinite or NaN, ``c`` is set
  at once and nothing is held.

Row history
~~~~~~~~~~~

Each lane keeps the last four rows in one 256x64 macro, four row slots of
64 words. A word holds four consecutive local dimensions of one row. Slot
``p mod 4`` (``p`` counts phase-A passes since reset) is written during
phase A, one word every four cycles, and the phase-B row is read from slot
``q mod 4`` (``q`` counts phase-B passes) one word every four cycles, in
fixed slots of the four-cycle group.

Stationary buffers
~~~~~~~~~~~~~~~~~~

Each lane holds two 256x64 buffers. A word is one local dimension, four
BF16 columns (column ``j`` in bits ``16j + 15`` to ``16j``). The active
buffer is read in every pass cycle. The idle buffer is written by the block
load, one word a beat. The buffers swap at the start of the first pass
after a block load, as above.

Column-gradient accumulator and its rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps ``acc_j[m]`` in four 128x64 banks. Local dimension ``m``
lives in bank pair ``m mod 2``, at word address ``m / 2``. Within a pair, one
bank holds columns 0 and 1 and the other holds columns 2 and 3 (the lower
column in bits 31:0). In a phase-B cycle one pair is read (four FP32 sums)
while the other pair takes a write-back.

The write-back of dimension ``m`` happens exactly five cycles after its
read: the SRAM read, a capture register, three stages of FP32 add, and the
write. The BF16 products are formed ahead of the read. Because five is odd
and phase-B cycles follow the pair toggle, a read and a write-back never
meet in one bank. ``D / 4`` is at least 16, so a word is never read again
before its write-back has landed.

After reset the lanes write zero to every accumulator word, all four banks
in parallel, in 128 cycles, and ``w_ready`` stays low until that is done.

Drain
~~~~~

A drain beat carries one column and one local dimension from all four lanes
(global dimensions ``4m`` to ``4m + 3`` of column ``j``), in the order of
``m``, then ``j``: ``C D / 4`` beats, back to back. Each lane reads one
accumulator word every two cycles, sends its two sums over two cycles and
writes zero back five cycles after the read.

The first drain beat is on the east port exactly 8 cycles after the cycle
in which the drain beat is transferred at west. The ingress starts the lanes'
drain before it raises ``w_ready`` for the held drain beat, at a fixed
offset, so that acceptance and the drain start are one decision. The
count, from the transfer cycle ``T``:

.. list-table::
   :header-rows: 1

   * - cycle
     - register loaded at its start
   * - T + 1
     - ingress drain command output (``row_drain``)
   * - T + 2
     - lane input register
   * - T + 3
     - bank address register (SRAM inputs)
   * - T + 4
     - SRAM read data
   * - T + 5
     - capture register
   * - T + 6
     - lane output register (``cg_``)
   * - T + 7
     - egress input register
   * - T + 8
     - egress output register (``e_cg_valid`` high)

That is 8 cycles, two under the limit of 10, and it is the same for every
drain because the ingress only raises ``w_ready`` on a fixed phase of the
pair toggle.

Partition interfaces
--------------------

Every partition port is driven by a register in the sending partition and
captured by a register in the receiving one, with at most a few gates
between pin and register. The top adds no logic between partitions, except
for the reset stages and the credit pipeline.

Ingress to lanes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``row_valid``
     - 1
     - a pass cycle
   * - ``row_first``, ``row_last``
     - 1 each
     - first and last cycle of a pass (local dimension 0 and ``D / 4 - 1``)
   * - ``row_phase_a``, ``row_phase_b``
     - 1 each
     - the pass carries phase A, phase B; constant over the pass
   * - ``row_swap``
     - 1
     - with ``row_first``: swap the stationary buffers before this pass
   * - ``row_elem``
     - 16 per lane
     - ``I_p[4m + k]`` in each phase-A cycle
   * - ``row_drain``
     - 1
     - one-cycle pulse that starts a drain
   * - ``row_width``
     - 4
     - the width code ``w`` of the config packet (``D = 64 (w + 1)``),
       static between config packets
   * - ``blk_valid``, ``blk_addr``, ``blk_data``
     - 1, 8, 64 per lane
     - one stationary word for the idle buffer
   * - ``coef_valid``, ``coef_data``
     - 1, 64
     - one row's four BF16 coefficients, column ``j`` in bits ``16j + 15``
       to ``16j``

The ingress drives one copy of each control port, and the top fans it out
to the four lanes.

Lanes to ingress and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``part_valid``, ``part_data``
     - 1, 32
     - four beats, columns 0 to 3, of the lane's similarity partials
   * - ``rg_valid``, ``rg_data``
     - 1, 32
     - ``dI`` of one local dimension
   * - ``cg_valid``, ``cg_data``
     - 1, 32
     - one accumulator sum during a drain

Lane timing, at the lane's ports:

* A phase-B cycle for dimension ``m`` gives ``rg_valid`` a fixed number of
  cycles later, the same in every lane, in dimension order.
* ``row_drain`` in cycle ``n`` gives ``cg_valid`` in cycles ``n + 5`` to
  ``n + 4 + C D / 4``. The lane's last zero write lands by cycle
  ``n + D + 8``, and the ingress starts no phase-B cycle at the lane port
  before then.
* A drain reaches the lane port no earlier than 8 cycles after its last
  phase-B cycle.
* A coefficient set that reaches the lane port in cycle ``c`` can be used by
  a pass whose ``row_first`` reaches the port in cycle ``c + 2`` or later.

Egress and credits
~~~~~~~~~~~~~~~~~~

The egress registers the lanes' ``rg_`` and ``cg_`` words twice (input and
output registers) and drives the east ports. Lane ``k`` fills bits
``32k + 31`` to ``32k`` of each beat. ``e_rg_data`` and ``e_cg_data`` are
zero in every cycle in which their valid is low.

``e_rg_credit`` is registered in the egress and travels west to the
ingress's ``crd_valid`` through a top-level register pipeline in the channel
between lanes 1 and 2. The scheduler keeps the credit count: it takes two
per issued pair of phase-B cycles and adds one per returned pulse.

Reset
-----

``rst_n`` is synchronous and active low. The top registers it near its pin
(the first stage) and sends it to each partition through two more stages,
and each partition registers it once more for its own units. The first stage
also goes straight to the ingress as ``w_rst_n``, which clears the
``w_ready`` register, so the west port closes in the cycle after ``rst_n``
is first sampled low.

Every clock gate is forced open while its unit's reset is asserted, so every
unit sees clock edges during reset. Reset does not clear SRAM contents.

The minimum reset length is 8 cycles (``rst_n`` sampled low at 8
consecutive edges). It covers the three top stages, the partition stage,
the clock gate's latch and the first gated edge, with margin.

Scan
----

Every flip-flop is a scan flop. There are four chains in each partition and
two at the top: ``scan_in[1:0]`` and ``scan_out[1:0]`` at the top,
``[5:2]`` for the ingress and ``[9:6]``, ``[13:10]``, ``[17:14]`` and
``[21:18]`` for lanes 0 to 3. The chains are stitched in the layout, so the
RTL ties the scan outputs low. Every clock gate takes ``scan_en`` on its
test enable.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per
     - word content
     - access per pass cycle
   * - row staging A, B
     - fakeram_256x128
     - ingress
     - eight BF16 of a row (A the low half of a beat, B the high half)
     - each read once in four cycles, both written together in the other
       cycles, four rows deep
   * - stationary 0, 1
     - fakeram_256x64
     - lane
     - four columns of one local dimension
     - active buffer read every cycle, idle buffer written by the block load
   * - row history
     - fakeram_256x64
     - lane
     - four consecutive local dimensions of one row
     - one write and one read in each four cycles, in fixed slots
   * - accumulator banks 0 to 3
     - fakeram7_128x64
     - lane
     - two FP32 sums
     - one pair read, the other written

No macro has a write mask, so every write carries a whole word. Each macro
sits behind a wrapper (``sge_ram_256x128``, ``sge_ram_256x64``,
``sge_ram_128x64``) with its inputs and its read data registered next to
it. The project's own behavioral models (``rtl/macros/``) replace the kit's,
which OR a write into the old word: a write replaces the word, and read data
is valid only in the cycle after a read.

Clock gating and SRAM reads
---------------------------

Every lane unit runs on its own gated clock (``sge_clock_gate``, the kit's
clock-gating cell with its test enable on ``scan_en``). A unit's gate opens
in each cycle in which the unit has work, as the lane's port registers show
it, and a hold count keeps the clock running for a fixed number of edges
after the last such cycle while the unit's pipeline drains. The lanes' port
registers, the ingress and the egress run on the free clock.

.. list-table::
   :header-rows: 1

   * - unit
     - work that opens the gate
     - clock edges after the last cycle of work
   * - ``lane_ctrl``
     - pass cycle, coefficient arrival
     - 6
   * - ``lane_stat``
     - pass cycle, block word
     - 5
   * - ``lane_hist``
     - pass cycle
     - 5
   * - ``lane_sim``
     - phase-A cycle
     - 22
   * - ``lane_rgrad``
     - phase-B cycle
     - 14
   * - ``lane_cgrad``
     - phase-B cycle, drain start, accumulator clearing
     - 12, or ``D + 12`` after a drain start

Every gate is also held open while its unit's reset is asserted. After
reset the clearing keeps the ``lane_cgrad`` clocks running until edge
``R + 140``, before ``w_ready`` first rises.

At the chip ports this gives one rule. Let ``n`` be the last cycle in which
a beat moved at west or east, at a time when the engine owes nothing (every
row taken has sent its gradient, every drain its beats, and no block beat is
due). Then no lane clock rises after edge ``n + 8`` until the next beat is
taken at west. A block load sets that bound: its last word reaches
``lane_stat`` in cycle ``n + 3``, and the clock holds for five edges. After
a drain the last edge is ``n + 7``, and after a row's last gradient beat
``n + 1``.

The ingress also holds ``row_elem`` at zero in every cycle that is not a
phase-A cycle, so the lanes' element registers stay still between passes.

Every SRAM is read only in the cycles in the table below. There ``x`` is a
pass cycle at the lane ports (``row_valid`` high there), ``m`` its local
dimension, and ``d`` the cycle of ``row_drain`` at the lane ports. A read
is given by the cycle in which the macro's enable is high with its write
enable low. A pass cycle with both phases reads the stationary word once.
Block loads only write the idle stationary buffer and the clearing only
writes the banks, so an idle engine reads no SRAM at all.

.. list-table::
   :header-rows: 1

   * - memory
     - read in cycle
     - reads
   * - row staging A
     - ``x - 3``, phase-A cycles with ``m mod 4 = 0``
     - ``D / 16`` a row
   * - row staging B
     - ``x - 3``, phase-A cycles with ``m mod 4 = 2``
     - ``D / 16`` a row
   * - stationary buffer
     - ``x + 2``, every pass cycle
     - one, from the active buffer, never from the idle one
   * - row history
     - ``x + 2``, phase-B cycles with ``m mod 4 = 0``
     - ``D / 16`` a row
   * - accumulator banks
     - ``x + 3``, every phase-B cycle
     - both banks of pair ``m mod 2``
   * - accumulator banks, drain
     - ``d + 2 + 2i`` for ``i = 0`` to ``D / 2 - 1``
     - one bank

The bank read of ``d + 2 + 2i`` supplies drain beats ``2i`` and ``2i + 1``,
which leave east in cycles ``d + 7 + 2i`` and ``d + 8 + 2i``.

RTL freeze
----------

The RTL is frozen at commit ``eecfb2f``, after the first full sign-off of
both partitions. From then on an RTL change needs a reason from a sign-off
report, a review finding or a failing test, and its commit names it. The
910 MHz revision changes no RTL. The 1 GHz revision may change RTL only
where no implementation change can close a path, keeping every cycle
figure and the testbench as they are. Revision ``dir`` changes function
through its own patch to the ingress (``ing_parse``, ``ing_prob`` and
``sge_ingress``), which the frozen RTL and the other revisions never take.
Revision ``spare`` takes that patch as it is, and revision ``key`` adds a
second patch to ``ing_parse`` that widens the key compare. Revision
``ready`` adds a third to ``ing_parse``, which keeps idle rows at full rate
after a source gap.
