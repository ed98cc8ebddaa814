diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -228,11 +228,17 @@
 
 A request that the host drops before ``reg_ack`` rises is a protocol error,
 and its outcome is undefined. From ``reg_req`` high to ``reg_ack`` high
-takes at most 8 ``reg_clk`` cycles. A register write takes effect in the
+takes at most 8 ``reg_clk`` cycles. A register access is performed in the
 ``clk`` domain at one edge, between the request's capture and the raising
 of ``reg_ack``. The testbench must not rely on the exact ``clk`` edge,
 since the crossing adds one cycle of uncertainty.
 
+A host that answers each phase at the next ``reg_clk`` edge, as the
+testbench does, sees ``reg_ack`` rise 5 ``reg_clk`` cycles after it raises
+``reg_req``, and ``reg_ack`` falls 2 cycles after ``reg_req`` drops. Two
+such accesses in a row are then performed 9 ``reg_clk`` cycles apart. A
+slower host places them further apart.
+
 On a read, ``reg_wdata`` is not used, and a read changes no register.
 
 Register map
@@ -343,8 +349,7 @@
      - ``LOST``
      - RC
      - [15:0] records of other sources lost; [31:16] asperity records lost;
-       both saturate; a write of any value clears both at the edge after the
-       write's edge
+       both saturate; a write of any value clears both at the write's edge
    * - 0x013
      - ``ERRORS``
      - RC
@@ -562,6 +567,33 @@
 no history-valid bit, so a word written by the host is used only if the
 wedge's bit is already set.
 
+Event counters
+~~~~~~~~~~~~~~
+
+``LOST`` and ``ERRORS`` count in the ``clk`` domain. A read performed at
+edge R returns the counts as they stood before R, and a clearing write
+performed at edge W clears the register at W, ahead of any count at W.
+When the host reads a counter and then writes it to clear it, every loss
+or drop from R to W is missed. Those counted from R to W-1 are cleared
+unread, and one at W is not counted. With a host that answers each phase
+at the next ``reg_clk`` edge and writes directly after the read (section
+"Register port"), the window is:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 30 70
+
+   * - ``clk``
+     - W-R
+   * - 120 MHz
+     - 27 edges
+   * - 140 MHz (``pregel_tad_140``)
+     - 31 or 32 edges, since a ``reg_clk`` cycle is 3.5 ``clk`` cycles
+
+A slower host widens the window. A host that needs exact accounting must
+allow for it, for example by reading without clearing and taking the
+difference of successive reads, which holds until a field saturates.
+
 Event port
 ----------
 
@@ -669,10 +701,9 @@
      - asperity first
    * - ``evt_ready`` low with records arriving
      - queues fill, then records are lost and counted
-   * - ``LOST`` write at edge ``W`` and a record lost at ``W`` or ``W+1``
-     - not counted, since the clear is applied at ``W+1`` and takes
-       priority (``LOST`` reads 0); a record lost at ``W+2`` is counted
-       (reads 1)
+   * - ``LOST`` write at edge ``W`` and a record lost at ``W``
+     - not counted, since the clear takes priority (``LOST`` reads 0); one
+       lost at ``W+1`` is counted (reads 1)
    * - ``ERRORS`` write at edge ``W`` and a dropped strobe or wedge anomaly
        that reaches its counter at ``W``
      - not counted, since the clear takes priority (``ERRORS`` reads 0);
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -490,6 +490,12 @@
 nor finds space in a queue that held fewer than 4 entries before the edge
 is lost. A FIFO entry can leave at the edge after it was written.
 
