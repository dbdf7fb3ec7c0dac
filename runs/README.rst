Runs
====

One row for each level of each run. Slack is in ps, area in um2 of standard
cells (SRAMs and partitions left out), and cells count every instance of the
netlist, macros and black boxes included. Synthesis slack is the timer's, with
ideal clocks and wire loads by fan-out, before any repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
     - cells
   * - synth-1 lane
     - d33e6f8
     - synthesis
     - -52.3
     - -3,834.8
     - n/a
     - n/a
     - n/a
     - 3,318
     - 24,320
   * - synth-1 ingress
     - d33e6f8
     - synthesis
     - -114.6
     - -13,177.7
     - n/a
     - n/a
     - n/a
     - 3,275
     - 23,041
   * - synth-1 top
     - d33e6f8
     - synthesis
     - 437.3
     - 0
     - n/a
     - n/a
     - n/a
     - 191
     - 1,082
   * - synth-2 lane
     - decac49
     - synthesis
     - -120.7
     - -1,083.9
     - n/a
     - n/a
     - n/a
     - 3,321
     - 24,297
   * - synth-2 ingress
     - decac49
     - synthesis
     - -11.3
     - -28.5
     - n/a
     - n/a
     - n/a
     - 3,284
     - 22,837
   * - synth-2 top
     - decac49
     - synthesis
     - 437.3
     - 0
     - n/a
     - n/a
     - n/a
     - 191
     - 1,082
   * - synth-3 lane
     - e13cfe8
     - synthesis
     - 39.5
     - 0
     - n/a
     - n/a
     - n/a
     - 3,309
     - 24,417
   * - synth-3 ingress
     - e13cfe8
     - synthesis
     - 19.9
     - 0
     - n/a
     - n/a
     - n/a
     - 3,198
     - 22,328
   * - synth-3 top
     - e13cfe8
     - synthesis
     - 437.3
     - 0
     - n/a
     - n/a
     - n/a
     - 191
     - 1,082
   * - route-1 lane
     - a257b23
     - GDS
     - 67.2
     - 0
     - 8.6
     - 0
     - 0
     - 3,946
     - 28,666
   * - route-1 ingress
     - a257b23
     - GDS
     - 59.3
     - 0
     - 10.5
     - 0
     - 0
     - 3,954
     - 28,662
   * - route-1 top
     - 8839664
     - detailed route
     - 95.9
     - 0
     - 16.1
     - 0
     - 37
     - 774
     - 9,434
   * - route-2 lane
     - ed41bb0
     - GDS
     - 74.3
     - 0
     - 1.7
     - 0
     - 0
     - 3,921
     - 28,625
   * - route-2 ingress
     - ed41bb0
     - GDS
     - 68.9
     - 0
     - 13.4
     - 0
     - 0
     - 3,963
     - 28,574
   * - route-2 top
     - ed41bb0
     - GDS
     - 69.1
     - 0
     - 9.8
     - 0
     - 0
     - 726
     - 8,897
   * - signoff-1 lane
     - bfdbb19
     - full sign-off
     - 84.0
     - 0
     - 1.4
     - 0
     - 0
     - n/a
     - 27,197
   * - signoff-1 ingress
     - bfdbb19
     - full sign-off
     - 88.8
     - 0
     - 12.7
     - 0
     - 0
     - n/a
     - 26,493
   * - signoff-1 top
     - bfdbb19
     - full sign-off
     - 85.0
     - 0
     - 9.8
     - 0
     - 0
     - n/a
     - 5,518
   * - wires-1 top (port buffers dropped)
     - 8d179c3
     - full sign-off, FAIL electrical (258 ports unbuffered)
     - not kept
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - not kept
   * - wires-2 top (partitions 3.24 um east)
     - not committed
     - detailed route, stopped (DRT-0073, 56 pins off track)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - ir-1 to ir-7 top (grids, ``ir_top.rst``)
     - up to a48c4a1
     - routed, sign-off of power and drop only
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - clean-1 lane
     - 05f9bce
     - full sign-off, PASS
     - 68.6
     - 0
     - 14.1
     - 0
     - 0
     - not kept
     - 27,414
   * - clean-1 ingress
     - 05f9bce
     - full sign-off, PASS
     - 87.3
     - 0
     - 11.8
     - 0
     - 0
     - not kept
     - 26,975
   * - clean-1 top
     - 05f9bce
     - full sign-off, PASS; 910 MHz ECO stopped at fill
     - 71.1
     - 0
     - 9.8
     - 0
     - 0
     - not kept
     - 5,214
   * - clean-2 every level
     - c5929f4
     - 875 MHz PASS at every level, 910 MHz PASS at lane and ingress, stopped by a machine stop in the top's 910 MHz sign-off
     - as clean-3
     - as clean-3
     - as clean-3
     - 0
     - 0
     - as clean-3
     - as clean-3
   * - clean-3 lane
     - fab91c8
     - full sign-off, PASS
     - 68.6
     - 0
     - 14.1
     - 0
     - 0
     - 3,904
     - 27,414
   * - clean-3 ingress
     - fab91c8
     - full sign-off, PASS
     - 87.3
     - 0
     - 11.8
     - 0
     - 0
     - 3,929
     - 26,975
   * - clean-3 top
     - fab91c8
     - full sign-off, PASS
     - 71.1
     - 0
     - 9.8
     - 0
     - 0
     - 593
     - 5,214
   * - clean-3 lane, 910 MHz
     - fab91c8
     - ECO, full sign-off, PASS
     - 26.7
     - 0
     - 14.1
     - 0
     - 0
     - 3,904
     - 27,414
   * - clean-3 ingress, 910 MHz
     - fab91c8
     - ECO, full sign-off, PASS
     - 45.4
     - 0
     - 11.8
     - 0
     - 0
     - 3,929
     - 26,975
   * - clean-3 top, 910 MHz
     - fab91c8
     - ECO, full sign-off, PASS
     - 49.2
     - 0
     - 9.8
     - 0
     - 0
     - 593
     - 5,214
   * - clean-4 lane
     - 97871d0
     - full sign-off, PASS
     - 68.6
     - 0
     - 14.1
     - 0
     - 0
     - 3,904
     - 27,414
   * - clean-4 ingress
     - 97871d0
     - full sign-off, PASS
     - 87.3
     - 0
     - 11.8
     - 0
     - 0
     - 3,929
     - 26,975
   * - clean-4 top
     - 97871d0
     - full sign-off, PASS
     - 64.0
     - 0
     - 7.8
     - 0
     - 0
     - 593
     - 5,214
   * - clean-4 lane, 910 MHz
     - 97871d0
     - ECO, full sign-off, PASS
     - 26.7
     - 0
     - 14.1
     - 0
     - 0
     - 3,904
     - 27,414
   * - clean-4 ingress, 910 MHz
     - 97871d0
     - ECO, full sign-off, PASS
     - 45.4
     - 0
     - 11.8
     - 0
     - 0
     - 3,929
     - 26,975
   * - clean-4 top, 910 MHz
     - 97871d0
     - ECO, full sign-off, PASS
     - 49.2
     - 0
     - 7.8
     - 0
     - 0
     - 593
     - 5,214
   * - ghz-1 lane, 1 GHz
     - 578203c
     - ECO, full sign-off without --record, all else passed
     - 12.5
     - 0
     - 14.1
     - 0
     - 0
     - 3,902
     - 27,414
   * - ghz-1 ingress, 1 GHz
     - 578203c
     - ECO, full sign-off without --record, all else passed
     - 16.3
     - 0
     - 11.8
     - 0
     - 0
     - 3,929
     - 26,975
   * - ghz-1 top, 1 GHz, 10 ps target
     - 578203c
     - ECO, full sign-off without --record, all but levels passed; flat setup -11.6
     - 12.8
     - 0
     - 7.7
     - 0
     - 0
     - 593
     - 5,214
   * - clean-5 lane
     - 1f7ada1
     - full sign-off, PASS
     - 68.6
     - 0
     - 14.1
     - 0
     - 0
     - 3,904
     - 27,414
   * - clean-5 ingress
     - 1f7ada1
     - full sign-off, PASS
     - 87.3
     - 0
     - 11.8
     - 0
     - 0
     - 3,929
     - 26,975
   * - clean-5 top
     - 1f7ada1
     - full sign-off, PASS
     - 64.0
     - 0
     - 7.8
     - 0
     - 0
     - 593
     - 5,214
   * - clean-5 lane, 910 MHz
     - 1f7ada1
     - ECO, full sign-off, PASS
     - 26.7
     - 0
     - 14.1
     - 0
     - 0
     - 3,904
     - 27,414
   * - clean-5 ingress, 910 MHz
     - 1f7ada1
     - ECO, full sign-off, PASS
     - 45.4
     - 0
     - 11.8
     - 0
     - 0
     - 3,929
     - 26,975
   * - clean-5 top, 910 MHz
     - 1f7ada1
     - ECO, full sign-off, PASS
     - 49.2
     - 0
     - 7.8
     - 0
     - 0
     - 593
     - 5,214
   * - clean-5 lane, 1 GHz
     - 1f7ada1
     - ECO, full sign-off, PASS
     - 12.5
     - 0
     - 14.1
     - 0
     - 0
     - 3,902
     - 27,414
   * - clean-5 ingress, 1 GHz
     - 1f7ada1
     - ECO, full sign-off, PASS
     - 16.3
     - 0
     - 11.8
     - 0
     - 0
     - 3,929
     - 26,975
   * - clean-5 top, 1 GHz
     - 1f7ada1
     - ECO, full sign-off, PASS
     - 37.8
     - 0
     - 7.6
     - 0
     - 0
     - 595
     - 5,214
   * - clean-7 lane, dir
     - 3ebc6e1
     - taken from 1 GHz, full sign-off, PASS
     - 12.5
     - 0
     - 14.1
     - 0
     - 0
     - 3,902
     - 27,414
   * - clean-7 ingress, dir
     - 3ebc6e1
     - netlist patch and ECO round, full sign-off, PASS
     - 16.4
     - 0
     - 11.8
     - 0
     - 0
     - 3,936
     - 27,027
   * - clean-7 top, dir
     - 3ebc6e1
     - taken from 1 GHz, full sign-off, PASS
     - 37.8
     - 0
     - 7.3
     - 0
     - 0
     - 595
     - 5,214
   * - clean-8 lane, spare
     - 2a6484a
     - spare stage and ECO round, full sign-off, PASS
     - 13.0
     - 0
     - 14.1
     - 0
     - 0
     - 3,970
     - 27,948
   * - clean-8 ingress, spare
     - 2a6484a
     - spare stage and ECO round, full sign-off, PASS
     - 16.4
     - 0
     - 11.8
     - 0
     - 0
     - 4,007
     - 27,585
   * - clean-8 top, spare
     - 2a6484a
     - spare stage and ECO round, full sign-off, PASS
     - 37.3
     - 0
     - 7.7
     - 0
     - 0
     - 609
     - 5,334
   * - clean-8 lane, key
     - 2a6484a
     - taken from spare, full sign-off, PASS
     - 13.0
     - 0
     - 14.1
     - 0
     - 0
     - 3,970
     - 27,948
   * - clean-8 ingress, key
     - 2a6484a
     - metal-only change, full sign-off, PASS
     - 16.4
     - 0
     - 11.8
     - 0
     - 0
     - 4,007
     - 27,585
   * - clean-8 top, key
     - 2a6484a
     - taken from spare, full sign-off, PASS
     - 37.3
     - 0
     - 7.7
     - 0
     - 0
     - 609
     - 5,334
   * - ready-1 ingress
     - f805856
     - metal-only change, sign-off but record
     - 16.4
     - 0
     - 11.8
     - 0
     - 0
     - 4,007
     - 27,585
   * - clean-9 lane, ready
     - ff13760
     - taken from key, full sign-off, PASS
     - 13.0
     - 0
     - 14.1
     - 0
     - 0
     - 3,970
     - 27,948
   * - clean-9 ingress, ready
     - ff13760
     - metal-only change, full sign-off, PASS
     - 16.4
     - 0
     - 11.8
     - 0
     - 0
     - 4,007
     - 27,585
   * - clean-9 top, ready
     - ff13760
     - taken from key, full sign-off, PASS
     - 37.3
     - 0
     - 7.1
     - 0
     - 0
     - 609
     - 5,334
   * - tall-1 lane
     - 0205e45
     - portrait layout, spare stage, sign-off but record
     - 75.3
     - 0
     - 14.7
     - 0
     - 0
     - 3,963
     - 27,625
   * - tall-1 ingress
     - 0205e45
     - portrait layout, spare stage, sign-off but record
     - 66.8
     - 0
     - 14.1
     - 0
     - 0
     - 4,026
     - 27,717
   * - tall-1 top
     - 6355143
     - portrait layout, spare stage, sign-off but record, levels and ir
     - 73.3
     - 0
     - 15.6
     - 0
     - 0
     - 631
     - 5,609
   * - clean-10 lane, tall
     - 6355143
     - portrait layout, spare stage, full sign-off, PASS
     - 75.3
     - 0
     - 14.7
     - 0
     - 0
     - 3,963
     - 27,625
   * - clean-10 ingress, tall
     - 6355143
     - portrait layout, spare stage, full sign-off, PASS
     - 66.8
     - 0
     - 14.1
     - 0
     - 0
     - 4,026
     - 27,717
   * - clean-10 top, tall
     - 6355143
     - portrait layout, spare stage, full sign-off, PASS
     - 73.3
     - 0
     - 15.6
     - 0
     - 0
     - 631
     - 5,609

