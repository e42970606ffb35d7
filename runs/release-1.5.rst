Release 1.5 run
===============

``make gds`` from an empty build folder at 12 threads in a clone of commit
9d4496d, then ``make signoff RECORD=1``, with ``make views-write check-views
views-bad`` beside it on the same build. The stages ran from 17:22 UTC:
synthesis to placement in 21 minutes, the clock tree stage in 17, routing
from 18:00 to 19:24 (84 minutes), the ECO stage until 20:03 (39 minutes),
and the GDS at 20:04, 2 hours 42 minutes in all. The sign-off ran from 20:08
to 20:35 at commit 0db651a, which changes only documents against 9d4496d, so
every stage was kept.

The run carries the mends of nine design faults against release 1.4, and
two changes that the mends needed:

- The floorplan keeps the outline derived at the RTL freeze, which the
  specification's die area limit holds. The mends grew the netlist to
  2,502,049 um2 placed (18,882 flops), which derived again would give a die
  of 3115.20 x 1564.92 um, over that limit. The kept core is 53.4% full by
  the floorplan's estimate.
- The flow runs at 12 threads instead of 8.

Three earlier starts of this run were stopped and the RTL or constraints
changed before the next (commit messages 06cc1ba, 8aa7238 and faa4f06):

- The placement timed the read scheduler's new background multiply at
  -2.87 ns and the trail difference at -1.27 ns (ripple adds of 30 bits
  behind a bit select), and the test-mode bypass of the core reset at
  -1.94 ns behind an AND that synthesis had merged into the tree's root.
  The products became unsigned shift-and-add steps, the difference is taken
  in two halves, and a third reset synchronizer releases the core tree.
- The place and route constraints bounded ``hresetn`` into the AXI4
  protocol flops, which it reaches through the test-mode bypass, by the
  core_clk crossing bound after its new 5.5 ns input delay (-0.73 ns after
  placement). They now take one hclk period plus the 5 ns reset bound.
- The floorplan derived the outline again from the grown netlist (see
  above).

Design faults mended
--------------------

The RTL and constraints changed for nine faults. Each has a test that failed
on the RTL of release 1.4 and passes on this commit (bench runs on
``signoff run --only bench``, with the line that each printed before the
mend):

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, and what it printed before the mend
   * - A picture start whose decision came after 31 core cycles was dropped
       uncounted, and the late decision then took a complete slot (WE-1)
     - the write engine holds a start marker until its decision, with a
       bench assertion that none waits 511 cycles
     - ``test=motion``, four genlocked cameras: ``camera 0: 2 of 2 genlocked
       pictures neither completed nor counted as slips``
   * - A picture whose last line ended short was written only with the next
       picture's words and was then abandoned
     - each capture queue signals its end and abort markers through a toggle
       synchronizer, and the write engine lets a burst start on fewer words
       while such a marker is queued
     - ``test=long_line``, last line of 6 samples: ``camera 0: 1 of 6
       pictures with a short last line complete``
   * - Interlaced raster with HD cameras: slot A was overwritten at the top
       before the second field read it (SCH-3)
     - overtaking only when ``CTRL.SD`` equals ``CTRL.INTERLACED``
     - ``test=mode_switch``: ``no pair of complete pictures explains camera 0
       picture line 1``
   * - A camera at the raster's rate slipped every second picture with 12
       blanking lines (SCH-4), and one in three when its active time was
       short against E (SCH-6)
     - the reader may follow the writer's picture, and each camera's trail is
       D = max(32, E + 19 - A_cam / L_out) lines
     - ``test=drift``: ``camera 0 at the raster's own rate, starting on raster
       line 12, slipped 1 pictures``, and ``camera 0 at the raster's picture
       rate with a short active time, starting on raster line 32, slipped 1
       pictures`` (the second on the trail of a fixed 32 lines)
   * - Past line E with the synthesizer still reading, the reader counted as
       line 0 and a picture slipped (SCH-5)
     - the reader counts as line E
     - ``test=drift``, reads slowed: ``camera 2 at the raster's own rate,
       starting on raster line 24, slipped 1 pictures``
   * - After a register write during an output reset the raster started on
       the configuration from before the write
     - each word crossing acknowledges the first snapshot after its
       destination's reset without loading it, and the raster starts only
       into an odd cycle
     - ``test=reset_vo``, first phase: ``lane 0: expected 0xabab, seen
       0x8080 (line 48, h 199, camera 0)``
   * - The assertion "more than eight write bursts outstanding" fired on
       legal B stalls
     - the assertion allows for the response that retires in that cycle
     - ``test=axi_errors``, held B responses: ``Assertion failed ... more
       than eight write bursts outstanding``
   * - A core reset alone reached the AXI4 protocol flops through logic
       (RST-1), and a copy of it that sampled the pin missed a pulse shorter
       than a cycle (RST-2)
     - every flop that the master reads is cleared by a copy of the core
       reset taken from the core synchronizer on a clock edge, and the core
       tree leaves reset with that copy
     - ``make check-reset-paths``: 1,389 paths on release 1.4's RTL; and
       ``test=reset_core``, a 2 ns pulse between edges: ``new AW request
       presented during core reset recovery`` with the copy on the pin
   * - ``hresetn`` had a 0 ns input delay, a 5 ns bound and no removal check,
       though it clears the register port flops directly
     - 5.5 ns and 0 ns of input delay at the registers' mean arrival,
       recovery and removal timed on the port flops, removal false only into
       the register tree's synchronizer
     - ``make check-hresetn-timing``: 132 checks missing or off budget with
       the former constraints

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL guntur_frc (not signed off): 24 passed; failed: slack, clocks; open: electrical, goals

