..
   ============================================================================
   053-top-fence-and-gate-copies.rst
   The top rebuilt to global route with the fenced copy and smaller gates
   ============================================================================

=====================================================
Run 053: The Top to Global Route, Fence and Gates
=====================================================

Run 053 rebuilds the top from synthesis to global route in ``build/top``
(``make build/top/groute/tmu.odb``, four threads, 21 minutes in all) with
three changes since run 047's placement:

- the descriptor copy for columns B and C fenced under the notch (run
  052, trial 052t);
- clock-gate copies of at most 8 registers on ``ICGx3_ASAP7_75t_R``, from
  16 on ``ICGx2_ASAP7_75t_R`` (run 052, section 5);
- the functional constraints' two-cycle paths of the descriptor broadcast,
  and the top's RTL assertion that checks them (no logic).

The routed databases of run 049r (``build/top/route``, ``eco``, ``mend``
and the final files) were left in place; the route stage has not run on
run 053's global route.

1. Clock tree
=============

The tree stage builds one tree per region, the new fence's included, and
balances each to the latency target::

    cts: target 606.6 ps (slice pins 409.2 ps), bank_0 +9.8, bank_1 -0.2, bank_2 +1.0,
      bank_4 +0.8, bank_6 +7.0, feed_a -8.3, feed_bc +0.7, hub -2.7, south -5.1, stream +2.3
    [INFO RSZ-0032] Inserted 5981 hold buffers.

(run 047: 6,264 hold buffers.)

2. Global route
===============

::

    groute: overflow 0
    functional setup at ss, scan_en low: -201.4 ps
    tns max -14369.4

The stage now writes the functional endpoints with ``scan_en`` held low
(``func_setup_ends.rpt``, ``func_setup_paths.rpt``). It times
``tmu_func.sdc`` alone, without the scan ports' functional false paths of
sign-off's functional mode, so the scan outputs lead the list
(``scan_out[293]`` at -201.4 ps). Beyond them, 40 endpoints miss:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Endpoints
   * - stream stage control, ``u_stream_1.stall`` and ``skid_valid``
     - -135.1
     - 2
   * - build port's ``wr_valid`` registers
     - -96.1
     - 2 shown
   * - the fenced descriptor copy's own inputs, ``desc_fields_bc[*]/D``
     - -81.8
     - 10 shown
   * - column registers ``col0_data``, ``col1_data``
     - -77.3
     - 20 shown

The descriptor copy now meets its slices on two cycles, but its own
inputs miss in the clock group: the fence stands about 270 um north of the
committed set in the south strip (not yet traced further). The request
banks' lane select, run 049r's worst after its route, is not among the
first 40 endpoints.

Slew and capacitance misses at the global route: 184 pins (worst the
slices' reset stages ``u_reset.slice_stage[*]/D``, 493.5 ps against 320
ps, and the scan enable's buffers). The clock-group report reads the
descriptor copy 15.1 ps after the target at SS and 33.7 ps before it at
FF, and the shadow registers' ``engine`` and ``flush_interval`` 71 to 85
ps late at SS.

3. Open
=======

No detailed route, ECO or sign-off of run 053 has run. The copy's input
paths, the stream stage's control and the shadow registers' late clocks
are read here first and have no fix yet.

Run 053's placement stage wrote its own chain list over run 049r's
(``build/top/place/chains.txt``), so the top's scan shift cannot run on
run 049r's final netlist (nor on the ECO top's, which shares it) until
run 053 reaches its own final netlist; the shift of run 045 stands as the
last one of the top.
