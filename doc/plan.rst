Guntur-FRC plan
===============

Guntur-FRC locks four cameras that run at 25 or 30 pictures per second on
their own timing to one output raster. Each camera is written into a ring of
three pictures in DRAM. For every output picture the two ring pictures that
straddle the output time are read back, compared segment by segment, and
either woven (static segments, nearer picture) or blended by a 6-bit phase
(moving segments). Two cameras share each 16-bit output lane. The block is one
flat level, ``guntur_frc``, in IHP SG13G2, signed off at 144 MHz at the slow
corner. What is seen at the ports and registers is in the Guntur-FRC
interface.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Source
     - Period (ns)
     - Reset
   * - core
     - ``core_clk``, or ``test_clk`` in test mode
     - 6.9444
     - ``core_rst_n``
   * - capture
     - glitch-free mux of ``cap_hd_clk`` and ``cap_sd_clk``
     - 13.468 or 27.7778
     - ``cap_rst_n``
   * - output
     - glitch-free mux of ``vo_hd_clk`` and ``vo_sd_clk``
     - 6.734 or 13.8889
     - ``vo_rst_n``
   * - register
     - ``hclk``, or ``test_clk`` in test mode
     - 10.0
     - ``hresetn``

``test_clk`` enters each tree through a plain test mux (kit cell
``sg13g2_mux2_2``) selected by ``test_mode``. For the capture and output
trees the test mux sits on input 0 of the glitch-free mux, and with
``test_mode`` high the glitch-free mux passes input 0 whatever its select
flops hold. The glitch-free mux ends in kit cells: ``u_and0`` gates input 0
with its enable, ``u_and1`` gates input 1, and ``u_or`` joins them. The
enables come from falling-edge flops, two in each input's domain, so that an
enable changes only while its clock is low and one enable falls before the
other rises. These flops are not scan flops and are reset from their own
domain's reset, synchronized to each input, so that the mux delivers a clock
while the logic behind it is held in reset.

Each reset is synchronized in its own tree (asynchronous assert, release two
cycles later). In test mode the synchronizers are bypassed and the port drives
the reset directly. The AXI4 protocol state has a reset of its own, asserted
while both ``core_rst_n`` and ``hresetn`` are low and synchronized to the core
tree. The protocol flops see a core reset alone only through a copy of the
core synchronizer's output taken on a core clock edge by a second
synchronizer, because an asynchronous clear that lands near a clock edge
could load one protocol register and not another. The flops that the AXI4
master reads (the write engine's burst request and beat packer, the
prefetch's read request and burst count, the staging read request and the
core configuration) are cleared by that copy too, two cycles after the pin
falls. The rest of the core tree enters reset with the pin and is released
by a third synchronizer at the same edge as the copy, four cycles after the
pin rises, so none of those flops is still held while the logic that drives
it runs. A request made
before the reset can therefore still be taken in its first two cycles. The
master then keeps every presented request until its handshake, sends the
owed W beats of accepted bursts itself with zero strobes, and takes and
discards the R beats and B responses still owed before it serves a new
request (Guntur-FRC interface, section AXI4 master).

Three sign-off modes are closed on one layout: ``hd`` (main), ``sd`` and
``shift``. Place and route uses one merged SDC with all clocks, the HD and SD
clocks behind each mux physically exclusive, and ``scan_en`` free. The
``shift`` sign-off mode holds ``test_mode`` at 1 and also leaves ``scan_en``
free. In the capture cycle of a scan test ``scan_en`` is low while the test
clock drives all four trees, so every functional crossing is then a hold path
between trees, and only this mode checks it.

Clock distribution
------------------

The seven clock pins sit at the middle of the west edge, with the AHB-Lite
request pins north of them and the read data, resets and test pins south.
Each test mux and glitch-free mux is held beside its pins. The tree builder
(``flow/guntur_frc/clock.tcl``) clusters leaves by eight, the kit's fanout
limit, and gives the clock gates and SRAMs of the core tree a tree of their
own, clustered by eight within 100 um.

Once the trees are built, each mux drives its tree through a trunk of
``sg13g2_buf_16``, one every 250 um, which runs from beside the mux along the
corridor and then east along the macro channel nearest the tree's first
buffers. The trunk goes in after the tree build, because the builder's latency
balancing pads a buffer placed ahead of the tree with delay buffers. No
clock net takes a non-default rule, because the detailed router reworks the
wires of such nets whenever it routes the design again, which moved hold by
up to 0.18 ns in every ECO round and left kept wires open.

