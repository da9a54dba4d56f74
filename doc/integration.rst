..
   ============================================================================
   integration.rst
   Notes for integrating the block into the chip
   ============================================================================

===============================
Preshow-TMU Integration Notes
===============================

1. Block
========

Preshow-TMU is the probe-side tuple materializer of a hash-join engine, and
each of the accelerator's 16 join engines has one. It takes matches from the
engine's hash unit on two lanes, reads the matched build rows from its own
row store and delivers their projected fields, column by column, to the
engine's column writer. It is delivered as the hard block ``tmu`` on ASAP7,
an L-shaped layout that holds eight hardened slices with 64 SRAMs, clocked
at 1.0 GHz. Its ports, registers and behaviour are given in Preshow-TMU
Interface, and its design in Preshow-TMU Specification.

2. Clocks and Resets
====================

The block has two asynchronous clocks, listed in the following table.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.0 GHz
     - Core, every data port
   * - ``hclk``
     - 500 MHz
     - AHB-Lite port only

In scan shift both clocks run at 100 MHz. The resets must be driven as
follows.

- At power-up, ``rst_n`` and ``hresetn`` must be low together for at least
  8 cycles of the slower clock (16 ns of ``hclk``), with both clocks
  running. Only a reset of both domains together returns the committed
  register set and the snapshot registers to their reset values
  (Preshow-TMU Interface, section 7.3).
- ``rst_n`` may be asserted and released asynchronously. It must stay low
  for at least 8 ``clk`` cycles while ``clk`` runs.
- ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
  requires. It must stay low for at least 8 ``hclk`` cycles while ``hclk``
  runs.
- Either reset may be applied alone. A core reset loses the rows in flight,
  and the block raises its ready signals only after it has reloaded the
  committed descriptors. A fabric reset leaves the traffic running. The full
  rules are given in Preshow-TMU Interface, section 7.

3. Port Timing
==============

The block is built against the port budgets given in the following table.
Each delay is the time outside the block, counted from the mean clock
arrival at all of the block's registers (macros aside), and the last column
is what remains inside the block after the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
     - Left inside the block
   * - ``hash0_*``, ``hash1_*``, ``build_*``
     - Notch
     - ``clk``
     - 400 ps
     - 570 ps
   * - ``col0_*``, ``col1_*``
     - South
     - ``clk``
     - 500 ps
     - 470 ps
   * - ``ahb_*``
     - West
     - ``hclk``
     - 1.0 ns
     - 940 ps

Every input is constrained as driven by a ``BUFx4_ASAP7_75t_R`` cell and
every output as loaded with 4 fF. Every output is driven from a register.
The block's clock latency to its registers (its Liberty views give it)
must be balanced by the chip's clock tree, so that the neighbours' registers
see the edge at the time the budgets assume. ``rst_n`` is asynchronous and
has no budget. The scan ports are timed in shift mode only.

4. AHB-Lite Subset
==================

The register port is a 32-bit AHB-Lite subordinate with a 4 KB window
(``ahb_haddr`` is 12 bits). It supports the following subset.

