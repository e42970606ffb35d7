Guntur-FRC integration notes
============================

``guntur_frc`` is delivered to the chip top as one flat hard block in IHP
SG13G2. It has no partition inside, so all of its timing is closed at this
level. This note gives what you need to place it, feed it, clock it, time its
ports and test it. What is seen at the ports and in the registers is specified
in the Guntur-FRC interface, and the floorplan and clocking are derived in the
Guntur-FRC plan.

The figures below come from release 1.1 (commit d7d2f7c,
runs/release-1.1.rst). A figure that release 1.1 did not measure is marked as
coming from an earlier run. The hand-off views are now built from release 1.4
(build of commit d391665, runs/release-1.4.rst), whose clock trees, slacks
and IR drop are in its record and the README and were not carried into this
guide. Neither release is signed off, and the README lists what each misses.
Release 1.4 keeps every port, budget and clock of release 1.1. It delays the
glitch-free muxes' input-0 flops by about 1.8 ns at the slow corner
(Guntur-FRC plan, section Clock distribution), and its trees reach 3.65 to
3.92 ns at their greatest.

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
on the block's outputs is optimistic in them, by up to 3.5 ns before release
1.1 (not measured on release 1.1). Time those paths from the netlist and the
fast SPEF. ``make check-views`` holds each view to the database, and the
models' setup, hold and clock-to-output arcs to the block's own timing at a
few ports. On release 1.1 every view passes its check.
The constraint files are the block's own mode files below a header. Their port
budgets are placed with the procedure ``at_mean_arrival`` from the sign-off's
``sdc.tcl``, which they source, so read them where that installation is
present and in the block's scope.

Outline and pins
----------------

The block is a 2:1 rectangle of 3077.28 um by 1546.02 um (release 1.1)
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
x = 67.2 um. The 116 west pins are on Metal3 at a 13.02 um pitch (release
1.1). The west edge carries the AHB-Lite port, the seven clocks, the four
resets and the test ports. Its order is not frozen. The clocks and resets are
placed near the middle of the west edge, between the other AHB-Lite pins and
``hrdata``, to shorten the path to the core tree. In release 1.1 they span
y = 675 um to 806 um. In the second routed run they sat at the north end of
the edge.

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps (see
Power).

Power
-----

The block's grid is Metal1 rails under TopMetal1 straps that run north to
south over the whole height, with a Metal5 grid over each SRAM that reaches
its Metal4 supply pins. The TopMetal1 straps are 6 um wide and repeat every
75.6 um for each net, VSS and VDD alternating 37.8 um apart (40 straps a net,
first VSS centred at x = 26.58 um and first VDD at x = 64.38 um in release
1.1). They are the block's supply pins.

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

.. list-table:: Static IR drop, release 1.1 (estimate, see SRAM models)
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 0.149% (1.79 mV)
     - a core clock tree buffer at (1161, 791) um
   * - VSS
     - 0.120% (1.44 mV)
     - a core clock tree buffer at (1430, 787) um

The analysis is at 1.2 V with 125.9 mW, the power of the bench run
``test=workload`` in mode ``hd`` at the typical corner.

The specification allows 2.5% of the supply per rail. In a hierarchy the
drops of the levels add, so that limit is shared. The block takes 0.5% per
rail (6 mV at 1.2 V) from the TopMetal2 straps to its cells and leaves 2.0%
(24 mV) to the chip, from its supply to the TopMetal2 straps over the block.
The 0.149% measured on VDD in release 1.1 is under a third of the block's
share, which leaves room for a sparser strap grid than the one assumed. Only
the assumed grid has been analysed, so if your straps are further apart or
shifted, the feed points must be written with your pitch and offsets and the
drop analysed again. Note that the block's own sign-off still checks against
the whole 2.5%, so the 0.5% share is held by the reported figure, not by that
check.

Clocks and balancing
--------------------

Every clock enters on the west edge and drives one of four trees. The sink
counts are those of the release 1.1 clock report.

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
     - 988
     - ``hclk``
     - ``hclk``
     - ``test_clk``

``test_clk`` reaches each tree through a test mux selected by ``test_mode``.
The HD clocks pass their test mux and then input 0 of their glitch-free mux,
while the SD clocks enter input 1 directly, so an HD tree is about 0.25 ns
later than the same tree in SD at the slow corner (0.245 ns for the capture
tree and 0.266 ns for the output tree in release 1.1).

