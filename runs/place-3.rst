Third placement
===============

The whole design through detailed placement at commit 69ad763, 8 threads
(``make place BUILD_ROOT=...``), after the core paths were cut in the RTL and
each macro row was given an 80 um channel between its two macros.

.. image:: place-3.png
   :width: 600

.. code-block:: text

   outline: cells 1275774 um2 + scan 264510 um2 (18223 flops) + ties 17600 um2 (2427 loads) + buffers 120186 um2 (8280)
   outline: + macros 757789 um2 = 2435858 um2 placed
   outline: / 0.52 = 4684343 um2, core 3061.92 x 1530.90 um (4687493 um2), die 3077.28 x 1546.02 um
   macro rows: staging channel 346.16 um, queue channel 350.65 um, band 300.80 um
   Design area 2393806 um^2 51% utilization.

Cause and fix
-------------

The second placement missed by 1.13 ns on the core clock, and a run at the
next commit by 1.41 ns. The failing endpoints fell into a few families: the
motion detector's 240-way flag insert decode behind the SD select (-1.41 ns,
237 endpoints), the capture queue head through the write engine's
``cq_ready`` into the queue's level (-0.99 ns), the scheduler's 32-bit time
counter (-0.19 ns) and its line position update (-0.17 ns). Each was cut in
the RTL with the unit ports kept cycle-exact, as commit a259b94 describes.

The first routed run (:doc:`route-1`) showed that north-south wires went
round the east end of the macro rows, so the two macros of each row were
moved 80 um apart.

Results
-------

Slack at the slow corner with ideal clocks, 5% derates and 3% uncertainty,
after placement and before timing repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS before (ns)
     - WNS now (ns)
     - TNS now (ns)
     - Failing now
   * - ``core_clk``
     - -1.41
     - -0.083
     - -0.552
     - 16
   * - ``vo_hd_clk``
     - 0.40
     - -1.252
     - -132.556
     - 163
   * - ``vo_sd_clk``
     - 0.483
     - -1.348
     - -149.184
     - 176
   * - ``hclk``
     - 0.728
     - 0.856
     - 0
     - 0
   * - ``cap_hd_clk``
     - 0.398
     - 1.169
     - 0
     - 0

The output clock misses are recovery paths from the ``vo_rst_n`` port through
the reset synchronizer's test bypass to the output queue and lane registers,
held to the 5 ns reset bound. The bypass conducts only with ``test_mode``
high, which the merged constraints leave free, so these paths do not exist in
the ``hd`` and ``sd`` modes. They are left to the timing repair of the clock
tree and global routing stages.

Timed with each sign-off mode's own constraints on the same placed database
(ideal clocks, placement parasitics, slow corner), the output clock misses
are gone and one core endpoint misses, the prefetch path from ``grant_read``
to ``ar_req_addr``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Core WNS (ns)
     - Core TNS (ns)
     - Failing endpoints, every clock
   * - ``hd``
     - -0.083
     - -0.083
     - 1
   * - ``sd``
     - -0.083
     - -0.083
     - 1

Cells at synthesis are 53,742 (18,239 flops). Utilization is 51%, and the
region densities are 43.7% (north band), 4.6% (west corridor), 51.2%
(staging channel), 49.1% (queue channel) and 40.7% (east region). The global
route estimate has no overflow (19.4% of the resources used).