- Only word transfers (``ahb_hsize`` of ``3'b010``) at aligned addresses.
  Other sizes, misaligned and unmapped addresses, and writes to read-only
  registers get an ERROR response.
- There are no HBURST, HPROT or HMASTLOCK ports. A burst is taken as a
  series of single word transfers.
- An OKAY response has no wait state. An ERROR response takes two cycles,
  with ``ahb_hreadyout`` low in the first.
- While ``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
  low. A transfer in the first ``hclk`` cycle after the release is
  accepted.

The register map is given in Preshow-TMU Interface, section 5.

5. Programming
==============

5.1 Start-up
------------

After the power-up reset, software reads ``ID`` to learn the number of
slices and F (bits 7:0), and waits until ``STATUS`` reads 0. The core has
then loaded the reset descriptors and accepts matches.

5.2 Descriptor commit
---------------------

Descriptors, the engine ID and the flush interval take effect only through
a commit, as follows.

1. Write ``ENGINE``, ``FLUSH`` and ``DESC0`` to ``DESCi`` for the last
   extractor (i = F-1). These are staging registers.
2. Write 1 to ``CONTROL`` bit 0 (COMMIT). An ERROR response means that a
   commit or reload is still open. Poll ``STATUS`` and write again.
3. Poll ``STATUS`` until COMMIT_BUSY and RELOAD both read 0. The new set is
   then in force.

During a commit the lanes stall (``hash0_ready`` and ``hash1_ready`` low)
while the core extracts every accepted row with the old set. The build port
keeps working. The staging registers may be written again as soon as the
COMMIT write has completed, because the commit uses the set taken at that
write.

5.3 Stall counters
------------------

The eight stall counters are read through a snapshot, as follows.

1. Write 1 to ``CONTROL`` bit 1 (SNAPSHOT).
2. Poll ``STATUS`` until SNAPSHOT_BUSY reads 0.
3. Read ``COUNT0`` to ``COUNT7``.

A SNAPSHOT write or a counter read gets an ERROR response while
SNAPSHOT_BUSY or CORE_RESET is high. The counters are 32 bits wide, wrap,
and are cleared by a core reset. A core reset alone keeps the snapshot
registers, so a counter read made before CORE_RESET shows returns the
snapshot taken before the reset.

6. Scan
=======

The block has full scan on the ports listed in the following table.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - Shift enable, and the test enable of every clock gate. Low in
       functional mode.
   * - ``scan_in``
     - 296
     - Chain inputs
   * - ``scan_out``
     - 296
     - Chain outputs

Bits 0 to 223 carry the slices' chains, chain j of slice k on bit
``k*28 + j``. Bits 224 to 295 carry the top's own chains, and bits 294 and
295 hold the fabric clock's flops. Chains hold at
most 250 flops and never mix ``clk`` and ``hclk``. Shift runs at 100 MHz on
both clocks with ``scan_en`` high. The ASAP7 scan flop has only an inverted
output, so a chain may invert the shifted data, and test patterns must take
each chain's polarity from its chain list.

7. Power
========

Sign-off's power analysis at TT gives each slice 37.7 mW with its eight
SRAMs (run 043), and the whole block 333.0 mW, of which 31.4 mW is in the
top's own cells (run 045). The SRAMs' share rests on their typical-only
model, and the top's figure on the slices' abstracts, so both are
estimates. The specification's early estimate (section 7.3) was 182 mW.

The block is fed from bump pads of 16 um on a 50 um pitch for each rail over
the whole L, on M9, about 86 bumps a rail. Its static IR-drop budget is 2.5%
of the supply, counted from the bumps, of which 0.5% is in the slices and
2.0% at the top. Any drop in the package and bumps comes on top and belongs
to the chip's own budget.

8. Floorplan and Pins
=====================

The block is an L inside a 520 x 650 um bounding box. The notch at the
northeast corner, 208 x 292.5 um from x 312 and y 357.5 to the box's corner, is
left for the engine's hash unit. The block uses every routing layer up to
M9, so chip-level wires must go around it.

The ports are placed on the edges given in the following table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``hash0_*``, ``hash1_*``, ``build_*``, ``clk``, ``rst_n``
     - Inner edges of the notch, near its inner corner (x 312, y 357.5)
   * - ``col0_*``, ``col1_*``, ``scan_*``
     - South edge, with the column-writer ports centred under the middle
       slice column (x 197.6 to 345.6)
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - West edge, between y 0 and 85

The hash unit's lane and build registers should sit close to the notch's
inner corner to keep within the 400 ps budget.

9. Hand-off Views
=================

``make`` writes the hand-off views of both levels under
``build/handoff/``: those of the frozen design in ``tmu_slice/`` and
``tmu/``, and those of the sign-extension ECO in ``eco/tmu_slice/`` and
``eco/tmu/``. The ECO's top folder holds the same netlist, abstract and
SPEF as the frozen one, since the top's own layout does not change; its
GDS carries the ECO slice's layout, and its Liberty views are written over
the ECO slice's views. The views are listed in the following table.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of ``tmu`` with its eight slices, and of ``tmu_slice``
   * - LEF
     - Abstract with outline, pins and obstructions. The slice's
       obstructions cover its whole outline on M1 to M6, the layers that it
       routes on, so that the top routes over it only on M7. The block's
       obstructions cover the L on every layer and leave the notch free,
       and its supply pins are the M8 and M9 straps that the bumps land on
   * - Liberty
     - Timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), one file for each corner, each written in a session of its
       own from the ``func`` constraints without a driver on the clock
       ports
   * - Netlist
     - Final Verilog netlist of each level
   * - SPEF
     - Extracted parasitics of each level, one file for each of SS, TT and
       FF. The kit has one set of extraction rules, so the three files of
       a level hold the same extraction
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes, kept in the
       repository under ``constraints/``. The slice's functional SDC
       sources ``tmu_slice_ports.sdc`` from its own folder. The port SDCs
       of both levels source the sign-off command's installed helper
       (``/opt/signoff/sdc.tcl``) for the mean clock arrival. A session
       that times the routed block must set ``clock_tree_built`` to 1
       before it reads the SDC, or the clocks stay ideal
   * - Port budgets
     - ``tmu_slice_ports.sdc``: the slice's input and output delays, its
       drivers and loads, counted from the mean clock arrival at all of its
       registers (macros aside), which the helper ``sdc.tcl`` measures
       (section 3)
   * - ECO change list
     - ``eco/tmu_slice/changes.txt``: the instances and nets that the
       sign-extension ECO added, removed, reconnected or routed again in
       the slice, written by the ECO stage's check against the frozen
       slice

10. Sign-Extension ECO
======================

The ECO adds sign extension of 1-, 2- and 4-byte fields, selected by the
descriptor bit that each extractor carries to its output register
(``field_sign_out``); Preshow-TMU Interface gives the rule. It is taken on
the signed-off slice's routed layout and keeps its outline, pins and macro
placement, so the slice's abstract and the top's layout, netlist, pins and
bumps do not change. The integrator swaps the eight slices' GDS and timing
views for those under ``build/handoff/eco/tmu_slice/`` and takes the top's
GDS and Liberty views from ``build/handoff/eco/tmu/``.

``changes.txt`` lists, against the frozen slice, the instances added and
removed, the nets added, removed and reconnected, the nets routed again,
and the fill cells changed. The slice's port budgets and clock latency
target are those of the frozen slice; its Liberty views give the ECO
slice's own arcs and latency.

Figures of both designs that rest on the SRAMs' typical-only model (power
in the SRAMs, and their timing at SS and FF, which takes the typical
view with a 10% derate), and the top's figures that rest
on the slices' abstracts and views rather than on their layout, are
estimates. Flat timing of both levels (``make flat-timing``) times the
slices' netlists and SPEF in place of their views.
