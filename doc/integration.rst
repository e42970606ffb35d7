Guntur-FRC integration notes
============================

``guntur_frc`` is delivered to the chip top as one flat hard block in IHP
SG13G2. It has no partition inside, so all of its timing is closed at this
level. This note gives what you need to place it, feed it, clock it, time its
ports and test it. What is seen at the ports and in the registers is specified
in the Guntur-FRC interface, and the floorplan and clocking are derived in the
Guntur-FRC plan.

The figures below come from the route-7 run (commit b7810ec,
runs/route-7.rst), the best routed database so far. It is not signed off,
and the README lists what it misses. A release run will give its own figures.

Views
-----

``make views`` writes the hand-off views from the finished database into
``build/guntur_frc/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``guntur_frc.gds``
   * - Abstract
     - ``guntur_frc.lef``
   * - Netlist without fill cells, without and with supply pins
     - ``guntur_frc.v``, ``guntur_frc_supply.v``
   * - Pin order as placed
     - ``guntur_frc.pins``
   * - Constraints, one file a mode
     - ``guntur_frc_hd.sdc``, ``guntur_frc_sd.sdc``, ``guntur_frc_shift.sdc``
   * - Parasitics
     - ``guntur_frc_slow.spef``, ``guntur_frc_typical.spef``,
       ``guntur_frc_fast.spef``
   * - Timing models, one a mode and corner
     - ``guntur_frc_MODE_CORNER.lib``

The three SPEF files hold one extraction with the kit's nominal rules, because
the kit gives its interconnect data at one corner only. The slow and fast files
scale every capacitance by 1.12 and 0.88, as the sign-off does, with the
resistance unchanged, so treat figures at those corners as estimates. The
timing models are written one mode and corner per session on that corner's
SPEF, without the driving cell, load, derates or clock uncertainty, so apply
your own. They carry only the latest clock-to-output of each output, so hold
on the block's outputs is optimistic by up to 3.5 ns in them: time those paths
from the netlist and the fast SPEF. ``make check-views`` holds each view to the
database, and the models' setup, hold and clock-to-output arcs to the block's
own timing at a few ports.
The constraint files are the block's own mode files below a header. Their port
budgets are placed with the procedure ``at_mean_arrival`` from the sign-off's
``sdc.tcl``, which they source, so read them where that installation is
present and in the block's scope.

Outline and pins
----------------

The block is a 2:1 rectangle of 3077.28 um by 1546.02 um (second routed run)
whose long edge faces north, toward the video hub. Signal pins are on the
north and west edges only. The order is written once, in the pin-order file
that the floorplan reads (``flow/guntur_frc.pins``), and the views write it
back from the placed pins as ``build/guntur_frc/views/guntur_frc.pins``. Take
the order from that file, since it is the one the layout has.

The north order is frozen by the hub and does not change between runs. Bits
run low to high from west to east inside every group.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Count
   * - Capture and read data, for k = 0 to 7
     - capture byte k (``cap0_data[7:0]``, ``cap0_data[15:8]``,
       ``cap1_data[7:0]`` and so on), then ``m_axi_rdata[16k+15:16k]``
     - 192
   * - Rest of the R channel
     - ``m_axi_rvalid``, ``rready``, ``rid``, ``rresp``, ``rlast``
     - 9
   * - AR channel
     - ``m_axi_arvalid``, ``arready``, ``arid``, ``araddr``, ``arlen``,
       ``arsize``, ``arburst``, ``arcache``, ``arprot``, ``arqos``
     - 62
   * - AW channel
     - as AR, with ``aw``
     - 62
   * - W channel
     - ``m_axi_wvalid``, ``wready``, ``wdata``, ``wstrb``, ``wlast``
     - 147
   * - B channel
     - ``m_axi_bvalid``, ``bready``, ``bid``, ``bresp``
     - 8
   * - Output lanes
     - ``vo0_data``, ``vo1_data``
     - 32

The 512 north pins are on Metal4 at a 5.76 um pitch, the first centred at
x = 67.2 um. The 116 west pins are on Metal3 at a 13.02 um pitch (second
routed run). The west edge carries the AHB-Lite port, the seven clocks, the
four resets and the test ports. Its order is not frozen. In the second routed
run the clocks and resets sat at the north end of the west edge. The flow now
puts them near its middle, between the other AHB-Lite pins and ``hrdata``, to
shorten the path to the core tree.

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps (see
Power).

Power
-----

The block's grid is Metal1 rails under TopMetal1 straps that run north to
south over the whole height, with a Metal5 grid over each SRAM that reaches
its Metal4 supply pins. The TopMetal1 straps are 6 um wide and repeat every
75.6 um for each net, VSS and VDD alternating 37.8 um apart (40 straps a net,
first VSS centred at x = 26.58 um and first VDD at x = 64.38 um in the second
routed run). They are the block's supply pins.

