Guntur-FRC interface
====================

Guntur-FRC takes four cameras on their own timing and sends them out on one
raster, two cameras to each output lane. This page gives what you see at the
ports and in the registers. Every number that a testbench needs is given here
once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period (ns)
     - Use
   * - ``core_clk``
     - 6.9444
     - datapath, AXI4 master, scheduler, staging
   * - ``cap_hd_clk``
     - 13.468
     - capture lanes in HD
   * - ``cap_sd_clk``
     - 27.7778
     - capture lanes in SD
   * - ``vo_hd_clk``
     - 6.734
     - output lanes in HD
   * - ``vo_sd_clk``
     - 13.8889
     - output lanes in SD
   * - ``hclk``
     - 10.0
     - AHB-Lite registers
   * - ``test_clk``
     - 40.0
     - scan shift

All clocks are asynchronous to each other. Every port is sampled or driven on
the rising edge of its clock. The capture lanes are sampled on the clock that
the capture mux selects (``cap_hd_clk`` in HD, ``cap_sd_clk`` in SD), and the
output lanes are driven on the clock that the output mux selects.

Both muxes follow one select, which the register block drives from
``CTRL.SD``. The select takes the value of ``CTRL.SD`` at the first ``hclk``
edge after the write lands, but no sooner than the 32nd ``hclk`` edge after
its previous change. A value that is written and undone before then is never
sent, and the last value written always arrives. The hold is there because a
select that reverses while a mux is still switching could enable both of its
inputs. Each mux completes a switch within 8 cycles of the slower of its two
clocks after the select changes, and no pulse at its output is shorter than
the shorter of the two periods' high or low phase.

Each reset is active low and is asserted asynchronously. ``core_rst_n``,
``cap_rst_n`` and ``vo_rst_n`` can also be released at any time. ``hresetn``
must be released synchronously to ``hclk``, as the AMBA 3 AHB-Lite Protocol
Specification requires of HRESETn (section Reset), and it has the same input
delay as the other AHB-Lite inputs. The AHB-Lite port flops are released by
``hresetn`` itself, not through a synchronizer. Inside, each reset is released
synchronously in its own domain, two ``hclk`` cycles after the port rises for
the register tree and four core cycles after it for the core tree. The capture and output trees are
released at most 5 cycles of the selected clock after the port rises, because
their glitch-free mux restarts the tree clock first. Until then the logic
behind the port is still in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
   * - ``core_rst_n``
     - write engine, scheduler, prefetch, staging, motion detector,
       synthesizer, read sides of the capture queues, write sides of the
       output queues
   * - ``cap_rst_n``
     - capture front ends, write sides of the capture queues, capture mux
   * - ``vo_rst_n``
     - raster, output lanes, read sides of the output queues, output mux
   * - ``hresetn``
     - registers and the configuration sent to the other domains

The AXI4 protocol state (valid and ready registers, payload registers,
outstanding beat and response counts) is cleared only while ``core_rst_n`` and
``hresetn`` are both asserted.

``test_mode`` high puts ``test_clk`` on all four clock trees and bypasses the
reset synchronizers. ``scan_en`` selects scan shift. Both must be low in normal
operation. ``scan_in`` and ``scan_out`` carry the eight scan chains.

Capture lanes
-------------

``cap0_data`` to ``cap3_data`` each carry one camera.

In HD a lane is 16-bit BT.1120 style at 74.25 MHz. Luma is on bits 15:8 and
chroma on bits 7:0. The timing references FF 00 00 XY appear on bits 15:8 (the
same codes on bits 7:0 are ignored). In SD a lane is 8-bit BT.656 style at
36 MHz on bits 7:0, and bits 15:8 are ignored. The references are the same
four bytes FF 00 00 XY on bits 7:0.

The XY byte is 1 F V H P3 P2 P1 P0 from bit 7 to bit 0. H is 0 in a start of
active video (SAV) and 1 in an end of active video (EAV). V is 1 on a
vertical blanking line and F is 1 in the second field. The protection bits
are not checked.

