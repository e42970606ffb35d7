Third routed run
================

The second routed run's fixes, taken from placement to the GDS (``make
finish``, 8 threads) and through ``make signoff RECORD=1``, at commit 492e69f:

- Metal2 to Metal5 capacitance from a fit of the sign-off's extraction
  (Metal5 0.192 fF/um against the platform's 0.086) and vias at 20 ohm a
  cut, in a layer RC file of the flow's own (``scripts/fit_layer_rc.py``,
  runs/route-2.rst).
- A sg13g2_buf_16 beside each root mux once the tree is built (trial J of
  runs/route-2.rst).
- ``buffer_ports -inputs -outputs`` at placement (251 input and 306 output
  buffers), for the sign-off's port buffer item.
- Repair at global routing with 15% slew and capacitance margins and a hold
  margin of 0.1 ns. The routing stage times the design on its SPEF.

.. image:: route-3.png
   :width: 600

The clock tree stage took 8 minutes and routing 61. The block
holds 82,212 cells and 167,856 fill cells. Routing ended with no router
marker and no antenna violation (64 and 2 diodes in two rounds after
detailed routing).

Before and after
----------------

From the sign-off of each run (``SIGNOFF OPEN`` both times, 26 checks
passed, slack, clocks and electrical open) and the project's clock report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second routed run
     - Third routed run
   * - setup, hd slow: WNS, TNS, endpoints
     - -2.679 ns, -290.5 ns, 489
     - -3.624 ns, -231.1 ns, 452
   * - hrdata output setup, hd slow
     - -2.497 ns
     - -2.366 ns
   * - hold, hd fast: WNS, TNS, endpoints
     - -0.083 ns, -0.816 ns, 34
     - -0.499 ns, -22.03 ns, 175
   * - hold, shift slow and fast
     - -0.435 ns, -0.323 ns
     - -0.125 ns, -0.499 ns
   * - removal, shift fast
     - -0.227 ns
     - -0.119 ns
   * - slew, capacitance, fanout pins over (hd slow)
     - 305, 115, 4
     - 178, 70, 2
   * - SRAM input slew, hd fast
     - 2 pins, worst 0.47 ns
     - 8 pins, worst 1.42 ns
   * - ports meeting logic unbuffered
     - 213
     - 4 (scan inputs)
   * - port register skew, hd slow (core, cap_hd, hclk)
     - 0.84, 0.51, 0.37 ns
     - 0.70, 0.78, 1.11 ns
   * - core tree, hd slow: mean, max, skew
     - 3.271, 4.084, 1.322 ns
     - 3.152, 4.456, 1.812 ns
   * - output tree, hd slow: mean, skew
     - 2.707, 0.445 ns
     - 2.817, 0.786 ns
   * - IR drop, VDD and VSS
     - 0.10%, 0.10%
     - 0.33%, 0.10%
   * - DRC, LVS, antennas
     - clean
     - clean

Diagnosis
---------

The layer capacitance of the sign-off's extraction took 127 slew and 45
capacitance misses off the list, and the port buffers all but 4 of the port
buffer misses. The clock trees got worse: every tree's skew rose (core 1.81
ns, register 1.73 ns, capture 1.05 ns, output 0.79 ns), and the hold misses
at the fast corner grew from 34 to 175. The worst hold path, from
``slot_data[167]`` to ``diff_q[47]`` in the core tree, captures through two
tree nets of 481 fF and 526 fF whose next stages take 0.56 ns and 0.52 ns at
the fast corner, against about 0.06 ns for the other stages of the same
tree. The tree was built and repaired on the new layer values, and which of
the changes (the capacitance, the via resistance or the root buffers) left
those nets so heavily loaded was not separated in this session.

Decision
--------

The flow returns to the second routed run's scripts, which give the better
sign-off on slack and clocks, and the second routed run stays the reference
layout. The layer fit stays in ``scripts/fit_layer_rc.py``. The next run
should take the fitted capacitance into the repair at global routing only,
and the port buffers, and keep the clock tree stage on the platform's values
until the tree nets above are understood.
