..
   ============================================================================
   022-top-tree-signal-rc.rst
   Top tree stage balanced with the repair's signal wire setting
   ============================================================================

==============================================================
Run 022: Top Tree Stage Balanced with the Repair's Wire Setting
==============================================================

This run repeated the tree stage of run 021 with the signal wires set to
M7 before the balance loops, as in the repair after them. The global route
was not run.

The balance still saw the south at 591.6 ps and delayed the hub from
460.7 to 576.9 ps, so the signal setting alone does not explain the 80 ps
gap of run 021::

    cts: south 594.6 ps, hub 460.7 ps
    cts: south 591.6 ps, hub 576.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021
     - Run 022
   * - Hold endpoints before repair
     - 11,009
     - 12,307
   * - Hold buffers inserted
     - 10,697
     - 12,049
   * - Hold after repair at SS, FF (ps)
     - -54.4, -72.2
     - -37.4, -64.7

The worst hold endpoint after repair is now a chain input,
``u_flush_timer.idle_cycles[12]/SI``. Repair after the balance, which may
buffer the clock trunk as a signal net, is the next suspect for the gap.
