Design review
=============

The plan was reviewed before design work by reads that had only the
requirements and the plan. Each finding below gives the failing case, its
severity, the fix, and the test or run that must cover it, with the result of
that test on the RTL as it stands.

The register port was changed after the RTL freeze to take one wait state on
every transfer. The change got the same review as the plan, in one read given
only the requirements, the plan, the interface specification and the changed
unit. Its findings are AHB-1 to AHB-7. AHB-2 to AHB-6 were fixed in the
interface specification only and AHB-7 in the plan, and the RTL was not
changed for any of them. AHB-1 is a real hazard and is open.

The raster was also changed after the RTL freeze, for LANE-1, a fault that
the bench found. The fix stays inside the raster and changes no port,
latency, crossing or structure of the plan, so it does not change the
architecture and was not given a review read of its own. The same holds for
the write engine's change for timing (Guntur-FRC plan, section Sizes and
floorplan), which selects the camera's ring base one stage earlier.

The read scheduler was changed after the RTL freeze for SCH-3 to SCH-5, faults
found by running the RTL. The change for SCH-4 lets the reader follow a
picture that is still being written, which changes the pair choice of the plan
(Guntur-FRC plan, section Ring ownership and phase). The write engine was
changed for WE-1 and the reset of the AXI4 port's flops for RST-1, which
change the plan's rules for a camera picture start and for a core reset. Each
change got a review read of its own, given only the requirements and the
changed plan. Their findings are SCH-6 to SCH-10 and RST-2 to RST-6.

