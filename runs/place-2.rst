Second placement
================

The whole design through detailed placement at commit a4377d6, 8 threads
(``make place``), after the scheduler's engine subtract was split over two
cycles, the write engine's burst decision was registered and the flag line
entry decode was registered.

.. image:: place-2.png
   :width: 600

.. code-block:: text

   outline: cells 1248070 um2 + scan 261491 um2 (18015 flops) + ties 13724 um2 (1893 loads) + buffers 117980 um2 (8128)
   outline: + macros 757789 um2 = 2399053 um2 placed
   outline: / 0.52 = 4613564 um2, core 3039.36 x 1519.56 um (4618490 um2), die 3054.72 x 1534.68 um

Results
-------

Slack at the slow corner with ideal clocks, 5% derates and 3% uncertainty,
before timing repair, against the first placement:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS first (ns)
     - WNS second (ns)
     - TNS second (ns)
     - Failing second
   * - ``core_clk``
     - -2.04
     - -1.127
     - -350.05
     - 1562
   * - ``vo_hd_clk``
     - -0.03
     - 0.326
     - 0
     - 0
   * - ``vo_sd_clk``
     - 0.068
     - 0.112
     - 0
     - 0
   * - ``hclk``
     - 0.47
     - 0.735
     - 0
     - 0
   * - ``cap_hd_clk``
     - 1.146
     - 1.017
     - 0
     - 0

Cells at synthesis went from 52,282 to 52,624 (18,031 flops). Utilization is
51%, and the region densities are 41.0% (north band), 17.3% (west corridor),
54.8% (staging channel), 44.1% (queue channel) and 42.1% (east region). The
placement checks pass. Mode ``sd`` was not timed apart in this run.

The worst core WNS improved by 0.9 ns but is still short of the -0.35 ns
target, and more endpoints fail:

.. code-block:: text

   Startpoint: g_capture[0].u_queue.skid_head[0]_sg13g2_dfrbpq_1_Q
   Endpoint: cq_level[26]_sg13g2_dfrbpq_1_Q
             -1.13   slack (VIOLATED)
   Startpoint: g_capture[0].u_queue.skid_head[0]_sg13g2_dfrbpq_1_Q
   Endpoint: g_capture[2].u_queue.rd_valid_sg13g2_dfrbpq_1_Q
             -1.07   slack (VIOLATED)

Cause
-----

The path leaves the capture queue's head word, decodes it in the write engine
(``head_marker``, ``job_pad``, ``discard_stop``) into ``cq_ready``, and comes
back into the queue, where ``rd_level`` subtracts the word popped in the same
cycle. The next fix is to take ``cq_ready`` from flops only (the head decode
registered one cycle ahead, as the burst decision already is) or to stop
subtracting the current pop in ``rd_level``. Neither was made in this run.
Not checked: hold, the fast corner, mode ``sd``, and anything after
placement.