Active samples follow each SAV with V = 0 and end at the next EAV. In HD the
samples of a line alternate (Y0, Cb), (Y1, Cr), (Y2, Cb) and so on. In SD the
bytes run Cb, Y0, Cr, Y1. Every two pixels form one pixel pair. An incomplete
pixel pair at the end of a line is dropped. Sample values 0x00 and 0xFF are
clipped to 0x01 and 0xFE.

A picture starts at the first active line after vertical blanking with F = 0.
An HD picture is progressive and ends at the first line with V = 1. An SD
picture is interlaced. Its first field (F = 0) holds the even picture lines and
its second field (F = 1) the odd ones, so field line i of field f is picture
line 2i + f. It ends at the first reference with V = 1 after an active line of
the second field, so each field must hold at least one active line. The start
of each picture is stamped in core-clock time when its first SAV arrives, and
its end when the first timing reference with V = 1 after its last active line
arrives. A front end that comes out of reset, or is enabled, first waits for
vertical blanking, so the picture then in progress is skipped. A front end
that cannot yet write a picture's abort marker to a full capture queue takes no
picture start, so a picture that starts then is skipped.

Each line is written to memory with exactly ``line pixels`` pixels, which is
``H_ACTIVE`` in HD and ``H_ACTIVE / 2`` in SD. Samples past that are dropped.
A short line leaves the rest of its memory line unwritten. A picture is
complete only if it ends with exactly ``CAMn_LINES`` active lines, lost no
word to a full capture queue, and had no write answered with SLVERR or DECERR.
Lines past ``CAMn_LINES`` are not written. An incomplete picture is never
shown, except the lines that a followed picture has written before it fails
(Picture content).

Output lanes
------------

``vo0_data`` carries cameras 0 and 1, and ``vo1_data`` cameras 2 and 3. Each
lane interleaves its two cameras cycle by cycle: the even camera on one output
clock cycle and the odd camera on the next. The even camera's sample of each
``h`` comes first. Each camera's stream is then a plain BT.1120 (HD, 16 bits)
or BT.656 (SD, bits 7:0, bits 15:8 zero) stream.

The raster is the same for all four cameras. It is counted in samples of one
camera (``h``, from 0 to ``H_TOTAL`` - 1) and in lines (from 0 to
``V_TOTAL`` - 1). Each line has this layout.

.. list-table::
   :header-rows: 1

   * - ``h``
     - HD sample
     - SD byte
   * - 0 to ``H_ACTIVE`` - 1
     - active video, or blanking on a blanking line
     - active video, or blanking on a blanking line
   * - ``H_ACTIVE`` to ``H_ACTIVE`` + 3
     - EAV of this line, FF 00 00 XY on both bytes
     - EAV of this line, FF 00 00 XY
   * - ``H_TOTAL`` - 4 to ``H_TOTAL`` - 1
     - SAV of the next line, FF 00 00 XY on both bytes
     - SAV of the next line, FF 00 00 XY
   * - other
     - blanking, Y = 0x10 on bits 15:8, C = 0x80 on bits 7:0
     - blanking, 0x80 at even ``h`` and 0x10 at odd ``h``

The protection bits are P3 = V xor H, P2 = F xor H, P1 = F xor V and
P0 = F xor V xor H.

A raster line must last at least 360 core cycles (2.5 us), and at least 351
core cycles more than the memory takes from a read burst's address to its
first beat, with no stall between beats. The pair and phase of all four
cameras are chosen in the last blanking line before the first active line,
and the first line's bursts are fetched behind them, so a shorter line, or a
slower memory, can start a picture black. The 1080p30 and 960H rasters have
lines of 29.6 us and 64 us.

A progressive raster (``CTRL.INTERLACED`` = 0) shows picture lines 0 to
``V_ACTIVE`` - 1 on raster lines 0 to ``V_ACTIVE`` - 1, and the remaining
lines are vertical blanking (V = 1, F = 0). An interlaced raster has two fields
of ``V_TOTAL`` / 2 lines. Field f starts at raster line f x ``V_TOTAL`` / 2,
shows picture lines f, f + 2, f + 4 and so on in its first ``V_ACTIVE`` / 2
lines, and blanks the rest. F is 1 in the second field.