The builder's clusters take no account of the macro rows, so leaves and
branches reach across a row, and the router takes such a net through the
row's crossing gap or, where the gap is full, round the row's east end.
There were 53 clock nets whose guides ran more than 300 um beyond their pins
on the global routes of the build of commit f06c1a0, with pins 150 um apart
across the staging row and routes of 2.6 mm. After the build, every register
or buffer on a clock net whose every north-south line to its driver meets a
macro moves to a net of the same branch (the same clock gate, or none) and
depth whose driver stands on its own side within 400 um and drives fewer
than eight loads (``flow/guntur_frc/clock_detours.tcl``). Then every sink
more than 300 um from its driver moves to a leaf buffer of the same net
within 60 um that drives fewer than eight loads, or else gets a new buffer
of that leaf's type beside it, which later far sinks can share. In release
1.3 a capture lane register hung on a net of 2.7 mm that crossed two rows,
with 627 ps of clock slew at the typical corner against the sign-off's 150
ps. The four trees are padded at their roots to one common insertion delay,
so that the hold repair on crossings in ``shift`` stays small. The target is
2.3 ns, raised to the slowest tree's mean, which is the core tree's (about
3.8 ns at the clock tree stage in release 1.2), so the 2.7 ns limit is not
met.

The builder takes each glitch-free mux's AND gates for clock gates and
balances the mux's own flops against the whole tree behind them, with about
2.9 ns of delay buffers at the slow corner. An enable flop, clocked on the
falling edge, then changed after the clock had risen again at its gate and
cut a 0.32 ns pulse at every switch from HD to SD (runs/route-7.rst). Those
buffers are removed after the build, so that every flop inside a mux is
clocked ahead of its gate. The routing stage times each enable against its
gate clock, which the sign-off modes cannot, because they hold the enables
by case analysis.

In ``shift`` the input-0 flops of each mux (its reset synchronizer and enable
chain) take the test clock and the tester's reset timing, so the sign-off
counts them among the port registers, whose clocks must lie within 1.2 ns of
the mean. Ahead of the trees they sit at about 0.9 ns against a mean of about
3.7 ns. The ECO stage therefore delays their branch of the input clock to
1 ns under the mean, by at most 1.8 ns at the slow corner. The enable flops
then change the enable about 1 ns before the next rising edge of
``vo_hd_clk`` at the gate, and the mux switching check measures the pulses.

The core tree cannot reach that target from the west edge. Its 15,335 sinks
cover the whole die, the trunk to its first buffers takes about 0.9 ns, and
the clock gates' branches, which the registers are balanced against, add a
chain of delay buffers ahead of the registers' ten levels. The measured
figures are in the README.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Job
   * - ``capture_front_end`` (x4)
     - capture
     - decodes timing codes, clips, packs pixel pairs, writes markers, raises
       picture start and end toggles
   * - ``capture_queue`` (x4)
     - capture, core
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind ``capture_queue_ram``,
       Gray pointers, reset handshake, event toggles, read skid
   * - ``write_engine``
     - core
     - drains the queues one word a cycle into 128-bit beats and bursts of up
       to 16 beats into the ring
   * - ``axi_master``
     - core
     - the five AXI4 channels, outstanding limits, protocol state, error
       capture, R skid
   * - ``read_path``
     - core
     - holds ``read_scheduler``, ``prefetch`` and ``staging``
   * - ``read_scheduler``
     - core
     - stamps, periods, ring ownership, pair and phase, slips, grants against
       credits, segment order
   * - ``prefetch``
     - core
     - four read streams, AR requests, R beat routing to slots
   * - ``staging``
     - core
     - four ``RM_IHPSG13_1P_256x64_c2_bm_bist`` behind ``staging_ram``, fill
       and read arbitration
   * - ``pixel_path``
     - core
     - holds ``motion_detector`` (SAD, threshold, flag lines, dilation) and
       ``synthesizer`` (weave or blend, clip, output queue writes)
   * - ``output_queue`` (x4)
     - core, output
     - flop FIFO of 48 entries of 34 bits, Gray pointers on the middle 96
       codes of a 7-bit Gray sequence, reset handshake
   * - ``video_output``
     - output
     - raster timing, two ``output_lane`` units with timing codes,
       interleave, flag alignment and underflow counts
   * - ``ahb_registers``
     - register
     - AHB-Lite slave, configuration, status, interrupt
   * - ``word_crossing`` (x5)
     - any two
     - snapshot of a word with a request and acknowledge handshake
   * - ``clock_reset``
     - all
     - test muxes, glitch-free muxes, reset synchronizers

Wrappers hold every kit cell and macro that the RTL names:
``capture_queue_ram``, ``staging_ram``, ``clock_gate`` (``sg13g2_slgcp_1``),
``clock_mux_test`` (``sg13g2_mux2_2``), ``clock_mux_glitchfree``,
``sync_bit`` (two-flop synchronizer), ``reset_sync`` and ``toggle_sync``.

Unit interfaces
~~~~~~~~~~~~~~~

