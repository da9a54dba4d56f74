..
   ============================================================================
   008-top-rtl-pipelining.rst
   Pipelining of three top paths in the RTL
   ============================================================================

=============================================
Run 008: Pipelining of Three Top-Level Paths
=============================================

Run 007 left three paths whose cause was in the RTL, not in the floorplan.
Each was pipelined in its own commit, and the top was synthesized before
and after with ``make top-synth`` (the slice as a black box) and timed at
SS in OpenSTA with zero wire load, using ``constraints/tmu_func.sdc`` and
``constraints/func_scan_off.sdc``. The slice's views were not built for
this run, so ``tmu_slice`` was timed from a stub Liberty with a 60 ps
clock-to-output on every output and a 20 ps setup on every input. These
figures compare the RTL versions with each other. They do not predict the
placed slack, and placement was not repeated.

1. Changes
==========

The scheduler chose a slice and started it in the same cycle when a
stream held no pick. Starts now come only from the pick register, so the
round-robin choice and the start take one cycle each. A batch that becomes
waiting on an idle stream starts one cycle later than before, which is
what the cycle model of Preshow-TMU Performance already assumed. The
idle-cycle assertion samples eligibility one cycle earlier to match.

The column writer's ready entered the FIFO count and pointers after its
500 ps input delay. A skid register now sits beside the output register
and takes a beat whenever it is empty, so the FIFO never sees
``colN_ready``. The skid register is one of the ``OUTPUT_DEPTH`` slots, and
the FIFO has ``OUTPUT_DEPTH`` - 1 entries, so the credits and the depth of
the beat path are unchanged.

The AHB-Lite slave formed its write strobes from the ERROR decision of the
address phase. The address is now registered and the strobes are decoded
in the data phase, cancelled by HRESP in the first cycle of an ERROR. The
response and the read data are still registered outputs, and the read
multiplexer uses only address bits 6 to 2.

2. Results
==========

The worst paths of the synthesized top are given in the following table,
as slack in ps and logic levels.

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - Worst at ``clk``
     - +4.9, 12 (``col0_ready`` to ``u_stream_0.queue_count[3]``)
     - +210.3, 6 (``col1_ready`` to ``col1_data[183]``)
   * - Worst at ``hclk``
     - +398.5, 13 (``ahb_haddr[7]`` to ``ahb_hrdata[10]``)
     - +516.3, 9 (``ahb_haddr[2]`` to ``ahb_hrdata[3]``)
   * - ``u_scheduler.pick_valid[0]`` to the start register of slice 2
     - +101.9, 18
     - +750.4, 4
   * - Worst in the scheduler
     - +96.8, 18 (to ``sending``)
     - +239.5, 15 (``open_batches`` to ``pick``)
   * - Worst from ``col1_ready``
     - +70.5, 11 (to ``queue_count``)
     - +210.3, 6 (to ``col1_data``)
   * - Worst from ``ahb_haddr[7]``
     - +398.5, 13 (+550.0, 8 to ``u_ahb.pending_engine``)
     - +611.5, 7 (to ``ahb_hreadyout``)
   * - Top cells
     - 41,741
     - 39,265

The top's cell count moved to 42,426 with the scheduler change alone and
fell with the skid register, which replaces one FIFO entry of 273 flops in
each stream. The testbench's workload run gives 1.323 rows a cycle, against
1.325 before.

3. Open Points
==============

The scheduler's remaining 15 levels are the two round-robin choices in
series, because stream 1 chooses among the slices that stream 0 leaves. The
placed top must be rerun to show whether the three paths close at 1.0 GHz
and 500 MHz.