The slack and clocks misses of this build were then entered in
``signoff/pending`` (commit 57a2cbd), and ``signoff run --only
slack,clocks,electrical`` on the same build then gave SIGNOFF PARTIAL with
all three open. Passed: design, size, placement, bench
(21 of 21), structure, grid, antenna, equivalence, crossings, coverage (lines
98.8%, branches 97.6%), parasitics, corners, power (144.3 mW), macros,
constraints, exceptions, SDC, routing, gate simulation (24 of 24), LVS,
mutants (29 of 30 and 19 of 20), IR drop (0.238% on VDD, 0.106% on VSS) and
DRC (without the kit's extra rules).

.. code-block:: text

   fail recovery/hd/slow_1p08V_125C: -0.26765 ns (at least 0), hresetn to hrdata_sg13g2_dfrbpq_1_Q_27/RESET_B
   fail setup/hd/slow_1p08V_125C: -0.91102 ns (at least 0), u_read_path.u_scheduler.engine_cam[1]_sg13g2_dfrbpq_1_Q/Q
        to core_stat[63]_sg13g2_dfrbpq_1_Q/D; 106 of 38474 endpoints miss, by 27.9 ns in all
   fail removal/shift/fast_1p32V_m40C: -0.029619 ns (at least 0), hresetn to u_clock_reset.u_reg_reset.meta_sg13g2_dfrbpq_1_Q/RESET_B
   fail port_skew/shift/slow_1p08V_125C/test_clk: 1.311 ns (at most 1.2), u_clock_reset.u_cap_mux.u_reset0.meta_sg13g2_dfrbpq_1_Q/CLK
        at 2.705, mean 4.016; 2 of 18890 port registers over
   fail slew/hd/slow_1p08V_125C: 2 pins over; worst reg_core_cfg[186]_sg13g2_inv_1_Y_A_sg13g2_dfrbpq_1_Q/D 6.272 ns (at most 2.507)
   fail capacitance/hd/slow_1p08V_125C: 2 pins over; worst reg_core_cfg[186]_sg13g2_inv_1_Y_A_sg13g2_dfrbpq_1_Q_D_sg13g2_a22oi_1_Y/Y
        487.9 fF (at most 300), hrdata_sg13g2_dfrbpq_1_Q_19/Q 312.8 fF (at most 300)
   fail bench_capture_mpixel_per_s: 284.6 (at least 288)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.4 (d391665)
     - Release 1.5 (9d4496d)
   * - setup, hd and sd, slow
     - passes (0.033 ns)
     - -0.911 ns, 106 endpoints, TNS -27.9 ns
   * - setup, typical and fast
     - 1.576 and 2.311 ns
     - 1.327 and 2.173 ns
   * - hold, every mode and corner
     - passes (worst 0.080 ns, fast)
     - passes (worst 0.014 ns, shift, fast)
   * - recovery and removal
     - pass
     - recovery -0.268 ns (hd and sd, slow, one port flop); removal in
       shift -0.007 to -0.030 ns (2 endpoints)
   * - slew, capacitance, fanout (hd, slow)
     - 2, 4 and 0 pins
     - 2, 2 and 0 pins
   * - clock pin slew, typical
     - passes (87 ps)
     - passes (72 ps)
   * - port register skew
     - passes (worst 0.272 ns, hclk; test_clk 0.761 ns)
     - hclk 0.483 ns; test_clk 1.311 ns in shift (limit 1.2)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - IR drop
     - 0.232% (VDD), 0.097% (VSS)
     - 0.238% (VDD), 0.106% (VSS)
   * - power, wire length
     - 125.9 mW, 5.88 m
     - 144.3 mW on the new workload, 6.38 m

Power rises mainly with the workload, which now keeps the capture queues
backlogged and drives a 288 Mpixel/s raster (bench run ``test=workload``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mux pulse width
     - PASS at both corners: slow 3.247 ns (output mux, limit 3.030) and
       6.614 ns (capture mux, limit 6.061); fast 3.328 and 6.695 ns
   * - reset check, scan shift
     - PASS, PASS
   * - reset paths, hresetn timing
     - PASS, PASS
   * - floorplan check
     - PASS (52.6%, every region at or under 58.3%)
   * - clock report
     - FAIL, see below
   * - bad cases
     - each rejected but the mux pulse-width check's, which could not run
       because its synthesis of the clock unit lacked ``sync_bit``. After
       that fix (00f626b) it was run again on the same build and is
       rejected at both corners.

Clock trees from ``make clock-report`` (least, mean and greatest insertion,
and skew, in ns):

.. list-table::
   :header-rows: 1

   * - Tree
     - hd, slow
     - hd, fast skew
   * - core
     - 3.463, 3.868, 4.719, skew 1.256
     - 0.788
   * - capture
     - 3.997, 4.204, 4.761, skew 0.765
     - passes
   * - output
     - 3.396, 3.562, 3.924, skew 0.527
     - passes
   * - register
     - 3.969, 4.230, 4.782, skew 0.813
     - passes

Diagnosis
---------

The worst setup path is the read scheduler's slip count. At each committed
start decision the count of the engine's camera is selected from four,
incremented over 16 bits and written back, and the status word reads it.
The engine's camera select drives that mux from across the scheduler
(``engine_cam[0]`` nor2b, 1.03 ns), and the increment's carry chain follows.
The staging and capture queue read-capture flops miss by up to 0.39 ns on
the ECO stage's measure, because their clock arrives up to 1.45 ns before
the SRAM's. The recovery miss is the 5.5 ns AHB-Lite budget that ``hresetn``
now has, on one of the 66 port flops, and the removal misses in shift are
its path into the register tree's synchronizer, which only the sign-off
modes ``hd`` and ``sd`` leave untimed for hold. The clock trees came out
later on every tree than in release 1.4, with the core tree's skew at
1.256 ns; this run's netlist is 2.7% larger in the same outline, and the
flow ran at 12 threads. None of these was worked on in this run.

Not run or not checked
----------------------

- The ``--release`` sign-off was not run.
- The sign-off found no ``../shared/lock`` beside the release clone, so its
  lock check was not applicable there; ``make test`` compares it in the
  project's checkout.
- The view checks failed once on this build, on four ``get_pins`` queries
  of the ``hd`` and ``sd`` constraints whose instance part is a pattern,
  which the checker did not expand. They were run again after d2c4e4e.