Active video carries the synthesized pixels (see Picture content). It carries
black (Y = 0x10, C = 0x80) on lines past a camera's ``CAMn_LINES``, for a
camera that has fewer than two usable pictures (the usable slots of the Guntur-FRC
plan, section Output picture start), while ``CTRL.ENABLE`` is 0,
and in place of any sample that is not ready in time (an underflow). A lane
keeps its raster position and its data in step from line and picture flags that
travel with the data. A line that starts out of step is sent black, and the
lane drops data until the flags match again, so a picture line is always sent
on its own raster line or not at all. After a missed output picture start
(Guntur-FRC plan, section Output picture start), late lines of the last
picture that reach a lane after the first line of the next raster picture has
begun are sent on their own line numbers of that raster picture.

After ``vo_rst_n`` is released the raster starts at the first vertical
blanking line after the active lines (line ``V_ACTIVE`` in a progressive
raster, ``V_TOTAL`` / 2 + ``V_ACTIVE`` / 2 in an interlaced one), at
``h`` = 0, once the first configuration snapshot has arrived. While the output
domain is in reset, and until then, both lanes drive 0x0000. The lanes leave
0x0000 with the even camera's sample, either at ``h`` = 0 or one blanking
sample of each camera earlier.

The raster takes new ``H_TIMING``, ``V_TIMING``, ``CTRL.SD`` and
``CTRL.INTERLACED`` values at once, so the line and picture in progress can be
malformed or mix the two formats. The next raster picture start follows
within two pictures of the new raster.

``UNDERFLOW`` counts, per camera, the lines in which at least one active
sample was sent black in place of data, including a whole line out of step.
Nothing is counted while a lane has not yet found a picture start, which it
looks for again after ``CTRL.ENABLE`` is cleared and when the first line of a
raster picture begins with data of an earlier picture at the head of its
queue.

Picture content
---------------

For every output picture and camera the scheduler picks two pictures,
A (older) and B (newer), and a phase p from 0 to 63, and keeps them for the
whole output picture. Both are complete, except that B can be the picture
still being written, if it is far enough ahead of the output and one of the
camera's last two pictures completed. A line of such a B is read only once a
write response has come for a line that the camera writes after it (an SD
camera writes its even lines first), or once the picture is complete. Any other line, and
every line read after the picture has failed, or after ``CTRL.ENABLE`` has been
cleared and before the picture is complete, is read from A in its place, so
that line shows A alone. Every line shown therefore comes from the pair's own
pictures, and no line that a picture did not write is shown. How they are
picked is specified in the plan (Guntur-FRC plan, section Ring ownership and
phase). A camera at the raster's own rate with the raster's line timing never
slips when ``V_TOTAL`` is at least 34.

Each line is cut into segments of W pixels (W = 8), from the left. For
segment s of line j the detector sums the absolute differences of the W luma
samples of A and B. The segment's raw flag is set when that sum is greater
than ``THRESHOLD``. The segment is moving when any of these raw flags is set:
its own, that of segment s - 1 of line j, and those of segments s - 1, s and
s + 1 of the line above. The line above is the previous line of the same
picture (progressive) or field (interlaced) that this camera sent, and the
first line of each has none. Segments outside the line count as not set.

Each pixel of a moving segment is blended, on luma and chroma alike, as
(A x (64 - p) + B x p + 32) >> 6. A static segment takes A when p < 32 and B
otherwise. The result is clipped to 0x01 to 0xFE.

Memory
------

The AXI4 master writes each camera into a ring of three pictures and reads
them back. Picture k of camera n is at ``CAMn_BASE`` + k x 0x44_0000, and line
j of it starts 0x1000 x j bytes further. A pixel pair is one 32-bit word with
Y0 in bits 7:0, Cb in bits 15:8, Y1 in bits 23:16 and Cr in bits 31:24, and
pixel pair i of a line is at byte 4i. ``CAMn_BASE`` must be 4 KB aligned, and
the rings must not overlap.