The read side was then changed for SCH-9, SCH-11 and SCH-12, found by running
the RTL. A followed picture is now read line by line only where its writes are
answered, and a start decision that meets an output picture start sees one
state. SCH-8 was closed in the interface by requiring a matched scan. The
change got a review read given only the requirements and the changed plan,
whose findings are SCH-13 to SCH-16.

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
     - the reader must also be at least 16 lines into its active lines.
       Before its first line it counts as line 0, and from E on as E until
       the synthesizer has finished (SCH-5).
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
   * - SCH-3
     - HD cameras on an interlaced raster of 40 active and 50 total lines
       (E = 45). A camera picture starts with no free slot at reader line 23
       of the first field. The overtaking test passes, the writer rewrites
       picture lines 0 and 1 of slot A before the second field starts, and
       raster line 25 shows picture line 1 of the new picture.
     - medium
     - slot A is taken by the overtaking test only when ``CTRL.SD`` equals
       ``CTRL.INTERLACED``, and otherwise only once the reader is done with
       it. Such a camera slips instead.
     - bench run ``test=mode_switch``, last phase: HD cameras on an interlaced
       raster of 56 and 64 lines, starting at raster line 16 (passes; failed
       with ``no pair of complete pictures explains camera 0 picture line 1``
       before the fix)
   * - SCH-4
     - A camera at the raster's own rate on a raster of 48 active and 60 total
       lines. Its picture starts 13.5 lines after the raster's picture toggle
       and completes 1.5 lines after the output picture start, so the pair is
       the two older pictures. At its next start no slot is free and the
       reader is at line 12 to 14, so every second picture slips.
     - high
     - with a matched scan the writer's picture joins the pair choice when the
       writer is at least 16 output lines ahead of the reader at the top and
       at the bottom. With SCH-6, a camera at the raster's rate then never
       slips when ``V_TOTAL`` is at least 34 (SCH-10).
     - bench run ``test=drift``, last phase: 24 active and 36 total lines,
       cameras 0 and 1 starting on raster lines 12 and 13 (passes; each
       slipped one picture before the fix), and the reference model's
       timelines
   * - SCH-5
     - Reads slowed to 300 to 900 core cycles, with ``arready`` high one cycle
       in five, so the synthesizer finishes after raster line E. A camera
       picture starts at reader line E with no free slot. The reader counts as
       line 0, slot A fails the overtaking test and the picture slips.
     - high
     - the reader counts as line E from E on until the synthesizer has
       finished
     - bench run ``test=drift``, last phase: cameras 2 and 3 starting on raster
       line 24 (E) with those reads (passes; each slipped one picture before
       the fix)
   * - SCH-6
     - A 1080p30 raster of 1092 total lines (12 blanking) and a standard
       1080p30 camera of 1125 lines at the same picture rate, so A_cam is
       1048 raster lines. For a writer age of 1043 to 1060 lines at the
       output picture start the newest complete picture is younger than the
       display age, so the pair is the two older pictures. At the next start
       no slot is free and the overtaking test needs reader line 48, so one
       picture in three slips over part of the camera's phase drift.
     - high
     - the trail is shortened by D = max(32, E + 19 - A_cam / L_out) lines
       per camera instead of 32, so the newest picture stays in the pair
       wherever the overtaking test would fail
     - bench run ``test=drift``, phase with a camera of short active time at
       the raster's rate, and the reference model's tests
   * - SCH-7
     - A camera changes from 1080p25 to 1080p30 timing without a capture
       reset. At its first 30 Hz start A_cam still holds the 25 Hz value, the
       overtaking test passes at reader line 16, and the faster writer
       rewrites lines of slot A before their last read (16 of 120 start
       phases in the review's model).
     - medium
     - open. A_cam is measured again at the end of that picture, so one
       picture can tear. Treating A_cam as unmeasured after a change of the
       camera's line length would close it.
     - not covered
   * - SCH-8
     - A camera whose scan does not match the raster's (a 1080p30 camera on a
       1080i30 raster, or a 576i camera on a 576p raster) at the raster's
       rate slips every second picture in most start phases (381 of 400 and
       177 of 200 in the review's model).
     - medium
     - the interface requires ``CTRL.INTERLACED`` to equal ``CTRL.SD``, as in
       every mode of the requirements. The RTL is unchanged, and such a camera
       still slips whenever no slot is free and the reader is not done.
     - reference model tests; bench run ``test=mode_switch`` checks that such
       a camera does not tear. No test can fail on a rule of use.
   * - SCH-9
     - A 576i camera at the raster's rate is followed (writer age 593 to 601
       lines) and is then cut short, or loses a word, in its last lines. The
       last lines of B are shown from the older picture that the slot held.
     - medium
     - prefetch reads a line of a followed B only when the write engine holds
       a write response for a later line of that picture, and otherwise the
       same line of A. A failure clears the write engine's bounds, so every
       later line comes from A, and a camera whose previous picture failed is
       not followed.
     - bench run ``test=reset_cap``, last phase: a capture reset four lines
       into a followed picture (passes; failed with ``B read at 0x02463070
       (camera 2 ring slot 1 line 35) before picture 10 ... wrote it`` before
       the fix), and ``test=axi_errors``, a followed picture that ends after
       40 of 48 lines. The bench memory checks every read of B in every run.
       ENABLE cleared, a register reset, a lost word and an error response on
       a followed picture have no case of their own.
   * - SCH-10
     - The plan claimed that a camera at the raster's rate never slips from
       ``V_TOTAL`` 33 on. A_cam runs from the first SAV to the picture end,
       a little less than E lines, so the overtaking test needs reader line
       17 while following starts at a writer age of 16 lines, and with
       ``V_TOTAL`` 33 a writer age of 15 to 16 lines slips.
     - low
     - the plan and the interface specification give 34
     - the reference model's tests
   * - SCH-11
     - Following compared the writer's lead with the raster only. Prefetch
       reads up to 64 slots of each camera ahead of the raster, and across
       the field blanking of an interlaced raster, while the writes lag the
       camera by the capture queue and up to eight unanswered bursts. An SD
       camera 17 to 20 lines ahead of an interlaced raster had picture line 1
       read at the end of the first field, before it was written. Lines of 8
       pixels and a slow write port gave the same.
     - high
     - the per-line rule of SCH-9, which needs no timing margin
     - bench runs ``test=sd_mixed`` (second field), ``test=long_line``
       (8-pixel lines) and ``test=axi_errors`` (write responses held across
       the output picture start), each failing before the fix on the bench
       memory's check of B reads
   * - SCH-12
     - A camera picture start reached the scheduler a cycle before a taken
       raster picture pulse. The pulse cleared the reader line while the old
       pairs stayed until the new ones were committed, so the decision saw
       no candidate, a reader at line 0 and not done, and slipped the
       picture.
     - medium
     - a decision under way while a taken output picture start waits for its
       pairs counts the reader as done with slot A
     - bench run ``test=motion``, last phase: four genlocked cameras that
       drift one sample a picture, so their starts meet the raster's picture
       pulse (passes; ``CAM1_COUNT`` read 0x00010008 where 0x00000009 was due
       before the fix)
   * - SCH-13
     - The write engine's bounds belong to the camera. A followed B fails and
       is cleared, and the camera's next picture, in another slot and faster
       than the raster, raises the bounds again before prefetch reaches the
       lines that B never wrote.
     - high
     - already so in the RTL, and now stated in the plan: prefetch uses the
       bounds only while B is the writer's slot, reads a complete B whole, and
       reads every later line of any other B from A
     - not covered by a case of its own. The bench memory's check of every B
       read would flag it.
   * - SCH-14
     - A followed camera whose picture fails, with the next picture in the
       only free slot. At the next output picture start that picture was not
       followed, because the previous one failed, and only one complete
       picture was left, so the camera was black for one output picture.
     - medium
     - following stops only after two failed pictures in a row. A camera whose
       pictures keep failing still shows the written lines of one or two of
       them, and with a camera faster than the raster the review found the
       camera black for one picture after a failure even without the rule.
     - reference model tests
   * - SCH-15
     - The plan did not say where the abort marker goes after a lost word. If
       the rest of the line and the next line's start marker came first, the
       line with the lost word would be marked whole.
     - medium
     - the front end writes nothing of the picture after a lost word but its
       abort marker (it was already so in the RTL), and the plan states it
     - not covered. No bench run loses a word of a followed picture.
   * - SCH-16
     - Lines of 8 pixels on a raster of 40 lines with 30 active, and a camera
       at the raster's rate 20 lines ahead. Prefetch reads the whole picture
       about 200 cycles after the output picture start, so lines 19 to 29
       show A alone in every picture although the writer is far enough
       ahead.
     - low
     - open. The plan states when it happens (lines of fewer than 128 pixels
       or a slow write port). Every line still comes from the pair.
     - not covered
   * - WE-1
     - A camera picture start next to the output picture start, or four
       genlocked starts in one cycle. The scheduler computes the four pairs
       first, the write engine drops the start marker after 31 cycles without
       a decision, and the scheduler then commits its decision into a
       complete slot: the picture is neither written nor counted, and the
       slot is lost.
     - high
     - the marker waits for its decision with no limit, since every marker
       follows its own picture start and the scheduler decides every start
       within about 260 cycles
     - bench run ``test=motion``, last phase: four genlocked cameras whose
       starts reach the core in one cycle, 8 cycles after the raster's
       picture toggle (passes; no picture was written or counted before the
       fix), with a bench assertion that no start waits 511 cycles
   * - RST-1
     - ``core_rst_n`` falls alone in a cycle in which the AXI4 master takes a
       request or a beat. The request and handshake flops on the core reset
       clear asynchronously, and protocol flops that load from them through
       logic can load on one side of the edge and not on the other (an AR
       with no read-queue entry, or AWLEN and the W beat count out of step).
     - high
     - every flop that the master reads is cleared by a copy of the core
       reset taken on a clock edge, which the master also sees, and the core
       tree leaves reset with that copy
     - ``make check-reset-paths``: no protocol flop has a combinational path
       from the core reset or a flop on it (passes; 1389 paths before the
       fix, and its bad case, the master with ``serve`` on the core reset,
       is rejected)
   * - RST-2
     - A ``core_rst_n`` pulse of 3 ns between two core clock edges. The core
       synchronizer clears at once, but a copy that samples the pin misses
       the pulse, so the beat packer and request flops keep their state
       while the write engine restarts, and beats no longer match AWLEN.
     - high
     - the copy samples the core synchronizer's output, not the pin
     - bench run ``test=reset_core``, last phase: a 2 ns pulse between edges
       in traffic (passes; failed with ``new AW request presented during core
       reset recovery`` and the master's burst length assertion with the
       copy on the pin)
   * - RST-3
     - The plan did not say what the protocol flops do with the copy of the
       core reset. If they cleared, ARVALID would fall without a handshake;
       if not, the cleared beat packer would leave owed W beats without a
       source.
     - high
     - the plan now states the drain: every presented request is held until
       its handshake, owed W beats go out with zero strobes from the master,
       and owed R beats and B responses are taken and discarded
     - bench run ``test=reset_core`` (passes)
   * - RST-4
     - For two core cycles after ``core_rst_n`` falls the master can still
       present a request that was made before the reset and take a beat or
       response for logic that is already in reset.
     - medium
     - none in the RTL, because the protocol state must see the reset only
       on a clock edge. The interface specification states the two cycles,
       and what is taken then is handled as owed or discarded as stale.
     - bench run ``test=reset_core`` (passes)
   * - RST-5
     - A capture reset falls between a picture start's toggle and its marker,
       so the decision for that start has no marker; or a picture start cuts
       the previous picture short and its done arrives after the new
       decision.
     - high (as reported)
     - none needed. The scheduler withdraws a camera's decision at its next
       picture start, so a later marker never takes it, and a done changes
       the ring only while the writer holds the slot of the last decision
       that the write engine took.
     - bench runs ``test=reset_cap`` and ``test=motion`` (pass)
   * - RST-6
     - ``hresetn`` falls while ``core_rst_n`` is low, so the AXI4 protocol
       state is cleared at once in the middle of a drain.
     - low
     - the integration notes ask that both be asserted together only while
       the AXI4 interconnect is reset as well
     - not covered
   * - AHB-1
     - ``CTRL.SD`` is set and ``hresetn`` alone falls while a mux is switching
       to SD. The select returns to HD at once, inside the 32-cycle hold. If
       the SD chain's first flop has already taken the request while its
       enable is still low, the HD chain sees that enable low and rises too,
       so both enables are high and the mux output carries both clocks.
     - medium
     - open, the RTL is unchanged. Running the hold to its end through a
       register reset, or making each chain also wait for the other chain's
       first flop, would fix it. Until then the interface forbids ``hresetn``
       alone within 32 ``hclk`` cycles after a change to SD.
     - none. The mux switching simulation drives the select directly, and
       the bench asserts ``hresetn`` away from any switch.
   * - AHB-2
     - The port flops (``hreadyout``, the address-phase flops,
       ``write_commit``, ``hrdata``) are released by the ``hresetn`` pin
       itself, not by the synchronized reset, so a release that is
       asynchronous to ``hclk`` can free them on different edges
     - medium
     - specified, ``hresetn`` is released synchronously to ``hclk`` with the
       AHB-Lite input delay, as AHB-Lite requires of its reset
     - bench run ``test=reset_reg``, which releases ``hresetn`` 1 ns after an
       ``hclk`` edge (passes). The constraints give ``hresetn`` an input
       delay of 0 and bound it at 5.0 ns from the pin, so a release that
       arrives with the full AHB-Lite input delay is not timed.
   * - AHB-3
     - ``hresetn`` falling in a transfer's data phase completes it OKAY and
       abandons it, with no write done and a read returning 0
     - medium
     - specified, ``hresetn`` also resets the master and interconnect, which
       present only IDLE while it is low, and a transfer in its data phase
       when it falls is abandoned with no effect
     - none. The bench asserts ``hresetn`` only between transfers.
   * - AHB-4
     - A transfer whose address phase is sampled at the first ``hclk`` edge
       after ``hresetn`` rises takes two wait states, not the one that the
       specification gave every transfer
     - low
     - specified once, as the only exception to one wait state
     - bench run ``test=reset_reg`` presents a read at that edge and checks
       that it waits more than one cycle (passes). That it waits exactly two
       is not checked.
   * - AHB-5
     - The specification put the select change one ``hclk`` cycle early. The
       select changes at the first ``hclk`` edge after the ``CTRL.SD`` write
       lands, and a later change waits for the 32nd edge after the previous
       one.
     - low
     - specified as the RTL does it
     - bench run ``test=mode_switch`` switches once each way (passes). The
       timing of the select is not checked cycle by cycle.
   * - AHB-6
     - Status events are ignored for 15 cycles after the register reset ends,
       not the 16 that the RTL's comment gives, a count that changes to 0
       raises no event, and the snapshot delivery was given only as about
       8 cycles
     - low
     - specified, the first edge at which a change counts (the 17th after
       ``hresetn`` rises), the rule for 0 including a wrap, and an upper
       bound of 4 sending plus 8 receiving cycles derived from the crossing's
       handshake. The RTL comment is left as it is.
     - bench runs ``test=drift`` (slip bits), ``test=axi_errors`` (AXI bit)
       and the final checks (underflow bits) see the bits set after their
       counts change (pass). The settling edge, the rule for 0 and the bound
       are not tested.
   * - AHB-7
     - The plan did not record the wait state or derive the AHB-Lite budgets
       that call for it
     - low
     - the plan derives 4.7 ns from the clock to the output pins and 4.2 ns
       from the input pins to the first flop, and records the change after
       the freeze (Guntur-FRC plan, section Register port)
     - routed timing of the changed RTL (no result yet)
   * - LANE-1
     - A ``vo_rst_n`` pulse of about 35 ns or less while the synthesizer
       writes the output queues. The raster holds its phase while it waits
       for its first configuration snapshot, so ``even`` stays high and each
       lane decides a pop in every cycle. A pop lands a cycle after its
       decision, so an entry that reaches an empty queue's head then is
       popped twice, and the read pointer passes the write pointer.
     - high
     - the raster turns its phase while it waits, so ``even`` alternates
       from the release on. The interface specification now states that a
       pulse of any width restarts the output and that stale pairs are
       dropped.
     - bench run ``test=reset_vo`` with ``+vo_pulses=24``: 24 pulses of 1.5
       to 14.25 ns in active lines, each followed by lines checked against
       the picture model (passes; failed with ``output queue popped while
       empty`` before the fix). It also catches mutant 0, which clears bit 0
       of output queue 1's write address in every cycle without a write.
   * - MUX-1
     - ``vo_rst_n`` (or ``cap_rst_n``) is asserted while the selected input
       clock is high. The mux's enable flops are reset asynchronously, so the
       enable falls at once and cuts the high phase at the AND gate, and the
       mux output can give a pulse of any width as the domain enters reset.
       Flops behind the mux that have a reset are being reset by the same
       assertion. Flops without one (word crossing hold registers) can take
       an undefined value.
     - low
     - open, the RTL is unchanged. Whether any flop without reset is read
       before it is loaded again after the reset has not been analysed in
       full. Taking the enable down on the clock's falling edge, as a switch
       does, would remove the pulse.
     - not covered: the switching check switches only the select, and the
       bench's reset runs use the RTL's ideal clocks.

The bench passed all of its runs on the changed RTL, in
``signoff run --only design,bench,coverage``. Its AHB-Lite master leaves an
idle cycle after every transfer, so back-to-back transfers are not exercised,
among them a read right after a write to the same register, which the
interface specification gives as returning the written value.
