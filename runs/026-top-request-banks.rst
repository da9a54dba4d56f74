..
   ============================================================================
   026-top-request-banks.rst
   Request banks in the row channels and repeaters spread over channels
   ============================================================================

==============================================================
Runs 026 to 030: Request Banks and Repeaters Spread by Channel
==============================================================

The global route of run 025 overflowed beside column A, where the requests
and build data of ``u_slice_0`` and ``u_slice_1`` left the hub through the
10 um row channel at y 331.8. The registers that drive those pins stood in
the hub, so each of the two slices had a private bus of about 310 wires
that crossed the channel before turning down to its pins. These runs were
judged at the floorplan's global route, all from the netlist of run 025
and with 4 threads.

1. Request banks (026)
======================

A slice whose north edge faces a row channel now takes the registers that
alone drive its request and build pins, with the inverters after them, into
that channel as a fence of its own. That is every slice of row 1, and rows
2 and 3 of column A::

    bank_0 channel y 203.328 to 213.312: 614 cells
    bank_1 channel y 331.776 to 341.760: 614 cells
    bank_2 channel y 460.224 to 470.208: 614 cells
    bank_4 channel y 203.328 to 213.312: 614 cells
    bank_6 channel y 203.328 to 213.312: 614 cells

Each bank holds 307 registers, at about 6% of its channel's area. From the
channel only the buses that all slices share cross to column A: the build
port's decode register (265 bits), the descriptor fields (85) and the two
lanes' dispatch buses (82). The overflow fell from 20,676 to 18,797, and the
placed functional WNS at SS from -208.1 to -189.1 ps. The router's markers
still lie beside column A, and the nets behind them are now mostly the
repair buffers of the shared decode bus::

    8485 u_build_port.decode_data[N] -> u_build_port.g_slice[N].data[N]/D, 4 loads
    1705 u_build_port.decode_data[N] -> u_build_port.g_slice[N].data[N]/D, 2 loads
    1298 dispatch_probe[N] -> request multiplexers, 4 loads

The buffer that drives column A's part of each decode bit stood in the row
channel at y 331.8, at x 165 to 178, so all 265 bits spread across the
column's width in that one channel.

2. North feed and a bank over column A (027a to 027c, 030)
==========================================================

Three trials moved that spread elsewhere. Run 027a fenced the decode and
descriptor registers at the hub's north end (y 588.7 to 650) and gave
``u_slice_3`` a bank in the north strip; 027b did the same with the fence
from y 470.2; 027c gave only the bank over column A. None was kept:

- 027c stopped in global placement::

      [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low
      and increasing relative to minimum,and the HPWL has significantly worsened.

- 027a and 027b found twice the slew violations of 026 in the placer's
  timing-driven repair (8,327 and 7,108, against 4,381), and the repair
  after it added 30,525 and 20,767 buffers, against 9,461. 027a was stopped
  in detailed placement. 027b's global route overflowed by
  399,790, mostly in the south strip (x 150 to 300, y 0 to 100), with a
  total wire length of 3.31 m against 2.07 m, and a placed WNS of
  -927.2 ps on the AHB-Lite and stream paths that it had not changed.

Run 030 took the north-end fence alone, without the bank over column A and
with the repeater rule of run 029 (section 3). The placer's repair again
found 8,770 slew violations and added 37,830 buffers, and the midpoint
rounds moved 46,895 repeaters against 20,199 in run 029, so it was stopped
in detailed placement. The fence at the hub's north end, which pulls the
decode and descriptor registers 250 um from the build port and from
columns B and C, is what doubles the repair, and it was dropped. Why the
repair grows by so much more than the 350 moved registers' nets was not
found.

3. Repeaters spread over channels (028, 029)
============================================

A repeater that the placement's midpoint rounds leave over a slice moves to
a channel or strip beside it, since no row runs there. It used to take the
nearer edge. It now takes the side whose repeaters so far, plus one, are
fewest for its free height, so that a tall strip takes more than a 10 um
channel and two channels share a bus that crosses between them.

In run 028 every repeater could take either side. The overflow fell to
14,625, but repeaters of the hub's own nets over ``u_slice_5`` went down to
the channel below it, and the placed functional WNS fell to -536.2 ps
(``head_pointer[22]`` to ``u_dispatch.credit[31]``). Run 029 opens a side to
a repeater only where its net has a pin beyond that edge of the slice:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 026
     - Run 028
     - Run 029
   * - Global route overflow
     - 20,676
     - 18,797
     - 14,625
     - 13,042
   * - M6 overflow
     - 15,099
     - 13,696
     - 10,309
     - 9,568
   * - Placed functional WNS at SS (ps)
     - -208.1
     - -189.1
     - -536.2
     - -162.2

The repeaters held over column A by channel in run 029::

    place: 946 repeaters over slices held at x y 39744 208 (dbu)
    place: 903 repeaters over slices held at x y 39744 336 (dbu)
    place: 548 repeaters over slices held at x y 39744 465 (dbu)

What is left lies in the same place, x 150 to 200 and y 300 to 400, where
the shared buses enter column A's channel at y 331.8 from the hub.

4. Response chains kept straight (031)
======================================

The nets behind the markers of run 029 included a response chain of
``u_slice_3`` whose repeater stood in the channel at y 331.8 at x 174, so
the chain moved sideways in each channel on its way south. Run 031 gave
each held repeater whose driver stands within the same slice's width the
driver's x, in rounds down each chain (8,373 repeaters aligned). The
placed functional WNS improved to -124.7 ps, but the overflow rose to
17,453 (M6 12,958): the decode bus's markers rose from 6,468 to 8,971 and
those of ``u_slice_2``'s responses to 3,431, still in the channel at
y 331.8. The step was dropped, and run 029's placement went on to the
tree stage.

5. Clock tree and global route of run 029
=========================================

The tree stage ran unchanged on run 029's placement. Hold is met at both
corners with fewer buffers than in run 025, and setup after the tree's
repair at SS with ``scan_en`` low (read from the stage's database with
placement parasitics) is closer::

    cts: gated groups from 405.2 to 657.8 ps, ungated south 443.2 ps, hub 354.8 ps, 0 delayed, 304 late
    cts: registers 489.7 ps, slice pins 302.6 ps + 195.1 ps, gap 8.0 ps
    [INFO RSZ-0046] Found 8438 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8366 hold buffers.
    worst min slack at ss: 12.6 ps
    worst min slack at ff: 7.5 ps
    functional setup at ss, scan_en low: -90.2 ps
    tns max -4781.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 025
     - Run 029
   * - Top registers, mean (ps)
     - 549.3
     - 489.7
   * - Gated groups at the balance (ps)
     - 383.6 to 596.0
     - 405.2 to 657.8
   * - Setup after repair, scan_en low, SS (ps)
     - -104.8
     - -90.2
   * - Setup TNS after repair, scan_en low, SS (ps)
     - -22,911
     - -4,782
   * - Hold buffers inserted
     - 8,807
     - 8,366
   * - Hold after repair at SS, FF (ps)
     - +8.0, +8.4
     - +12.6, +7.5
   * - Global route overflow after the tree
     - 23,754
     - 13,618

The worst setup endpoints are ``head_pointer[21]`` (-86.9 ps) and a chain
input of ``u_slice_7`` (-86.8 ps). The latest gated group is 62 ps later
than in run 025, so the flow's lack of a step that makes a late group
earlier (review finding R8) weighs more here. The global route after the
tree overflows in the same place as the placement's, x 150 to 200 and
y 200 to 400, horizontal.