Records
-------

- ``synth_first.rst``: the first synthesis of every level, and the cell
  counts at ``COLS = 4``. Run synth-3 aims at 95% of the period, which
  leaves about 60 ps of estimated setup on the partitions for 1% more area.
- ``logic_lane_gpl.rst``: the sign-off logic checks on the lane after
  global placement, with scan stitched.
- ``gates_first.rst``: the synthesized netlists through every testbench
  run.
- ``route_first.rst``: the first clock tree, routing, GDS and routed views
  of the partitions, and the first routed top, which still has 37 router
  violations. Slack there is from the final extraction for the partitions
  and from global route for the top.
- ``route_second.rst``: every level rebuilt to GDS, the causes and fixes of
  the top's 37 router violations, the top's clock balance against the
  partitions' views, and flat timing across the hierarchy at 875 and
  910 MHz.
- ``ir_lane.rst`` and ``ir_top.rst``: the static drop of the lane and of
  the top, and the grids tried for each.
- ``signoff_first.rst`` and ``signoff_final.rst``: the first full sign-off
  runs. The signoff-1 rows are their figures, placed cells in the last
  column.
- ``closure.rst``: the faults left after the first full sign-off, by
  class, each with its cause, fix and figures before and after (the
  wires-, ir-, clean-1 and clean-2 rows).