The port budgets count from the mean clock arrival at the block's registers,
so balance each block clock pin against your own flops with the mean arrival
given under Port budgets. The tables below give the late arrival of the rising
edge from the block's clock pin to every flop and SRAM clock pin (clock gates
are not counted as sinks), with the constraints' 5% late derate, on the routed
database with its extracted parasitics. Skew is the greatest arrival less the
least. The figures are those of the release 1.1 clock report
(``make clock-report``).

.. list-table:: Insertion delay and skew at the slow corner, release 1.1 (ns)
   :header-rows: 1

   * - Mode
     - Tree
     - Least
     - Mean
     - Greatest
     - Skew
   * - hd
     - core
     - 2.859
     - 3.325
     - 3.982
     - 1.123
   * - hd
     - capture
     - 2.631
     - 2.917
     - 3.433
     - 0.803
   * - hd
     - output
     - 2.519
     - 2.693
     - 3.046
     - 0.527
   * - hd
     - register
     - 2.149
     - 2.495
     - 3.278
     - 1.129
   * - sd
     - core
     - 2.859
     - 3.325
     - 3.982
     - 1.123
   * - sd
     - capture
     - 2.386
     - 2.672
     - 3.188
     - 0.803
   * - sd
     - output
     - 2.253
     - 2.427
     - 2.780
     - 0.527
   * - sd
     - register
     - 2.149
     - 2.495
     - 3.278
     - 1.129
   * - shift
     - core
     - 3.112
     - 3.579
     - 4.236
     - 1.123
   * - shift
     - capture
     - 2.884
     - 3.170
     - 3.686
     - 0.803
   * - shift
     - output
     - 2.772
     - 2.946
     - 3.299
     - 0.527
   * - shift
     - register
     - 2.403
     - 2.750
     - 3.532
     - 1.129

.. list-table:: Insertion delay and skew at the fast corner, release 1.1 (ns)
   :header-rows: 1

   * - Mode
     - Tree
     - Least
     - Mean
     - Greatest
     - Skew
   * - hd
     - core
     - 1.358
     - 1.557
     - 2.104
     - 0.746
   * - hd
     - capture
     - 1.180
     - 1.406
     - 1.784
     - 0.604
   * - hd
     - output
     - 1.199
     - 1.290
     - 1.514
     - 0.315
   * - hd
     - register
     - 0.979
     - 1.183
     - 1.785
     - 0.806
   * - sd
     - core
     - 1.358
     - 1.557
     - 2.104
     - 0.746
   * - sd
     - capture
     - 1.075
     - 1.301
     - 1.679
     - 0.604
   * - sd
     - output
     - 1.087
     - 1.178
     - 1.402
     - 0.315
   * - sd
     - register
     - 0.979
     - 1.183
     - 1.785
     - 0.806
   * - shift
     - core
     - 1.470
     - 1.669
     - 2.217
     - 0.746
   * - shift
     - capture
     - 1.292
     - 1.518
     - 1.896
     - 0.604
   * - shift
     - output
     - 1.312
     - 1.403
     - 1.627
     - 0.315
   * - shift
     - register
     - 1.091
     - 1.295
     - 1.897
     - 0.806

The specification asks for at most 0.6 ns of skew and 2.7 ns of insertion
delay per tree in every mode. At the slow corner of release 1.1 no tree meets
the insertion limit, and only the output tree meets the skew limit (0.527 ns).
The other trees have 0.803 ns (capture) to 1.129 ns (register) of skew. At
the fast corner every tree is within 2.7 ns, but only the output tree meets
the skew limit (0.315 ns). The capture tree misses it by 4 ps, the core tree
by 0.146 ns and the register tree by 0.206 ns.

Port budgets
------------

Each budget is the time that the chip takes outside the block, counted from
the mean clock arrival at the block's registers. An input budget is the
latest time after that edge at which valid data may reach the pin, and an
output budget is the time that the chip needs from the pin to its capturing
flop ahead of the next edge. Every minimum is 0 ns, so the chip must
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

The constraints take the mean arrival from the sign-off's own measurement.
In ``hd`` and ``sd`` of release 1.1 it lies 0.06 ns to 0.11 ns below the
clock report's mean in the tables under Clocks and balancing, so use the
figures below when you balance the block's clock pins.

