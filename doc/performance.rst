..
   ============================================================================
   performance.rst
   Sustained rate, queue sizing and latency
   ============================================================================

==============================
Preshow-TMU Performance
==============================

The rate of Preshow-TMU is set by its two column-batch streams. Each stream
carries one beat per cycle and a batch of four rows takes F+1 beats, so the
peak is 8/(F+1) rows per cycle. The specification asks for at least 7/(F+1)
rows per cycle on uniformly random pointers, capped at 1.75. The figures
below come from a cycle model of the planned micro-architecture
(``model/tmu_perf.py``) and were produced by ``model/run.sh``. They are model
figures. The rate of the RTL is measured by the testbench's workload run.

1. Cycle Model
==============

1.1 Pipeline
------------

The model moves every match and beat through the stages of the planned
pipeline with the offsets of the Preshow-TMU Interface, section 10.1. The
offsets that the model uses are listed below, counted in core cycles from
the event in the first column. The last four rows are not fixed by the
interface and are the model's own choices.

==========================================  ============================  ======
From                                        To                            Cycles
==========================================  ============================  ======
Lane input register                         Slice input register          3
Slice input register (read issued)          Read-data register            2
Slice input register (read issued)          Corner-turn write             7
``beat_start`` high                         First beat in beat register   2
Slice beat register                         Stream output register        3
Read issued                                 Credit usable at dispatch     3
``beat_ready`` at the slice                 Seen by the scheduler         1
Pick of a slice                             Earliest ``beat_start``       2
Beat taken at the port                      Stream credit usable          2
==========================================  ============================  ======

1.2 Lanes and dispatch
----------------------

Each lane has a 2-entry skid buffer whose head is the lane input register,
and ``hashN_ready`` is high while the buffer holds fewer than two matches.
Dispatch sends a lane's head match to its slice against one of the slice's
QUEUE_DEPTH credits. When both heads target one slice, one is sent and the
lane that waited is served first at the next collision. A slice whose queue
is empty and whose read may issue takes the request straight from its input
register. Otherwise the request waits in the queue. Each slice issues at
most one SRAM read per cycle, and a build write in the slice input register
holds the read for that cycle.

1.3 Corner turn and scheduler
-----------------------------

A read issues only when the corner turn has room for its row. The corner
turn has two buffers of four rows, and a row is reserved in a buffer when
its read issues. A buffer is waiting once its fourth row is written, or
once the flush condition closes it with fewer rows. It is freed after its
last beat.

One scheduler serves both streams. At the start of a stream's batch it picks
that stream's next slice from those with ``beat_ready`` high and starts it
exactly F+1 cycles later. It never picks a slice that is sending (from its
start to its last beat) or that the other stream has already picked. If no
slice is waiting at the start of a batch, the scheduler picks the first one
that becomes ready and starts it two cycles later, or F+1 cycles after the
previous start if that is later.

A slice is also kept off the other stream until its previous batch has left
the port. The two streams stall independently, so without this rule a
slice's next batch can pass its previous one when only the previous one's
stream is held by ``colN_ready``, and rows of one slice would leave out of
read order. The model finds such a reordering within 20,000 cycles at F = 3
with ``colN_ready`` high 75% of the time when the rule is removed.

1.4 Stream outputs
------------------

Each stream has OUTPUT_DEPTH beat slots ahead of its output register. In
the RTL they are a FIFO of OUTPUT_DEPTH - 1 entries and a skid register that
keeps ``colN_ready`` off the FIFO, which the model treats as one FIFO. The
stream has OUTPUT_DEPTH + 1 credits, one for each slot and one for the output
register. A start reserves F+1 credits of its stream, and each beat returns
one credit when it is taken at the port. The RTL registers the transfer
before it updates the credit count, so a returned credit can be used two
cycles after its beat leaves. Beats between a start and the FIFO cannot be
held, so the credits make sure that every beat in flight has a FIFO entry.
``colN_ready`` is high in every cycle unless a figure states otherwise.

1.5 Spare stages
----------------