- ``signoff_clean.rst``: run clean-3, every level of both revisions from
  a fresh clone to ``SIGNOFF PASS``, with lines of the reports and the own
  checks. ``signoff.csv`` is written by the sign-off command's
  ``--record`` in that run and is not edited by hand.
- ``release_101.rst``: run clean-4, release 1.0.1, with the fixes of the
  abstracts and the views' minimum period, the cell totals, the pictures
  and the release runs.
- ``flat_hierarchy.rst``: flat timing on sign-off's extraction, and the
  worst flat paths against the hierarchy, stage by stage.
- ``drc_seeds.rst``: DRC with four further seeds of every 875 MHz level
  and the 910 MHz top.
- ``eco_910.rst``: the 910 MHz ECO rounds of every level, a row a round,
  and the round that failed in clean-1.
- ``eco_1000.rst``: the 1 GHz ECO rounds of every level, the worst paths'
  stage split and threshold mix before and after, and why the top repairs
  setup to 35 ps.
- ``reference_pin.rst``: how each timer reads an output budget's reference
  pin on a small case, and every output budget on the strict reading.
- ``release_11.rst``: run clean-5, release 1.1, every level of the three
  revisions from a fresh clone beside the locked limits, with the
  hand-off and the release runs.
- ``mutants.rst``: the verdict on every mutant that survived the testbench,
  and the tests added for them.