.. list-table:: Mean arrival for the budgets, release 1.1 sign-off (ns)
   :header-rows: 1

   * - Clock
     - Modes
     - Slow corner
     - Fast corner
   * - ``core_clk``
     - ``hd``, ``sd``
     - 3.233
     - 1.449
   * - ``cap_hd_clk``
     - ``hd``
     - 2.839
     - 1.297
   * - ``cap_sd_clk``
     - ``sd``
     - 2.605
     - 1.198
   * - ``vo_hd_clk``
     - ``hd``
     - 2.611
     - 1.195
   * - ``vo_sd_clk``
     - ``sd``
     - 2.356
     - 1.090
   * - ``hclk``
     - ``hd``, ``sd``
     - 2.435
     - 1.096
   * - ``test_clk``
     - ``shift``
     - 3.378
     - 1.514

The sign-off of release 1.1 gives these worst slacks against the budgets.

.. list-table:: Worst port slack, release 1.1 sign-off (ns)
   :header-rows: 1

   * - Ports
     - Setup, slow, ``hd``
     - Setup, slow, ``sd``
     - Hold, fast, ``hd`` and ``sd``
   * - ``cap0_data`` to ``cap3_data``
     - 3.293
     - 10.798
     - 0.173
   * - ``m_axi_*`` inputs
     - -0.310
     - -0.310
     - 0.111
   * - ``m_axi_*`` outputs
     - 0.972
     - 0.972
     - 0.494
   * - ``vo0_data``, ``vo1_data``
     - 0.118
     - 3.558
     - 0.737
   * - AHB-Lite inputs
     - 0.151
     - 0.151
     - 0.247
   * - AHB-Lite outputs
     - 0.808
     - 0.808
     - 0.617

Six R-channel inputs miss their setup budget at the slow corner in ``hd`` and
``sd``. The worst is ``m_axi_rdata[95]`` by 0.310 ns, behind a 0.77 ns hold
delay cell at the pin, and ``m_axi_rdata[69]``, ``[85]``, ``[50]``, ``[68]``
and ``m_axi_rvalid`` miss by 0.043 ns or less. They are among the 39 setup
misses of release 1.1. Every other port meets its budgets in ``hd`` and ``sd``
at every corner. The AHB-Lite port meets them with the register port's wait
state. In ``shift`` every data port meets its budgets at every corner, and
the removal miss of ``core_rst_n`` is described under Scan. The worst output
hold in ``shift`` is 0.320 ns (``irq``, fast corner), so the ``hrdata`` hold
miss of the route-7 run (0.045 ns at the fast corner) is gone.

The sign-off also holds the clock of every port register to within 0.5 ns of
that mean (0.833 ns for ``cap_sd_clk`` and 1.2 ns for ``test_clk``). Release
1.1 misses this at the slow corner. The ``core_clk`` port registers reach
0.616 ns after the mean in ``hd`` and ``sd`` (102 of 694 over, worst
``r_beat_data[78]`` at 3.849 ns), and the ``cap_hd_clk`` ones 0.548 ns in
``hd`` (16 of 64 over). In ``shift``
the glitch-free muxes' reset synchronizers take ``test_clk`` 2.507 ns before
its mean at the slow corner and 1.623 ns before it at the typical corner (8 of
18,297 port registers over). Allow for these offsets when you time those ports
at the top.

Resets
------

The four resets ``core_rst_n``, ``cap_rst_n``, ``vo_rst_n`` and ``hresetn``
are active low. Each is asserted asynchronously and released inside the block
through a two-flop synchronizer in its own tree. The clocks of a domain must
run for its release. The register tree leaves reset two cycles of
``hclk`` after the pin rises, and the core tree four core cycles after it,
because it also waits for the clocked copy of its reset that the AXI4
protocol state sees. The capture and output trees leave it at most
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
   cleared only while both are asserted. That clears it at once, in the
   middle of any burst, so assert both together only while the AXI4
   interconnect is reset as well.
4. Program the registers and set ``CTRL.ENABLE``.

