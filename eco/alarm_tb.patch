# ==========================================================================
# alarm_tb.patch : alarm ECO change to the testbench
# ==========================================================================

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -69,6 +69,11 @@
 core reset drops every line in flight, because the cache resets with the
 core domain.
 
+An alarm in cycle n raises the abort in cycle n+1. Its window opens and
+closes in that cycle, after the request accepted in it, so a line in flight
+keeps only the beats presented by cycle n+1. Requests accepted later expect
+verified beats, because the alarm keeps the keys.
+
 2.3 Checks in every run
 -----------------------
 
@@ -128,7 +133,8 @@
 stalls run, so that the ciphertext registers must wait for the MAC.
 ``core_rst_n`` empties the model.
 In the stall and random runs the model drops ``flash_cmd_ready`` and delays
-words at random, seeded by ``+seed``.
+words at random, seeded by ``+seed``. In the alarm run it can also hold
+``flash_cmd_ready`` low, so that a command waits at an alarm.
 
 4 Runs
 ======
@@ -179,12 +185,29 @@
                  buffered; core reset alone at 80 ns in each of 181 cycles
                  of a line with ``key_valid`` high; ``key_valid`` rising in
                  each cycle of the reset and its clear
-   ``alarm``     one-cycle and 40-cycle alarms with a request offered in      R5
-                 each cycle from 6 before to 4 after the rise; alarms over
-                 the life of two lines in flight; ``ALARM_STICKY`` reads 0
-   ``resets``    ring reset alone in mid-traffic; core reset alone in each
-                 core cycle of a ring read (error answer or the right data);
-                 ring reset alone in each core cycle of a ring write; both
+   ``alarm``     one-cycle and 40-cycle alarms with a request offered in      R5, R6,
+                 each cycle from 6 before to 4 after the rise; alarms over    S4, A3
+                 the life of two lines in flight; a one-cycle alarm in each
+                 cycle from the one before the key load to after K1 ready;
+                 held alarms and two alarms in one K1 derivation; a
+                 one-cycle alarm from T-24 to T+16 of a tag hit, from T-24
+                 to T+64 with the prefetched line requested at once, with
+                 each beat held in a response stall, in a tag-miss wait,
+                 over a prefetched line already judged, over a prefetch
+                 into a cold next group, and while the data command of a
+                 request or of the prefetch, or a tag-group command, waits
+                 on ``flash_cmd_ready``, then the next lines verified;
+                 ``ALARM_STICKY`` set, kept by reads, by writes of 0 and by
+                 a write of 1 during a held alarm, cleared by writing 1
+   ``resets``    ring reset alone in mid-traffic; core reset alone in each    R6, A1,
+                 core cycle of a ring read (error answer or the right data);  A2
+                 ring reset alone in each core cycle of a ring write, of a
+                 ``STATUS`` read and of a write that clears
+                 ``ALARM_STICKY``; an alarm in each core cycle of a
+                 ``STATUS`` read and of a clearing write; an alarm from 6
+                 cycles before a core reset alone to 9 cycles into it, held
+                 past its release, and in the directory clear after it; an
+                 alarm around a ring reset alone; both
                  resets; forwarding during a core reset; frames sent during
                  a ring reset; an access right after each reset
    ``scan``      port keys changed while a key is held, ``scan_en`` alone,
@@ -197,10 +220,46 @@
                  response stalls, flash gaps and ``STATUS`` reads
    ============  ===========================================================  ==========
 