You feed the block from TopMetal2 straps that run east to west across it, with
a via array wherever a strap crosses a TopMetal1 strap of its own net.
TopMetal2 is left to the chip. The block draws no shape on it and its abstract
obstructs Metal1 to TopMetal1 only, so you can run your supply straps and
your own wiring on TopMetal2 anywhere over the block.

The static IR drop is analysed with the block fed only at those crossings.
``make power-sources`` writes the feed points into
``signoff/guntur_frc.power.toml`` from the placed DEF. It assumes chip straps
that alternate VDD and VSS every 100 um, VDD centred at y = 50 um and VSS at
y = 150 um, so each net's straps are 200 um apart. That gives 320 VDD and
280 VSS feed points.

.. list-table:: Static IR drop, second routed run (estimate, see SRAM models)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 0.101% (1.22 mV)
     - a clock tree load cell at (1817, 745) um
   * - VSS
     - 0.103% (1.23 mV)
     - a clock tree load cell at (984, 771) um

The analysis is at 1.2 V with 127.6 mW, the power of the bench run
``test=workload`` in mode ``hd`` at the typical corner.

The specification allows 2.5% of the supply per rail. In a hierarchy the
drops of the levels add, so that limit is shared. The block takes 0.5% per
rail (6 mV at 1.2 V) from the TopMetal2 straps to its cells and leaves 2.0%
(24 mV) to the chip, from its supply to the TopMetal2 straps over the block.
The measured 0.10% is a fifth of the block's share, which leaves room for a
sparser strap grid than the one assumed. Only the assumed grid has been
analysed, so if your straps are further apart or shifted, the feed points
must be written with your pitch and offsets and the drop analysed again. Note
that the block's own sign-off still checks against the whole 2.5%, so the
0.5% share is held by the reported figure, not by that check.

Clocks and balancing
--------------------

Every clock enters on the west edge and drives one of four trees.

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - Clock in ``hd``
     - Clock in ``sd``
     - Clock in ``shift``
   * - core
     - 15,335
     - ``core_clk``
     - ``core_clk``
     - ``test_clk``
   * - capture
     - 980
     - ``cap_hd_clk``
     - ``cap_sd_clk``
     - ``test_clk``
   * - output
     - 998
     - ``vo_hd_clk``
     - ``vo_sd_clk``
     - ``test_clk``
   * - register
     - 922
     - ``hclk``
     - ``hclk``
     - ``test_clk``

``test_clk`` reaches each tree through a test mux selected by ``test_mode``.
The HD clocks pass their test mux and then input 0 of their glitch-free mux,
while the SD clocks enter input 1 directly, so an HD tree is about 0.26 ns
later than the same tree in SD at the slow corner.

The port budgets count from the mean clock arrival at the block's registers,
so balance each block clock pin against your own flops with the mean
insertion delay below. The tables give the late arrival of the rising edge
from the block's clock pin to every flop and SRAM clock pin (clock gates are
not counted as sinks), with the constraints' 5% late derate, on the routed
database with its extracted parasitics. Skew is the greatest arrival less the
least. The figures are those of the route-7 run's clock report
(``make clock-report``).

.. list-table:: Insertion delay and skew at the slow corner, route-7 run (ns)
   :header-rows: 1

   * - Mode
     - Tree
     - Least
     - Mean
     - Greatest
     - Skew
   * - hd
     - core
     - 2.854
     - 3.298
     - 3.833
     - 0.979
   * - hd
     - capture
     - 2.648
     - 2.941
     - 3.414
     - 0.766
   * - hd
     - output
     - 2.447
     - 2.625
     - 3.077
     - 0.630
   * - hd
     - register
     - 2.200
     - 2.516
     - 3.098
     - 0.898
   * - sd
     - core
     - 2.854
     - 3.298
     - 3.833
     - 0.979
   * - sd
     - capture
     - 2.408
     - 2.702
     - 3.175
     - 0.766
   * - sd
     - output
     - 2.182
     - 2.360
     - 2.812
     - 0.630
   * - sd
     - register
     - 2.200
     - 2.516
     - 3.098
     - 0.898
   * - shift
     - core
     - 3.113
     - 3.556
     - 4.091
     - 0.979
   * - shift
     - capture
     - 2.910
     - 3.203
     - 3.676
     - 0.766
   * - shift
     - output
     - 2.705
     - 2.883
     - 3.335
     - 0.630
   * - shift
     - register
     - 2.463
     - 2.780
     - 3.361
     - 0.898