Any domain can later be reset alone, in mid-traffic, as the Guntur-FRC
interface describes in section Reset of one domain alone. ``core_rst_n``,
``cap_rst_n`` and ``vo_rst_n`` need no timing against any clock at the top,
because their release is synchronized inside. ``hresetn`` also releases the
AHB-Lite port flops directly, so you must release it synchronously to
``hclk``, as AHB-Lite requires, and time it at the top as an AHB-Lite input.
The constraints bound ``core_rst_n``, ``cap_rst_n`` and ``vo_rst_n`` to
5 ns from the pin, and give ``hresetn`` the budget of the other AHB-Lite
inputs (5.5 ns after ``hclk`` at the registers' mean arrival), with recovery
and removal timed on the port flops.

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
period. Its results on the release 1.1 netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mux
     - Narrowest pulse (ns)
     - Limit (ns)
   * - slow
     - capture
     - 6.614
     - 6.061
   * - slow
     - output
     - 3.238
     - 3.030
   * - fast
     - capture
     - 6.684
     - 6.061
   * - fast
     - output
     - 3.317
     - 3.030

Both corners use the flow's one extraction, so the fast corner's wire delays
rest on the nominal parasitics and not on minimum ones. The check passes at
both corners. The narrowest pulse at each mux is a low phase 0.12 ns to
0.13 ns (slow) or 0.05 ns (fast) short of half the HD clock's period, which is
about what the difference between rise and fall delays through the mux takes
off every phase. Every pulse stays at least 0.208 ns above its limit.

Scan
----

Every flop except the glitch-free mux flops is a scan flop, in eight chains
from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched at the clock
tree stage in placement order, one tree after another, with a lockup latch
wherever a chain passes to another tree. The clock gates open on ``scan_en``.
``build/guntur_frc/cts/scan_chains.rpt`` lists each chain's flops in shift
order.

.. list-table:: Chains, release 1.1
   :header-rows: 1

   * - Chains
     - Flops each
     - Trees
     - Lockup latches
   * - 0 to 5
     - 2,286
     - core
     - none
   * - 6
     - 2,286
     - core, then capture
     - 1
   * - 7
     - 2,287
     - capture, register, output
     - 2

The 18,289 scan flops of release 1.1 shift without loss and no chain inverts
(``make check-scan-shift``).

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

In the capture cycle every crossing between trees becomes a hold path. In
release 1.1 those paths meet hold at every corner in ``shift``. The second
routed run missed hold on them by up to 0.435 ns at the slow corner (2
endpoints) and 0.323 ns at the fast corner (38 endpoints). In release 1.1 one
endpoint inside the capture tree misses hold at the slow corner by 0.012 ns,
the capture flop ``g_capture[2].fe_wr_data[2]`` into its queue SRAM's data
pin, and it misses by the same amount in ``hd`` and ``sd``. The release of
``core_rst_n`` into the AXI reset synchronizer (``u_clock_reset.u_axi_reset``,
its ``meta`` and ``held`` flops) misses removal by 0.133 ns at the slow corner,
0.180 ns at the typical and 0.194 ns at the fast. Mask those endpoints in the
capture patterns of any test built on release 1.1.

The scan script keeps three kinds of flop away from the end of every chain:
synchronizer first stages, flops that capture SRAM read data and flops
without reset. A chain that ends on either of the last two reads unknown at
``scan_out`` in simulation after reset, as chain 2 did in the second routed
run and chain 7 in the route-7 run. In release 1.1 the four-state reset check
(``make check-reset-x``) passes, and every ``scan_out`` is known after reset.

SRAM models and estimates
-------------------------

The eight SRAMs are the kit's macros, placed from their abstracts. DRC and
LVS treat them as black boxes, so the clean DRC and LVS of release 1.1 do not
cover the SRAMs' insides. Their Liberty models exist at the slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -55 C) corners. The
fast model is 15 C colder than the cells' fast corner (-40 C), so the fast
corner mixes the two. Timing and the clock figures above therefore rest on
Liberty models at every corner and are not estimates.

Two figures rest on a typical-only or abstract SRAM model and are estimates:

- Power (125.9 mW, release 1.1) is computed at the typical corner only, and
  the SRAMs' share comes from the scalar internal power of their Liberty pins
  (0.12 mW for all eight).
- Static IR drop (0.149% on VDD and 0.120% on VSS, release 1.1) uses that
  power, and the SRAMs' own supply grids are not part of the analysis, since
  the layout holds only their abstracts.