-Finding R6 concerns the alarm revision, whose bench changes are applied with
-that revision. The commit run also covers a request in the group whose tag
-fill was in flight at the commit, which must complete with the new image's
-data.
+The bench is that of the alarm revision, in which an alarm raises the abort
+and sets ``ALARM_STICKY``. T is the cycle in which the line's last flash
+word is taken (section 6.1 of the interface specification), and an alarm
+high in cycle T+k raises the abort in T+k+1. The T sweep first measures T
+on a calibration line and fails when a later line of the sweep ends its
+burst in another cycle. After each alarm of the sweep, no data command for
+the prefetched line may be presented later than the cycle after the alarm,
+and that line must verify when it is requested. In the tag-miss sweep the
+group must be read exactly once. The commit run also covers a request in the
+group whose tag fill was in flight at the commit, which must complete with
+the new image's data.
+
+For the waiting commands the flash model holds ``flash_cmd_ready`` low from
+before the command is raised until 30 cycles after the alarm, which comes 0
+to 7 cycles after the command is first presented. The data command of a
+request must then be taken exactly once, and two requests accepted while it
+waits must return their own lines, although the second takes the request
+slot of the failed line. A prefetched line whose command waited must be read
+again when it is requested, and a tag group whose command waited is read
+exactly once. The ``STATUS`` sweeps of the resets run fail unless both
+outcomes are seen, an answered and a cut read, and a performed and a lost
+write.
+
+An alarm sets ``ALARM_STICKY`` at the end of its abort cycle, and a clearing
+write in that cycle leaves it set. The resets run keeps the ring clock at
+20 ns, in one phase to every eighth core cycle, so a read and a write
+started in such a cycle reach the register file in the same core cycle. A
+read sees the bit when the abort came at least one cycle before that cycle,
+and a clearing write keeps it when the abort came in that cycle or later.
+Across the sweep of alarm offsets, the first offset at which the write keeps
+the bit must therefore be one after the last at which the read saw it. After
+a core reset the bit must read 0 when the alarm came before the reset or
+while ``core_rst_n`` was low, and 1 when the alarm was still high 4 or 8
+cycles after the release or came in the directory clear.
+
+The sweep of a prefetch into a cold next group commits the image before each
+pass, so the directory clear leaves both groups cold. For an alarm high in
+cycle n, every other pass of this sweep, and each pass of the sweep to
+T+64, requests the dropped line in cycle n+3, the first cycle after the
+abort in which ``refill_req_ready`` can be high.
 
 The scan run checks the clear of held keys by ``scan_mode`` in both
 directions. After the first pulse the held keys are those of image B while
diff -ruN a/tb/xde_flash_model.sv b/tb/xde_flash_model.sv
--- a/tb/xde_flash_model.sv
+++ b/tb/xde_flash_model.sv
@@ -26,6 +26,7 @@
   real         period        = 7.5;
   int          word_interval = WORD_INTERVAL;
   int          gap_percent   = 0;
+  bit          cmd_hold      = 1'b0;
   int unsigned random_state  = 32'h1234_5678;
 
   logic [31:0] memory [0:65535];
@@ -100,7 +101,7 @@
         flash_rd_data  = word_of(running_addr, word_index);
       end
 
-      flash_cmd_ready = !pending && !(gap_percent != 0 && next_random() % 100 < gap_percent);
+      flash_cmd_ready = !pending && !(gap_percent != 0 && next_random() % 100 < gap_percent) && !cmd_hold;
 
       // Read word transfer
       if (flash_rd_valid && flash_rd_ready) begin
diff -ruN a/tb/xde_tb.sv b/tb/xde_tb.sv
--- a/tb/xde_tb.sv
+++ b/tb/xde_tb.sv
@@ -1689,16 +1689,97 @@
   endtask
 
   // --------------------------------------------------------------------------
-  // Test: alarm, base revision
+  // Test: alarm
   // --------------------------------------------------------------------------
 
