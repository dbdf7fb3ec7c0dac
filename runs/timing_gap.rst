Patch report against sign-off on header_unkeyed_q
=================================================

In revision dir the register ``u_parse.header_unkeyed_q`` takes its D from
a five-level SLVT compare of ``w_data[63:32]`` and ``w_data[3:0]``, which
the netlist patch built beside the pin register. For release 1.2 the patch
report (``make eco-paths LEVEL=sge_ingress REVISION=dir``, which runs
``flow/patch_paths.tcl`` in the layout tool on sign-off's extraction) read
+36.4 ps of setup at SS and +49.8 ps of hold at FF into its D pin, while
sign-off's timer read +27.9 and +39.1 ps. The gap comes from two terms. The
larger one is in the report and not in the timing: for each endpoint it
prints the worst path through the first patch cell that reaches it, not the
worst path into the endpoint. The smaller one is the input budgets'
reference register, which the report's session picks before it has read
the parasitics, so every input path is counted from a register about a
picosecond ahead of the mean clock arrival.

Runs
----

Every run is on release 1.2's build of revision dir (``build/sge_ingress/ecodir``)
with the work tree at commit 81764e2, whose ``flow/patch_paths.tcl`` and
ingress constraints are those of release 1.2. Run t2-1 reproduces the
release figures exactly. Folders are under ``/var/cache/ossett-sge/t2/``.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - folder
   * - t2-1
     - ``signoff run signoff/sge_ingress_dir.toml --only slack -j 4``:
       slack passes, worst setup +16.4 ps, header_unkeyed_q +27.9 ps
       (``w_data[40]``, SS) and +39.1 ps hold (``w_data[44]``, FF)
     - ``slack``
   * - t2-2
     - ``flow/patch_paths.tcl`` with the inputs of ``make eco-paths``:
       +36.4 and +49.8 ps, as released
     - ``paths``
   * - t2-3
     - ``scripts/t2_trace.tcl`` in the layout tool, the report's own
       session (both corners, SDC read ahead of the parasitics)
     - ``patch-max``, ``patch-min``, ``patch-arrivals``, ``pick``
   * - t2-4
     - ``scripts/t2_trace.tcl`` in sign-off's timer, in sign-off's order
       (one corner, parasitics read before and after the SDC) on t2-1's
       layout and extraction
     - ``single-max``, ``single-min``
   * - t2-5
     - as t2-3, with the parasitics also read ahead of the SDC
     - ``patch-spef-first-max``, ``patch-spef-first-min``
   * - t2-6
     - a scratch copy of ``flow/patch_paths.tcl`` with the fix below
     - ``fix``

The setup path
--------------

Both timers read the same SDC, the same SS libraries and the same
extraction (t2-2 reads ``build/signoff/sge_ingress_dir/parasitics``, which
equals t2-1's apart from the date line). Both apply 1.05 late to the launch
clock and the data and 0.95 early to the capture clock, on cells and nets,
and neither takes CRPR between an input budget's reference register and the
capture register. The first column is the row that the report printed, the
other two the worst path into the D pin. Times in ps:

.. list-table::
   :header-rows: 1

   * - stage
     - report row (``w_data[32]``)
     - layout tool, worst (``w_data[40]``)
     - sign-off's timer (``w_data[40]``)
   * - launch: late clock arrival at the reference register
     - 257.0
     - 257.01 (``u_block.blk_data[247]``)
     - 258.15 (``u_prob.queue_lse[1][11]``)
   * - input delay (60% of 1000)
     - 600.0
     - 600.00
     - 600.00
   * - port and input buffer
     - 32.4
     - 32.52
     - 32.53
   * - hold buffers
     - 99.6 (three)
     - 127.69 (four)
     - 127.68 (four)
   * - key compare, five SLVT gates
     - 127.5 (through ``dir_patch_1``)
     - 106.74 (through ``dir_patch_3``)
     - 106.72 (through ``dir_patch_3``)
   * - data arrival
     - 1116.6
     - 1123.96
     - 1125.08
   * - capture: early clock arrival at header_unkeyed_q/CLK
     - 1219.8
     - 1219.80
     - 1219.78
   * - setup uncertainty
     - -35.0
     - -35.00
     - -35.00
   * - CRPR
     - 0.0
     - 0.00
     - 0.00
   * - library setup time (SDFHx4)
     - -31.8
     - -31.78
     - -31.80
   * - slack
     - **36.4**
     - **29.06**
     - **27.90**

The path of the last two columns pin by pin (incr is the cell arc, the
tenths between rows are wire):

.. code-block:: text

    pin                   cell          layout tool               sign-off's timer
                                        slew   incr  arrival      slew   incr  arrival
    w_data[40] v          port          15.37   1.62   858.62     15.37   1.71   859.86
    input336/Y v          BUFx2_R       11.86  30.82   889.53     11.85  30.82   890.68
    hold2706/Y v          BUFx2_R       10.68  28.62   918.27     10.67  28.62   919.41
    hold2707/Y v          BUFx2_R       10.88  28.34   946.65     10.88  28.34   947.79
    hold2708/Y v          BUFx2_R       10.69  28.26   974.97     10.69  28.26   976.11
    hold2709/Y v          BUFx4_R       18.54  42.20  1017.22     18.54  42.20  1018.36
    dir_patch_3/Y ^       NAND3x1_SL    41.79  26.48  1043.85     41.78  26.48  1044.99
    dir_patch_14/Y v      NOR3x1_SL     34.88  24.90  1069.61     34.87  24.90  1070.75
    dir_patch_18/Y ^      NAND2x1_SL    30.82  22.83  1092.90     30.80  22.83  1094.03
    dir_patch_19/Y v      NOR2x1_SL     21.81  15.92  1109.14     21.80  15.91  1110.26
    dir_patch_21/Y ^      NAND2x1_SL    18.56  14.64  1123.92     18.56  14.64  1125.04
    header_unkeyed_q/D ^  SDFHx4_R      18.56   0.04  1123.96     18.56   0.04  1125.08

Every cell, wire and slew agrees within 0.02 ps. Only the split between a
port and its first wire differs (at ``clk``, 7.58 ps at the port and 1.27 ps
of wire against 8.85 and 0), with the same sum. So the 8.5 ps are 7.3 ps of row selection (36.4 to 29.06)
and 1.16 ps of launch reference (29.06 to 27.90).

The hold path at FF has the same two terms with the reference going the
other way: the report's row is 49.8 ps (``w_data[32]``), the worst path in
the same session 37.96 ps and sign-off 39.09 ps, both from ``w_data[44]``
through three hold buffers and ``dir_patch_9``, ``_16``, ``_20`` and
``_21``. Data arrival is 203.75 against 204.84, the 1.08 ps between the
early arrivals at the two reference registers (127.16 and 128.24), and
capture (156.00 against 155.95) and hold time (1.79 against 1.80) agree.

Why the two terms
-----------------

**Row selection.** ``flow/patch_paths.tcl`` walks the patch cells in the
order of ``patch_cells.tsv``, takes the single worst path through each
cell's output (``-group_path_count 1``), and skips an endpoint it has
already printed. ``dir_patch_1`` comes first, so header_unkeyed_q/D is
printed with the worst path through ``dir_patch_1`` and never with the one
through ``dir_patch_3``. Nothing is timed differently here, but every row
whose endpoint more than one patch cell reaches can be wrong. The fix below
also changes two other rows of the released report:

.. list-table::
   :header-rows: 1

   * - row
     - released report
     - fixed report (t2-6)
     - sign-off (t2-1)
   * - setup into header_unkeyed_q/D
     - 36.4 (``w_data[32]``)
     - 27.8 (``w_data[40]``)
     - 27.9 (``w_data[40]``)
   * - hold into header_unkeyed_q/D
     - 49.8 (``w_data[32]``)
     - 39.1 (``w_data[44]``)
     - 39.1 (``w_data[44]``)
   * - setup into ``u_sched.slot_index[0][20]``/D
     - 96.3 (from header_unkeyed_q)
     - 81.2 (from ``valid_q`` through ``dir_patch_hold``)
     - 67.1, worst of the endpoint, not through the patch
   * - hold into ``u_parse.barrier_clear_q``/D
     - 84.3 (from ``body_is_row``)
     - 47.8 (from ``u_sched.drain_start``)
     - 47.8

**Launch reference.** Every input budget is written as
``set_input_delay {*}[at_mean_arrival clk]``, which counts it from the
register nearest the mean clock arrival. Sign-off sources the SDC after
reading its extraction, one corner at a time, and picks
``u_prob.queue_lse[1][11]`` at SS (237.41 ps midway between early and late,
the mean of 4,607 registers being 237.40) and
``u_prob.u_exp.u_scale.s2_full[1]`` at FF (139.67 against 139.66). The
report's session reads the SDC before any parasitics, where the tree shows
about 150 ps of latency at SS, and picks ``u_block.blk_data[247]``. With
sign-off's extraction that register sits at 236.37 ps at SS and 138.41 ps
at FF, 1.04 and 1.26 ps ahead of the mean, so its input paths launch about
1.1 ps early: optimistic for setup, pessimistic for hold. The same helper
called in the same session after the parasitics picks
``u_stage.u_stage_high.read_data[27]`` (+0.06 ps at SS, +0.01 ps at FF), and
t2-5 then reads 27.85 and 39.08 ps.

Every input path, not only this one
-----------------------------------

Every input of the ingress carries the same reference register, so the
second term shifts every input-to-register path alike. Over the worst path
from each input port to each register it reaches (435 pairs from 396 inputs,
all but ``clk`` and ``scan_en``, which func mode holds at 0):

.. list-table::
   :header-rows: 1

   * - session against sign-off's timer (t2-4)
     - setup SS
     - hold FF
   * - report's session (t2-3)
     - +1.12 to +1.28
     - -1.08 to -1.23
   * - parasitics read first (t2-5)
     - -0.09 to +0.07
     - -0.11 to +0.04

Output budgets differ by a separate and larger term (up to 29 ps of setup,
on the layout tool's pessimistic side), which the record "Output budgets and
their reference pin" traces to the two timers' reading of the output
budget's reference clock. No row of the patch report ends at an output, so
it plays no part here.

Proposed fix
------------

The report should read the extraction ahead of the SDC as sign-off does
(and again after it, as now), and keep the worst path of each endpoint over
all patch cells. The change to ``flow/patch_paths.tcl`` that t2-6 ran:

.. code-block:: tcl

    read_spef -corner slow $::env(PATCH_SPEF_SLOW)
    read_spef -corner fast $::env(PATCH_SPEF_FAST)
    set ::clock_tree_built 1
    read_sdc $::env(PATCH_SDC)
    ...
    foreach {delay corner} {max slow min fast} {
      set worst {}
      foreach cell $cells {
        ...
        foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                        -group_path_count 1000 -endpoint_path_count 1] {
          set key [get_full_name [get_property $path endpoint]]
          set slack [expr {[get_property $path slack] * 1.0}]
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] $key $cell]
          }
        }
      }
      set rows [dict values $worst]
      ...

No derate, input delay definition or library needs to change: both timers
read the same ones. For revision key, whose wider compare feeds the same
register, the report with this change reads what sign-off will judge to
within about 0.1 ps on input paths. The residue is the choice among the
registers at the mean: their midway arrivals agree to hundredths of a
picosecond, but their late arrivals can differ by a few tenths. For
example, the layout tool on one corner in sign-off's order picks
``u_block.blk_data[159]`` (237.38 ps midway) and reads 28.15 ps.

Not checked
-----------

Only the func mode at SS (setup) and FF (hold) was timed. Setup at FF, hold
at SS, the TT corner and shift mode were not compared, and neither were
register-to-register paths, which have no reference register. The fix was
run from a scratch copy and is not in ``flow/``, so ``make eco-paths``
still prints the released rows.
