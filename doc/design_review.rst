Design review
=============

The plan was reviewed before design work by reads that had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix, and the test or run that must cover it, with the result of
that test on the RTL as it stands.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Pair and phase came from different events, so a drifting camera showed
       a picture twice and a slipped pair was weighted as if adjacent
     - high
     - display time S = T_out - 2 P_cam + 32 L_out, pair straddling S, phase
       from the pair's own stamps (Guntur-FRC plan, section Ring ownership
       and phase)
     - bench run ``test=drift`` (passes)
   * - DR-2
     - Right-neighbour dilation broke the 17-cycle latency
     - high
     - causal dilation, W of 4, 8 or 16, turns of one segment
     - RTL assertion in ``pixel_path`` on the 9 + W latency, bench run
       ``test=motion`` (passes)
   * - DR-3
     - A core reset alone broke the AXI4 protocol
     - high
     - protocol state on its own reset, owed beats completed with zero
       strobes, stale responses discarded
     - bench run ``test=reset_core``, which holds a write and a read burst
       open across the reset (passes)
   * - DR-4
     - A one-sided reset corrupted a crossing
     - high
     - reset handshake on every crossing
     - bench runs ``test=reset_cap``, ``test=reset_core``, ``test=reset_vo``,
       ``test=reset_reg`` (all pass)
   * - DR-5
     - Nothing realigned the synthesizer with the raster
     - high
     - line and picture flags in the output queues, lanes discard or pad
     - bench runs ``test=reset_vo`` and ``test=reset_core`` (both pass)
   * - DR-6
     - SD line width leaked credits and misread the flag line
     - medium
     - credits move by the beats requested, flag line tapped at the
       programmed segments per line
     - bench run ``test=sd_mixed`` (passes)
   * - DR-7
     - Gray pointers wrapped badly on 48 entries
     - medium
     - middle 96 codes of the 7-bit Gray sequence
     - RTL assertion in ``output_queue`` over the workload run (passes)
   * - DR-8
     - Mixed SD cameras did not share a line count
     - medium
     - per-camera line count, black past it
     - bench run ``test=sd_mixed`` (passes)
   * - DR-9
     - The east region could not hold the east units
     - high
     - output queues spread over the north band and the top of the east
       region, per-region density check
     - first and second placement runs and the floorplan check (no region
       above 55%)
   * - DR-10
     - The output tree crosses the die
     - medium
     - Metal5 trunk with a non-default rule along the north band, common
       insertion target of about 2.3 ns
     - first clock tree run and the skew script (trial: insertion 3.8 to
       4.0 ns, not met)
   * - R2-1
     - The overtaking test checked only the bottom of the picture, so the
       writer could overwrite the top of picture A before it was read
     - high
     - the reader must also be at least 16 lines into its active lines, a
       reader in vertical blanking counts as line 0
     - bench run ``test=drift`` (passes)
   * - R2-2
     - A camera at the raster's own rate could lose every third picture
     - high
     - output pictures start just before their first active line, and the
       trail is shortened by 32 output lines
     - bench run ``test=workload`` with the raster's own rate (passes)
   * - R2-3
     - A core reset alone withdrew presented AXI4 requests
     - high
     - valid, ready and payload registers on the protocol-state reset;
       presented requests held until accepted
     - bench run ``test=reset_core`` (passes)
   * - R2-4
     - A capture reset in mid-burst left write data owed and stopped every
       camera
     - high
     - AW only when the burst's words are queued, open bursts closed at once
       with zero strobes
     - bench run ``test=reset_cap`` (passes)
   * - R2-5
     - No sign-off mode checked hold on the crossings during scan capture
     - medium
     - the ``shift`` constraints hold ``test_mode`` at 1 and leave
       ``scan_en`` free, so functional crossings between trees are checked
       for hold on ``test_clk`` at both corners
     - sign-off timing in ``shift`` at the fast corner (not run)