+  // The registered alarm raises the abort in the cycle after it is sampled.
+  // The window opens and closes late in that cycle, after the acceptance of
+  // a request, so only beats presented by then may be verified.
+  task automatic alarm_pulse(input int length);
+    alarm = 1'b1;
+    fork
+      begin
+        tick();
+        #(0.6 * core_period);
+        abort_begin();
+        abort_finish();
+      end
+    join_none
+    tick(length);
+    alarm = 1'b0;
+  endtask
+
+  task automatic expect_sticky(input bit set, input string name);
+    logic [31:0] value;
+    ring_read(REG_STATUS, value);
+    if (value[8] !== set)
+      fail($sformatf("%s: STATUS %h, ALARM_STICKY expected %b", name, value, set));
+  endtask
+
+  task automatic clear_sticky();
+    ring_write(REG_STATUS, STATUS_ALARM);
+    expect_sticky(1'b0, "STATUS after writing 1 to ALARM_STICKY");
+  endtask
+
+  // The flash model holds flash_cmd_ready low. The alarm comes a number of
+  // cycles after the command of the block is first presented.
+  task automatic alarm_on_held_command(input logic [26:0] block, input int delay, input string name);
+    int start = cycle;
+    while (!(flash_cmd_valid && flash_cmd_addr == block) && cycle - start < 1000)
+      tick();
+    if (!(flash_cmd_valid && flash_cmd_addr == block)) begin
+      fail($sformatf("%s: block %h not presented within 1000 cycles", name, block));
+      return;
+    end
+    if (delay > 0)
+      tick(delay);
+    alarm_pulse(1);
+    if (!flash_cmd_valid || flash_cmd_addr != block)
+      fail($sformatf("%s: block %h not presented in the abort cycle", name, block));
+  endtask
+
   task automatic test_alarm();
     logic [26:0] line = 27'h0C00;
+    logic [26:0] block;
+    logic [26:0] cold = 27'h1100;
+    logic [26:0] edge_line;
     int          base;
+    int          span;
+    int          since;
+    int          start;
+    int          id;
+    int          first;
+    int          taken;
 
     bring_up(0);
     tick(300);
-    for (int i = 0; i < 32; i++)
+    for (int i = 0; i < 64; i++)
+      offer(line + 27'(i));
+    wait_idle();
+
+    // Sticky bit: set by one alarm, kept by reads and by writes of 0
+    ring_expect(REG_STATUS, STATUS_KEY_HELD | STATUS_K1_READY, "STATUS before any alarm");
+    alarm_pulse(1);
+    tick(4);
+    ring_expect(REG_STATUS, STATUS_ALARM | STATUS_KEY_HELD | STATUS_K1_READY, "STATUS after an alarm");
+    expect_sticky(1'b1, "second STATUS read after an alarm");
+    ring_write(REG_STATUS, ~STATUS_ALARM);
+    expect_sticky(1'b1, "STATUS after writing 0 to ALARM_STICKY");
+    clear_sticky();
+
+    // Every cycle of a held alarm raises the abort, so a clearing write
+    // while it is high leaves the bit set
+    fork
+      alarm_pulse(200);
+      begin
+        tick(20);
+        ring_write(REG_STATUS, STATUS_ALARM);
+        expect_sticky(1'b1, "STATUS after writing 1 while the alarm is high");
+      end
+    join
+    expect_sticky(1'b1, "STATUS after a held alarm and a clearing write");
+    clear_sticky();
+    for (int i = 0; i < 4; i++)
       offer(line + 27'(i));
     wait_idle();
 
@@ -1708,9 +1789,9 @@
       base = cycle + 10;
       offer(line + 27'(offset + 6), base + offset);
       wait_until(base);
-      alarm = 1'b1;
-      tick();
-      alarm = 1'b0;
+      alarm_pulse(1);
+      wait_idle();
+      offer(line + 27'(offset + 20));
       wait_idle();
     end
 
@@ -1721,11 +1802,11 @@
       offer(line + 27'(offset + 6), base + offset);
       offer(line + 27'(offset + 7), base + offset);
       wait_until(base);
-      alarm = 1'b1;
-      tick(40);
-      alarm = 1'b0;
+      alarm_pulse(40);
       wait_idle();
     end
+    expect_sticky(1'b1, "STATUS after long alarms");
+    clear_sticky();
 
     // Alarm over the life of two lines in flight
     for (int offset = 0; offset <= 150; offset += 3) begin
@@ -1734,13 +1815,313 @@
       offer(line + 27'(offset % 20), base + 1);
       offer(line + 27'(offset % 20 + 1), base + 1);
       wait_until(base + 1 + offset);
-      alarm = 1'b1;
-      tick(1 + offset % 5);
-      alarm = 1'b0;
+      alarm_pulse(1 + offset % 5);
+      wait_idle();
+    end
+
+    // One-cycle alarm in each cycle from the one before the key load to
+    // after K1 ready. The request waits for K1, and the next one verifies
+    // only with the right K1.
+    for (int offset = -1; offset <= 15; offset++) begin
+      key_fall();
+      tick(10);
+      if (offset < 0)
+        alarm_pulse(1);
+      key_rise(0);
+      offer(good_line(27'h0C20 + 27'(offset)));
+      if (offset > 0)
+        tick(offset);
+      if (offset >= 0)
+        alarm_pulse(1);
+      wait_idle();
+      offer(good_line(27'h0C30 + 27'(offset)));
+      wait_idle();
+    end
+    ring_expect(REG_STATUS, STATUS_ALARM | STATUS_KEY_HELD | STATUS_K1_READY, "STATUS after the K1 sweep");
+    clear_sticky();
+
+    // Held alarms, and two alarms in one derivation. Each abort cuts the
+    // running derivation, which restarts once the alarm has fallen.
+    for (int offset = 0; offset <= 14; offset += 2) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        key_fall();
+        tick(10);
+        key_rise(0);
+        offer(good_line(27'h0C20 + 27'(offset)));
+        if (offset > 0)
+          tick(offset);
+        if (kind == 0) begin
+          alarm_pulse(3 + offset);
+        end else begin
+          alarm_pulse(1);
+          tick(3);
+          alarm_pulse(1);
+        end
+        wait_idle();
+        offer(good_line(27'h0C30 + 27'(offset)));
+        wait_idle();
+      end
+    end
+    clear_sticky();
+
+    // One-cycle alarm from T-24 to T+16, T being the last word of a tag hit.
+    // A calibration line gives T. The prefetch of the next line must be
+    // dropped, so that line is read again and verifies.
+    tick(120);
+    align(8);
+    base = cycle;
+    line = good_line(27'h0C08);
+    offer(line, base + 1);
+    wait_idle();
+    span = burst_end[int'(data_block(active_image, line))] - base;
+    tick(120);
+    for (int offset = -24; offset <= 16; offset++) begin
+      line  = good_line(27'h0C00 + 27'(((offset + 24) * 5) % 56));
+      block = data_block(active_image, line);
+      align(8);
+      base = cycle;
+      offer(line, base + 1);
+      wait_until(base + span + offset);
+      since = cycle;
+      alarm_pulse(1);
+      wait_idle();
+      tick(120);
+      if (burst_end[int'(block)] != base + span)
+        fail($sformatf("line %h last word in cycle %0d, calibration gave %0d", line,
+                       burst_end[int'(block)], base + span));
+      if (count_raised(data_block(active_image, line + 1), since + 1) != 0)
+        fail($sformatf("prefetch of line %h presented after the alarm at T%s%0d", line + 1, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
+      offer(line + 1);
+      wait_idle();
+      tick(120);
+    end
+
+    // Alarm during a response stall, with beat k of the first line held on
+    // the port and the second line verified and waiting
+    for (int beat = 0; beat < 4; beat++) begin
+      for (int delay = 0; delay < 4; delay++) begin
+        line = good_line(27'h0C10 + 27'(4 * beat + delay));
+        rsp_hold = 1'b1;
+        id = next_id;
+        offer(line);
+        offer(line + 1);
+        wait_first_beat(id, first);
+        tick(40);
+        rsp_hold = 1'b0;
+        if (beat > 0)
+          tick(beat);
+        rsp_hold = 1'b1;
+        if (delay > 0)
+          tick(delay);
+        alarm_pulse(1);
+        tick(20);
+        rsp_hold = 1'b0;
+        wait_idle();
+        offer(line + 2);
+        wait_idle();
+      end
+    end
+
+    // Alarm while a cold line waits for its tag group, alone or behind a
+    // line in flight that holds back its data command. The fill goes on, so
+    // the group is read once and its four lines verify when asked again.
+    for (int ahead = 0; ahead < 2; ahead++) begin
+      for (int offset = 0; offset <= 152; offset += (offset < 12) ? 1 : 5) begin
+        line  = good_line(cold);
+        cold += 27'd16;
+        since = cycle;
+        align(8);
+        base = cycle;
+        if (ahead)
+          offer(good_line(27'h0C00 + 27'(offset % 32)), base + 1);
+        offer(line, base + 1);
+        wait_until(base + 1 + offset);
+        alarm_pulse(1);
+        offer(good_line(27'h0C20 + 27'(offset % 32)));
+        for (int i = 0; i < 4; i++)
+          offer({line[26:2], 2'(i)});
+        wait_idle();
+        tick(150);
+        if (count_commands(tag_block(active_image, line), since) != 1)
+          fail($sformatf("tag group of line %h read %0d times around an alarm at offset %0d", line,
+                         count_commands(tag_block(active_image, line), since), offset));
+      end
+    end
+
+    // Alarm while the data command of a request waits for flash_cmd_ready.
+    // The command stays until it is taken and its words are dropped. Of the
+    // two later requests the second takes the slot of the failed one, and
+    // both must return their own lines.
+    for (int delay = 0; delay < 8; delay++) begin
+      line  = good_line(27'h0C00 + 27'(7 * delay));
+      block = data_block(active_image, line);
+      tick(120);
+      since = cycle;
+      u_flash.cmd_hold = 1'b1;
+      offer(line);
+      alarm_on_held_command(block, delay, $sformatf("data command of line %h", line));
+      id = next_id;
+      offer(good_line(line + 27'd24));
+      offer(good_line(line + 27'd40));
+      tick(30);
+      if (!accept_cycles.exists(id + 1))
+        fail($sformatf("requests after the alarm on line %h not both accepted while its command waits", line));
+      u_flash.cmd_hold = 1'b0;
+      wait_idle();
+      taken = count_commands(block, since);
+      if (taken != 1)
+        fail($sformatf("data command of line %h taken %0d times around an alarm %0d cycles into its wait",
+                       line, taken, delay));
+    end
+
+    // The same for the prefetch data command, after which the prefetched
+    // line must be read again when it is requested
+    for (int delay = 0; delay < 8; delay++) begin
+      line  = good_line(27'h0C02 + 27'(5 * delay));
+      block = data_block(active_image, line + 27'd1);
+      offer(line + 27'd1);
+      wait_idle();
+      tick(120);
+      since = cycle;
+      offer(line);
+      wait_command(data_block(active_image, line), since);
+      u_flash.cmd_hold = 1'b1;
+      alarm_on_held_command(block, delay, $sformatf("prefetch of line %h", line + 27'd1));
+      since = cycle;
+      tick(30);
+      u_flash.cmd_hold = 1'b0;
+      wait_idle();
+      tick(120);
+      offer(line + 27'd1);
+      wait_idle();
+      taken = count_commands(block, since);
+      if (taken != 2)
+        fail($sformatf("prefetch of line %h read %0d times after an alarm %0d cycles into its wait, twice expected",
+                       line + 27'd1, taken, delay));
+    end
+
+    // A tag-group command held at the alarm is taken once, and the fill
+    // runs on, so the lines of the group then verify without another read
+    for (int delay = 0; delay < 8; delay++) begin
+      line  = good_line(cold);
+      cold += 27'd16;
+      block = tag_block(active_image, line);
+      tick(120);
+      since = cycle;
+      u_flash.cmd_hold = 1'b1;
+      offer(line);
+      alarm_on_held_command(block, delay, $sformatf("tag group of line %h", line));
+      tick(30);
+      u_flash.cmd_hold = 1'b0;
+      wait_idle();
+      for (int i = 0; i < 4; i++)
+        offer({line[26:2], 2'(i)});
+      wait_idle();
+      taken = count_commands(block, since);
+      if (taken != 1)
+        fail($sformatf("tag group of line %h read %0d times around an alarm %0d cycles into its wait",
+                       line, taken, delay));
+    end
+
+    // Alarm after the prefetched line has been read and judged. The abort
+    // drops it all the same, so it is read again when it is requested.
+    for (int i = 0; i < 4; i++) begin
+      edge_line = good_line(27'h0C11 + 27'(9 * i));
+      block     = data_block(active_image, edge_line + 27'd1);
+      tick(120);
+      since = cycle;
+      offer(edge_line);
+      wait_idle();
+      tick(150);
+      if (count_commands(block, since) != 1)
+        fail($sformatf("prefetch of line %h read %0d times before the alarm, once expected", edge_line + 27'd1,
+                       count_commands(block, since)));
+      since = cycle;
+      alarm_pulse(1);
+      tick(10);
+      offer(edge_line + 27'd1);
       wait_idle();
+      taken = count_commands(block, since);
+      if (taken != 1)
+        fail($sformatf("held prefetch of line %h read %0d times after an alarm, once expected",
+                       edge_line + 27'd1, taken));
     end
 
-    ring_expect(REG_STATUS, STATUS_KEY_HELD | STATUS_K1_READY, "STATUS after alarms");
+    // Alarm from T-24 to T+64 with the prefetched line requested in the
+    // first cycle that the alarm allows. A data command for it must follow
+    // the abort once, and the line must verify.
+    tick(120);
+    for (int offset = -24; offset <= 64; offset++) begin
+      edge_line = good_line(27'h0C00 + 27'(((offset + 24) * 5) % 56));
+      block     = data_block(active_image, edge_line + 27'd1);
+      align(8);
+      base = cycle;
+      offer(edge_line, base + 1);
+      wait_until(base + span + offset);
+      since = cycle;
+      alarm_pulse(1);
+      offer(edge_line + 27'd1, since + 3);
+      wait_idle();
+      if (burst_end[int'(data_block(active_image, edge_line))] != base + span)
+        fail($sformatf("line %h last word in cycle %0d, calibration gave %0d", edge_line,
+                       burst_end[int'(data_block(active_image, edge_line))], base + span));
+      taken = count_raised(block, since + 1);
+      if (taken != 1)
+        fail($sformatf("line %h presented %0d times after an alarm at T%s%0d and its request, once expected",
+                       edge_line + 27'd1, taken, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
+      tick(120);
+    end
+
+    // Alarm over a prefetch into the next group. A commit clears the
+    // directory before each pass, so both groups are cold: the prefetch
+    // waits for the first fill, misses and reads its own group. No command
+    // for the dropped prefetch may follow the abort. The first group is read
+    // at most once, since an early alarm fails the request before its
+    // lookup, and the second exactly once, by the prefetch or by a later
+    // request. Every other pass requests the dropped line in the first
+    // cycle that the alarm allows.
+    edge_line = 27'h0D03;
+    while (line_status(0, edge_line) != 0 || line_status(0, edge_line + 27'd1) != 0)
+      edge_line += 27'd4;
+    block = data_block(active_image, edge_line + 27'd1);
+    for (int offset = 0; offset <= 340; offset += 2) begin
+      load_image(0);
+      tick(300);
+      align(8);
+      start = cycle;
+      offer(edge_line, start + 1);
+      wait_until(start + 1 + offset);
+      since = cycle;
+      alarm_pulse(1);
+      if (offset % 4 == 2) begin
+        offer(edge_line + 27'd1, since + 3);
+        wait_idle();
+        taken = count_raised(block, since + 1);
+      end else begin
+        wait_idle();
+        tick(400);
+        if (count_raised(block, since + 1) != 0)
+          fail($sformatf("prefetch of line %h presented after an alarm %0d cycles after its request",
+                         edge_line + 27'd1, offset));
+        offer(edge_line + 27'd1);
+        wait_idle();
+        taken = count_raised(block, since + 1);
+      end
+      if (taken != 1)
+        fail($sformatf("line %h presented %0d times after an alarm at offset %0d and its request, once expected",
+                       edge_line + 27'd1, taken, offset));
+      for (int i = 1; i < 4; i++)
+        offer({edge_line[26:2] + 25'd1, 2'(i)});
+      wait_idle();
+      if (count_commands(tag_block(active_image, edge_line), start) > 1 ||
+          count_commands(tag_block(active_image, edge_line + 27'd1), start) != 1)
+        fail($sformatf("tag groups of lines %h and %h read %0d and %0d times around an alarm at offset %0d",
+                       edge_line, edge_line + 27'd1, count_commands(tag_block(active_image, edge_line), start),
+                       count_commands(tag_block(active_image, edge_line + 27'd1), start), offset));
+    end
+
+    expect_sticky(1'b1, "STATUS after the sweeps");
+    clear_sticky();
     for (int i = 0; i < 16; i++)
       offer(line + 27'(40 + i));
     wait_idle();
@@ -1776,6 +2157,13 @@
     logic [31:0] expected_ctrl;
     int          base;
     int          error_answers = 0;
+    int          reads_answered = 0;
+    int          reads_cut      = 0;
+    int          writes_done    = 0;
+    int          writes_lost    = 0;
+    int          read_last_set  = -1;
+    int          write_first_set = -1;
+    bit          read_seen_clear = 1'b0;
     int          status;
     int          seen;
     int          first;
@@ -1847,6 +2235,186 @@
     end
     ring_write(REG_CTRL, 32'h1);
 
+    // Ring reset alone in each core cycle of a STATUS read and of a write
+    // that clears ALARM_STICKY. A read never clears the bit, and a cut
+    // write may or may not have cleared it. Both outcomes must be seen, so
+    // that the sweep spans the access.
+    for (int offset = 0; offset <= 72; offset++) begin
+      alarm_pulse(1);
+      align(8);
+      base = cycle;
+      background_access(1'b0, REG_STATUS, 32'h0);
+      wait_until(base + offset);
+      pulse_resets(1'b0, 1'b1, 80.0);
+      wait_background();
+      if (background_status == RING_OK && !background_data[8])
+        fail($sformatf("STATUS read cut by a ring reset at offset %0d answered %h", offset, background_data));
+      if (background_status == RING_OK)
+        reads_answered++;
+      else
+        reads_cut++;
+      tick(10);
+      expect_sticky(1'b1, $sformatf("STATUS after a ring reset at offset %0d of a read", offset));
+
+      align(8);
+      base = cycle;
+      background_access(1'b1, REG_STATUS, STATUS_ALARM);
+      wait_until(base + offset);
+      pulse_resets(1'b0, 1'b1, 80.0);
+      wait_background();
+      if (background_status == RING_ERROR)
+        fail($sformatf("STATUS write cut by a ring reset at offset %0d answered with the error bit", offset));
+      tick(10);
+      ring_access(1'b0, REG_STATUS, 32'h0, status, value);
+      if (status != RING_OK)
+        fail($sformatf("first read after a ring reset at offset %0d of a STATUS write ended with status %0d",
+                       offset, status));
+      else if (value[8]) begin
+        writes_lost++;
+        clear_sticky();
+      end else begin
+        writes_done++;
+      end
+    end
+    if (reads_answered == 0 || reads_cut == 0)
+      fail($sformatf("STATUS reads under a ring reset: %0d answered, %0d cut, both expected",
+                     reads_answered, reads_cut));
+    if (writes_done == 0 || writes_lost == 0)
+      fail($sformatf("STATUS writes under a ring reset: %0d performed, %0d lost, both expected",
+                     writes_done, writes_lost));
+    $display("NOTE STATUS under a ring reset: reads %0d answered and %0d cut, writes %0d performed and %0d lost",
+             reads_answered, reads_cut, writes_done, writes_lost);
+
+    // Alarm against a STATUS access in each core cycle. The ring clock keeps
+    // one phase to core cycles that are a multiple of 8, so a read and a
+    // write started at such a cycle reach the register file in the same
+    // cycle. A read sees the bit when the abort came at least one cycle
+    // before that cycle, and a clearing write keeps it when the abort falls
+    // in that cycle or later, so the writes that keep the bit must begin
+    // one offset after the last read that saw it.
+    for (int offset = 0; offset <= 60; offset++) begin
+      clear_sticky();
+      tick(20);
+      align(8);
+      base = cycle;
+      background_access(1'b0, REG_STATUS, 32'h0);
+      wait_until(base + offset);
+      alarm_pulse(1);
+      wait_background();
+      if (background_status != RING_OK)
+        fail($sformatf("STATUS read against an alarm at offset %0d ended with status %0d", offset,
+                       background_status));
+      else if (!background_data[8])
+        read_seen_clear = 1'b1;
+      else if (read_seen_clear)
+        fail($sformatf("STATUS read against an alarm at offset %0d sees the bit after later alarms did not",
+                       offset));
+      else
+        read_last_set = offset;
+
+      tick(10);
+      align(8);
+      base = cycle;
+      background_access(1'b1, REG_STATUS, STATUS_ALARM);
+      wait_until(base + offset);
+      alarm_pulse(1);
+      wait_background();
+      if (background_status != RING_OK)
+        fail($sformatf("STATUS write against an alarm at offset %0d ended with status %0d", offset,
+                       background_status));
+      tick(10);
+      ring_read(REG_STATUS, value);
+      if (value[8] && write_first_set < 0)
+        write_first_set = offset;
+      else if (!value[8] && write_first_set >= 0)
+        fail($sformatf("write of 1 against an alarm at offset %0d cleared ALARM_STICKY, at offset %0d it did not",
+                       offset, write_first_set));
+    end
+    if (read_last_set < 0 || !read_seen_clear || write_first_set <= 0)
+      fail($sformatf("STATUS against an alarm: last read with the bit at offset %0d, first kept write at %0d, both outcomes expected in each",
+                     read_last_set, write_first_set));
+    else if (write_first_set != read_last_set + 1)
+      fail($sformatf("STATUS against an alarm: last read with the bit at offset %0d, first kept write at %0d, one later expected",
+                     read_last_set, write_first_set));
+    $display("NOTE STATUS against an alarm: last read with the bit at offset %0d, first kept write at offset %0d",
+             read_last_set, write_first_set);
+    clear_sticky();
+
+    // Core reset alone around an alarm. ALARM_STICKY is a core register, so
+    // the reset clears it and an alarm while core_rst_n is low is lost, but
+    // an alarm still high 4 cycles after the release is recorded.
+    for (int offset = -6; offset <= 8; offset++) begin
+      offer(27'h0C00 + 27'(offset + 6));
+      offer(27'h0C01 + 27'(offset + 6));
+      tick(60);
+      if (offset < 0) begin
+        alarm_pulse(1);
+        if (offset < -1)
+          tick(-offset - 1);
+        pulse_resets(1'b1, 1'b0, 80.0);
+      end else begin
+        fork
+          pulse_resets(1'b1, 1'b0, 80.0);
+        join_none
+        tick(1 + offset);
+        alarm_pulse(1);
+        wait (core_rst_n);
+      end
+      wait_idle();
+      restore_after_core_reset(0);
+      expect_sticky(1'b0, $sformatf("STATUS after a core reset %0d cycles from an alarm", offset));
+      offer(27'h0C10 + 27'(offset + 6));
+      wait_idle();
+    end
+
+    for (int hold = 4; hold <= 8; hold += 4) begin
+      alarm = 1'b1;
+      tick(2);
+      pulse_resets(1'b1, 1'b0, 80.0);
+      tick(hold);
+      alarm = 1'b0;
+      restore_after_core_reset(0);
+      expect_sticky(1'b1, $sformatf("STATUS after an alarm held %0d cycles past a core reset", hold));
+      clear_sticky();
+      offer(27'h0C20 + 27'(hold));
+      wait_idle();
+    end
+
+    // An alarm in the directory clear after a core reset is recorded
+    pulse_resets(1'b1, 1'b0, 80.0);
+    tick(100);
+    alarm_pulse(1);
+    restore_after_core_reset(0);
+    expect_sticky(1'b1, "STATUS after an alarm in the directory clear");
+    clear_sticky();
+    offer(27'h0C30);
+    offer(27'h0C31);
+    wait_idle();
+
+    // Ring reset alone around an alarm, with lines in flight. The core
+    // domain runs on, so the lines are aborted as usual and the bit is set.
+    for (int offset = 0; offset <= 20; offset++) begin
+      offer(27'h0C40 + 27'(offset % 16));
+      offer(27'h0C41 + 27'(offset % 16));
+      tick(40);
+      align(8);
+      base = cycle;
+      fork
+        begin
+          wait_until(base + 4);
+          pulse_resets(1'b0, 1'b1, 80.0);
+        end
+      join_none
+      wait_until(base + offset);
+      alarm_pulse(1);
+      wait_idle();
+      tick(20);
+      expect_sticky(1'b1, $sformatf("STATUS after an alarm %0d cycles into a ring reset sweep", offset));
+      clear_sticky();
+      offer(27'h0C50 + 27'(offset % 16));
+      wait_idle();
+    end
+
     // Both resets together, in each core cycle of a ring access
     for (int offset = 0; offset <= 72; offset += 2) begin
       align(8);
diff -ruN a/tb/xde_tb_pkg.sv b/tb/xde_tb_pkg.sv
--- a/tb/xde_tb_pkg.sv
+++ b/tb/xde_tb_pkg.sv
@@ -31,6 +31,7 @@
   localparam logic [31:0] STATUS_K1_READY = 32'h0000_0002;
   localparam logic [31:0] STATUS_CLEARING = 32'h0000_0004;
   localparam logic [31:0] STATUS_BUSY     = 32'h0000_0008;
+  localparam logic [31:0] STATUS_ALARM    = 32'h0000_0100;
 
   // Ring access outcome
   localparam int RING_OK    = 0;