AXI4 master
-----------

.. list-table::
   :header-rows: 1

   * - Attribute
     - Value
   * - IDs
     - ``m_axi_awid`` and ``m_axi_arid`` are always 0; responses return in
       order
   * - size, burst
     - 16 bytes a beat (``awsize`` = ``arsize`` = 4), INCR
   * - length
     - 1 to 16 beats, never across a 4 KB boundary
   * - cache, protection, QoS
     - from ``AXI_ATTR``
   * - outstanding
     - at most 8 write bursts and 16 read bursts
   * - write data
     - W beats may be presented while their AW waits for
       ``m_axi_awready``, never before it is presented; beats of one burst
       are never interleaved with another's
   * - responses
     - ``m_axi_bready`` and ``m_axi_rready`` may be low; ``bid`` and ``rid``
       are not checked

An AW is only issued when all words of its burst are already in the capture
queue. If a line ends early, or a picture is abandoned while a burst is open,
the rest of that burst is sent at once with all strobes low. A burst is never
left open for lack of camera data.

A response of SLVERR or DECERR on B or R increments ``AXI_ERR_COUNT``,
latches the burst's address in ``AXI_ERR_ADDR`` and sets ``IRQ_STATUS.AXI``.
A read burst counts once, at its last beat, however many of its beats fail.
The data of a failed read is used as it is.

A core reset alone keeps every presented request (AW, AR, W) on the port
until it is accepted, completes every accepted write burst with zero-strobe
beats, and accepts and discards every outstanding R beat and B response.
Error responses among them are not counted. The core reset clears
``AXI_ERR_COUNT`` and ``AXI_ERR_ADDR``, and this sets no bit in
``IRQ_STATUS``.
The port sees the reset two core cycles after ``core_rst_n`` falls, so in
those cycles a request made before the reset can still be presented and a
beat or response can still be taken. From then until the owed transfers are
done no new request is presented. Both
sides of the port therefore count the same transfers, and after the reset the
port starts from an empty state. A response that arrives in the first cycle
after the reset is handled in the same way.

AHB-Lite registers
------------------

The slave takes 32-bit registers on ``haddr[11:2]``. A read or write takes one
wait state, so its data phase lasts two ``hclk`` cycles with ``hreadyout`` low
in the first. The only exception is a transfer whose address phase is sampled
at the first ``hclk`` edge after ``hresetn`` rises. It takes two wait states,
because the registers are still in reset in the first. A read returns the
register as it stands at the end of the last wait state, and a write changes
the register at the ``hclk`` edge that completes the transfer. Idle and busy
transfers, and transfers with ``hsel`` low, take no wait state and leave
``hreadyout`` high. Every transfer responds OKAY. A write of a byte or
halfword changes only its own bytes. Unmapped addresses read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4746_5243
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ENABLE, bit 1 SD (both muxes and both lane formats), bit 2
       INTERLACED (output raster), which must equal SD
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0x0
     - bits 3:0 SLIP of cameras 0 to 3, bit 4 AXI, bits 8:5 UNDERFLOW of
       cameras 0 to 3
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - same bits as ``IRQ_STATUS``
   * - 0x010
     - ``AXI_ATTR``
     - RW
     - 0x0000_1803
     - 3:0 AWCACHE, 6:4 AWPROT, 10:7 AWQOS, 14:11 ARCACHE, 17:15 ARPROT,
       21:18 ARQOS
   * - 0x014
     - ``AXI_ERR_COUNT``
     - RO
     - 0x0
     - 7:0 error responses, wrapping
   * - 0x018
     - ``AXI_ERR_ADDR``
     - RO
     - 0x0
     - address of the burst with the latest error response
   * - 0x01C
     - ``THRESHOLD``
     - RW
     - 0x040
     - 11:0 SAD threshold
   * - 0x020
     - ``H_TIMING``
     - RW
     - 0x0898_0780
     - 11:0 H_ACTIVE (1920), 27:16 H_TOTAL (2200)
   * - 0x024
     - ``V_TIMING``
     - RW
     - 0x0465_0438
     - 10:0 V_ACTIVE (1080), 26:16 V_TOTAL (1125)
   * - 0x040 + 0x10 n
     - ``CAMn_BASE``
     - RW
     - n x 0x0100_0000
     - 31:12 ring base; 11:0 read 0
   * - 0x044 + 0x10 n
     - ``CAMn_LINES``
     - RW
     - 1080
     - 10:0 active lines of camera n
   * - 0x048 + 0x10 n
     - ``CAMn_PERIOD``
     - RO
     - 0x0
     - 23:0 ``P_cam`` of camera n (Guntur-FRC plan, section Ring ownership
       and phase), in core cycles
   * - 0x04C + 0x10 n
     - ``CAMn_COUNT``
     - RO
     - 0x0
     - 15:0 complete pictures, 31:16 slips, both wrapping
   * - 0x080
     - ``UNDERFLOW``
     - RO
     - 0x0
     - byte n counts the lines of camera n with an underflow, wrapping