All signals between units are in the core domain unless named otherwise.
Arrays over cameras are packed, camera 0 in the low bits. A pulse lasts one
cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``wr_en``, ``wr_data[31:0]``, ``wr_full``
     - front end, queue (capture)
     - one word a cycle; ``wr_full`` means the word is lost
   * - ``pic_toggle``, ``end_toggle``
     - front end, queue (capture)
     - toggle at a picture's first SAV and at its last active line's EAV
   * - ``cq_valid``, ``cq_data``, ``cq_ready``
     - queue, write engine
     - word stream, taken when valid and ready are both high
   * - ``cq_level[8:0]``
     - queue, write engine
     - words that can be taken without waiting, including the skid
   * - ``cq_pic_start``, ``cq_pic_end``
     - queue, scheduler
     - pulse when a toggle arrives; the scheduler stamps it
   * - ``cq_flushed``
     - queue, write engine and scheduler
     - pulse when the queue was emptied by a capture reset
   * - ``sch_wr_valid``, ``sch_wr_slot[1:0]``, ``sch_wr_keep``
     - scheduler, write engine
     - the decision for the camera's latest picture start: write into the
       slot, or drop the picture; held until taken or replaced
   * - ``we_wr_take``
     - write engine, scheduler
     - pulse when the picture start marker takes the decision
   * - ``we_pic_done``, ``we_pic_ok``
     - write engine, scheduler
     - pulse when a picture's last burst has its response; ok when the
       picture is complete
   * - ``aw_req_*``, ``w_req_*``
     - write engine, AXI4 master
     - burst requests and W beats, valid and ready
   * - ``b_done``, ``b_err``
     - AXI4 master, write engine
     - pulse for each B response, in order
   * - ``ar_req_*``
     - prefetch, AXI4 master
     - read burst requests, valid and ready
   * - ``r_beat_*``
     - AXI4 master, prefetch
     - R beats out of the R skid, valid and ready
   * - ``ras_pic``, ``ras_line``
     - raster, scheduler
     - pulse for each raster toggle, through ``toggle_sync``
   * - ``slot_valid``, ``slot_cam``, ``slot_data[255:0]``
     - staging, pixel path
     - one staging slot, two cycles after its bank read is requested (B in
       bits 255:128, A in 127:0)
   * - ``slot_first``, ``slot_last``, ``slot_pic_start``
     - scheduler, pixel path
     - first and last slot of a line, first slot of a picture
   * - ``slot_field_start``
     - scheduler, pixel path
     - first slot of a picture or of its second field, where the motion
       detector has no line above
   * - ``slot_phase[5:0]``, ``slot_black``
     - scheduler, pixel path
     - phase of the pair; a black slot has no staging read
   * - ``oq_wr_en``, ``oq_wr_data[33:0]``
     - pixel path, output queue
     - one pixel pair; bit 32 line start, bit 33 picture start
   * - ``oq_level[6:0]``
     - output queue, scheduler
     - entries written and not yet known to be read
   * - ``oq_rd_empty``, ``oq_rd_data``, ``oq_rd_pop``
     - output queue, lanes (output)
     - first-word-fall-through read side

The raster toggles ``pic_toggle`` at ``h`` = 0 of raster line ``V_TOTAL`` - 1,
the last line before the first active line of a picture, and ``line_toggle``
at ``h`` = 0 of every other raster line. The two never toggle on the same
line, so their order survives the separate synchronizers.

Capture queue words
~~~~~~~~~~~~~~~~~~~

A pixel pair word has Y0 in bits 7:0, so a word with 0xFF there is a marker.
Bits 15:8 give its kind and bits 31:16 a line number.

.. list-table::
   :header-rows: 1

   * - Kind
     - Marker
     - Line field
   * - 0x01
     - picture start
     - 0
   * - 0x02
     - line start
     - picture line
   * - 0x03
     - picture end
     - lines in the picture
   * - 0x04
     - picture abort (a word was lost, or the picture was cut short)
     - 0

The front end raises ``pic_toggle`` one capture cycle before it writes the
picture start marker, so the stamp always reaches the scheduler before the
marker reaches the write engine.

Ring ownership and phase
------------------------

All ownership decisions are made by the read scheduler in the core domain.
Time is a free-running 32-bit count of core cycles, ``now``. Times are
compared only as differences modulo 2^32.

Measurements, for each camera:

- ``t_start``, the stamp of the latest picture start, and ``P_cam``, the
  difference between the latest two picture starts (0 until there are two).
  ``P_cam`` is only updated when the earlier of the two pictures reached its
  picture end (a picture cut short by a lost word has none) with no capture
  reset since, because a start lost in a capture reset would double it and
  move the display time back by a whole period.