The specification allows 7 cycles from the lane input register to the
read-data register and 5 cycles from the slice beat register to the output
port, 2 more than planned in each case. These spare cycles are kept for the
top's repeaters. Every sizing is therefore run twice, as planned and with
two more stages on the request path, on the credit return and on the beat
path.

2. Sustained Rate
=================

The sustained rate is measured on uniformly random pointers with both lanes
valid in every cycle and both streams ready. Each figure is the lowest of
three seeds of 100,000 cycles, counted after 2,000 cycles of warm-up, with
QUEUE_DEPTH 8 and OUTPUT_DEPTH 14. The results are listed below in rows per
cycle.

===  ======  ======  ===================  ===================  ==============
F    Target  Peak    Rate, planned        Rate, spare stages   Rate / target
===  ======  ======  ===================  ===================  ==============
3    1.750   2.000   1.866                1.847                1.066
4    1.400   1.600   1.582                1.566                1.130
5    1.167   1.333   1.317                1.310                1.129
===  ======  ======  ===================  ===================  ==============

At F = 3 the streams could carry 2.0 rows per cycle, but the lanes deliver
at most 1.875 because one of every eight cycles has both matches for the
same slice, so F = 3 keeps the smallest margin. At F = 4 and 5 the rate
stays within 1.5% of the peak. At F = 5 the lanes are often stalled for
longer than FLUSH cycles. The model's flush condition counts only the
cycles without a transfer, so 1.3% of its batches leave partly filled, and
the figure above includes that loss. The flush condition of the Preshow-TMU
Interface, section 4.3, does not hold while a match waits at dispatch.

3. Request Queue Depth
======================

A request's credit returns to dispatch 6 cycles after dispatch used it, so
a slice that receives a match in every cycle needs 6 credits. The queue also
holds the matches of a slice whose corner turn is full while its batches
wait for a stream. The rate for each QUEUE_DEPTH is given below, as the
lowest of two seeds of 40,000 cycles at OUTPUT_DEPTH 14.

=====  =======  =======  =======  =======  =======  =======
Depth  F=3      F=3      F=4      F=4      F=5      F=5
       planned  spare    planned  spare    planned  spare
=====  =======  =======  =======  =======  =======  =======
2      1.209    0.801    1.194    0.801    1.158    0.801
4      1.713    1.494    1.519    1.426    1.289    1.263
5      1.791    1.669    1.549    1.508    1.297    1.283
6      1.831    1.768    1.567    1.534    1.305    1.294
7      1.853    1.819    1.574    1.552    1.311    1.304
8      1.864    1.845    1.581    1.565    1.313    1.308
10     1.873    1.868    1.588    1.576    1.319    1.315
16     1.873    1.873    1.595    1.592    1.325    1.322
=====  =======  =======  =======  =======  =======  =======

F = 3 sets the depth. The target with 5% margin is reached from depth 7 as
planned and from depth 8 with the spare stages in use. The rate comes within
1% of saturation at depth 8 as planned and at 9 with the spare stages. The
chosen QUEUE_DEPTH is 8, the smallest depth that keeps 5% margin at every F
when both spare request stages are used. A queue of 8 entries of 41 bits
(probe ID and line) is a small part of a slice.

4. Output FIFO Depth
====================

A start reserves its credits one cycle before ``beat_start`` is set, its
beats reach the port 5 cycles after the start, and a credit is usable two
cycles after its beat leaves. The credit loop is therefore 8 cycles long.
Batches follow each other without a gap only if the F+1 credits of the next
batch are free while 7 beats of earlier batches are still on their way. A
stream then needs F+8 credits, so OUTPUT_DEPTH must be at least F+7. Each
stage added to the beat path adds one. The sweep below confirms this, with
QUEUE_DEPTH 8 and 20,000 cycles.

=====  =======  =======  =======  =======  =======  =======
Depth  F=3      F=3      F=4      F=4      F=5      F=5
       planned  spare    planned  spare    planned  spare
=====  =======  =======  =======  =======  =======  =======
9      1.763    1.443    1.317    1.113    0.812    0.641
10     1.865    1.581    1.441    1.204    0.948    0.718
11     1.865    1.796    1.585    1.321    1.213    1.017
12     1.865    1.845    1.585    1.434    1.314    1.115
13     1.865    1.845    1.585    1.573    1.314    1.208
14     1.865    1.845    1.585    1.573    1.314    1.309
16     1.865    1.845    1.585    1.573    1.314    1.309
=====  =======  =======  =======  =======  =======  =======