Bits outside the listed fields read 0 and ignore writes.

The reset values give a 1080p30 raster. For 960H, program ``H_TIMING`` with
H_ACTIVE 1920 and H_TOTAL 2304 (bytes), ``V_TIMING`` with V_ACTIVE 576 and
V_TOTAL 624, ``CAMn_LINES`` with 576 or 480, and ``CTRL`` with SD and
INTERLACED set. ``CTRL.INTERLACED`` must equal ``CTRL.SD``, because the cameras
then scan in the raster's order. With a scan that does not match, a camera at
the raster's rate slips about every second picture. H_TOTAL must be at least
H_ACTIVE + 8, V_TOTAL must be even in an interlaced raster, ``line pixels`` must be a multiple of 8 and at most
1920, and ``CAMn_LINES`` must be at most V_ACTIVE.

Clearing ``CTRL.ENABLE`` abandons the camera pictures in progress, except one
whose end has reached its front end, and keeps ``P_cam``, the stamps and the
complete pictures. A camera whose pair is chosen while ``ENABLE`` is 0 has no
pair for that output picture. If a camera's last picture had ended before
``ENABLE`` was cleared, the first ``P_cam`` measured after it is set again
also spans the pictures that the front end skipped in between.

The irq output is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. Each status bit watches its count (the slips in
``CAMn_COUNT``, ``AXI_ERR_COUNT`` or a byte of ``UNDERFLOW``) as a read would
return it, and is set one ``hclk`` cycle after the count changes to a value
other than 0. A change to 0 sets nothing, whether it comes from a reset of the
counting domain or from the count wrapping. After a register reset, only a
change that appears at the 17th ``hclk`` edge after ``hresetn`` rises, or
later, sets its bit, so that the first snapshots after the reset raise no
event.

Configuration reaches the core, capture and output domains as one snapshot of
all registers, and the status counts reach the registers in the same way. A
crossing takes snapshots continuously, each as soon as the previous one has
been acknowledged, so the last value written always arrives and a read
returns one consistent snapshot. A receiving side that leaves reset
acknowledges the first snapshot it receives without loading it, because that
snapshot can predate writes made during the reset, and loads the next one.
While both sides are out of reset, a
change reaches the other side within 4 cycles of the sending clock plus 8
cycles of the receiving clock. This is an upper bound derived from the
handshake. It allows for a snapshot taken on the edge of the change itself,
which still carries the old value and must be delivered and acknowledged
before the next one is taken, and it counts one extra cycle for every
synchronizer sample that misses a change. A change of ``H_TIMING``,
``V_TIMING``, ``CAMn_BASE`` or ``CAMn_LINES`` takes effect in each domain when
its snapshot arrives, so the camera and output pictures in progress can mix
the old and new values.

Read scheduler and staging, as seen from the ports
--------------------------------------------------

Each camera owns 64 staging slots of 8 pixels of picture A and the same
8 pixels of picture B. The scheduler grants one camera per core cycle a pair of
read bursts (A then B, 16 beats each, fewer at the end of a line), and the
grant takes as many credits as the burst has beats in the same cycle. A slot
read by the synthesizer returns its credit. A grant is decided on the credits
before that cycle's return, and both apply in the same cycle. The next grant
may use the returned credit.