- ``A_cam``, the time from the latest picture start to its picture end, when
  that end has arrived (the writer's time to the bottom of a picture).

For the output raster:

- ``L_out``, the time between the latest two ``ras_line`` pulses that have
  no ``ras_pic`` between them (0 until measured).
- The reader line: 0 after ``ras_pic``, then counting ``ras_line`` pulses
  from 0 at the first one after ``ras_pic``. The reader is active while that
  line is below ``E``, where ``E`` = ``V_ACTIVE`` (progressive) or
  ``V_TOTAL`` / 2 + ``V_ACTIVE`` / 2 (interlaced). Before the first line the
  reader counts as being at line 0. From ``E`` on it counts as being at line
  ``E`` until the synthesizer has finished the picture, and then it is done
  with its slot A.

The cameras' scan matches the raster's when ``CTRL.SD`` equals
``CTRL.INTERLACED``, because an SD camera is interlaced and an HD camera
progressive. The modes of the requirements have a matched scan, and the
interface requires it.

Each camera has three slots, each with a stamp and a complete flag. The
reader holds a pair (A, B) for each camera for a whole output picture, or no
pair. The writer holds at most one slot.

Output picture start
~~~~~~~~~~~~~~~~~~~~

An output picture begins at a ``ras_pic`` pulse, taken when the synthesizer has
finished the previous picture (otherwise the pulse is missed and the next one
is used). ``T_out`` is ``now`` at that pulse. The pairs are chosen one camera
at a time within 200 core cycles of the pulse, each from its ring as it stands
at its turn, and camera picture starts that arrive meanwhile are decided after
them. A start whose decision is already under way at the pulse counts the
reader as done with its slot A, because the pairs are still the old ones and
their reads have ended when the pulse is taken. For each camera, with ``D`` = max(32, ``E`` + 19 - ``A_cam`` / ``L_out``)
x ``L_out``, or 32 x ``L_out`` while no ``A_cam`` has been measured:

1. The usable slots are the complete slots and, with a matched scan, the
   writer's slot when one of the camera's last two finished pictures
   completed and the writer is far enough ahead of the reader for the whole
   picture. With w = ``T_out`` minus the writer's stamp, that is when
   w >= 16 x ``L_out`` (the top) and ``A_cam`` - w <= (``E`` - 16) x
   ``L_out`` (the bottom). A camera with no ``A_cam`` measured, or a raster
   with ``E`` under 16 lines, has no usable writer's slot.
2. Age of each usable slot: a = ``T_out`` - stamp. The display age is
   a_S = 2 x ``P_cam`` - ``D``, a signed number.
3. Sort the usable slots by age, oldest first. The pair is the adjacent
   pair (A, B) with a_A >= a_S > a_B. If none straddles, the pair is the two
   newest usable slots. With fewer than two usable slots there is no pair,
   and the camera is black for this picture.
4. p = floor(64 x (a_A - a_S) / (a_A - a_B)), 0 if a_A < a_S, and 63 if
   it would exceed 63.

The reader follows the writer so that a camera at the raster's own rate does
not slip when the vertical blanking is short. If the camera's newest picture
is still being written at ``T_out`` and may not be used, the pair is the two
older pictures. At the camera's next start the third slot then holds the
newest complete picture, so no slot is free, and the reader is only about
``V_TOTAL`` - w - 1 lines into its picture. With 12 blanking lines that is
under 16 lines for some start phases, and every second picture would slip.
Following covers w from 16 lines, or from (16 + ``A_cam`` / ``L_out`` - ``E``)
lines when ``A_cam`` is longer than ``E`` lines. Just below that, the reader
is at line ``V_TOTAL`` - 17 at the next start. A camera at the raster's rate
therefore never slips when ``A_cam`` differs from ``E`` x ``L_out`` by at most
(``V_TOTAL`` - 33) x ``L_out`` either way. ``A_cam`` runs from the first SAV
to the picture end and is about half a line short of ``E`` for a camera with
the raster's line timing, so such a camera needs ``V_TOTAL`` of at least 34
(with 33 it slips for w between 15 and 16 lines). The reference model's
timeline tests sweep the start phase in quarter lines across both limits.

Following bounds the writer's lead against the raster, but prefetch reads
ahead of the raster (up to 64 slots of each camera, and across the field
blanking of an interlaced raster), and the writes lag behind the camera by the
capture queue and up to eight bursts without a response. Prefetch therefore
fetches a line of a B that is still being written only when the line is
whole, and otherwise fetches the same line of A in its place. The choice is
made at the line's first grant and kept for the line, so the line shows A
alone. The write engine marks a line whole once a write response has come for
a later line of the same picture. Bursts are answered in order and a line ends
only at the next line's start marker, so every burst of the line is then
answered. It keeps two bounds for each camera, below which every even and every
odd line is whole, since an SD camera writes its even lines first. Its first
answer on an odd line also makes the last even line whole. When the picture
fails (a capture reset, an abort marker or an end with fewer than
``CAMn_LINES`` lines, or a write answered with SLVERR or DECERR) or ``ENABLE``
is cleared, both bounds are cleared for the rest of the picture, even for a
picture that then completes, and so are they when the camera's next picture
starts. After a lost word the front end writes
nothing more of that picture but its abort marker, so no line after the loss
is marked whole. The bounds describe the writer's picture, so prefetch uses them
only while B is the writer's slot. A complete B is read whole, and a B that is
neither complete nor the writer's slot, such as a followed picture after it
failed, is read from A for every later line. A camera whose last two pictures
failed (an abandoned picture counts as failed) is not followed, so that a
camera whose pictures keep failing is shown only from complete pictures, and
black while fewer than two are left. One failure alone does not stop
following, because the ring then often holds only one other complete picture.

Lines of a followed B can also come from A while the writer is ahead by the
16-line margin, when the read-ahead and the write lag together exceed it. The
read-ahead is up to 512 pixels of each camera and the write lag up to 1,536
(a full capture queue and eight bursts), so that can happen with lines of
fewer than 128 pixels or with a write port that falls behind the cameras.
In an interlaced raster with the writer less than about a field blanking
ahead, the last line of the first field and the first lines of the second
field come from A as well, because prefetch reads them at the end of the
first field, before the camera has written a later line. Each such line
shows A alone.

Taking ``D`` off the two-period trail makes the newer complete pair win when a
camera runs at the raster's own rate, because the pair then never waits on a
picture that the writer has just started. The pair holds the camera's newest
picture once w reaches ``P_cam`` - ``D``. Below that it holds the two older
pictures, and the overtaking test at the camera's next start, ``P_cam`` - w
later, needs the reader at line ``E`` + 16 - ``A_cam`` / ``L_out``. With ``D``
fixed at 32 lines a camera whose active time is more than 16 lines short of
``E`` fails that test for some start phases, and one picture in three slips
(a 1125-line 1080p30 camera on a 1092-line raster, for w from 1043 to 1060
lines). ``D`` therefore reaches past that line with a margin of about one
line, because the reference model slips with 17 in place of 19.

Camera picture start
~~~~~~~~~~~~~~~~~~~~

At ``cq_pic_start`` the stamp is ``now``. If the writer held a slot, that
slot's picture is abandoned and the slot is no longer complete. The writer's
new slot is chosen as follows.

1. A candidate is a slot that is neither in the reader's pair nor the newest
   complete slot. Take an incomplete candidate first (lowest index), else the
   oldest complete one.
2. With no candidate, the reader's slot A is taken at once if the reader is
   done with it. Otherwise, and only with a matched scan, it is taken only if
   both tests pass: the reader line is at least 16, and ``A_cam`` >=
   (``E`` - reader line + 16) x ``L_out``, the reader's remaining time with a
   margin of 16 lines. ``A_cam`` is the last measured value, and a camera with
   no measurement fails the test.
3. Otherwise the picture is dropped (a slip, counted), and the writer holds no
   slot until the next picture start.

The chosen slot loses its complete flag and takes the new stamp. The
decision is offered to the write engine with ``sch_wr_valid``. The picture
start marker waits at the head of its capture queue until the decision comes,
so every start is either written into the chosen slot or counted as a slip.
The scheduler decides a start after at most one pass over the four output
pairs and the four starts, far below the 511 core cycles that the testbench
allows. In 511 cycles an HD camera puts 132 words behind the marker, about
half of its queue.

With a matched scan the writer and the reader move through a picture in the
same order, and for a camera that is uniformly faster or slower than the
raster the gap between a line's write and its last read changes in one
direction only, so the two tests at the top and the bottom bound it. With a
scan that does not match one side comes back to the top: an interlaced raster
reads picture lines 1, 3, 5 again in its second field, and an SD camera writes
its second field from the top. An HD camera on an interlaced raster that
overtakes at reader line 16 can rewrite lines of slot A before the second
field reads them. The scheduler therefore never overtakes with such a scan,
and a camera at the raster's rate then slips about every second picture, which
is why the interface requires a matched scan.

A reader past ``E`` that is still reading counts as ``E``, not as line 0. At
line 0 slot A fails the overtaking test although nearly all of it has been
read, and a camera at the raster's rate whose start falls in the vertical
blanking would slip every second picture while reads are slow.

The engine makes its decisions one at a time. By its state sequence each
camera's pair and phase take at most 41 core cycles and each writer decision
18, so four pairs and then four starts take about 240 cycles, and up to 18 more when
a writer decision is already under way at the output picture start.
The products (``E`` - 16) x ``L_out`` and (``E`` + 19) x ``L_out`` are
formed in the background by shift and add, one bit a cycle, and are shared by
the four cameras. Each camera's ``D`` is derived from the second and ``A_cam``
in three registered steps, the difference in two halves, so that no step
holds a carry chain of more than 16 bits.

Picture done
~~~~~~~~~~~~

``we_pic_done`` with ``we_pic_ok`` marks the writer's slot complete and
counts the picture. Without ok the slot stays incomplete. The writer then
holds no slot.

When several events fall in one cycle they are applied in this order: picture
done, output picture start, camera picture starts in camera order.

Read order and credits
----------------------

Each camera owns 64 staging slots as a ring, and those are its credits. A
grant sends one burst pair (A and B, n beats each, n = 16 or the rest of the
line) and takes n credits in the same cycle. Grants go round robin over the
cameras whose stream has a burst to send and at least n credits. A black line
or a camera without a pair is not fetched.

The synthesizer side reads one slot in four cycles (two back to back at
W = 16), round robin over the cameras whose next slot is filled (or black)
and whose output queue has room for the pairs in flight. A slot read returns
one credit.

Every SRAM read port is captured by a flop placed at the macro's pins, with no
logic ahead of it. The read takes 5.2 to 5.4 ns at the slow corner, which
leaves about 0.8 ns of the 6.94 ns period after uncertainty, 5% OCV and setup.

Register port
-------------

The AHB-Lite slave takes one wait state on every transfer. Its address phase
is captured into flops, ``hrdata`` and ``hreadyout`` are driven straight from
flops, and ``hwdata`` is captured into a flop at the end of the wait state and
written into the register bank one cycle later. Only the address, strobe and
transfer decode then lie between an input pin and its flop.

The budgets leave room for little more. ``hclk`` has a 10 ns period and
0.3 ns of setup uncertainty. The 5.0 ns output delay leaves 4.7 ns from the
clock at the registers to ``hrdata`` and ``hreadyout`` at their pins, and the
5.5 ns input delay leaves 4.2 ns from the input pins to the first flop, before
its setup time. A combinational read multiplexer over registers spread across
the 3 mm die takes several nanoseconds more than 4.7 ns, and ``hwdata`` did not
reach the bank in 4.2 ns either. The wait state costs one ``hclk`` cycle on
each register access.

The port flops are reset by ``hresetn`` itself, so that ``hreadyout`` is high
as soon as it falls. The bank is reset through the register tree's
synchronizer and leaves reset two cycles after ``hresetn`` rises, so a
transfer taken at the first edge after the release waits one cycle more.
Because the port flops have no synchronizer, ``hresetn`` must be released
synchronously to ``hclk``, as AHB-Lite requires of its reset.

Sizes and floorplan
-------------------

The outline follows from the synthesized netlist. The floorplan script sums
the cell area, the growth of every flop into a scan flop, tie cells, an
estimate of the buffers that placement adds and the macros, and divides by
the 52% utilization. The eight SRAMs take 757,789 um2 (four 784.48 x
118.78 um staging banks and four 702.83 x 136.97 um capture queues). For the
first netlist at W = 8 (52,282 cells, 17,710 flops) the sum is
2,377,170 um2, which gives a core of 3024 x 1512 um inside a die of
3039.36 x 1527.12 um. The plan's first estimate of 31,000 cells and about
2.6 x 1.3 mm was low, mainly because the output queues, the scheduler's
stamps and the AXI4 burst queues hold about 7,700 more flops than it counted.

The RTL is frozen at commit b3bbcbd. The register port was changed after the
freeze, in commit 2d75da4, for timing (see Register port). Its
combinational read path had missed the output budget by 7.34 ns in the
sign-off of release 1.0 (from ``u_registers.data_select[5]`` to
``hrdata[7]``) and by 4.8 ns at the global-route stage of the current flow
(on ``hrdata[18]``). The change adds 66 flops, which the sum below leaves
out. The raster was changed in commit 9647d44 for a fault in the output lanes
after a short output reset (Design review, item LANE-1). That change adds no
flop and changes no interface. The write engine was changed in commit 889c178
for timing. It selects the camera's ring base in its first marker stage, a
cycle ahead of the ring slot adder, because the select from the core
configuration crossing, its wires and the adder missed setup by 0.387 ns in
release 1.2. That change adds 20 flops and changes no interface or latency.
The frozen netlist has 53,742 cells (18,239
flops) and gives this sum:

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - Cells from synthesis
     - 1,275,774
   * - Growth into scan flops (18,223 flops)
     - 264,510
   * - Tie cells (2,427 loads)
     - 17,600
   * - Buffers that placement adds (estimate, 8,280)
     - 120,186
   * - SRAMs
     - 757,789
   * - Total placed
     - 2,435,858

Divided by 0.52 this is 4,684,343 um2. Rounded up to whole rows and sites in
a 2:1 core, the core is 3061.92 x 1530.90 um, and with the 7.68 um and
7.56 um margins for the rows' ends and the power rails the die is
3077.28 x 1546.02 um (4,757,536 um2).

The floorplan keeps this outline for later netlists, because the
specification's limits hold the die area of the RTL freeze. The mends of
release 1.5 (runs/release-1.5.rst) grew the netlist to 2,502,049 um2 placed
(18,882 flops), which fills 53.4% of the core.

The two macros of each row stand 180 um apart, a 10 um halo on each and a
160 um channel between. The SRAMs block Metal1 to Metal4 and Metal5 runs east
to west, so this channel is where north-south wires cross a row. No cell is
placed in it. An 80 um channel in the staging row carried about 230 nets on
the global routes, all that Metal2 and Metal4 give there at the routing
layer adjustments, and the clock nets that found no room went round the
row's east end. In release 1.2 the placer put about 1,000 cells there, and the
leaf clock and tie nets that had to leave it for a macro channel were routed
round the row's east end, up to 2.7 mm long.

.. list-table::
   :header-rows: 1

   * - Region
     - Placement
   * - North band, 300 um deep
     - capture and AXI4 port registers under their pins, the raster and
       lane registers at the east end
   * - West corridor, 120 um wide
     - AHB-Lite pins and registers, clock muxes, reset synchronizers
   * - Staging rows
     - two banks a row, directly below the band, pins facing the shared
       channel between the rows (orientations R0 and MX)
   * - Capture queue rows
     - below the staging rows, backs against the lower staging row, the
       bottom row on the south edge
   * - East region
     - scheduler, prefetch, pixel path, write engine and most of the output
       queues

Every macro has a 10 um halo in which no cell is placed. The staging and
queue channels take the height left below the band, about 335 um and 343 um.
After global placement every SRAM read-capture flop is moved beside its data
pin on the channel side, and the legalizer seats it. The placer otherwise
pulls these flops towards their loads, up to 290 um from the pin in release
1.3, where a staging bank's read-data pin drove 108 fF against the macro's
64 fF.
To keep the output queues from crowding one region (at 63.5 um2 a scan flop
they are about a quarter of the cell area), every output queue cell is padded
by one site on each side and the design is placed at a target density of 60%.
The floorplan check measures the density of each region against 65%.

The power grid is Metal1 rails, TopMetal1 straps north to south (6 um wide at
a 75.6 um pitch) that carry the block's supply pins, and over each SRAM a
Metal5 grid (2 um straps at a 20 um pitch) that reaches its Metal4 supply
pins. TopMetal2 is left to the chip. Signals are routed on Metal1 to Metal5.

Routing and repair
------------------

The flow repairs loads and timing three times: on placement estimates, on the
global routes, and on the routed design's own extraction in the ECO stage
(``flow/guntur_frc/eco.tcl``). The last repair is needed because a net whose
pins lie on both sides of a macro row cannot cross it. The SRAMs block Metal1
to Metal4 and Metal5 runs east to west, so such a net goes round to the 160 um
channel in the middle of the row or to the row's end. On its Steiner tree it
reads up to nine times lighter than routed, while its global route is within
about 10% of the extraction (runs/route-6.rst).

The ECO stage reads the routing stage's extraction with the capacitance scaled
per corner, as the sign-off reads it. The merged constraints give every data
input the tester's early arrival beside its functional budget, as the
``shift`` mode does, so that every hold repair sees those inputs in ``shift``.

The stage first moves the clock loads that a routed detour makes late. A
clock net that found no room in a row's channel runs round the row's end: in
release 1.6, 22 clock nets put over 0.2 ns of wire delay on a load, and
``delaynet_2_vo_hd_clk`` took 2,094 um of wire between pins 257 um apart.
Each load that comes over 0.2 ns after its driver's output moves to a net of
the same tree and the same gated branch within 500 um, in the load's own band
(no macro lies between the two), that has room under the fanout limit and
brings the load nearest to its arrival without the detour. Such a net has its
driver in the band or, failing that, a load in the band that comes on time,
so that its wire already reaches there. A load for which there is no such net
stays where it is, since registers moved across a row to their clock's driver
take their signal nets round the row too. Buffers left without a load are
removed. The stage then pads the clock nets that drive only clock gates whose
registers come more than 0.3 ns before their tree's mean, with buffers at the
driver, to 0.15 ns before it: the tree builder balances the gated branches
coarsely, and the output queues' entry gates clocked 1,632 registers 0.25 to
0.5 ns before the core tree's mean in release 1.6
(``flow/guntur_frc/clock_detours.tcl``).

It then works the SRAM pins that miss a
slew or capacitance limit at the slow corner. An input pin gets a buffer
beside it, which takes the long wire at the standard cells' 2.5 ns limit, and
an output pin's one load moves beside the pin. Clock pins over 0.15 ns of
slew at the slow corner, which corresponds to the sign-off's 150 ps at the
typical corner with a little margin, are driven through a new buffer beside
them, shared by up to eight pins of one net within 60 um. The stage then
repairs slew, capacitance and fanout, moves far clock sinks as the clock tree
stage does, splits the nets over the fanout limit (the merged constraints set
none, so the repair leaves signal nets over it too), repairs setup with a
0.2 ns margin for the wires that the changed nets get once routed, and repairs
hold at both corners with a 0.1 ns margin. Before the setup repair it removes
each hold delay cell on a path short of that margin whose worst hold path
keeps 0.1 ns at both corners without the cell's delay. The clock tree stage
pads hold on placement estimates, and on release 1.6's extraction such cells
held up to 0.8 ns of hold slack at the fast corner while each cost 0.7 to
0.8 ns of setup at the slow corner (``flow/guntur_frc/surplus_hold.tcl``).
After the setup repair, each output over 1 ns of slew on a path inside its
margin gets a buffer beside it that takes the whole net. Many of the kit's
gates come in one drive strength, so the repair cannot size them up
(``flow/guntur_frc/weak_drivers.tcl``). Only new and changed cells are
legalized.
The changed nets lose their wires. The design is then routed globally
again, and the detailed router routes those nets and keeps every other wire.
Antennas are repaired as in the routing stage. The stage extracts its result
and measures it again. A second repair round in the same session stops with
EST-0104, and one in a session of its own cured the hold misses but made setup
worse, because the load repair's new buffers are again planned on Steiner
trees. The stage therefore repairs in one round. When that round's extraction
still misses setup or hold, a second round edits the database alone. It
removes the hold delay cells on paths that miss setup by more than 0.05 ns
whose worst hold path keeps 0.15 ns at both corners without them, planned on
the first round's extraction with the delays of the cells already chosen
taken off, since the first round judged them on placement estimates. Each hold
miss, and each endpoint within 0.05 ns of one that has 0.3 ns of setup to
spare, gets a chain of delay cells or buffers at its load pin, built to the
miss and 0.05 ns on the cells' light-load delays at the fast corner while it
leaves 0.3 ns of setup at the slow corner. Hold pads in both rounds are chosen
so. Each output over 0.5 ns of slew on a failing setup path, and the driver of
each net over a slew or capacitance limit at the slow corner, gets an
``sg13g2_buf_8`` beside it for its whole net. It is then routed, extracted and
measured like the first.

The skew stage (``flow/guntur_frc/skew.tcl``) pads each clock tree's early
branches on the ECO stage's database, measured on that stage's extraction
with the merged constraints at the slow corner
(``flow/guntur_frc/clock_skew.tcl``). The trees are balanced on placement
estimates, and on release 1.9's extraction the capture tree's registers
behind the delay chain of ``clk_cap`` came 0.57 ns before its latest SRAM
clock pin, and the core tree's ``u_core_stat_crossing`` hold flops 0.63 ns
before its latest register. In each tree the goal is 0.4 ns before the
latest register, which leaves room under the requirements' 0.6 ns for the
difference between the estimates and the routed wires. From the tree's top
down, a clock net whose registers all stay 0.12 ns or more under the ceiling
(0.02 ns under the latest register) gets buffers of its driver's type at its
driver, one at a time, until its earliest register reaches the goal. A pad
that takes a register of the net past the ceiling, or the design's worst
setup slack under 0.02 ns, is taken out again. What stays early is worked in
the branches below, and the early registers on a leaf get an ``sg13g2_buf_4``
beside them. The hold misses that the pads leave get delay cells at their
load pins, chosen as in the ECO stage. The new cells are legalized with the
rest held, the changed nets are routed globally from scratch and in detail,
and the stage measures itself on a new extraction. It repairs no antenna;
the antenna stage checks every net after it.

The antenna stage (``flow/guntur_frc/antenna.tcl``) repairs antennas once more
on the skew stage's database, with the metal inside each SRAM behind its input
counted. ``check_antennas`` leaves that metal out, while the SRAM LEF states
it as the pin's ``ANTENNAMAXAREACAR`` (3 to 82 on these SRAMs' inputs) and the
kit's rule sums it with the route's. For the stage's check and repair, each
SRAM input's gate area is scaled so that the route's metal is held to the
layer's limit of 200 less the pin's own ratio and a margin of 4, which is for
the GDS measure reading a little more metal than the checker. The new diodes
are legalized with every other cell held, and their nets are routed in detail
again. The kit's gate areas are put back before the database is saved. The
finish stage reads the antenna stage's database.

The flow's view of an SRAM holds only what its LEF states, so
``check_antennas`` sees neither the metal and gates inside it nor the drivers
behind its outputs, and ``repair_antennas`` can leave a net across a macro's
edge that breaks the kit's antenna rule in the GDS. An SRAM's own wire behind
an input takes up to 41% of the ratio's limit. So the routing stage puts an
``sg13g2_antennanp`` beside every SRAM input and beside every gate that an
SRAM output or a block input drives (whose driver is outside the block),
after its last load repair and before its last global
route, and the ECO stage gives the pins that its edits change a diode of
their own in each round (``flow/guntur_frc/macro_diodes.tcl``). Where the
router joins such a diode to the pin only through a higher metal than the
route's long wire, the antenna stage adds another. An input's
diode is put at its pin, and the legalizer moves it to a free site just
outside the macro's 10 um halo. ``make check-antenna-strict`` reads the
GDS with a stricter copy of the kit's antenna deck, written from the kit's
deck at run time, that counts a diode or a driver for a layer only where the
metal up to that layer joins it (``scripts/antenna_strict.py``), and
``make check-antenna-strict-bad`` shows that it rejects a gate whose diode
only Metal3 joins.
