First placement
===============

The first run of the whole design through detailed placement, at commit
880cdf8 with 8 threads (``make place``). The picture shows the cell density
over the placed die, with the staging rows below the north band and the
capture queue rows below them.

.. image:: place-1.png
   :width: 600

Outline
-------

The floorplan script derives the outline from the synthesized netlist. Its own
lines:

.. code-block:: text

   outline: cells 1232036 um2 + scan 256832 um2 (17694 flops) + ties 13724 um2 (1893 loads) + buffers 116789 um2 (8046)
   outline: + macros 757789 um2 = 2377170 um2 placed
   outline: / 0.52 = 4571480 um2, core 3024.00 x 1512.00 um (4572288 um2), die 3039.36 x 1527.12 um

The plan estimated about 3.3 mm2 and 2.6 x 1.3 mm. The netlist is 52,282 cells
with 17,710 flops against the plan's 31,000 and 10,000, so the die grew to
3.04 x 1.53 mm.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Utilization
     - 51.3%
   * - Density, north band / west corridor / staging channel / queue channel / east region
     - 39.5% / 17.3% / 55.4% / 49.3% / 41.2% (limit 65%)
   * - Global route estimate
     - overflow 0, Metal2 usage 38.8%
   * - Floorplan check
     - pass, scan chains not stitched yet (not a pass of that item)

Slack at the slow corner with ideal clocks, 5% derates and 3% uncertainty,
before timing repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``core_clk``
     - -2.04
     - -260.67
     - 209
   * - ``vo_hd_clk``
     - -0.03
     - -0.23
     - 8
   * - ``hclk``
     - 0.47
     - 0
     - 0
   * - ``vo_sd_clk``
     - 0.068
     - 0
     - 0
   * - ``cap_hd_clk``
     - 1.146
     - 0
     - 0

Cause
-----

The worst core paths are in the RTL, not the floorplan:

.. code-block:: text

   Startpoint: u_read_path.u_scheduler.alu_y[1]_sg13g2_dfrbpq_1_Q
   Endpoint: u_read_path.u_scheduler.alu_q[33]_sg13g2_dfrbpq_1_Q
             -2.04   slack (VIOLATED)
   Startpoint: g_capture[2].u_queue.skid_head[0]_sg13g2_dfrbpq_1_Q
   Endpoint: u_write_engine.remain[30]_sg13g2_dfrbpq_1_Q
             -1.89   slack (VIOLATED)

The scheduler's shared 34-bit subtractor is mapped as a ripple chain. The
write engine decides a burst from the capture queue head word, the queue
levels and its own line state in one cycle, about 30 gate levels. A separate
timing query on the placed database also showed the read-turn issue logic in
the scheduler (-0.68 ns) and the flag line entry decode in the motion
detector (-0.87 ns), which starts at the configuration register. The
``vo_hd_clk`` miss is the output reset port used as data by the output
queue's pointer reset, bounded at 5 ns.

Fix
---

The scheduler's subtract was split over two cycles and the write engine's
burst decision and the flag line entry decode were registered for the second
placement. The read-turn issue path was left as it was. Not checked in this run: hold, the fast corner, and anything after
placement.
