ECO stage of 3936c86 on release 1.1
===================================

Release 1.1's stages up to routing (commit d7d2f7c, kept by their hashes)
were taken through the ECO stage of commit 3936c86, which keeps
``sg13g2_buf_1`` out of the repair and allows three antenna passes, and
through the finish stage, at 8 threads. The sign-off ran with ``--only
antenna,routing,lvs,parasitics,slack,electrical,clocks``. DRC, IR, gate
simulation and the own checks were not run on it.

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   fail setup/hd/slow_1p08V_125C: -0.60149 ns, cfg_cam_base[26]_sg13g2_dfrbpq_1_Q/Q
        to u_read_path.u_prefetch.page_a[50]_sg13g2_dfrbpq_1_Q/D; 12 of 37294 endpoints miss, by 2.177 ns in all
   fail hold/hd/slow_1p08V_125C: -0.011396 ns, g_capture[2].fe_wr_data[2] to g_capture[2].u_queue.u_ram.u_macro/A_DIN[2]
   fail removal/shift/fast_1p32V_m40C: -0.19461 ns, core_rst_n to u_clock_reset.u_axi_reset.meta_sg13g2_dfrbpq_1_Q/RESET_B
   fail capacitance/hd/slow_1p08V_125C: 4 pins over; worst hold37945/X 309.8 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, hd)
     - Release 1.1
     - This run
   * - setup, slow
     - -0.373 ns, 39 endpoints, TNS -4.69 ns
     - -0.601 ns, 12 endpoints, TNS -2.18 ns
   * - hold, slow
     - -0.012 ns, 1 endpoint
     - -0.011 ns, 1 endpoint
   * - slew, capacitance, fanout (slow)
     - 3, 5 and 0
     - 3, 4 and 0
   * - antennas
     - 1 net
     - none (three passes)
   * - LVS, routing, parasitics
     - pass
     - pass

Without the weak buffer the capture queue's read-valid paths met setup, and
the endpoints fell from 39 to 12. The worst path is now the one that the
routing stage already ended on: a configuration register behind the core
crossing's clock gate feeds the prefetch page registers through hold delay
cells that the clock tree stage's hold repair placed, because those gated
registers are clocked about 0.5 ns before the prefetch registers. No repair
after the clock tree stage removes hold cells, so this path needs the
gated branch's latency raised or the hold cells placed off the shared net.
Clock figures are as in release 1.1, since the trees are unchanged.
