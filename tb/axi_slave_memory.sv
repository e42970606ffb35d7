// AXI4 slave memory with protocol checks

module axi_slave_memory
  import frc_bench_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         hresetn,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned RING_BYTES = 3 * 32'h0044_0000;
  localparam int RING_LINES = 32'h0044_0000 >> 12;

  // An output picture's pairs are chosen within 200 cycles of its start, and its first reads follow a
  // few requests later
  localparam int PAIR_LEAD = 1024;

  // Behaviour set by the test
  int ready_low_percent = 0;
  int response_gap_percent = 0;
  int b_latency_min = 2;
  int b_latency_max = 4;
  int r_latency_min = 4;
  int r_latency_max = 8;
  bit aw_stall = 1'b0;
  bit ar_stall = 1'b0;
  bit response_hold = 1'b0;
  bit write_response_hold = 1'b0;
  int w_stall_every = 0;
  int w_stall_cycles = 0;
  int w_freeze_after = -1;
  int r_freeze_after = -1;
  bit w_frozen = 1'b0;
  bit r_frozen = 1'b0;
  int inject_b_error = 0;
  int inject_r_error = 0;
  bit r_error_first_beat = 1'b0;
  bit recovery_errors = 1'b0;
  logic [1:0] error_kind = 2'b10;

  // Rounds of held write responses. Each round holds B until eight bursts are outstanding, then for
  // b_hold_min to b_hold_max cycles, and releases the responses back to back. Holding awready with
  // six outstanding lets camera data pile up, so that a request waits behind the eighth.
  int b_hold_rounds = 0;
  int b_hold_min = 50;
  int b_hold_max = 400;
  int b_hold_aw_cycles = 600;
  int unsigned axi_attr_previous = 32'h0000_1803;

  // Results
  int errors_answered = 0;
  int unsigned last_error_address = 0;
  longint write_pixels = 0;
  longint write_pairs [CAMS] = '{0, 0, 0, 0};
  longint write_line_starts = 0;
  longint read_pixels = 0;
  int write_bursts = 0;
  int read_bursts = 0;
  int zero_strobe_beats = 0;
  int discarded_after_reset = 0;
  int errors_discarded = 0;
  int late_read_errors = 0;
  int b_hold_hits = 0;
  int early_reads = 0;
  int followed_reads = 0;
  int whole_reads_from_a = 0;
  int whole_reads_completed = 0;

  // Memory in 16-byte beats
  logic [127:0] memory [int unsigned];

  // Accepted write bursts still owed W beats, in order
  int unsigned w_address_q [$];
  int w_length_q [$];
  bit w_zero_q [$];
  int w_beat = 0;

  // W beats that arrived ahead of their AW
  logic [127:0] ahead_data_q [$];
  logic [15:0] ahead_strobe_q [$];
  bit ahead_last_q [$];

  // Responses owed, each with the words of the one picture that its burst carried
  int unsigned b_address_q [$];
  int b_length_q [$];
  longint b_due_q [$];
  int b_cam_q [$];
  int b_picture_q [$];
  int b_words_q [$];
  int b_record_q [$];
  int unsigned r_address_q [$];
  int r_length_q [$];
  longint r_due_q [$];
  int r_beat = 0;
  int r_sent_in_burst = 0;

  int write_outstanding = 0;

  // Picture words in the burst being taken
  int burst_cam = -1;
  int burst_picture = -1;
  int burst_words = 0;

  // Picture held by each beat, write bursts over it still owed a response, and the newest
  // picture written into each ring slot, all for the current picture record
  int beat_owner [int unsigned];
  int beat_open [int unsigned];
  int slot_newest [CAMS][3];
  int slot_reported [CAMS][3];
  int answered_picture [CAMS][HISTORY];
  int answered_words [CAMS][HISTORY];
  int owner_record = -1;

  // Lines made whole in the picture that each camera is writing. A picture is tracked from its first
  // write response, and its lines are numbered by tracking pass, so that no clearing is needed.
  int writer_picture [CAMS];
  int writer_slot [CAMS];
  int writer_pass [CAMS];
  longint writer_first [CAMS];
  int even_bound [CAMS];
  int odd_bound [CAMS];
  longint even_all [CAMS];
  int whole_pass [CAMS][RING_LINES];
  longint whole_cycle [CAMS][RING_LINES];
  int pass_count = 0;

  // First read of each camera's output picture, and the longest read latency drawn
  longint picture_first_read [CAMS];
  longint read_latency_most = 0;
  longint r_held_cycle = -1;

  // Reads of B taken from A for a whole line, held until their picture completes
  int suspect_picture [CAMS];
  int suspect_lines [CAMS];
  string suspect_text [CAMS];
  realtime last_error_time [CAMS] = '{-1.0, -1.0, -1.0, -1.0};

  // A half of the read pair in progress
  bit pair_open = 1'b0;
  int unsigned pair_address = 0;
  int pair_length = 0;

  // Held response round: 0 filling, 1 holding, 2 releasing
  int b_hold_phase = 0;
  int b_hold_left = 0;
  int aw_hold_left = 0;
  bit aw_held_in_round = 1'b0;
  longint full_freed_cycle = -10;
  int read_outstanding = 0;
  longint cycle = 0;

  // Previous samples for the stability rules
  bit previous_awvalid = 1'b0;
  bit previous_awready = 1'b0;
  logic [59:0] previous_aw = '0;
  bit previous_arvalid = 1'b0;
  bit previous_arready = 1'b0;
  logic [59:0] previous_ar = '0;
  bit previous_wvalid = 1'b0;
  bit previous_wready = 1'b0;
  logic [144:0] previous_w = '0;

  // Core reset recovery
  bit recovering = 1'b0;
  bit aw_held = 1'b0;
  bit ar_held = 1'b0;
  bit w_held = 1'b0;
  int reset_cycles = 0;
  int reset_edges = 4;
  int released_cycles = 0;
  int both_reset_cycles = 0;

  // Next outputs
  bit next_awready;
  bit next_wready;
  bit next_arready;
  bit next_bvalid;
  logic [1:0] next_bresp;
  bit next_rvalid;
  logic [127:0] next_rdata;
  logic [1:0] next_rresp;
  bit next_rlast;
  logic [1:0] current_rresp_kind = 2'b00;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = 4'h0;
    bresp = 2'b00;
    rvalid = 1'b0;
    rid = 4'h0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  function automatic bit chance(int percent);
    return percent > 0 && int'($urandom_range(99)) < percent;
  endfunction

  function automatic longint latency(int low, int high);
    return longint'(low) + longint'($urandom_range(high - low));
  endfunction

  // Map an address to camera, ring picture, line and byte
  function automatic bit decode(int unsigned address, output int cam, output int picture_slot,
                                output int line, output int byte_offset);
    int unsigned offset;
    for (int c = 0; c < CAMS; c++) begin
      offset = address - cam_base[c];
      if (address >= cam_base[c] && offset < RING_BYTES) begin
        cam = c;
        picture_slot = int'(offset / 32'h0044_0000);
        offset = offset % 32'h0044_0000;
        line = int'(offset >> 12);
        byte_offset = int'(offset & 32'hFFF);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_request(string channel, int unsigned address, int length, logic [3:0] id,
                                        logic [2:0] size, logic [1:0] burst, logic [3:0] cache,
                                        logic [2:0] protection, logic [3:0] qos, int attribute_shift);
    int cam;
    int picture_slot;
    int line;
    int byte_offset;
    int unsigned attributes [2];
    bit attributes_match;
    if (id !== 4'h0)
      fail($sformatf("%s id is %0d, not 0", channel, id));
    if (size !== 3'd4)
      fail($sformatf("%s size is %0d, not 4", channel, size));
    if (burst !== 2'b01)
      fail($sformatf("%s burst type is %0d, not INCR", channel, burst));
    if (length > 15)
      fail($sformatf("%s length is %0d beats", channel, length + 1));
    if (address[3:0] != 0)
      fail($sformatf("%s address 0x%08h is not 16-byte aligned", channel, address));
    if ((address & 32'hFFF) + 16 * (length + 1) > 32'h1000)
      fail($sformatf("%s burst at 0x%08h of %0d beats crosses 4 KB", channel, address, length + 1));
    attributes[0] = axi_attr >> attribute_shift;
    attributes[1] = axi_attr_previous >> attribute_shift;
    attributes_match = 1'b0;
    for (int k = 0; k < 2; k++)
      if ({qos, protection, cache} == attributes[k][10:0])
        attributes_match = 1'b1;
    if (!attributes_match)
      fail($sformatf("%s cache %0h prot %0h qos %0h do not match AXI_ATTR 0x%08h", channel, cache,
                     protection, qos, axi_attr));
    if (!decode(address, cam, picture_slot, line, byte_offset)) begin
      fail($sformatf("%s address 0x%08h is outside every ring", channel, address));
      return;
    end
    if (line >= limit_lines[cam])
      fail($sformatf("%s address 0x%08h is line %0d of camera %0d, past its %0d lines", channel, address,
                     line, cam, limit_lines[cam]));
    if (byte_offset + 16 * (length + 1) > limit_line_bytes)
      fail($sformatf("%s burst at 0x%08h of %0d beats runs past the line", channel, address, length + 1));
  endfunction

  // Forget the writers' pictures and the reads held against them
  function automatic void forget_writers();
    for (int cam = 0; cam < CAMS; cam++) begin
      writer_picture[cam] = -1;
      picture_first_read[cam] = -1;
      suspect_picture[cam] = -1;
    end
  endfunction

  // Time from a line's first grant to the B request of its first burst, counted after R was last held.
  // The request waits behind the other grant in the queue until four of the 16 read bursts in flight
  // have retired, so allow the longest read latency drawn, four 16-beat bursts at a quarter of the beat
  // rate, and the request path.
  function automatic longint choice_lag();
    return read_latency_most + 4 * 16 * 4 + 64;
  endfunction

  // Mark lines of the writer's picture whole
  function automatic void mark_whole(int cam, int first, int last, int step);
    for (int line = first; line < last && line < RING_LINES; line += step) begin
      whole_pass[cam][line] = writer_pass[cam];
      whole_cycle[cam][line] = cycle;
    end
  endfunction

  // Follow the lines that write responses make whole. A line is whole once a later line of its picture
  // is answered. An SD camera writes its even lines first, so an answer on an odd line makes every even
  // line whole.
  function automatic void note_response(int unsigned address, int picture, bit error);
    int cam;
    int picture_slot;
    int line;
    int byte_offset;
    if (!decode(address, cam, picture_slot, line, byte_offset))
      return;
    sync_record();
    if (error)
      last_error_time[cam] = $realtime;
    if (picture < 0 || picture < writer_picture[cam] || pic_num[cam][slot_of(picture)] != picture)
      return;

    // Start on a new picture
    if (picture > writer_picture[cam]) begin
      writer_picture[cam] = picture;
      writer_slot[cam] = picture_slot;
      writer_first[cam] = cycle;
      pass_count++;
      writer_pass[cam] = pass_count;
      even_bound[cam] = 0;
      odd_bound[cam] = 1;
      even_all[cam] = -1;
    end

    if (!pic_sd[cam][slot_of(picture)]) begin
      mark_whole(cam, even_bound[cam], line, 1);
      if (line > even_bound[cam])
        even_bound[cam] = line;
    end else if (line % 2 == 0) begin
      mark_whole(cam, even_bound[cam], line, 2);
      if (line > even_bound[cam])
        even_bound[cam] = line;
    end else begin
      if (even_all[cam] < 0)
        even_all[cam] = cycle;
      mark_whole(cam, odd_bound[cam], line, 2);
      if (line > odd_bound[cam])
        odd_bound[cam] = line;
    end
  endfunction

  // Note the first read of each camera's output picture, which is its line 0
  function automatic void note_first_read(int unsigned address);
    int cam;
    int picture_slot;
    int line;
    int byte_offset;
    if (!decode(address, cam, picture_slot, line, byte_offset) || line != 0 || byte_offset != 0)
      return;
    sync_record();
    picture_first_read[cam] = cycle;
  endfunction

  // Hold a read in the B position that went to A's slot for a line of the writer's picture that was whole
  // long enough before. The writer's picture can be B only if it was being written when the pair was
  // chosen, so its first response must come well ahead of the output picture's first read. Once the
  // camera starts its next picture, the write engine may leave the picture before it completes. The read
  // is held until the picture completes, because a lost word or a short picture fails it unseen, and
  // prefetch then rightly reads A.
  function automatic void check_read_from_a(int unsigned address);
    int cam;
    int picture_slot;
    int line;
    int byte_offset;
    int picture;
    longint whole;
    if (!check_content || !decode(address, cam, picture_slot, line, byte_offset) || byte_offset != 0)
      return;
    sync_record();
    picture = writer_picture[cam];
    if (picture < 0 || picture != pic_count[cam] - 1 || writer_slot[cam] == picture_slot
        || picture_first_read[cam] < 0 || writer_first[cam] > picture_first_read[cam] - PAIR_LEAD)
      return;
    if (whole_pass[cam][line] == writer_pass[cam])
      whole = whole_cycle[cam][line];
    else if (pic_sd[cam][slot_of(picture)] && line % 2 == 0 && even_all[cam] >= 0)
      whole = even_all[cam];
    else
      return;
    if (cycle - whole < choice_lag() || cycle - r_held_cycle < choice_lag())
      return;
    whole_reads_from_a++;
    if (suspect_picture[cam] != picture) begin
      suspect_picture[cam] = picture;
      suspect_lines[cam] = 0;
      suspect_text[cam] = $sformatf("B read at 0x%08h (camera %0d line %0d) at %0t went to A's ring slot %0d, %0d cycles after picture %0d in ring slot %0d had that line whole",
                                    address, cam, line, $realtime, picture_slot, cycle - whole, picture, writer_slot[cam]);
    end
    suspect_lines[cam]++;
  endfunction

  // Fail a held read once its picture completes with no error response and no capture loss
  function automatic void confirm_read_from_a(int cam, int picture);
    int slot;
    if (suspect_picture[cam] != picture)
      return;
    slot = slot_of(picture);
    if (pic_gate[cam][slot] == GATE_SURE && pic_lines[cam][slot] >= int'(cam_lines[cam]) && cfg_enable
        && last_error_time[cam] < pic_start[cam][slot]) begin
      whole_reads_completed += suspect_lines[cam];
      fail($sformatf("%s, and the picture completed (%0d such lines)", suspect_text[cam], suspect_lines[cam]));
    end
    suspect_picture[cam] = -1;
  endfunction

  // Forget the picture numbers of an earlier record
  function automatic void sync_record();
    if (owner_record == record_number)
      return;
    owner_record = record_number;
    beat_owner.delete();
    forget_writers();
    for (int cam = 0; cam < CAMS; cam++) begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_newest[cam][slot] = -1;
        slot_reported[cam][slot] = -2;
      end
      for (int slot = 0; slot < HISTORY; slot++) begin
        answered_picture[cam][slot] = -1;
        answered_words[cam][slot] = 0;
      end
    end
  endfunction

  // Mark a picture stored once memory has answered the write of each of its words
  function automatic void answer_words(int cam, int picture, int words);
    int slot;
    int lines;
    slot = slot_of(picture);
    if (pic_num[cam][slot] != picture)
      return;
    if (answered_picture[cam][slot] != picture) begin
      answered_picture[cam][slot] = picture;
      answered_words[cam][slot] = 0;
    end
    answered_words[cam][slot] += words;
    lines = (pic_lines[cam][slot] < int'(cam_lines[cam])) ? pic_lines[cam][slot] : int'(cam_lines[cam]);
    if (answered_words[cam][slot] >= lines * pic_lp[cam][slot] / 2 && pic_stored[cam][slot] == 0.0) begin
      pic_stored[cam][slot] = $realtime;
      confirm_read_from_a(cam, picture);
    end
  endfunction

  // Two reads of a pair cover the same camera, line and bytes, in pictures A and B
  function automatic bit same_place(int unsigned first, int first_length, int unsigned second, int second_length);
    int cam [2];
    int picture_slot [2];
    int line [2];
    int byte_offset [2];
    if (!decode(first, cam[0], picture_slot[0], line[0], byte_offset[0])
        || !decode(second, cam[1], picture_slot[1], line[1], byte_offset[1]))
      return 1'b0;
    return cam[0] == cam[1] && line[0] == line[1] && byte_offset[0] == byte_offset[1] && first_length == second_length;
  endfunction

  // A read of B in a ring slot whose newest picture is not yet stored follows the writer, so every
  // beat must already hold that picture with its write answered. Reads of A are not checked, because
  // the writer may overtake the reader in slot A.
  function automatic void check_following_read(int unsigned address, int length);
    int cam;
    int picture_slot;
    int line;
    int byte_offset;
    int newest;
    int unsigned beat;
    int owner;
    int open;
    if (!check_content || !decode(address, cam, picture_slot, line, byte_offset))
      return;
    sync_record();
    newest = slot_newest[cam][picture_slot];
    if (newest >= 0 && pic_num[cam][slot_of(newest)] == newest && pic_stored[cam][slot_of(newest)] != 0.0)
      return;
    followed_reads++;
    for (int k = 0; k <= length; k++) begin
      beat = (address >> 4) + k;
      owner = beat_owner.exists(beat) ? beat_owner[beat] : -1;
      open = beat_open.exists(beat) ? beat_open[beat] : 0;
      if (newest >= 0 && owner == newest && open == 0)
        continue;
      early_reads++;
      if (slot_reported[cam][picture_slot] == newest)
        return;
      slot_reported[cam][picture_slot] = newest;
      if (owner == newest && newest >= 0)
        fail($sformatf("B read at 0x%08h (camera %0d ring slot %0d line %0d) while the write of picture %0d there has had no response",
                       address + 16 * k, cam, picture_slot, line, newest));
      else
        fail($sformatf("B read at 0x%08h (camera %0d ring slot %0d line %0d) before picture %0d, which is being written there, wrote it",
                       address + 16 * k, cam, picture_slot, line, newest));
      return;
    end
  endfunction

  // Store one W beat and check its pixels against the pictures being captured
  function automatic void store_beat(int unsigned address, logic [127:0] data, logic [15:0] strobe, bit zero_only);
    int cam;
    int picture_slot;
    int line;
    int byte_offset;
    int pair;
    int picture;
    int slot;
    bit found;
    bit cut_short;
    int found_picture;
    int owner;
    logic [127:0] old;
    if (strobe == 16'h0) begin
      zero_strobe_beats++;
      return;
    end
    if (zero_only)
      fail($sformatf("W beat at 0x%08h carries strobes 0x%04h after a core reset", address, strobe));
    if (!decode(address, cam, picture_slot, line, byte_offset)) begin
      fail($sformatf("W beat at 0x%08h is outside every ring", address));
      return;
    end
    sync_record();
    owner = -2;
    old = memory.exists(address >> 4) ? memory[address >> 4] : {4{32'hDEAD_BEEF}};
    for (int word = 0; word < 4; word++) begin
      if (strobe[4 * word +: 4] == 4'h0)
        continue;
      if (strobe[4 * word +: 4] != 4'hF) begin
        fail($sformatf("W beat at 0x%08h has partial strobes 0x%04h", address, strobe));
        continue;
      end
      old[32 * word +: 32] = data[32 * word +: 32];
      pair = byte_offset / 4 + word;
      found = 1'b0;
      for (picture = pic_count[cam] - 1; picture >= 0 && picture >= pic_count[cam] - 4; picture--) begin
        slot = slot_of(picture);
        if (pic_num[cam][slot] != picture || line >= pic_lines[cam][slot] || pair >= pic_lp[cam][slot] / 2)
          continue;
        if (data[32 * word +: 32]
            == picture_model::stored_pair(cam, picture, line, pair, pic_lp[cam][slot], pic_sd[cam][slot])) begin
          found = 1'b1;
          found_picture = picture;
          pic_words[cam][slot]++;
          break;
        end
      end
      // A picture cut short by a reset or a format change may leave any data behind, even
      // after the next picture has started
      cut_short = 1'b0;
      for (picture = pic_count[cam] - 1; picture >= 0 && picture >= pic_count[cam] - 4; picture--)
        if (pic_gate[cam][slot_of(picture)] == GATE_BLOCKED)
          cut_short = 1'b1;
      if (!found && !cut_short)
        fail($sformatf("W data 0x%08h at 0x%08h (camera %0d line %0d pair %0d) matches no recent picture",
                       data[32 * word +: 32], address + 4 * word, cam, line, pair));
      if (found) begin
        write_pixels += 2;
        write_pairs[cam]++;
        if (pair == 0)
          write_line_starts++;
        burst_cam = cam;
        burst_picture = found_picture;
        burst_words++;
      end

      // Note the one picture that the beat holds, if any
      if (!found || (owner != -2 && owner != found_picture))
        owner = -1;
      else if (owner == -2)
        owner = found_picture;
    end
    memory[address >> 4] = old;
    if (owner != -2)
      beat_owner[address >> 4] = owner;
    if (owner >= 0 && owner > slot_newest[cam][picture_slot])
      slot_newest[cam][picture_slot] = owner;
  endfunction

  // Take one W beat for the oldest burst that still owes beats
  function automatic void take_beat(logic [127:0] data, logic [15:0] strobe, bit last);
    int unsigned address;
    address = w_address_q[0] + 16 * w_beat;
    if (w_beat == 0) begin
      burst_cam = -1;
      burst_picture = -1;
      burst_words = 0;
    end
    if (last != (w_beat == w_length_q[0]))
      fail($sformatf("wlast is %0d on beat %0d of the burst at 0x%08h of %0d beats", last, w_beat,
                     w_address_q[0], w_length_q[0] + 1));
    store_beat(address, data, strobe, w_zero_q[0] && !w_held);
    w_beat++;
    if (w_beat > w_length_q[0]) begin
      b_address_q.push_back(w_address_q[0]);
      b_length_q.push_back(w_length_q[0]);
      b_cam_q.push_back(burst_cam);
      b_picture_q.push_back(burst_picture);
      b_words_q.push_back(burst_words);
      b_record_q.push_back(record_number);
      b_due_q.push_back(cycle + latency(b_latency_min, b_latency_max));
      void'(w_address_q.pop_front());
      void'(w_length_q.pop_front());
      void'(w_zero_q.pop_front());
      w_beat = 0;
    end
  endfunction

  // Forget everything while both resets are asserted
  function automatic void clear_protocol();
    w_address_q.delete();
    w_length_q.delete();
    w_zero_q.delete();
    ahead_data_q.delete();
    ahead_strobe_q.delete();
    ahead_last_q.delete();
    b_address_q.delete();
    b_length_q.delete();
    b_cam_q.delete();
    b_picture_q.delete();
    b_words_q.delete();
    b_record_q.delete();
    b_due_q.delete();
    beat_open.delete();
    pair_open = 1'b0;
    r_address_q.delete();
    r_length_q.delete();
    r_due_q.delete();
    w_beat = 0;
    r_beat = 0;
    r_sent_in_burst = 0;
    write_outstanding = 0;
    read_outstanding = 0;
    recovering = 1'b0;
    aw_held = 1'b0;
    ar_held = 1'b0;
    w_held = 1'b0;
    w_frozen = 1'b0;
    r_frozen = 1'b0;
  endfunction

  // Note what the port holds when a core reset starts
  always @(negedge core_rst_n) begin
    // Follow AXI_ERR_COUNT, which the core reset clears
    errors_answered = 0;
    reset_edges = 0;
    pair_open = 1'b0;
    forget_writers();
    if (hresetn) begin
      recovering = 1'b1;
      aw_held = awvalid;
      ar_held = arvalid;
      w_held = wvalid;
      for (int k = 0; k < w_zero_q.size(); k++)
        w_zero_q[k] = 1'b1;
      note({$sformatf("core reset: AW held %0d, AR held %0d, W held %0d, ", aw_held, ar_held, w_held),
            $sformatf("write bursts owing beats %0d (beat %0d of the first), ", w_address_q.size(), w_beat),
            $sformatf("reads outstanding %0d (%0d beats of the first sent), writes outstanding %0d",
                      read_outstanding, r_sent_in_burst, write_outstanding)});
    end
  end

  // Sample and answer at the rising edge; the design's own flops see the outputs one edge later
  always @(posedge clk) begin
    cycle++;
    if (r_frozen || response_hold)
      r_held_cycle = cycle;
    if (!core_rst_n && !hresetn)
      both_reset_cycles++;
    else
      both_reset_cycles = 0;
    if (!core_rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;
    if (core_rst_n)
      released_cycles++;
    else
      released_cycles = 0;

    // Protocol state cleared by both resets
    if (both_reset_cycles >= 2) begin
      if (awvalid || wvalid || arvalid)
        fail("AXI request valid while core_rst_n and hresetn are both asserted");
      clear_protocol();
      previous_awvalid = 1'b0;
      previous_wvalid = 1'b0;
      previous_arvalid = 1'b0;
      next_awready = 1'b0;
      next_wready = 1'b0;
      next_arready = 1'b0;
      next_bvalid = 1'b0;
      next_rvalid = 1'b0;
      next_bresp = 2'b00;
      next_rresp = 2'b00;
      next_rlast = 1'b0;
      next_rdata = '0;
    end else if (both_reset_cycles == 0) begin

      // Check valid and payload held until ready
      if (previous_awvalid && !previous_awready
          && (!awvalid || previous_aw != {awaddr, awlen, awid, awsize, awburst, awcache, awprot, awqos}))
        fail("AW request withdrawn or changed before awready");
      if (previous_arvalid && !previous_arready
          && (!arvalid || previous_ar != {araddr, arlen, arid, arsize, arburst, arcache, arprot, arqos}))
        fail("AR request withdrawn or changed before arready");
      if (previous_wvalid && !previous_wready && (!wvalid || previous_w != {wdata, wstrb, wlast}))
        fail("W beat withdrawn or changed before wready");

      // Count what the port presents in the two cycles before it sees the core reset as held. Its
      // flops loaded at the second edge after core_rst_n falls are sampled here at the third.
      if (reset_edges < 4)
        reset_edges++;
      if (recovering && reset_edges <= 3 && ((awvalid && !aw_held) || (arvalid && !ar_held) || (wvalid && !w_held))) begin
        note($sformatf("presented at edge %0d after core_rst_n fell: AW %0d, AR %0d, W %0d", reset_edges,
                       awvalid, arvalid, wvalid));
        aw_held |= awvalid;
        ar_held |= arvalid;
        w_held |= wvalid;
      end

      // Check that recovery from a core reset presents nothing new
      if (recovering) begin
        if (awvalid && !aw_held)
          fail("new AW request presented during core reset recovery");
        if (arvalid && !ar_held)
          fail("new AR request presented during core reset recovery");
        if (wvalid && w_address_q.size() == 0 && !aw_held && !w_held)
          fail("W beat presented with no burst owing beats during core reset recovery");
      end

      // Handshakes at this edge
      // Count requests taken by the master in the cycle after a B handshake freed the eighth burst
      if (awvalid && !previous_awvalid && cycle == full_freed_cycle + 2)
        b_hold_hits++;

      if (awvalid && awready) begin
        check_request("AW", awaddr, awlen, awid, awsize, awburst, awcache, awprot, awqos, 0);
        if (write_outstanding >= 8)
          fail("more than 8 write bursts outstanding");
        write_outstanding++;
        write_bursts++;
        w_address_q.push_back(awaddr);
        w_length_q.push_back(awlen);
        for (int k = 0; k <= int'(awlen); k++)
          beat_open[(awaddr >> 4) + k] = (beat_open.exists((awaddr >> 4) + k) ? beat_open[(awaddr >> 4) + k] : 0) + 1;
        w_zero_q.push_back(recovering);
        aw_held = 1'b0;
        while (ahead_data_q.size() > 0 && w_address_q.size() > 0) begin
          take_beat(ahead_data_q[0], ahead_strobe_q[0], ahead_last_q[0]);
          void'(ahead_data_q.pop_front());
          void'(ahead_strobe_q.pop_front());
          void'(ahead_last_q.pop_front());
        end
      end
      if (wvalid && wready) begin
        if (w_address_q.size() > 0 && ahead_data_q.size() == 0) begin
          take_beat(wdata, wstrb, wlast);
        end else begin
          ahead_data_q.push_back(wdata);
          ahead_strobe_q.push_back(wstrb);
          ahead_last_q.push_back(wlast);
          if (ahead_data_q.size() > 16)
            fail("more than 16 W beats ahead of their AW");
        end
        if (w_freeze_after >= 0 && w_beat == w_freeze_after && w_address_q.size() > 0)
          w_frozen = 1'b1;
        w_held = 1'b0;
      end
      if (arvalid && arready) begin
        longint read_latency;
        check_request("AR", araddr, arlen, arid, arsize, arburst, arcache, arprot, arqos, 11);

        // Take the second read of a pair as B, unless it reads A's own lines in its place
        if (recovering) begin
          pair_open = 1'b0;
        end else if (pair_open && same_place(pair_address, pair_length, araddr, arlen)) begin
          pair_open = 1'b0;
          if (araddr != pair_address)
            check_following_read(araddr, arlen);
          else
            check_read_from_a(araddr);
        end else begin
          pair_open = 1'b1;
          pair_address = araddr;
          pair_length = arlen;
          note_first_read(araddr);
        end
        if (read_outstanding >= 16)
          fail("more than 16 read bursts outstanding");
        read_outstanding++;
        read_bursts++;
        r_address_q.push_back(araddr);
        r_length_q.push_back(arlen);
        read_latency = latency(r_latency_min, r_latency_max);
        if (read_latency > read_latency_most)
          read_latency_most = read_latency;
        r_due_q.push_back(cycle + read_latency);
        ar_held = 1'b0;
      end
      if (bvalid && bready) begin
        if (bresp != 2'b00 && recovering) begin
          errors_discarded++;
        end else if (bresp != 2'b00) begin
          errors_answered++;
          last_error_address = b_address_q[0];
        end
        if (recovering)
          discarded_after_reset++;
        if (write_outstanding == 8)
          full_freed_cycle = cycle;
        for (int k = 0; k <= b_length_q[0]; k++) begin
          int unsigned beat;
          beat = (b_address_q[0] >> 4) + k;
          if (beat_open.exists(beat)) begin
            beat_open[beat] = beat_open[beat] - 1;
            if (beat_open[beat] <= 0)
              beat_open.delete(beat);
          end
        end
        sync_record();
        if (b_record_q[0] == record_number && !recovering)
          note_response(b_address_q[0], b_picture_q[0], bresp != 2'b00);
        if (b_record_q[0] == record_number && b_picture_q[0] >= 0)
          answer_words(b_cam_q[0], b_picture_q[0], b_words_q[0]);
        void'(b_address_q.pop_front());
        void'(b_length_q.pop_front());
        void'(b_cam_q.pop_front());
        void'(b_picture_q.pop_front());
        void'(b_words_q.pop_front());
        void'(b_record_q.pop_front());
        void'(b_due_q.pop_front());
        write_outstanding--;
      end
      if (rvalid && rready) begin
        read_pixels += 8;
        if (rresp != 2'b00 && recovering) begin
          errors_discarded++;
          // Count a failed read that ends once the core tree has left reset, four cycles after the release
          if (rlast && released_cycles >= 8)
            late_read_errors++;
        end else if (rresp != 2'b00) begin
          errors_answered++;
          last_error_address = r_address_q[0];
        end
        if (recovering)
          discarded_after_reset++;
        r_beat++;
        r_sent_in_burst++;
        if (r_freeze_after >= 0 && r_sent_in_burst == r_freeze_after && !rlast)
          r_frozen = 1'b1;
        if (rlast) begin
          void'(r_address_q.pop_front());
          void'(r_length_q.pop_front());
          void'(r_due_q.pop_front());
          r_beat = 0;
          r_sent_in_burst = 0;
          read_outstanding--;
        end
      end

      // End of recovery
      if (recovering && core_rst_n && !aw_held && !ar_held && w_address_q.size() == 0
          && b_address_q.size() == 0 && r_address_q.size() == 0) begin
        recovering = 1'b0;
        note($sformatf("AXI port back to an empty state after the core reset, %0d responses discarded",
                       discarded_after_reset));
      end

      // Step the held response round
      if (b_hold_rounds > 0) begin
        case (b_hold_phase)
          0: begin
            if (write_outstanding == 6 && !aw_held_in_round) begin
              aw_hold_left = b_hold_aw_cycles;
              aw_held_in_round = 1'b1;
            end
            if (write_outstanding == 8) begin
              b_hold_phase = 1;
              b_hold_left = int'(latency(b_hold_min, b_hold_max));
            end
          end
          1: begin
            b_hold_left--;
            if (b_hold_left <= 0)
              b_hold_phase = 2;
          end
          default: begin
            if (b_address_q.size() == 0 && !(bvalid && !bready)) begin
              b_hold_phase = 0;
              aw_held_in_round = 1'b0;
              b_hold_rounds--;
              note($sformatf("write responses released, %0d rounds left, %0d requests taken as the eighth burst retired",
                             b_hold_rounds, b_hold_hits));
            end
          end
        endcase
      end
      if (aw_hold_left > 0)
        aw_hold_left--;

      // Ready for the next edge
      next_awready = !aw_stall && !chance(ready_low_percent) && aw_hold_left == 0;
      next_arready = !ar_stall && !chance(ready_low_percent);
      next_wready = !w_frozen && !chance(ready_low_percent)
                    && !(w_stall_every > 0 && cycle % w_stall_every < w_stall_cycles);

      // B response for the next edge
      if (bvalid && !bready) begin
        next_bvalid = 1'b1;
        next_bresp = bresp;
      end else if (write_response_hold || (b_hold_rounds > 0 && b_hold_phase != 2)) begin
        next_bvalid = 1'b0;
        next_bresp = 2'b00;
      end else if (b_hold_rounds > 0) begin
        next_bvalid = b_address_q.size() > 0;
        next_bresp = 2'b00;
      end else if (b_address_q.size() > 0 && !response_hold && b_due_q[0] <= cycle
                   && !chance(response_gap_percent)) begin
        next_bvalid = 1'b1;
        next_bresp = 2'b00;
        if (inject_b_error > 0 && !recovering && core_rst_n) begin
          next_bresp = error_kind;
          inject_b_error--;
        end else if (recovery_errors && recovering) begin
          next_bresp = error_kind;
        end
      end else begin
        next_bvalid = 1'b0;
        next_bresp = 2'b00;
      end

      // R beat for the next edge
      if (rvalid && !rready) begin
        next_rvalid = 1'b1;
        next_rdata = rdata;
        next_rresp = rresp;
        next_rlast = rlast;
      end else if (r_address_q.size() > 0 && !response_hold && !r_frozen && r_due_q[0] <= cycle
                   && !chance(response_gap_percent)) begin
        next_rvalid = 1'b1;
        next_rdata = memory.exists((r_address_q[0] >> 4) + r_beat) ? memory[(r_address_q[0] >> 4) + r_beat]
                                                                   : {4{32'hDEAD_BEEF}};
        next_rlast = r_beat == r_length_q[0];
        next_rresp = 2'b00;
        if ((r_error_first_beat ? (r_beat == 0 && !next_rlast) : next_rlast) && inject_r_error > 0 && !recovering
            && core_rst_n) begin
          next_rresp = error_kind;
          inject_r_error--;
        end else if (recovery_errors && recovering) begin
          next_rresp = error_kind;
        end
      end else begin
        next_rvalid = 1'b0;
        next_rlast = 1'b0;
        next_rresp = 2'b00;
      end
    end

    previous_awvalid = awvalid;
    previous_awready = awready;
    previous_aw = {awaddr, awlen, awid, awsize, awburst, awcache, awprot, awqos};
    previous_arvalid = arvalid;
    previous_arready = arready;
    previous_ar = {araddr, arlen, arid, arsize, arburst, arcache, arprot, arqos};
    previous_wvalid = wvalid;
    previous_wready = wready;
    previous_w = {wdata, wstrb, wlast};

    awready <= next_awready;
    wready <= next_wready;
    arready <= next_arready;
    bvalid <= next_bvalid;
    bresp <= next_bresp;
    rvalid <= next_rvalid;
    rdata <= next_rdata;
    rresp <= next_rresp;
    rlast <= next_rlast;
  end

endmodule
