Revision B: the ABORT command (opcode 6) in the reference model and the top-level testbench

--- a/tb/bsc_model_pkg.sv
+++ b/tb/bsc_model_pkg.sv
@@ -19,6 +19,7 @@
   localparam int LAST_CODE_LATENCY = 267;
   localparam int REFRESH_PERIOD = 266;
   localparam int ARM_CROSSING = 8;
+  localparam int ABORT_CROSSING_MIN = 4;
   localparam int WAIT_MARGIN = 2;
 
   // Words held while the head of the queue waits, eight in the FIFO and one at the head
@@ -37,6 +38,7 @@
   localparam logic [3:0] OP_ARM = 4'd3;
   localparam logic [3:0] OP_CAL_WRITE = 4'd4;
   localparam logic [3:0] OP_TAPER_WRITE = 4'd5;
+  localparam logic [3:0] OP_ABORT = 4'd6;
 
   typedef struct packed {
     logic [BEAMS-1:0][23:0] row_inc;
@@ -127,6 +129,12 @@
     return word;
   endfunction
 
+  function automatic logic [63:0] encode_abort(logic [63:0] filler);
+    logic [63:0] word = filler;
+    word[63:60] = OP_ABORT;
+    return word;
+  endfunction
+
   // Arithmetic
 
   function automatic logic [23:0] row_seed(logic [23:0] row_inc, int row);
@@ -193,6 +201,8 @@
     longint arm_edge;
     longint cancel_from;
     longint cancel_edge;
+    longint abort_serial;
+    longint abort_edge;
     int number;
 
     function new();
@@ -201,6 +211,8 @@
       arm_edge = 0;
       cancel_from = 0;
       cancel_edge = 0;
+      abort_serial = 0;
+      abort_edge = 0;
       number = 0;
     endfunction
   endclass
@@ -217,6 +229,8 @@
     bit written [ENTRIES];
     longint write_serial [ENTRIES];
     int frames_closed;
+    bit after_arm;
+    bit aborted;
 
     function new();
       for (int i = 0; i < ENTRIES; i++) begin
@@ -225,6 +239,8 @@
         write_serial[i] = 0;
       end
       frames_closed = 0;
+      after_arm = 1'b0;
+      aborted = 1'b0;
       clear_registers();
     endfunction
 
@@ -243,6 +259,7 @@
     // is known to have reached the SRAM, which the caller gives as a transfer serial number.
     function void core_reset(longint certain_serial);
       clear_registers();
+      after_arm = 1'b0;
       for (int i = 0; i < ENTRIES; i++)
         if (written[i] && write_serial[i] > certain_serial)
           written[i] = 1'b0;
@@ -250,6 +267,7 @@
 
     function void fabric_reset();
       armed = 1'b0;
+      after_arm = 1'b0;
     endfunction
 
     function void commit(bsc_frame frame);
@@ -262,10 +280,17 @@
       busy = 1'b0;
     endfunction
 
-    // Returns 1 for an ARM, which closes a frame.
+    // Returns 1 for an ARM, which closes a frame. An ABORT that is the first
+    // word behind an ARM sets aborted and clears armed, and leaves the tables
+    // and the shadow set as they are. Whether a strobe committed the frame
+    // before the ABORT arrived is left to the caller, which knows the timing.
     function bit apply(logic [63:0] word, longint serial);
       command_t command = decode(word);
       int index;
+      aborted = after_arm && command.opcode == OP_ABORT;
+      after_arm = command.opcode == OP_ARM;
+      if (aborted)
+        armed = 1'b0;
       case (command.opcode)
         OP_SET_BEAM: begin
           shadow.row_inc[command.beam] = command.row_inc;
--- a/tb/bsc_top_tb.sv
+++ b/tb/bsc_top_tb.sv
@@ -311,24 +311,49 @@
     return 0;
   endfunction
 
-  // Earliest strobe edge that must commit the frame. The third bound counts
-  // the words from the first one that waits for busy through the ARM.
-  function automatic longint guaranteed_edge(bsc_frame frame);
-    longint bound = frame.arm_edge + ARM_CROSSING;
+  // Edge by which the word of the given serial number has executed, from
+  // the bounds of Strobe timing. The third bound counts the words from the
+  // first one that waits for busy through this one.
+  function automatic longint strobe_bound(longint serial, longint crossing_edge);
+    longint bound = crossing_edge + ARM_CROSSING;
     longint first_wait;
     if (have_last_accept) begin
       bound = maximum(bound, last_accept_edge + REFRESH_PERIOD);
-      first_wait = first_busy_wait(previous_arm_serial, frame.arm_serial, previous_bin);
+      first_wait = first_busy_wait(previous_arm_serial, serial, previous_bin);
       if (first_wait != 0)
-        bound = maximum(bound, last_accept_edge + REFRESH_PERIOD + frame.arm_serial - first_wait + 1
-                               + WAIT_MARGIN);
+        bound = maximum(bound, last_accept_edge + REFRESH_PERIOD + serial - first_wait + 1 + WAIT_MARGIN);
     end
     return bound;
   endfunction
 
+  // Earliest strobe edge that must commit the frame
+  function automatic longint guaranteed_edge(bsc_frame frame);
+    return strobe_bound(frame.arm_serial, frame.arm_edge);
+  endfunction
+
+  // First edge at which the frame can no longer be committed, after a fabric
+  // reset or an ABORT right behind its ARM
+  function automatic longint gone_edge(bsc_frame frame);
+    longint gone = (frame.cancel_edge != 0) ? frame.cancel_edge : NEVER;
+    longint abort_bound;
+    if (frame.abort_serial != 0) begin
+      abort_bound = strobe_bound(frame.abort_serial, frame.abort_edge);
+      if (abort_bound < gone)
+        gone = abort_bound;
+    end
+    return gone;
+  endfunction
+
   function automatic int live_pending_index(longint cycle);
     foreach (pending[i])
-      if (pending[i].cancel_edge == 0 || cycle < pending[i].cancel_edge)
+      if (cycle < gone_edge(pending[i]))
+        return i;
+    return -1;
+  endfunction
+
+  function automatic int committable_index(longint cycle);
+    foreach (pending[i])
+      if (cycle < gone_edge(pending[i]) && pending[i].abort_serial == 0)
         return i;
     return -1;
   endfunction
@@ -339,7 +364,7 @@
       classify_reason = "busy";
       return MUST_IGNORE;
     end
-    while (pending.size() != 0 && pending[0].cancel_edge != 0 && cycle >= pending[0].cancel_edge)
+    while (pending.size() != 0 && cycle >= gone_edge(pending[0]))
       void'(pending.pop_front());
     if (pending.size() == 0) begin
       classify_reason = "nothing armed";
@@ -354,6 +379,10 @@
       classify_reason = "fabric reset";
       return EITHER;
     end
+    if (frame.abort_serial != 0 && cycle >= frame.abort_edge + ABORT_CROSSING_MIN) begin
+      classify_reason = "abort";
+      return EITHER;
+    end
     if (cycle >= guaranteed_edge(frame)) begin
       classify_reason = "armed";
       return MUST_ACCEPT;
@@ -395,8 +424,12 @@
       void'(resend_log.pop_front());
   endfunction
 
+  function automatic bit codes_match(bsc_frame frame, logic [CODE_BITS-1:0] data_seen);
+    return ((data_seen ^ frame.codes[0]) & frame.known[0]) == '0;
+  endfunction
+
   function automatic void resolve_strobe(longint cycle, logic valid_seen, logic [7:0] index_seen,
-                                         bit in_window);
+                                         logic [CODE_BITS-1:0] data_seen, bit in_window);
     int outcome;
     bit started;
     if (cycle < 1)
