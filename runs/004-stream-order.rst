..
   ============================================================================
   004-stream-order.rst
   Row order of one slice across both streams
   ============================================================================

=====================================
Run 004: Row Order Across Streams
=====================================

The performance model (``model/run.sh``) found within 20,000 cycles that the
planned scheduler can reorder one slice's rows. When ``col0_ready`` is held
low, a batch of slice k waits in stream 0's FIFO, and the slice's next batch
can be started on stream 1 and leave first. The interface fixes the order of
a slice's rows, so the scheduler now holds a slice back from one stream
while a batch of it started on the other stream has not left the port.

The first version of the hold took its release from the stream output's
registered transfer flag. In that cycle the port already shows the next
beat, so a hold could be released by the wrong batch. The testbench caught
it in five runs::

    BENCH FAIL cycle 2913 time 2913000: slice 7 lane 1 stream 0:
    probe 73e00300 (accepted at 2778) left before probe 6af002f2 (accepted at 2649)

The release now registers ``colN_valid``, ``colN_ready`` and the last flag
of the beat together. The results before and after are given below.

.. list-table::
   :header-rows: 1

   * - RTL
     - Testbench runs passed
     - rows_per_cycle (workload)
   * - No hold
     - not comparable (the first testbench checked this order only
       without backpressure)
     - 1.324
   * - Hold released by the registered flag
     - 6 of 11
     - 1.324
   * - Hold released by the beat taken
     - 11 of 11
     - 1.325

The hold costs 0.3% to 0.5% of the rate in the model, which the workload run
does not resolve.