+Lost records are counted in the two saturating fields of ``LOST``. A
+``LOST`` write clears both fields at its own edge, with priority over a
+loss at that edge, in the same way as an ``ERRORS`` write clears its
+fields. This holds from release 1.6 (section "Release 1.6: metal-only ECO
+of the LOST clear").
+
 Register port and registers
 ---------------------------
 
@@ -507,7 +513,10 @@
 leave while the ``clk`` domain is in reset.
 
 ``pt_regs`` holds the register file in ``clk``, with a clock gate for each
-register group enabled by that group's write, and the memory window.
+register group enabled by that group's write, and the memory window. The
+clears of ``LOST`` and ``ERRORS`` are decoded from the write in the cycle
+of the access, so both sets of counters and their clock gates see the clear
+in that cycle and clear at the write's edge.
 
 Settings in flight
 ~~~~~~~~~~~~~~~~~~
@@ -1538,6 +1547,105 @@
 The clock tree, memory clock branch and lead window, layers, spare cell
 kinds, supply grid and ECO stage are those of the 120 MHz level.
 
+Release 1.6: metal-only ECO of the LOST clear
+---------------------------------------------
+
+Release 1.6 makes the ``LOST`` clear apply at the edge W of the clearing
+write, with priority over a loss at W, as the ``ERRORS`` clear does. A
+record lost at W is not counted, and one lost at W+1 or later is. Up to
+release 1.5 ``pt_regs`` registered the clear as a pulse at W and
+``pt_event`` applied it at W+1, so records lost at W and W+1 went
+uncounted and the first counted loss was at W+2. In the RTL only
+``pt_regs`` changes, where ``lost_clear`` becomes the write decode itself
+instead of a register of it.
+
+The change is made on the signed-off layouts of release 1.5 at all four
+levels (``pregel_tad``, ``pregel_tad_140``, ``pregel_tad_t4`` and
+``pregel_tad_compact``) as a metal-only ECO. No cell is added, removed,
+moved or resized, and the base layers are unchanged.
+
+No locked case changes, because the locked register cases have no loss
+near a ``LOST`` write. The change aligns ``LOST`` with ``ERRORS`` and
+claims nothing further. A host that reads a counter and clears it with a
+later write still misses the events counted between the read and the
+write (interface manual, section "Event counters"). An exact scheme, in
+which a write subtracts the value written instead of clearing, is not part
+of this release. Its subtractors do not fit in the spare cells, and it
+would change a locked case.
+
+Netlist
+~~~~~~~
+
+The clear register ``u_regs.lost_clear`` keeps its place in its scan
+chain, and its output keeps only its scan loads. Its functional loads move
+to the driver of its data input, the write decode gate. The decode thus
+drives the counters' clear and the enables of the clock gates in the
+write's cycle (the unit gates of ``pt_regs`` and ``pt_event`` and the gate
+of the loss counters). The functional loads are few and stand close to the register:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 45 55
+
+   * - level
+     - functional loads of ``u_regs.lost_clear`` in release 1.5
+   * - ``pregel_tad``, ``pregel_tad_t4``, ``pregel_tad_compact``
+     - one inverter beside the register
+   * - ``pregel_tad_140``
+     - an and-or-invert gate and two buffers, within about 25 um
+
+The long wiring of the clear to the counters and clock gates of
+``pt_event`` is driven from those cells and does not change. The register
+left behind has no observable output while ``scan_en`` is low, and every
+scan flush keeps its length.
+
+Layout
+~~~~~~
+
+The ECO holds TopMetal1, TopMetal2, Metal4 and Metal5, so the supply
+straps and the macro supply stripes stay as signed off. The new path runs
+from the register-port access through the decode to the loss counters and
+their clock gates within one ``clk`` cycle.
+
+The two nets whose pins change, the decode's output net and the register's
+output net, are routed again on Metal2 and Metal3 with every other wire
+held. The table gives the new path's worst slack at the slow corner (setup)
+and the fast corner (hold), over the loss counters and the enables of both
+unit clock gates. These figures are from the release 1.6 layouts.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 18 18 24 18
+
+   * - level
+     - setup, slow
+     - hold, fast
+     - layers changed
+     - spare cells used
+   * - ``pregel_tad``
+     - +1.481 ns
+     - +0.973 ns
+     - Metal1 to Metal3
+     - none
+   * - ``pregel_tad_140``
+     - +0.507 ns
+     - +0.816 ns
+     - Metal1 to Metal3
+     - none
+   * - ``pregel_tad_t4``
+     - +1.669 ns
+     - +0.933 ns
+     - Metal1 to Metal3
+     - none
+   * - ``pregel_tad_compact``
+     - +1.710 ns
+     - +0.897 ns
+     - Metal1 to Metal3
+     - none
+
+Metal1 changes only by the landing pads of the new Via1 cuts. The decode
+gate drives the moved loads without help, so no spare cell is used.
+
 1,024-wedge derivative
 ----------------------
 