.. list-table:: Insertion delay and skew at the fast corner, route-7 run (ns)
   :header-rows: 1

   * - Mode
     - Tree
     - Least
     - Mean
     - Greatest
     - Skew
   * - hd
     - core
     - 1.348
     - 1.535
     - 1.940
     - 0.592
   * - hd
     - capture
     - 1.185
     - 1.415
     - 1.742
     - 0.557
   * - hd
     - output
     - 1.124
     - 1.219
     - 1.582
     - 0.458
   * - hd
     - register
     - 0.987
     - 1.176
     - 1.615
     - 0.627
   * - sd
     - core
     - 1.348
     - 1.535
     - 1.940
     - 0.592
   * - sd
     - capture
     - 1.083
     - 1.314
     - 1.640
     - 0.557
   * - sd
     - output
     - 1.011
     - 1.107
     - 1.470
     - 0.458
   * - sd
     - register
     - 0.987
     - 1.176
     - 1.615
     - 0.627
   * - shift
     - core
     - 1.463
     - 1.650
     - 2.056
     - 0.592
   * - shift
     - capture
     - 1.303
     - 1.533
     - 1.860
     - 0.557
   * - shift
     - output
     - 1.239
     - 1.334
     - 1.697
     - 0.458
   * - shift
     - register
     - 1.105
     - 1.294
     - 1.732
     - 0.627

The specification asks for at most 0.6 ns of skew and 2.7 ns of insertion
delay per tree in every mode. At the slow corner of the route-7 run no tree
meets either (skew 0.63 ns to 0.98 ns). At the fast corner only the register
tree misses the skew, by 27 ps.

Port budgets
------------

Each budget is the time that the chip takes outside the block, counted from
the mean clock arrival at the block's registers. An input budget is the
latest time after that edge at which valid data may reach the pin, and an output budget is the time that the chip needs from the pin to its
capturing flop ahead of the next edge. Every minimum is 0 ns, so the chip must
hold inputs until the edge and needs no hold time on outputs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``hd`` input, output (ns)
     - ``sd`` input, output (ns)
   * - ``cap0_data`` to ``cap3_data``
     - capture
     - 6.1, none
     - 12.5, none
   * - ``m_axi_*``
     - ``core_clk``
     - 3.1, 2.8
     - 3.1, 2.8
   * - ``vo0_data``, ``vo1_data``
     - output
     - none, 3.4
     - none, 6.9
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, and ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - ``hclk``
     - 5.5, 5.0
     - 5.5, 5.0

In ``shift`` every port has 12 ns in and out against ``test_clk``. In ``hd``
and ``sd`` the scan inputs are held low by the chip and ``scan_out`` is left
unread. The budgets assume a ``sg13g2_buf_4`` driving every input and 20 fF on
every output, which you must replace with your own drivers and wires when you
time the top. Setup uncertainty is 3% of each period, hold uncertainty 50 ps,
and cell and net delays are derated by 5% early and late.

With the register port's wait state the AHB-Lite port meets its budgets in
``hd`` and ``sd`` in the route-7 run. In ``shift`` the ``hrdata`` outputs
miss their 0 ns hold by up to 0.045 ns at the fast corner.

Resets
------

The four resets ``core_rst_n``, ``cap_rst_n``, ``vo_rst_n`` and ``hresetn``
are active low. Each is asserted asynchronously and released inside the block
through a two-flop synchronizer in its own tree. The clocks of a domain must
run for its release. The core and register trees leave reset two cycles of
their clock after the pin rises. The capture and output trees leave it at most
five cycles of the selected clock after the pin rises, because their
glitch-free mux restarts the tree clock first. In normal operation
the tree behind ``cap_rst_n`` or ``vo_rst_n`` gets no clock while that reset
is low.

Use this sequence at power-up:

1. Assert all four resets with ``test_mode`` and ``scan_en`` low.
2. Start the clocks. Both glitch-free muxes start on their HD inputs, because
   ``CTRL.SD`` is 0 after reset, so ``cap_hd_clk`` and ``vo_hd_clk`` must
   run.
3. Release the resets in any order. ``core_rst_n`` and ``hresetn`` must have
   been low together at least once, because the AXI4 protocol state is
   cleared only while both are asserted.
4. Program the registers and set ``CTRL.ENABLE``.

Any domain can later be reset alone, in mid-traffic, as the Guntur-FRC
interface describes in section Reset of one domain alone. ``core_rst_n``,
``cap_rst_n`` and ``vo_rst_n`` need no timing against any clock at the top,
because their release is synchronized inside. ``hresetn`` also releases the
AHB-Lite port flops directly, so you must release it synchronously to
``hclk``, as AHB-Lite requires, and time it at the top as an AHB-Lite input.
The constraints bound each reset to 5 ns from its pin.

Switching between HD and SD
---------------------------

Both glitch-free muxes follow ``CTRL.SD``, which also selects the lane
formats. To switch, write the new format's raster and camera registers and
``CTRL.SD`` over AHB-Lite, as the Guntur-FRC interface gives in section AHB-Lite
registers. The register block sends the select to both muxes at most once in
32 ``hclk`` cycles and always sends the last value written. Each mux takes
effect within 8 cycles of the slower of its two clocks.

