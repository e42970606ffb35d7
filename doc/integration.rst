Guntur-FRC integration notes
============================

``guntur_frc`` is delivered as one hard block for the chip top. This note
gives what you need to place it, feed it, time it and test it. Its ports and
registers are specified in the Guntur-FRC interface, and its floorplan and
clocking in the Guntur-FRC plan.

Views
-----

``make gds`` builds every view from the repository into
``build/guntur_frc/finish``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``guntur_frc.gds``
   * - Abstract
     - ``guntur_frc.lef``
   * - Netlist, fill removed
     - ``guntur_frc.v``
   * - Parasitics (OpenRCX, the kit's rules)
     - ``guntur_frc.spef``
   * - Constraints, one file a mode
     - ``constraints/guntur_frc_hd.sdc``, ``_sd.sdc``, ``_shift.sdc``
   * - Pin order
     - ``flow/guntur_frc.pins``

No Liberty timing model is built yet. Until it is, time the block from its
netlist and SPEF.

Outline and pins
----------------

The block is a 2:1 rectangle whose long edge faces north, toward the video
hub. The die is 3054.72 um by 1534.68 um. The north edge carries, west to
east, the capture lanes interleaved byte by byte with the AXI read data, the
rest of AXI4, and the output lanes, in the order of ``flow/guntur_frc.pins``,
on Metal4. The AHB-Lite port, the clocks, the resets and the test ports are on
the west edge, on Metal3. Signals use Metal1 to Metal5 only. TopMetal2 is left
to the chip.

Power
-----

The supply pins are the block's TopMetal1 straps. They run north to south,
6 um wide, with VDD and VSS alternating every 37.8 um. The chip must cross
them with its own TopMetal2 straps and place a via array at every crossing of
like nets.

The static IR drop of the block is computed with the block fed only at such
crossings. The feed points assume TopMetal2 straps that run east to west
across the whole block and alternate VDD and VSS every 100 um, VDD at
y = 50 um and VSS at y = 150 um, and so on. ``make power-sources`` writes these
points into ``signoff/guntur_frc.power.toml``. If your grid is sparser, the drop
inside the block rises, so give the block's owners your strap pitch. The
specification's limit of 2.5% of the supply covers the block alone, so the
chip's own drop down to TopMetal2 comes on top of it.

Clocks and resets
-----------------

Every clock enters on the west edge. ``cap_hd_clk`` and ``cap_sd_clk`` share
one tree behind the capture mux, and ``vo_hd_clk`` and ``vo_sd_clk`` share one
behind the output mux. ``test_clk`` reaches all four trees through the test
muxes when ``test_mode`` is high. Switch a glitch-free mux only as the
interface describes.

The four resets are asserted asynchronously and released inside the block
through synchronizers, so they need no timing at the top beyond the 5 ns that
the constraints allow from each reset pin to its first synchronizer stage.

Scan
----

Eight scan chains run from ``scan_in[n]`` to ``scan_out[n]``. Hold
``test_mode`` high and the functional clocks stopped while you shift on
``test_clk``, and raise ``scan_en`` to shift. ``build/guntur_frc/cts/scan_chains.rpt``
lists each chain's flops in shift order.

Hierarchy
---------

The block is flat. There is no partition inside it, so there is no timing
across levels to close inside the block.
