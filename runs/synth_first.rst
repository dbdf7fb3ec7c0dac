First synthesis
===============

The first synthesis of all three levels ran at commit d33e6f8, with the
partitions complete, from SS Liberty in RVT and LVT and the SRAM views last.
The top was built with the partitions as black boxes. A second run at decac49
added a 5% synthesis derate over the SDC's (run synth-2 in the table).

.. list-table::
   :header-rows: 1

   * - level
     - cells (synth-1)
     - plan
     - limit (1.5 x cells)
     - registers
     - LVT share
     - estimated slack
   * - lane
     - 24,320
     - 27,000
     - 81,000
     - 4,393
     - 17%
     - 6 ps
   * - ingress
     - 23,041
     - 18,000
     - 54,000
     - 4,761
     - 18%
     - 34 ps
   * - top (own)
     - 1,082
     - 9,000
     - 27,000
     - 535
     - 0%
     - 196 ps

The cell counts include the SRAMs (7 in the lane, 2 in the ingress) and, at
the top, the five partition instances. The lane sits 10% under its plan and
the ingress 28% over it, both well inside the limit, so ``COLS = 4`` stands.
The top's own logic is the reset stages, the credit pipeline and the egress
registers; the repeaters of its long nets come in the layout, which is why
its plan is so much larger.

The estimated slack is synthesis's own figure after its model of placement
and repair. The timer's slack in the table is before repair
and is not a sign-off figure. The lane's tightest estimated paths are the
drain outputs (``cg_data``), whose budget synthesis counts from the edge at
the clock source, and inside the lane the FP32 adders of ``lane_rgrad``
(15 ps). The ingress's tightest path runs from the lane-partial sum
(``ing_reduce``) into the logit multiplier of ``ing_prob``.

Not checked here: timing after placement, hold, and the SLVT share after
repair, which synthesis does not use.