The rate saturates at F+7 as planned and at F+9 with the spare stages, so
14 beats serve every F from 3 to 5. The chosen OUTPUT_DEPTH is 14. At F = 5
it leaves no beat for a register on ``beat_start`` or on the credit return
beyond the two spare stages of the beat path, and each such register would
need one more beat. Each beat of depth costs 273 flip-flops in each stream.

5. Latency and Idle Flush
=========================

The uncontended latencies of the model are given below against the limits of
the specification.

===========================================  ======  =====
Path                                         Model   Limit
===========================================  ======  =====
Lane input register to read-data register    5       7
Slice beat register to stream output port    3       5
===========================================  ======  =====

After the last accepted match, the flush condition holds once FLUSH cycles
pass without a transfer. The level reaches the slices 4 cycles later, and
each slice then closes its partial batch. When every slice holds at most one
partial batch and the streams are otherwise idle, the last beat leaves
FLUSH + 4F + 16 cycles after the last accepted match. The measured delay is
given below for FLUSH = 16 and one to eight matches per slice, all offered
within a few cycles.

===  ==  ==  ==  ==  ==  ==  ==  ==
F    1   2   3   4   5   6   7   8
===  ==  ==  ==  ==  ==  ==  ==  ==
3    44  44  44  31  44  44  44  31
4    48  48  48  35  51  48  48  39
5    52  52  52  39  59  55  52  47
===  ==  ==  ==  ==  ==  ==  ==  ==

With four or eight matches per slice every batch is full and leaves without
a flush. With five, a full batch from every slice still occupies the streams
when the partial batches close, so the delay exceeds the formula by up to
7 cycles.

6. Stream Backpressure and Build Writes
=======================================

With ``colN_ready`` random, the rate follows the fraction of ready cycles.
The rate at F = 4 is listed below for three output depths.

=============  ======  ======  ======  ==================
Ready cycles   12      14      24      Peak times ready
=============  ======  ======  ======  ==================
90%            1.425   1.421   1.415   1.440
75%            1.165   1.167   1.155   1.200
=============  ======  ======  ======  ==================

A deeper FIFO does not raise the rate here, because the ready fraction
bounds it. With a build write in one of every four cycles on average during
probe traffic, the rate at F = 4 is 1.584, against 1.583 without writes on
the same seed, so the reads that writes hold back cost no measurable rate.

7. Reference Model
==================

``model/tmu_model.py`` is the functional reference. It holds the row store
of eight slices of 512 lines of 32 bytes, reads a row as lines L and L+1 (32
bytes only at line 511), applies the field rule of the Preshow-TMU
Interface, section 3.3, builds batches of up to four rows in read order and
formats their beats as in section 4.2. At transaction level it also keeps the
staging, committed and shadow descriptor sets of section 6, so each row is
extracted with the set in force when it was accepted, and it follows the
reset rules of section 7.

Its selftest checks the field rule on rows at line 511 of every slice, on
header lengths of 0, 8, 32, 33, 64 and over 64, and on fields of widths 1
and 8 at offset 63, each against a value worked out by hand. It also checks
descriptor packing, one beat of each kind bit by bit, partial batches and
the commit and reset cases.

8. Running the Model
====================

``model/run.sh`` runs the selftest and then three planted faults, each of
which must fail: a wrong field-rule expectation, a QUEUE_DEPTH of 2 against
the rate target, and the scheduler without the order rule of section 1.3
under random ``colN_ready``. It then reads QUEUE_DEPTH, OUTPUT_DEPTH and
FLUSH_DEFAULT from ``tmu_pkg``, runs the sweeps on two processes in about one
minute, and writes ``build/model/summary.txt``. The summary ends with
``MODEL PASS`` only when the package values meet the target at every F from
3 to 5 with the spare stages in use and reach the depths derived above.
Every run checks that each accepted row leaves exactly once and that the rows
of each slice leave in read order.
