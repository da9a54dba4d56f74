..
   ============================================================================
   009-slice-routed-eco.rst
   Slice rebuilt through the routed ECO and a whole sign-off run
   ============================================================================

========================================================
Run 009: Slice Through the Routed ECO and Sign-Off
========================================================

The slice was rebuilt from a clean build folder with ``make slice-gds
slice-views`` (8 threads), through the routed ECO stage of commit 3017286
and the finish stage of commit 34b57af, and then judged by a whole run of
``signoff run signoff/tmu_slice.toml`` (8 cores). The RTL is that of the
freeze. Figures of paths through the SRAMs rest on the typical-only SRAM
model and are estimates.

1. Routed ECO
=============

The ECO stage found 24 clock leaf nets over 60 ps at SS and split each with
a buffer on its far half, buffered all 298 output ports, ran the design
repair and repaired 166 hold endpoints. Its detailed route rerouted 32,740
nets and converged to no violation after the eighth pass of its stubborn
tiles, with no antenna violation::

    eco: routed setup 63.1 ps, hold -6.6 ps
    eco: 24 clock leaf nets over 60 ps at SS
    eco: 298 output ports without a buffer
    [INFO DRT-0199]   Number of violations = 0.

2. Port-net parasitics
======================

The parasitics check had found 266 output-port nets with partial
parasitics, and the power check stopped on the same nets (STA-1652). The
register that drives each such port was named after it (``beat_data[0]``),
so a SPEF reader took the net's nodes (``beat_data[0]:1``) for pins of the
register. The finish stage now renames every register that has a port's
name (266 in the slice) with a ``_reg`` suffix. The equivalence and RTL
checks pass on the renamed netlist, and the parasitics and power checks now
pass.

3. Sign-off
===========

The verdict is SIGNOFF FAIL, with 22 checks passed. The following table
compares the run with the run of the slice before the ECO (run 006).

.. list-table::
   :header-rows: 1

   * - Check
     - Run 006
     - Run 009
   * - Setup, SS
     - +77 ps
     - +82.8 ps
   * - Hold, FF
     - +4.6 ps
     - -20.6 ps, 94 endpoints (scan shift between stored_value flops)
   * - Clock slew at TT
     - 70.1 ps on 14 pins
     - pass, worst 54.9 ps
   * - Port skew at SS
     - pass
     - 57.8 ps on 1 of 745 port registers
   * - Data slew
     - 36 pins over 320 ps
     - 63 pins over 320 ps at SS, worst 369 ps
   * - Port buffers
     - 29 ports
     - 1 port (``wr_valid``, an input)
   * - Parasitics and power
     - stopped on port nets
     - pass, 37.7 mW
   * - IR drop
     - not measured
     - 0.674% on VSS against 0.5%
   * - Routing, DRC, LVS, antennas
     - pass
     - pass, 0 violations
   * - Bench, gate level, coverage, mutants, equivalence, crossings
     - pass
     - pass

Three pending rows were removed because nothing fails under them any more
(clock slew, parasitics, power), and rows were added for the hold, port
skew and IR misses. The slice draws 37.7 mW, of which 34.7 mW is in its
SRAMs by their Liberty power, against the 22 mW of the IR budget in the
specification's section 7.3. The top's power settings now take each slice
at 37.7 mW.

4. Result
=========

The ECO closed the clock slew and output-port buffers and, with the
renaming, the parasitics and power. It opened a hold miss of 20.6 ps on
scan shift paths, which the ECO's own analysis had put at -6.6 ps before
its repair, and a port skew of 7.8 ps over the limit on one register. The
data slew misses grew from 36 to 63 pins after the reroute. The IR drop is
over its share because the slice draws 70% more than the budget assumed.
These are the next slice fixes, by the ECO stage on this routed database.