diff -ruN a/model/pregel_tad_model.py b/model/pregel_tad_model.py
--- a/model/pregel_tad_model.py
+++ b/model/pregel_tad_model.py
@@ -299,6 +299,7 @@
         self.history = {}
         self.lost_general = 0
         self.lost_asperity = 0
+        self.lost_clear_edge = None
         self.errors_ecs = 0
         self.errors_rdr = 0
         self.errors_wedge = 0
@@ -540,6 +541,7 @@
     def _write(self, addr, data, edge):
         if addr == LOST:
             self.lost_general = self.lost_asperity = 0
+            self.lost_clear_edge = edge
             return
         if addr == ERRORS:
             self.errors_ecs = self.errors_rdr = self.errors_wedge = 0
@@ -1124,6 +1126,9 @@
             self.out = None
         queue_before = len(self.asperity_queue)
         fifo_before = len(self.fifo)
+        # A LOST write at this edge takes priority over a queue or FIFO loss at it. The loss of a record that
+        # arises while its source still holds one is counted below, one edge ahead of the RTL, so it stays counted.
+        cleared = self.lost_clear_edge == edge
         pending = self.asperity_source
         self.asperity_source = None
         if self.out is None:
@@ -1139,7 +1144,8 @@
             if queue_before < 4:
                 self.asperity_queue.append(pending)
             else:
-                self.lost_asperity = min(0xFFFF, self.lost_asperity + 1)
+                if not cleared:
+                    self.lost_asperity = min(0xFFFF, self.lost_asperity + 1)
                 self.lost_records.append({"value": pending[0], "arise": pending[1]})
 
         for kind in GENERAL_ORDER:
@@ -1149,7 +1155,8 @@
                 if fifo_before < 16:
                     self.fifo.append((held[0], held[1], edge))
                 else:
-                    self.lost_general = min(0xFFFF, self.lost_general + 1)
+                    if not cleared:
+                        self.lost_general = min(0xFFFF, self.lost_general + 1)
                     self.lost_records.append({"value": held[0], "arise": held[1]})
                 break
 
diff -ruN a/rtl/pt_regs.sv b/rtl/pt_regs.sv
--- a/rtl/pt_regs.sv
+++ b/rtl/pt_regs.sv
@@ -265,17 +265,18 @@
       asp_cfg_write <= 1'b0;
       cmd_start <= 1'b0;
       cmd_abort <= 1'b0;
-      lost_clear <= 1'b0;
     end else begin
       write_clear_reader <= store & clears_reader;
       write_clear_harm <= store & clears_harm;
       asp_cfg_write <= store & (address == AddressAspCfg);
       cmd_start <= store & (address == AddressTdCmd) & wdata[0] & !wdata[1];
       cmd_abort <= store & (address == AddressTdCmd) & wdata[1];
-      lost_clear <= store & (address == AddressLost);
     end
   end
 
+  // the LOST clear applies at the write edge, as the ERRORS clear does
+  assign lost_clear = store & (address == AddressLost);
+
   // error counters
   logic       errors_clear;
   logic       errors_clk;
diff -ruN a/tests/counters/counters_tb.sv b/tests/counters/counters_tb.sv
--- a/tests/counters/counters_tb.sv
+++ b/tests/counters/counters_tb.sv
@@ -11,7 +11,7 @@
       "ERRORS[7:0] ECS strobe drop", "ERRORS[15:8] reader strobe drop", "ERRORS[23:16] wedge anomaly"};
 
   logic clk = 1'b0;
-  logic rst_n = 1'b0;
+  logic rst_n = 1'b1;
   logic access = 1'b0;
   logic write = 1'b0;
   logic [11:0] address = '0;
