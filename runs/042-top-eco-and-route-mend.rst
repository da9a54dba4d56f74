..
   ============================================================================
   042-top-eco-and-route-mend.rst
   The top's timing ECO, the route mend of both levels and their sign-off
   ============================================================================

==================================================================
Runs 042 to 044: The Top's ECO, Route Mends and Sign-off Runs
==================================================================

These runs took the routed top of run 041 into its timing ECO stage, which
did not converge, mended the last routing violations of both levels on
their routed databases, and made the slice's first SIGNOFF PASS.

1. The top's timing ECO (042a, 042b, 042c)
==========================================

Run 042 is ``flow/top/eco.tcl`` on run 041's routed database, with the
slice views of run 039b (the same abstract as run 032e's). On the
extracted parasitics of the routed top::

    eco: routed setup -888.2 ps (scan_en low -308.9 ps), hold -47.9 ps

Setup with scan_en free is the enable's own paths to the SE pins, which the
functional mode holds low. The functional worst is ``scan_out[93]``
(-308.9 ps), then the chain inputs of column C (``u_slice_7/scan_in[21]``,
-271.3 ps) and the column data registers (``col1_data[248]``, -258.7 ps).
Hold misses by up to 47.9 ps at SS and 43.1 ps at FF, all at the response
registers' data pins. The electrical check lists 2,712 slew misses, the
worst 1,043 ps at the SE pins of the stream stage's clock-gate copies
(``u_stream_0.g_entry[4].u_gate.u_cell_split_31/SE``) against 320 ps.

The stage's repair, with the changed nets timed by wire load since they
have no extracted parasitics (``EST-0027``)::

    [INFO RSZ-0034] Found 2712 slew violations.
    [INFO RSZ-0038] Inserted 4372 buffers in 2605 nets.
    eco: slew repaired setup -573.2 ps (scan_en low -254.9 ps), hold -47.9 ps
    [INFO RSZ-0094] Found 963 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 1959 hold buffers.
    eco: repaired setup -573.2 ps (scan_en low -224.6 ps), hold 10.0 ps
    eco: 7140 cells new, resized or moved; 0 nets routed again, and 1 in violation

With no wire on the new nets, the setup repair inserted no buffer on the
long chain inputs, and resized gates only. Every net of a new, resized or
moved cell had already lost its wire when the stage looked.

- Run 042a ran beside the slice's last routed round, and the kernel ended
  it for want of memory in the detailed route's setup (34 GB resident,
  with 15 GB in the slice's run).
- Run 042b estimated placement parasitics ahead of reading the extracted
  SPEF, so that the changed nets would be timed with wires; the repair then
  stopped at once with ``[ERROR EST-0104] inconsistent parasitics state``.
  The stage is back to the form of run 042a.
- Run 042c ran alone (36 GB resident). The detailed route's first pass
  met over a million violations::

      Completing 10% with 311909 violations.
      Completing 20% with 1310463 violations.
      Completing 30% with 1346303 violations.

  as the slice's first routed ECO did in run 012, where the incremental
  global route gave new guides to the nets whose wires were kept. The run
  was stopped. Routing the whole top again (about two hours in run 041)
  after the repair would serve, but it did not fit this run's time, and
  the timing ECO stage is out of the chain from the routed database to
  the final one until its route converges.

2. The slice's route mend (043)
===============================

``flow/common/route_mend.tcl`` reads a detailed route's violation report,
takes the wires off the signal nets that it names, and routes them again,
up to ``ROUTE_MEND_ROUNDS`` times while violations stay. The slice's new
stage ``flow/slice/mend.tcl`` runs it on the last round's database of run
039b (the last round itself, rerun with the mend inside it, had given the
same one violation after its 64 passes)::

    route_mend: round 1 routes 1 nets in violation again: u_store.u_even_1.read_data\[24\]
    [INFO DRT-0199]   Number of violations = 183.      (pass 0)
    [INFO DRT-0199]   Number of violations = 0.        (pass 5)

The slice's abstract and its Liberty views at SS, TT and FF are the same
files as run 039b's. Its whole sign-off run, with ``--record``::

    SIGNOFF PASS tmu_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

with setup +42.8 ps at SS, hold +4.3 ps at FF, port skew 45.1 ps, IR drop
0.294% (2.06 mV), 37.7 mW, 0 routing violations and 0 DRC violations on
the deck's sample of 36 of 180 windows. Its figures are in
``runs/signoff.csv``.

3. The top's route mend, GDS and sign-off run (044)
===================================================

Run 044 is the chain from run 041's routed database to the top's GDS:
the mend stage, the final database, netlist and SPEF, and the GDS with
the slice of run 043 merged in.

The top's mend stage (``flow/top/mend.tcl``) first ran with two rounds::

    route_mend: round 1 routes 1 nets in violation again: net39774
    [INFO DRT-0199]   Number of violations = 1.       (pass 0, 43 min with setup)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 1 violations.
        elapsed time = 00:03:36, memory = 26778.87 (MB).

Each of the router's first passes sweeps the whole top whatever the
number of nets without wires, about 35 minutes a pass on 8 threads, and
the slice's mend needed six passes. The run was stopped, and the top's
mend is off (``TOP_ROUTE_MEND_ROUNDS = 0``): the stage then only takes
out and puts back the fill. The short of run 041 stays in the final
database and the GDS. A fix at its cause, an obstruction at the top over
the strips that the slice's abstract leaves open, needs the top routed
again.

The final database, netlist and SPEF took 3 minutes, and the GDS
(490 MB, with eight copies of the slice's GDS) 3 minutes.

Flat timing of both levels (``make flat-timing``, the top's final
netlist and SPEF, each slice copy by ``read_spef -path``)::

    mode   corner  setup WNS   setup TNS     hold WNS  top minus slice clk
    func   ss      -481.6 ps   -155509.2 ps   +1.0 ps   -46.0 ps
    func   ff      -239.8 ps     -1154.3 ps  -32.5 ps   -28.8 ps
    shift  ss      +451.4 ps         0.0 ps  +18.6 ps   -82.9 ps
    shift  ff      +494.2 ps         0.0 ps  -32.1 ps   -55.1 ps

The top's 16,661 clk registers arrive at 481.1 ps on average at SS
(306.0 to 583.1 ps), the slices' 49,392 at 527.1 ps (442.0 to 583.8 ps).
Every session also fails on 56 drivers without parasitics: the top's
unread inputs ``ahb_htrans[0]`` and ``ahb_hwdata[31:17]``, which have no
wire, and in each slice copy the five cells that drive a net named like a
bus bit, such as ``\field_sign_out[4]`` from ``_37190_``, which the SPEF
reader does not match to the slice's SPEF. Both planted runs fail as
they should (33,258 drivers unannotated with one copy's SPEF left out;
-507.6 ps between the levels with the slices' clock cells slowed).

SLVT share (``make slvt-share``): slice 0.4% (130 of 32,995 cells), top
3.2% (1,936 of 60,516), against 28%; the planted netlist fails.

The top's first whole sign-off run fails two checks that earlier partial
runs had not reached:

- ``gatesim``: all 24 runs of the top's synthesis netlist (with the
  slices' RTL) stop at the first clock edge::

      [1000] %Error: tmu_request_queue.sv:137: Assertion failed in
        tmu_tb.dut.u_u_slice_0.u_queue: request queue overflow

  for the starts seed1, seed3 and all-ones; the seed2 start runs through
  (``FIGURE workload_start_ns 4877``). The core reset reaches each slice
  through plain flops (``tmu_reset_sync`` and the slice stages of
  ``tmu_reset_distribution``, since no ASAP7 scan flop has an asynchronous
  reset), so a start with those flops at one holds the slices' reset
  released for the first cycles, while the queue's own flops start full.
  The assertion, which is checked whenever the slice's reset is high,
  then fires before any reset has reached the slice. This reading is not
  yet confirmed by a trace, and the fix (checking the assertion only once
  a reset has been seen) is not made.
- ``structure``: 16 unread inputs, ``ahb_htrans[0]`` and
  ``ahb_hwdata[31:17]``, are not listed under ``[[allow]]``.

The other failures of the run so far: ``lvs`` traces the short of run 041
(``shorts: VDD to net39774``). The timing checks of the run::

    fail setup/func/SS: -0.27094 ns, scan_in[217] to u_slice_7/scan_in[21]; 959 of 38448 endpoints miss
    fail output_setup/func/SS: -0.30925 ns, u_slice_3/scan_out[9] to scan_out[93]
    fail hold/func/SS: -0.047875 ns, u_slice_0/beat_data[48] to g_response[0].u_response.response_data[48]/D
    fail hold/func/FF: -0.043111 ns, same path; 409 of 38440 endpoints miss
    fail slew/func/SS: 4129 pins over; worst u_stream_0.g_entry[4].u_gate.u_cell_split_31/SE 1.043 ns (at most 0.32)
    fail capacitance/func/SS: 65 pins over; worst hold46625/Y 35.29 fF (at most 23.04)
    PASS  drc  3 of 3 items passed (676 of the die's 3380 windows)

    fail port_skew/func/SS/clk: 0.17509 ns (at most 0.05), u_build_port.input_data[96]/CLK
         at 0.306, mean 0.4811; 536 of 1147 port registers over
    fail slew/func/TT: 187.62 ps (at most 60), u_build_port.wr_valid[2]/CLK; 160 of 16927 pins over
    fail drop/VDD: 4.7381 % (at most 2), 33.2 mV at u_slice_4 (271.575, 143.541)
    fail drop/VSS: 5.9913 % (at most 2), 41.9 mV at u_build_port.decode_data_a[107] (95.931, 590.76)
    PASS  exceptions, constrained, sdc, grid, macros, power, corners, parasitics

The run was stopped after 2 h 33 min, with its routing check still going
through the tiles of the top's wiring (16 tile reports written) and its
levels and record checks not reached, so it has no verdict. The checks it
ended are all listed above; ``make level-budgets``, which reads the run's
report, could not run.

4. Next
=======

The top's route needs an obstruction over the strips that the slice's
abstract leaves open, and then routing again; its repair has to come
before that route (or be followed by a whole route), since the routed
timing ECO does not converge. The build port's registers, early by up to
175 ps against the port registers' mean, and the slow clock pins behind
them need their own tree work. The grid of the top drops three times its
share. The gatesim assertion and the crossing entry need their mend, and
``make level-budgets`` its run on the top's sign-off report.