@@ -412,6 +445,12 @@
                        cycle + FIRST_CODE_LATENCY, cycle, classify_reason));
       return;
     end
+    // Between an ABORT's crossing and its bound the strobe may instead find
+    // the next frame armed, and the codes of step 0 tell which one it took.
+    if (started && classify_reason == "abort" && pending.size() > 1
+        && pending[1].arm_time < core_edge_time(cycle)
+        && !codes_match(pending[0], data_seen) && codes_match(pending[1], data_seen))
+      void'(pending.pop_front());
     if (started)
       accept(cycle);
     else if (outcome == MUST_ACCEPT && !in_window)
@@ -524,7 +563,7 @@
       stop_refresh();
     in_window = link >= core_window_first && link <= core_window_last;
     if (link >= checks_from_link) begin
-      resolve_strobe(link - FIRST_CODE_LATENCY, valid_seen, index_seen, in_window);
+      resolve_strobe(link - FIRST_CODE_LATENCY, valid_seen, index_seen, data_seen, in_window);
       check_outputs(link, valid_seen, index_seen, data_seen, in_window);
     end
 
@@ -583,6 +622,14 @@
 
     void'(model.apply(word, transfer_serial));
     resend_log.push_back('{transfer_serial, word});
+    if (model.aborted && !fabric_reset_active && pending.size() != 0
+        && pending[pending.size() - 1].arm_serial == transfer_serial - 1) begin
+      frame = pending[pending.size() - 1];
+      frame.abort_serial = transfer_serial;
+      frame.abort_edge = first_core_edge_after(time_ps);
+      note($sformatf("frame %0d aborted, word %0d, crossing edge %0d", frame.number, transfer_serial,
+                     frame.abort_edge));
+    end
     if (command.opcode == OP_TAPER_WRITE)
       last_taper_serial = transfer_serial;
     if (command.opcode == OP_CAL_WRITE)
@@ -803,6 +850,10 @@
     send(encode_arm(random64(), bin), tag);
   endfunction
 
+  function automatic void send_abort(int tag = 0);
+    send(encode_abort(random64()), tag);
+  endfunction
+
   function automatic void send_cal(logic [1:0] bin, logic polarization, logic [9:0] element,
                                    int tag = 0);
     send(encode_cal_write(random64(), bin, polarization, element, random_entry()), tag);
@@ -820,10 +871,11 @@
     send_taper(1'(random_below(2)), 5'(random_below(32)), tag);
   endfunction
 
+  // Opcode 6 is ABORT from revision B on, so it is left out here.
   function automatic void send_unknown(int choice);
     logic [63:0] word = random64();
-    logic [3:0] opcodes [11] = '{4'd0, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
-    word[63:60] = opcodes[choice % 11];
+    logic [3:0] opcodes [10] = '{4'd0, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
+    word[63:60] = opcodes[choice % 10];
     send(word);
   endfunction
 
@@ -934,7 +986,7 @@
   endtask
 
   task automatic wait_pending();
-    while (live_pending_index(core_edge + 2) < 0)
+    while (committable_index(core_edge + 2) < 0)
       @(posedge core_clk);
   endtask
 
@@ -954,7 +1006,7 @@
     longint cycle;
     wait_pending();
     for (int attempt = 0; attempt < 4 && accepted_count == committed_before; attempt++) begin
-      index = live_pending_index(core_edge + 2);
+      index = committable_index(core_edge + 2);
       if (index < 0)
         break;
       cycle = maximum(guaranteed_edge(pending[index]) + extra, core_edge + 2);
@@ -1195,7 +1247,7 @@
       send_random_cal(bin, target == 2 ? tag : 0);
       send_random_cal(bin);
       if (random_below(2))
-        send_unknown(random_below(11));
+        send_unknown(random_below(10));
       send_arm(bin, target == 0 ? tag : 0);
 
       wait_watch();
@@ -1581,6 +1633,317 @@
     finish_test();
   endtask
 
+  // Revision B
+
+  // A strobe after the ABORT has executed finds nothing armed.
+  task automatic strobe_unarmed(string where);
+    int committed_before = accepted_count;
+    strobe_at(core_edge + 2);
+    wait_cycles(FIRST_CODE_LATENCY + 4);
+    if (accepted_count != committed_before)
+      fail($sformatf("core cycle %0d: a strobe after an ABORT %s started a refresh", core_edge, where));
+  endtask
+
+  // Wait until every frame that the host has sent is committed or cancelled
+  task automatic wait_cancelled();
+    wait_host_idle();
+    while (live_pending_index(core_edge + 2) >= 0)
+      @(posedge core_clk);
+  endtask
+
+  // ABORT alone, right behind an ARM, behind other words, with nothing
+  // armed, during a refresh and in mid-traffic, and a cancelled frame whose
+  // table writes the next refresh reads.
+  task automatic test_abort();
+    logic [1:0] bin = 2'(random_below(4));
+    logic [1:0] other = other_half(bin);
+    logic [1:0] running_bin = bin;
+    logic [1:0] next_bin;
+
+    setup_block(bin, 2, other);
+
+    // Nothing armed, so each ABORT is dropped
+    wait_refresh_end();
+    send_abort();
+    send_beam(random_below(4));
+    send_abort();
+    send_abort();
+    wait_host_idle();
+    wait_cycles(12);
+    strobe_unarmed("with nothing armed");
+    send_abort();
+    send_beams(random_mask());
+    send_arm(bin);
+    commit_next_frame();
+
+    // Right behind an ARM, between refreshes and during one. A second ABORT
+    // finds armed at 0 and is dropped.
+    for (int round = 0; round < 8; round++) begin
+      if (round % 2 == 0)
+        wait_refresh_end();
+      send_beams(random_mask());
+      send_temperature();
+      send_arm(round[1] ? other : bin);
+      send_abort();
+      if (round >= 4)
+        send_abort();
+      wait_cancelled();
+      strobe_unarmed("right behind an ARM");
+      send_beam(random_below(4));
+      send_arm(round[2] ? bin : other);
+      commit_next_frame();
+    end
+
+    // Behind an armed frame, the ARM waits for the commit, and the ABORT
+    // cancels its frame within the refresh that the commit starts.
+    for (int round = 0; round < 2; round++) begin
+      wait_refresh_end();
+      send_beams(4'hf);
+      send_arm(bin);
+      send_beams(random_mask());
+      send_random_cal(other);
+      send_arm(other);
+      send_abort();
+      wait_host_idle();
+      wait_cycles(20);
+      commit_next_frame();
+      wait_cancelled();
+      strobe_unarmed("behind an armed frame");
+    end
+
+    // Behind another word the ABORT waits for the commit and is then
+    // dropped, and the next frame commits as usual.
+    for (int round = 0; round < 4; round++) begin
+      wait_refresh_end();
+      send_beams(random_mask());
+      send_arm(bin);
+      case (round)
+        0: send_beam(random_below(4));
+        1: send_random_cal(other);
+        2: send_random_taper();
+        default: send_temperature();
+      endcase
+      send_abort();
+      send_beam(random_below(4));
+      send_arm(other);
+      commit_next_frame();
+      commit_next_frame();
+    end
+
+    // The cancelled frame's table writes and shadow values stay, and the
+    // refresh of the next frame, which has no table writes, reads them.
+    for (int round = 0; round < 4; round++) begin
+      wait_refresh_end();
+      send_beams(4'hf);
+      send_temperature();
+      for (int i = 0; i < 8; i++)
+        send_random_taper();
+      for (int i = 0; i < 24; i++)
+        send_random_cal(round[0] ? bin : other);
+      send_arm(round[1] ? bin : other);
+      send_abort();
+      if (round >= 2)
+        send_beam(random_below(4));
+      send_arm(round[0] ? bin : other);
+      wait_host_idle();
+      commit_next_frame();
+    end
+
+    // Mid-traffic at the minimum period, with some frames cancelled and sent again
+    for (int frame = 0; frame < 16; frame++) begin
+      next_bin = (running_bin == bin) ? other : bin;
+      send_beams(random_mask());
+      if (random_below(2))
+        send_temperature();
+      for (int i = 0; i < 12; i++)
+        send_random_cal(next_bin);
+      send_arm(next_bin);
+      if (frame % 3 != 1) begin
+        send_abort();
+        send_beam(random_below(4));
+        if (frame % 3 == 2)
+          send_random_taper();
+        send_arm(next_bin);
+        wait_host_idle();
+      end
+      noise_strobes(1);
+      commit_next_frame();
+      running_bin = next_bin;
+    end
+    finish_test();
+  endtask
+
+  // A strobe swept across the crossing of an ABORT. One accepted in the
+  // cycle in which the ABORT executes, or earlier, commits the frame, a later
+  // one is ignored, and armed is 0 after both.
+  task automatic test_abort_strobe();
+    logic [1:0] bin = 2'(random_below(4));
+    logic [1:0] other = other_half(bin);
+    int tag;
+    int delay;
+    int committed_before;
+    bit accepted [32];
+
+    setup_block(bin, 1, bin);
+
+    // The ABORT long after the ARM has crossed
+    for (int round = 0; round < 24; round++) begin
+      delay = round % 12;
+      wait_refresh_end();
+      send_beams(random_mask());
+      send_temperature();
+      send_arm(bin);
+      wait_host_idle();
+      wait_cycles(12);
+      committed_before = accepted_count;
+      tag = new_tag();
+      arm_watch(tag, WATCH_STROBE, delay);
+      send_abort(tag);
+      wait_watch();
+      wait_cycles(delay + FIRST_CODE_LATENCY + 4);
+      accepted[round] = accepted_count != committed_before;
+      strobe_unarmed($sformatf("with the strobe %0d cycles after its crossing", delay));
+      send_beams(4'(1 << (round % 4)));
+      send_arm(bin);
+      commit_next_frame();
+    end
+
+    // Once a strobe at some delay is ignored, every later one is too.
+    for (int round = 0; round < 24; round++)
+      if (round % 12 != 0 && accepted[round] && !accepted[round - 1])
+        fail($sformatf("a strobe %0d cycles after the ABORT was accepted, one a cycle earlier was not",
+                       round % 12));
+    $display("bsc_top_tb: strobes accepted at 0 to 11 cycles after the ABORT: %0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d",
+             accepted[0], accepted[1], accepted[2], accepted[3], accepted[4], accepted[5], accepted[6],
+             accepted[7], accepted[8], accepted[9], accepted[10], accepted[11]);
+
+    // ARM and ABORT sent together, with the strobe swept across both crossings
+    for (int round = 0; round < 16; round++) begin
+      wait_refresh_end();
+      send_beams(random_mask());
+      send_temperature();
+      wait_host_idle();
+      wait_cycles(8);
+      tag = new_tag();
+      arm_watch(tag, WATCH_STROBE, round);
+      send_arm(round[0] ? other : bin, tag);
+      send_abort();
+      wait_watch();
+      wait_cycles(round + FIRST_CODE_LATENCY + 8);
+      strobe_unarmed("sent right behind the ARM");
+      send_arm(bin);
+      commit_next_frame();
+    end
+    finish_test();
+  endtask
+
+  // The host holds its first word through a reset, as hold_first_word does,
+  // so that it moves at the first edge with pkt_ready high.
+  task automatic hold_first_abort(int tag);
+    host_flush();
+    while (fabric_edge < reset_ready_low_edge)
+      @(posedge fabric_clk);
+    send_abort(tag);
+  endtask
+
+  // ABORT around each reset: as the first word after it ends, right behind
+  // an ARM that is the first word, and in flight as the reset falls. The
+  // order of kinds is core reset alone, fabric reset alone, both.
+  task automatic test_abort_reset();
+    logic [1:0] bin = 2'(random_below(4));
+    bit core;
+    bit fabric;
+    int kind;
+    int tag;
+    int resets;
+    longint offset;
+    longint fall_edge;
+    longint rise_edge;
+
+    setup_block(bin, 1, bin);
+
+    // First words after the reset, with the host idle as it falls
+    for (int round = 0; round < 12; round++) begin
+      kind = round % 3;
+      core = kind != 1;
+      fabric = kind != 0;
+      wait_refresh_end();
+      wait_host_idle();
+      wait_cycles(10);
+      resets = resets_done;
+      rise_edge = first_core_edge_after(now_ps() + RESET_LENGTH);
+      fork
+        pulse_resets(core, fabric, RESET_LENGTH);
+      join_none
+      strobe_span(rise_edge, CORE_RESET_EXIT_EDGES + 2);
+      #((25000 + random_below(50000)) * 1ps);
+      tag = new_tag();
+      if (round < 6) begin
+        hold_first_abort(tag);
+        send_beams(random_mask());
+      end else begin
+        host_flush();
+        while (fabric_edge < reset_ready_low_edge)
+          @(posedge fabric_clk);
+        send_arm(bin, tag);
+        send_abort();
+      end
+      wait_resets(resets + 1);
+      check_first_word(tag);
+      wait_cancelled();
+      strobe_unarmed("first after a reset");
+      send_beams(4'hf);
+      send_temperature();
+      send_unwritten(bin);
+      send_arm(bin);
+      commit_next_frame();
+    end
+
+    // The reset falls around the transfer of an ABORT right behind an ARM
+    for (int round = 0; round < 18; round++) begin
+      kind = round % 3;
+      core = kind != 1;
+      fabric = kind != 0;
+      offset = -9000 + (round / 3) * 17000;
+      if (round % 2 == 1)
+        wait_refresh_end();
+      resets = resets_done;
+      tag = new_tag();
+      arm_watch(tag, kind == 0 ? WATCH_CORE_RESET : (kind == 1 ? WATCH_FABRIC_RESET : WATCH_BOTH_RESETS),
+                offset);
+      send_beams(random_mask());
+      send_random_taper();
+      send_random_cal(bin);
+      send_arm(bin);
+      send_abort(tag);
+      wait_watch();
+      fall_edge = first_core_edge_after(watch_time + offset);
+      strobe_at(maximum(fall_edge + round % 5, core_edge + 2));
+      if (core) begin
+        while (!core_reset_active)
+          @(posedge fabric_clk);
+        #((20000 + random_below(40000)) * 1ps);
+        tag = new_tag();
+        hold_first_word(tag);
+        wait_resets(resets + 1);
+        check_first_word(tag);
+        send_beams(4'hf);
+        for (int i = 0; i < 8; i++)
+          send_random_taper();
+        send_unwritten(bin);
+      end else begin
+        strobe_at(maximum(fall_edge + FABRIC_RESET_CLEAR_EDGES - 1, core_edge + 2));
+        wait_resets(resets + 1);
+        wait_cycles(4);
+        send_beam(random_below(4));
+      end
+      send_arm(bin);
+      wait_host_idle();
+      commit_next_frame();
+    end
+    finish_test();
+  endtask
+
   // Self-check of the model on the worked example. With t = 0x01ef00 the
   // rounding error, and so the next residual, is -4352.
   function automatic void check_worked_example();
@@ -1614,6 +1977,9 @@
       "table_timing": test_table_timing();
       "opcodes": test_opcodes();
       "arithmetic": test_arithmetic();
+      "abort": test_abort();
+      "abort_strobe": test_abort_strobe();
+      "abort_reset": test_abort_reset();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         stop_on_failure();