- ``eco_dir.rst``: revision dir's functional ECO, the RTL patch, the
  netlist patch and its replaced cone, a picture of the patched region,
  timing before and after, the proofs and the mutants of the new logic,
  with the first build of the patch (run dir-1) and the scan fault that
  the own checks found there.
- ``release_12.rst``: run clean-7, release 1.2, every level of the four
  revisions from a fresh clone beside the locked limits, with the
  hand-off, the release runs and CI. Its nine rows of revisions 875, 910
  and 1000 equal clean-5's above, figure for figure, and are not repeated.
- ``timing_gap.rst``: why the patch report read 8.5 ps more setup on the
  key register than sign-off (runs t2-1 to t2-6), and the fix.
- ``key_function.rst``: revision key's function, the key run, the bench on
  the key RTL, the mutants of the widened compare and the proofs of its RTL
  (run key-1), and the idle_gap run that holds idle rows on every RTL
  (run idle-1), a listed miss.
- ``eco_spare.rst``: revision spare's spare cells at every level, their
  pictures, and timing before and after (runs spare-1 and spare-2).
- ``eco_key.rst``: revision key's metal-only change, the spares used, the
  taps, timing at the key register, the proofs and the frozen items (run
  metal-1).
- ``release_13.rst``: run clean-8, release 1.3, revisions spare and key
  signed off in full from a fresh clone, the older revisions' extraction
  with their twelve DEFs compared with ``released_defs.txt``, hand-off and
  the release runs.