Fills and synthesizer reads share the four staging banks. A read wins, and a
colliding R beat waits in the R skid register, with ``m_axi_rready`` low, for
one cycle (two at W = 16). A staging read reaches the output queue within
9 + W core cycles (17 at W = 8).

Where events meet
-----------------

.. list-table::
   :header-rows: 1

   * - Events in one cycle
     - Outcome
   * - ``IRQ_STATUS`` write of 1 and a status event on the same bit
     - the bit stays set
   * - AHB-Lite write completing in the address phase of a read of the same
       register
     - the read returns the written value
   * - register write while a snapshot is in flight
     - the register changes at once; the new value goes in the next snapshot
   * - staging fill and synthesizer read
     - the read goes first; the beat waits one cycle
   * - grant and credit return on one camera
     - both apply; the grant was decided on the credits before the return
   * - output picture start and camera picture start
     - the pair is chosen first; the writer's slot is then decided on the new
       pair. A start whose decision began before the output picture start is
       decided on the old pair, with the reader done
   * - camera picture complete and output picture start
     - the picture is marked complete first, so it can be chosen
   * - two camera picture starts
     - decided in camera order, 0 first
   * - capture write and write engine read of one capture queue
     - independent ports; the word is read once its pointer has crossed

Reset of one domain alone
-------------------------

A reset of one domain leaves every crossing consistent. The side that was not
reset clears its pointer or reloads its event reference without raising an
event, and the side that was reset accepts no data until the other side has
acknowledged.

``cap_rst_n`` alone
  The picture in progress is abandoned and never marked complete. The core
  side empties that camera's queue, the write engine closes any open burst with
  zero-strobe beats, and the other cameras go on. After the release the front
  ends wait for the next picture start. Samples that arrive while the front
  end is in reset or waiting are ignored.

``core_rst_n`` alone
  The ring state is lost, so every camera shows black until it has two usable
  pictures again. One complete picture and a writer far enough ahead are
  enough. The capture queues drop data until the next picture start. The
  output lanes keep their raster and send black until the synthesizer has
  waited for the next picture start of the raster and sent it. The AXI4 port
  behaves as given under AXI4 master.

``vo_rst_n`` alone
  The raster restarts in vertical blanking. The output queues are emptied, the
  core side waits while they are held, and the lanes drop stale data until the
  flags match. Every picture line that is sent lands on its own raster line.
  The reset raises no raster event in the core domain, and no output picture
  starts until the restarted raster reaches its next picture start. If the
  synthesizer had finished its picture when the reset came, the reader is done
  with its slot A, and a camera at the raster's rate does not slip while the
  output domain is held in reset.

  A pulse of any width has this effect, even one shorter than an output clock
  period, because the reset is asserted asynchronously and the output domain
  then stays in reset until its clock has restarted. The core side of each
  output queue leaves reset at the second core clock edge after the output
  domain does. Pixel pairs that the synthesizer had in flight when the reset
  came can still reach a queue after that, and so can the rest of the
  interrupted picture. The lanes drop them as stale data, also while the
  restarted raster waits for its first configuration snapshot, so the first
  picture shown is the one that starts at the restarted raster's next picture
  start.

``hresetn`` alone
  ``hresetn`` also resets the AHB-Lite master and interconnect, which must
  present only IDLE transfers while it is low. The registers return to their
  reset values, and that configuration is sent to every domain once the reset
  ends, so ``CTRL.ENABLE`` is 0 until software writes it again. ``hreadyout``
  is high and ``hrdata`` is 0 while ``hresetn`` is asserted. A transfer that
  is in its data phase when ``hresetn`` falls is abandoned, and it has no
  effect, because every register takes its reset value. The clock mux select
  returns to HD as soon as ``hresetn`` falls, even within the 32-cycle hold,
  and starts again with no hold. ``hresetn`` must therefore not be asserted
  alone within 32 ``hclk`` cycles after the select changes to SD.