Each mux drops its old input on two falling edges of that input's clock and
then enables the new input on two falling edges of the new clock. Both
inputs of a mux must therefore run throughout a switch. A mux whose old or
new input is stopped stops its tree until that clock runs again. With
``test_mode`` high both muxes pass input 0, which then carries ``test_clk``.

The switching check (``make check-mux-switch``) simulates twenty switches each
way under traffic on the routed netlist, with delays from its own parasitics,
and holds every pulse at each mux output to 45% of the faster input's
period. Its results on the second routed run's netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mux
     - Narrowest pulse (ns)
     - Limit (ns)
   * - slow
     - capture
     - 6.624
     - 6.061
   * - slow
     - output
     - 3.257
     - 3.030
   * - fast
     - capture
     - 6.704
     - 6.061
   * - fast
     - output
     - 3.307
     - 3.030

Both corners use the flow's one extraction, so the fast corner's wire delays
rest on the nominal parasitics and not on minimum ones. The narrowest pulse
in each case is an ordinary low phase, shortened by the difference between
rise and fall delays through the mux, and no switch produced a narrower one.

Scan
----

Every flop except the glitch-free mux flops is a scan flop, in eight chains
from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched at the clock
tree stage in placement order, one tree after another, with a lockup latch
wherever a chain passes to another tree. The clock gates open on ``scan_en``.
``build/guntur_frc/cts/scan_chains.rpt`` lists each chain's flops in shift
order.

.. list-table:: Chains, second routed run
   :header-rows: 1

   * - Chains
     - Flops each
     - Trees
     - Lockup latches
   * - 0 to 5
     - 2,277 (chain 0) or 2,278
     - core
     - none
   * - 6
     - 2,278
     - core, then capture
     - 1
   * - 7
     - 2,278
     - capture, register, output
     - 2

The 18,223 scan flops shift without loss and no chain inverts (``make
check-scan-shift`` on the second routed run).

.. list-table:: Test ports
   :header-rows: 1

   * - Port
     - Use
   * - ``test_mode``
     - high for the whole test, puts ``test_clk`` on all four trees and passes
       each reset pin straight past its synchronizers
   * - ``scan_en``
     - high to shift, low to capture
   * - ``test_clk``
     - shift and capture clock, 25 MHz (40 ns)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain inputs and outputs, 12 ns in and out against ``test_clk``

A test runs as follows:

1. With ``test_clk`` stopped, hold ``cap_sd_clk`` and ``vo_sd_clk`` low, stop
   the other functional clocks, release all four resets and raise
   ``test_mode``.
2. Shift with ``scan_en`` high. Drive ``scan_in`` and sample ``scan_out``
   away from the rising edge of ``test_clk``. A bit driven before rising edge
   t leaves a chain of L flops after edge t + L - 1.
3. Capture with ``scan_en`` low and one or more ``test_clk`` pulses. All four
   trees pulse together.
4. Shift the result out while the next pattern shifts in.

Keep the resets released during shift and capture, and change them only with
the test clock stopped, because in test mode a reset pin acts on its flops
directly. After a test, lower ``test_mode`` and ``scan_en`` and reset every
domain as at power-up before functional use.

In the capture cycle every crossing between trees becomes a hold path. In the
second routed run those paths miss hold by up to 0.435 ns at the slow corner
(2 endpoints) and 0.323 ns at the fast corner (38 endpoints), and the release of
``core_rst_n`` into its synchronizer misses removal by 0.415 ns at the slow
corner. Mask those endpoints in the capture patterns of any test built on that
run.

In the second routed run chain 2 ends on a flop that captures SRAM read data,
so ``scan_out[2]`` reads unknown in simulation once the core reset ends,
because that flop takes the SRAM's unwritten contents. The scan script now
keeps such flops, and synchronizer first stages, away from the end of every
chain. No routed run has confirmed that yet.

SRAM models and estimates
-------------------------

The eight SRAMs are the kit's macros, placed from their abstracts. DRC and
LVS treat them as black boxes, so the clean DRC and LVS of the second routed
run do not cover the SRAMs' insides. Their Liberty models exist at the slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -55 C) corners. The
fast model is 15 C colder than the cells' fast corner (-40 C), so the fast
corner mixes the two. Timing and the clock figures above therefore rest on
Liberty models at every corner and are not estimates.

Two figures rest on a typical-only or abstract SRAM model and are estimates:

- Power (127.6 mW, second routed run) is computed at the typical corner only,
  and the SRAMs' share comes from the scalar internal power of their Liberty
  pins (0.12 mW for all eight).
- Static IR drop (0.10% per rail, second routed run) uses that power, and the
  SRAMs' own supply grids are not part of the analysis, since the layout holds
  only their abstracts.