- ``release_14.rst``: run clean-9, release 1.4, revision ready signed off
  in full from a fresh clone, the older revisions' extraction with their
  eighteen DEFs compared with ``released_defs.txt``, hand-off and the
  release runs.
- ``released_defs.txt``: the DEFs of revisions 875, 910, 1000, dir, spare,
  key and ready as released, written by ``make released-defs``.
- ``random_gap.rst``: the random gap run, its stream, the idle rows with a
  gap before their last beat, and the misses by kind on the frozen, dir,
  key and ready RTL (run random-1).
- ``ready_function.rst``: revision ready's proofs of its RTL and the
  mutants of its new lines.
- ``eco_ready.rst``: revision ready's metal-only change, the spares used,
  the ``w_valid`` tap, the new path's timing and the frozen items (run
  ready-1).
- ``tall.rst``: derivative tall in the portrait outline (run tall-1), its
  synthesis, first placement and spans, the closure by class with the scan
  retiming flops, sign-off and own checks, and pictures of every level
  from the merged GDS (``tall_top.png``, ``tall_lane.png``,
  ``tall_ingress.png``).
- ``release_15.rst``: run clean-10, release 1.5, derivative tall signed off
  in full from a fresh clone, the older revisions' extraction with their
  twenty-one DEFs compared with ``released_defs.txt``, hand-off, the
  release runs and CI.
