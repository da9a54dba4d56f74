..
   ============================================================================
   006-slice-route.rst
   Slice clock tree and routing
   ============================================================================

=========================================
Run 006: Slice Clock Tree and Routing
=========================================

The placed slice of run 003 was taken through the clock tree, timing repair
with the constraints read again after the tree, global routing on M1 to M6
and detailed routing (``make slice-route``, 8 threads). The SRAMs' clock
pins were taken off the clock net during tree building and hung on the
register tree afterwards.

After the tree, repair at SS and FF reported these lines::

    [INFO RSZ-0094] Found 48 endpoints with setup violations.
    [INFO RSZ-0046] Found 3312 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6449 hold buffers.
    worst max slack at ss: 12.9 ps
    worst min slack at ff: 5.3 ps
    Design area 10179 um^2 60% utilization.

Global routing ended with no overflow (30.4% of the routing resources
used), and detailed routing converged in 36 minutes::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 304564 um.
    [INFO ANT-0002] Found 0 net violations.

The tree's skew report pairs a corner-turn flop with the clock pin of a
clock gate, which sits at the gated branch's root, so its 268.7 ps is not a
skew between registers. The 6,449 hold buffers come from the 0 ps minimum
port delays and the SRAM inputs' hold requirement, and they raised the
area from 9,536 um2 to 10,179 um2. Whether the hold budget at the ports can
be tightened is left to the next pass.

A scripted ECO stage then timed the routed slice with extracted parasitics.
It found no setup violation and 193 hold endpoints, inserted 152 hold
buffers and rerouted incrementally. That reroute, the GDS, the views and
the slice's whole sign-off run had not finished when this record was
written, so no sign-off figure is given here.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Overflow
     - Router violations
     - Area (um2)
   * - Placement (run 003)
     - 0 (ideal clocks)
     - -9.1 (SS, ideal clocks)
     - \-
     - \-
     - 9,536
   * - Clock tree and repair
     - +12.9
     - +5.3
     - \-
     - \-
     - 10,179
   * - Detailed route
     - no violation at SS (ECO stage, extracted)
     - 193 endpoints before the ECO's hold repair
     - 0
     - 0
     - 10,338

The scripted ECO then removed every signal wire, kept the guides and routed
the block again, which ended with no violation. The slice's first whole
sign-off run (``make slice-signoff``) passed slack in every mode and
corner (setup +38.9 ps at SS, hold +4.6 ps at FF), routing, DRC, LVS,
placement, grid, equivalence, RTL match, crossings and the constraint
checks. It failed port skew (75.8 ps at SS against 50, because a free
``scan_en`` makes every flop a port register), clock slew at TT (70.1 ps
against 60), data slew on 36 pins (365 ps against 320), 29 unbuffered
ports, and 266 port nets read as partly extracted. The function checks did
not run because the slice's design file left the testbench package out of
its bench files, which is now fixed. Each miss stands in the pending list.
``figures/tmu_slice_routed.png`` is the routed slice, drawn by
``flow/common/layout_image.py`` from its GDS (``make slice-gds``).