@@ -98,6 +98,7 @@
     .lost_asp           (lost_asp)
   );
 
+  int checks = 0;
   int failures = 0;
 
   // inputs change at the falling edge, half a period clear of the gates' latches
@@ -123,9 +124,11 @@
     logic [11:0] target;
     logic [31:0] word;
     int shift;
+    string edge_name;
 
     target = (field inside {LostOther, LostAsperity}) ? AddressLost : AddressErrors;
     shift = (field == LostAsperity) ? 16 : (field == ReaderDrops) ? 8 : (field == Anomalies) ? 16 : 0;
+    edge_name = $sformatf("%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
 
     store(AddressLost);
     store(AddressErrors);
@@ -146,27 +149,34 @@
     repeat (3) @(negedge clk);
 
     read_word(target, word);
+    checks++;
     if (word === 32'(expected) << shift) begin
-      $display("%s at write edge +%0d: reads %0d, expected %0d, ok", FIELD_NAMES[field], offset,
+      $display("%s at write edge %s: reads %0d, expected %0d, ok", FIELD_NAMES[field], edge_name,
                (word >> shift) & 32'hffff, expected);
     end else begin
       failures++;
-      $display("COUNTERS FAIL %s at write edge +%0d: register reads 0x%08h, expected %0d in the field",
-               FIELD_NAMES[field], offset, word, expected);
+      $display("COUNTERS FAIL %s at write edge %s: register reads 0x%08h, expected %0d in the field",
+               FIELD_NAMES[field], edge_name, word, expected);
     end
   endtask
 
-  // LOST is cleared one edge after the write, ERRORS at the write edge
-  localparam int LOST_EXPECTED [3] = '{0, 0, 1};
-  localparam int ERRORS_EXPECTED [3] = '{0, 1, 1};
-
   initial begin
     logic [31:0] word;
 
+    // The reset falls after time zero so that its edge is seen. The error counters get no clock
+    // edge while the reset is held, and an initial low level would leave them unknown.
+    #1 rst_n = 1'b0;
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
     repeat (2) @(negedge clk);
 
+    read_word(AddressErrors, word);
+    checks++;
+    if (word !== 32'd0) begin
+      failures++;
+      $display("COUNTERS FAIL after reset: ERRORS reads 0x%08h, expected 0", word);
+    end
+
     // fill the output register, the general FIFO and the asperity queue, with evt_ready held low
     exc_valid = 1'b1;
     repeat (20) @(negedge clk);
@@ -176,23 +186,26 @@
     asp_valid = 1'b0;
     repeat (3) @(negedge clk);
     read_word(AddressLost, word);
+    checks++;
     if (word !== {16'd2, 16'd3}) begin
       failures++;
       $display("COUNTERS FAIL queues not full: LOST reads 0x%08h, expected 0x00020003", word);
     end
 
-    for (int offset = 0; offset < 3; offset++) begin
-      clear_case(LostOther, offset, LOST_EXPECTED[offset]);
-      clear_case(LostAsperity, offset, LOST_EXPECTED[offset]);
-      clear_case(EcsDrops, offset, ERRORS_EXPECTED[offset]);
-      clear_case(ReaderDrops, offset, ERRORS_EXPECTED[offset]);
-      clear_case(Anomalies, offset, ERRORS_EXPECTED[offset]);
+    // Both registers clear at the write edge, with priority over a loss at that edge. A loss one edge
+    // before the write must be cleared too, which catches a clear left out of a clock gate enable.
+    for (int offset = -1; offset < 3; offset++) begin
+      clear_case(LostOther, offset, offset > 0);
+      clear_case(LostAsperity, offset, offset > 0);
+      clear_case(EcsDrops, offset, offset > 0);
+      clear_case(ReaderDrops, offset, offset > 0);
+      clear_case(Anomalies, offset, offset > 0);
     end
 
     if (failures == 0)
       $display("COUNTERS PASS");
     else
-      $display("COUNTERS FAIL: %0d checks failed", failures);
+      $display("COUNTERS FAIL: %0d of %0d checks failed", failures, checks);
     $finish;
   end
 
