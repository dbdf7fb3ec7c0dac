Lane IR drop
============

The first full sign-off of the routed lane (commit 8f67983, 54.0%
utilization) passed every check but static IR drop and the run record::

    FAIL  ir           1 of 2 items passed, 442 s
            fail drop/VSS: 0.71714 % (at most 0.6), 5.02 mV at
            u_stat_g_buffer_1__u_ram_u_macro_clkbuf (74.736, 37.8)

The drop was local. Over the 63,356 VSS pins on M1 the median was 0.3 mV and
the 99th percentile 1.0 mV, and only 14 pins, all at x = 73 to 75 um on the
rows that end 3 um west of the first stationary buffer, were above the
4.2 mV limit. Those row ends lay up to 4.4 um past the last M5 strap, so the
two SRAM clock buffers placed there drew their current through 0.018 um M1
and M2 rails.

The M5 straps now run at 2.7 um, half the M6 pitch, so no row end is more
than about 2 um from a strap. The same lane, rebuilt with only that change
and signed off with ``--only power,ir,slack,routing``:

.. list-table::
   :header-rows: 1

   * - figure
     - M5 at 5.4 um
     - M5 at 2.7 um
   * - IR drop, worst rail
     - 0.717% (5.02 mV, VSS)
     - 0.250% (1.75 mV)
   * - setup slack, SS
     - +70.7 ps
     - +79.7 ps
   * - hold slack, worst corner
     - +13.6 ps
     - +13.9 ps
   * - router violations
     - 0
     - 0
   * - M5 signal wire
     - not recorded
     - 20,395 um

The ingress, whose drop passed at 5.4 um, takes the same grid because both
partitions share the script.
