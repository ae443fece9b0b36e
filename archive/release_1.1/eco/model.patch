--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import copy
 import filecmp
 import os
 import random
@@ -32,6 +33,9 @@
 OP_END = 0x0F
 OP_CHECK_CAPTURE = 0x10
 OP_TEST_MODE = 0x11
+OP_CLOCK_ARM = 0x12
+OP_CHECK_EITHER = 0x13
+OP_SKIP_UNLESS = 0x14
 
 MAGIC = 0x4B444231
 FLAG_WORKLOAD = 1
@@ -55,6 +59,16 @@
 CORE_PERIOD_NS = 0.909
 RING_PERIOD_NS = 5.0
 
+# RESET FENCE
+# After a reset the core answers two probes (one after a core reset) before COMMIT and
+# GRID_WRITE are taken again. With both clocks running that took 7 to 10 ring cycles after
+# the end of the reset in simulation, so the first frame after a ring reset always meets the
+# fence and a wait of 40 ring cycles (220 core cycles) clears it. In between, the script
+# polls STATUS.
+FENCE_BITS = model.STATUS_COMMIT_PENDING | model.STATUS_GRID_PENDING
+FENCE_RING_CYCLES = 40
+FENCE_CORE_CYCLES = 220
+
 
 class Case:
     def __init__(self, name, seed):
@@ -74,11 +88,19 @@
         self.step_count = 0
         self.ring_cycles = 0
         self.core_cycles = 0
+        self.core_running = True
+        self.fence = "unknown"          # "up", "clear" or "unknown"; power-on is a reset
+        self.armed_ring = None
 
     # SCRIPT
 
     def op(self, code, argument=0):
         self.script.append((code << 56) | argument)
+        if code == OP_CLOCK_STOP:
+            self.core_running = False
+        elif code == OP_CLOCK_START:
+            self.core_running = True
+            self.fence_unknown()
 
     def step(self):
         self.step_count += 1
@@ -87,16 +109,20 @@
     def ring_idle(self, cycles):
         self.op(OP_RING_IDLE, cycles)
         self.ring_cycles += cycles
+        self.fence_waited(cycles >= FENCE_RING_CYCLES)
 
     def core_wait(self, cycles):
         self.op(OP_CORE_WAIT, cycles)
         self.core_cycles += cycles
+        self.fence_waited(cycles >= FENCE_CORE_CYCLES)
 
     def wait_in(self, index):
         self.op(OP_WAIT_IN, index)
 
-    def wait_out(self, index):
+    def wait_out(self, index, frame_after_reset=False):
         self.op(OP_WAIT_OUT, index)
+        # A whole frame offered after the reset runs far longer than the probes take
+        self.fence_waited(frame_after_reset)
 
     def release(self):
         self.op(OP_RELEASE)
@@ -109,11 +135,67 @@
         argument |= int(timed) << 42 | int(bound_ready) << 43
         argument |= (delay & 0xFF) << 32 | (length & 0xFFFF) << 16 | (phase & 0xFF)
         self.op(OP_RESET, argument)
-        if not armed:
+        if armed:
+            self.armed_ring = ring_domain
+        else:
             self.ring_cycles += length + 2 if ring_domain else 0
+            self.fence_raised(ring_domain)
 
     def reset_wait(self):
         self.op(OP_RESET_WAIT)
+        if self.armed_ring is not None:
+            self.fence_raised(self.armed_ring, certain=False)
+            self.armed_ring = None
+
+    def clock_arm(self, start, delay=0, edges=0):
+        """Starts or stops core_clk at the next frame byte marked as trigger: after delay ring
+        edges, and for a stop after edges core edges more."""
+        self.op(OP_CLOCK_ARM, (edges & 0xFFFF) << 16 | (delay & 0xFF) << 8 | int(start))
+        self.core_running = bool(start)
+
+    # RESET FENCE
+    # Whether the core can have answered its probes since the last reset, as far as the
+    # script can know. A frame whose answer would differ is refused while that is unknown.
+
+    def fence_raised(self, ring_domain, certain=True):
+        # The first frame after a ring reset starts in the cycle after it, well inside the
+        # probes. After a core reset the ring side sees the end later, and an armed reset
+        # may end long before the script goes on, so those are not certain.
+        self.fence = "up" if (ring_domain and certain) or not self.core_running else "unknown"
+
+    def fence_unknown(self):
+        if self.fence == "up" and self.core_running:
+            self.fence = "unknown"
+
+    def fence_waited(self, long_enough):
+        if self.core_running and self.fence != "clear":
+            self.fence = "clear" if long_enough else "unknown"
+
+    def fence_cleared(self):
+        self.fence = "clear"
+        self.registers.fenced = False
+
+    def fence_up(self):
+        # The script has placed the next frame's deciding byte inside the probes
+        self.fence = "up"
+
+    def answer(self, sent, care=None):
+        """The bytes that the node returns for a frame, from the model with the fence."""
+        if self.fence == "unknown":
+            care = care or [0xFF] * len(sent)
+            outcomes = []
+            for fenced in (False, True):
+                trial = copy.deepcopy(self.registers)
+                trial.fenced = fenced
+                outcomes.append(model.ring_node(sent, trial))
+            if any((first ^ second) & mask for first, second, mask in zip(*outcomes, care)):
+                raise ValueError(f"{self.name} step {self.step_count}: the answer depends on "
+                                 "whether the core has answered its probes; poll STATUS first")
+        self.registers.fenced = self.fence == "up"
+        return model.ring_node(sent, self.registers)
+
+    def wait_probes(self):
+        self.poll_status(FENCE_BITS, 0)
 
     def assert_in_below(self, index):
         self.op(OP_ASSERT_IN_BELOW, index)
@@ -143,6 +225,7 @@
                 word |= RING_THROUGH_RESET
             self.ring.append(word)
         self.ring_cycles += len(sent) + 3
+        self.fence_unknown()
         return start, len(sent)
 
     def send(self, start, length):
@@ -158,7 +241,7 @@
 
     def write(self, addr, data, hop=0, trigger=None):
         sent = model.encode_reg_write(hop, addr, data)
-        expected = model.ring_node(sent, self.registers)
+        expected = self.answer(sent)
         self.send(*self.ring_frame(sent, expected, trigger=trigger))
         return expected[5]
 
@@ -168,16 +251,25 @@
         expected[5] = resp
         self.send(*self.ring_frame(sent, expected))
 
-    def read(self, addr, value=None, mask=0xFFFF):
+    def read(self, addr, value=None, mask=0xFFFF, trigger=None):
         sent = model.encode_reg_read(0, addr)
-        expected = model.ring_node(sent, self.registers)
-        if value is not None:
-            expected[3], expected[4] = value & 0xFF, (value >> 8) & 0xFF
         care = [0xFF, 0xFF, 0xFF, mask & 0xFF, (mask >> 8) & 0xFF, 0xFF]
-        self.send(*self.ring_frame(sent, expected, care))
+        if value is None:
+            expected = self.answer(sent, care)
+        else:
+            # While the fence is up both pending bits read 1, and while it is unknown neither
+            # can be expected
+            shown = mask & FENCE_BITS
+            if addr == model.REG_STATUS and shown and (self.fence == "unknown" or (
+                    self.fence == "up" and value & shown != shown)):
+                raise ValueError(f"{self.name} step {self.step_count}: STATUS {value:04x} under "
+                                 f"{mask:04x} with the fence {self.fence}")
+            expected = model.ring_node(sent, self.registers)
+            expected[3], expected[4] = value & 0xFF, (value >> 8) & 0xFF
+        self.send(*self.ring_frame(sent, expected, care, trigger=trigger))
 
-    def read_status(self, value, mask):
-        self.read(model.REG_STATUS, value, mask)
+    def read_status(self, value, mask, trigger=None):
+        self.read(model.REG_STATUS, value, mask, trigger)
 
     def poll(self, addr, mask, value, tries=4000):
         sent = model.encode_reg_read(0, addr)
@@ -187,6 +279,8 @@
         care = [0xFF, 0xFF, 0xFF, 0, 0, 0xFF]
         start, length = self.ring_frame(sent, expected, care, capture=(3, 4))
         self.send_until(start, length, mask, value, tries)
+        if addr == model.REG_STATUS and mask & FENCE_BITS & ~value:
+            self.fence_cleared()
 
     def poll_status(self, mask, value, tries=4000):
         self.poll(model.REG_STATUS, mask, value, tries)
@@ -196,12 +290,15 @@
 
     def grid_write(self, waddr, word, retry=True, trigger=None, lands=True):
         sent = model.encode_grid_write(0, waddr, word)
-        expected = model.ring_node(sent, self.registers)
         if retry:
+            # Repeated until OK, which also shows that the fence has gone
+            self.fence_cleared()
+            expected = model.ring_node(sent, self.registers)
             care = [0xFF] * 20 + [0]
             start, length = self.ring_frame(sent, expected, care, capture=(20,), trigger=trigger)
             self.send_until(start, length, 0xFF, model.RESP_OK, 200)
         else:
+            expected = self.answer(sent)
             self.send(*self.ring_frame(sent, expected, trigger=trigger))
         if lands and expected[20] == model.RESP_OK:
             self.grid_memory[waddr] = word
@@ -222,12 +319,47 @@
         for addr, value in cfg.registers():
             self.write(addr, value)
 
-    def commit(self, trigger_reset=None):
+    def commit(self, trigger=False):
+        # trigger marks the RESP byte, for an armed reset or clock
+        sent = model.encode_reg_write(0, model.REG_CONTROL, model.CONTROL_COMMIT)
+        expected = self.answer(sent)
+        self.send(*self.ring_frame(sent, expected, trigger=5 if trigger else None))
+        if expected[5] == model.RESP_OK:
+            self.committed = self.registers.config()
+
+    def commit_until_taken(self):
         sent = model.encode_reg_write(0, model.REG_CONTROL, model.CONTROL_COMMIT)
         expected = model.ring_node(sent, self.registers)
-        self.send(*self.ring_frame(sent, expected, trigger=5 if trigger_reset else None))
+        care = [0xFF] * 5 + [0]
+        start, length = self.ring_frame(sent, expected, care, capture=(5,))
+        self.send_until(start, length, 0xFF, model.RESP_OK, 200)
+        self.fence_cleared()
         self.committed = self.registers.config()
 
+    # ANSWERS EITHER WAY
+    # A COMMIT or GRID_WRITE that may meet the fence is answered BUSY or OK. The bench keeps
+    # which one, and skip_unless then drops the frame that the other answer would have given.
+
+    def check_either(self, mask, first, second):
+        self.op(OP_CHECK_EITHER, (mask & 0xFF) << 16 | (first & 0xFF) << 8 | (second & 0xFF))
+
+    def skip_unless(self, choice, info):
+        self.op(OP_SKIP_UNLESS, int(choice) << 16 | (info["id"] & 0xFFFF))
+
+    def send_either(self, sent, position, trigger=None):
+        expected = model.ring_node(sent, copy.deepcopy(self.registers))
+        care = [0xFF] * len(sent)
+        care[position] = 0
+        self.send(*self.ring_frame(sent, expected, care, capture=(position,), trigger=trigger))
+        self.check_either(0xFF, model.RESP_BUSY, model.RESP_OK)
+
+    def commit_either(self, trigger=None):
+        self.send_either(model.encode_reg_write(0, model.REG_CONTROL, model.CONTROL_COMMIT), 5,
+                         trigger)
+
+    def grid_write_either(self, waddr, word, trigger=None):
+        self.send_either(model.encode_grid_write(0, waddr, word), 20, trigger)
+
     def wait_committed(self):
         mask = model.STATUS_COMMIT_PENDING | model.STATUS_GRID_PENDING | model.STATUS_CONFIGURED
         self.poll_status(mask, model.STATUS_CONFIGURED)
@@ -239,7 +371,7 @@
 
     def bist_start(self, trigger=None):
         sent = model.encode_reg_write(0, model.REG_CONTROL, model.CONTROL_BIST_START)
-        expected = model.ring_node(sent, self.registers)
+        expected = self.answer(sent)
         self.send(*self.ring_frame(sent, expected, trigger=trigger))
 
     def bist_cleared(self):
@@ -455,7 +587,8 @@
     case.step()
     case.ring_idle(4)
     case.read(model.REG_ID, model.ID_VALUE)
-    case.read_status(0, model.STATUS_CONFIGURED | model.STATUS_COMMIT_PENDING)
+    # COMMIT_PENDING reads 1 until the core has answered the probes after power-on
+    case.read_status(0, model.STATUS_CONFIGURED)
     rows, columns = model.nodes_needed(cfg.width, cfg.height, cfg.sx, cfg.sy)
     case.load_grid(grid, rows, columns)
     case.configure(cfg)
@@ -730,6 +863,7 @@
     case.send(*case.ring_frame(sent, expected, trigger=6, through_reset=True))
     case.reset_wait()
     case.read(model.REG_ID, model.ID_VALUE)
+    case.wait_probes()
     case.read_status(0, after_ring_reset)
     case.wait_out(info["last_out"])
     case.commit()
@@ -744,6 +878,7 @@
     case.send(*case.ring_frame(ignored, ignored, through_reset=True))
     case.reset_wait()
     case.read(model.REG_WIDTH, width)
+    case.wait_probes()
     case.commit()
     case.wait_committed()
 
@@ -757,6 +892,7 @@
     case.grid_write(waddr, word, retry=False, trigger=20)
     case.reset_wait()
     case.read(model.REG_ID, model.ID_VALUE)
+    case.wait_probes()
     case.read_status(0, after_ring_reset)
     case.commit()
     case.wait_committed()
@@ -795,7 +931,7 @@
     second.blend = tuple(rng.randrange(0, 128) for _ in range(16))
     case.program(second)
     case.reset(False, 5, phase=110, armed=True, delay=0, release_gate=True, bound_ready=True)
-    case.commit(trigger_reset=True)
+    case.commit(trigger=True)
     info = case.frame(content(), gate=True)
     case.reset_wait()
     case.wait_committed()
@@ -809,9 +945,10 @@
     third.blend = tuple(rng.randrange(0, 128) for _ in range(16))
     case.program(third)
     case.reset(True, 3, phase=30, armed=True, delay=1)
-    case.commit(trigger_reset=True)
+    case.commit(trigger=True)
     case.reset_wait()
     case.read(model.REG_ID, model.ID_VALUE)
+    case.wait_probes()
     case.read_status(0, after_ring_reset)
     case.commit()
     case.wait_committed()
@@ -841,10 +978,11 @@
     case.wait_committed()
     frame_and_drain()
 
-    # 10. After a ring reset a core reset waits for a COMMIT before it takes pixels
+    # 10. After a ring reset a core reset waits for a COMMIT before it takes pixels. In the
+    # first frame after the ring reset both pending bits show the fence.
     case.step()
     case.reset(True, 3, phase=60)
-    case.read_status(0, after_ring_reset)
+    case.read_status(FENCE_BITS, after_ring_reset)
     case.reset(False, 4, phase=170)
     info = case.frame(content(), gate=True)
     case.release()
@@ -886,27 +1024,29 @@
     case.wait_out(info["last_out"])
     case.read_status(0, errors)
 
-    # 13. Ring reset and then a GRID_WRITE with the core clock stopped. GRID_PENDING holds
-    # until the clock runs, and the next frame reads the new word.
+    # 13. Ring reset and then a GRID_WRITE with the core clock stopped. Both pending bits hold
+    # until the clock runs and the core has answered the probes, so the write is refused. It
+    # is sent again once GRID_PENDING has fallen, and the next frame reads the new word.
     case.step()
     waddr = model.node_address(1, 1)
     word = legal_word0(rng, case.grid_memory[waddr + 1])
     case.op(OP_CLOCK_STOP)
     case.reset(True, 3, phase=60)
     case.read(model.REG_ID, model.ID_VALUE)
-    case.read_status(0, after_ring_reset)
+    case.read_status(FENCE_BITS, after_ring_reset)
     case.grid_write(waddr, word, retry=False)
-    case.registers.status |= grid_pending
     case.ring_idle(60)
-    case.read_status(grid_pending, after_ring_reset)
+    case.read_status(FENCE_BITS, after_ring_reset)
     case.op(OP_CLOCK_START)
-    case.registers.status = 0
+    case.poll_status(grid_pending, 0)
+    case.grid_write(waddr, word, retry=False)
     case.poll_status(grid_pending, 0)
     case.read_status(0, after_ring_reset)
     frame_and_drain()
 
     # 14. Ring reset while a GRID_WRITE request waits at the stopped core. The reset clears
-    # GRID_PENDING at once. The core may still take the old request when its clock starts,
+    # the request, but both pending bits read 1 until the clock runs and the core has
+    # answered the probes. The core may still take the old request when its clock starts,
     # so the word is the one already held and the grid is the same either way.
     case.step()
     waddr = model.node_address(0, 2)
@@ -919,9 +1059,9 @@
     case.reset(True, 3, phase=140)
     case.registers.status = 0
     case.read(model.REG_ID, model.ID_VALUE)
-    case.read_status(0, after_ring_reset)
+    case.read_status(FENCE_BITS, after_ring_reset)
     case.ring_idle(40)
-    case.read_status(0, grid_pending)
+    case.read_status(FENCE_BITS, FENCE_BITS)
     case.op(OP_CLOCK_START)
     case.poll_status(grid_pending, 0)
     frame_and_drain()
@@ -946,7 +1086,7 @@
     case.release()
     case.wait_in(cut["first_beat"] + 3 * width)
     case.reset(False, 2, phase=100, bound_ready=True)
-    case.wait_out(info["last_out"])
+    case.wait_out(info["last_out"], frame_after_reset=True)
     case.clear_status(errors)
     case.read_status(model.STATUS_CONFIGURED, model.STATUS_CONFIGURED | model.STATUS_COMMIT_PENDING)
 
@@ -972,6 +1112,151 @@
     case.reset(True, 3, phase=100)
     case.wait_out(info["last_out"])
     case.read_status(model.ERR_SHORT_LINE, errors | lost)
+
+    # 18. A GRID_WRITE request is caught on its way to the core by stopping core_clk, and a
+    # ring reset withdraws it. It leaves the ring side in the cycle after the RESP byte and
+    # crosses two core flops, so the clock stops one to three core edges after that cycle. A
+    # GRID_WRITE of another word to another node follows, and the clock starts again at one of
+    # its data bytes, at its RESP byte or after it. The grid macros may write only words that
+    # a frame carried to that address, which the SRAM model checks as they are written. The
+    # old word is the one already held, so the grid is the same whether the core took it or
+    # not. The new word is refused or taken, and is sent again once GRID_PENDING has fallen.
+    # First, though, the clock stops at the RESP byte of a new word, before its request can
+    # reach the core, so the ring reset withdraws it unseen and the word is never written.
+    # The next frame reads every word. The last pass starts the clock among the data bytes, so
+    # a torn old word would still be in place.
+    old_waddr = model.node_address(0, 1)
+    unseen_waddr = model.node_address(1, 1)
+
+    def crossing_grid_write(node, edges, restart, ring_domain):
+        waddr = model.node_address(*node)
+        word = legal_word0(rng, case.grid_memory[waddr + 1])
+        case.poll_status(grid_pending, 0)
+        case.clock_arm(False, delay=1, edges=edges)
+        case.grid_write(old_waddr, case.grid_memory[old_waddr], retry=False, trigger=20)
+        case.reset_wait()
+        if ring_domain:
+            case.reset(True, 3, phase=70)
+        else:
+            case.reset(False, 2, phase=128, timed=True)
+        case.registers.status = 0
+        if restart is None:
+            case.grid_write_either(waddr, word)
+            case.ring_idle(10)
+            case.op(OP_CLOCK_START)
+        else:
+            case.clock_arm(True)
+            case.grid_write_either(waddr, word, trigger=restart)
+            case.reset_wait()
+        case.poll_status(grid_pending, 0)
+        case.grid_write(waddr, word, retry=False)
+
+    case.step()
+    case.poll_status(grid_pending, 0)
+    case.clock_arm(False)
+    case.grid_write(unseen_waddr, legal_word0(rng, case.grid_memory[unseen_waddr + 1]),
+                    retry=False, trigger=20, lands=False)
+    case.reset_wait()
+    case.reset(True, 3, phase=70)
+    case.registers.status = 0
+    case.op(OP_CLOCK_START)
+    for node, edges, restart in (((2, 2), 1, 20), ((0, 0), 2, None), ((2, 0), 3, 16),
+                                 ((1, 2), 2, 12), ((1, 0), 1, 8)):
+        crossing_grid_write(node, edges, restart, ring_domain=True)
+    case.poll_status(grid_pending, 0)
+    case.read_status(0, lost)
+    case.program(case.committed)
+    case.commit()
+    case.wait_committed()
+    frame_and_drain()
+
+    # 19. The same with a core reset in place of the ring reset. The core catches the pulse
+    # when its clock starts, and the ring side drops the old request and sets LOST. The next
+    # frame reads every new word.
+    case.step()
+    for node, edges, restart in (((2, 1), 2, 10), ((0, 2), 1, 14)):
+        crossing_grid_write(node, edges, restart, ring_domain=False)
+    case.poll_status(grid_pending, 0)
+    case.read_status(lost, lost)
+    case.clear_status(lost)
+    frame_and_drain()
+
+    # 20. A COMMIT request caught the same way, a ring reset, and a COMMIT of another set that
+    # differs from it in every field. Once COMMIT_PENDING has fallen, the next frame runs on
+    # one whole set: the old one if the new COMMIT was refused, the new one if it was taken.
+    # The new set is then committed again until it is taken.
+    for edges, restart in ((1, 3), (2, 5)):
+        case.step()
+        old = model.Config(width=width, height=height, sx=5, sy=6,
+                           noise_offset=rng.randrange(1000, 2000),
+                           noise_slope=rng.randrange(16, 32), core_gain=rng.randrange(48, 80),
+                           edge_shift=rng.randrange(2, 5),
+                           blend=tuple(rng.randrange(0, 64) for _ in range(16)))
+        new = model.Config(width=width, height=height, sx=6, sy=5,
+                           noise_offset=rng.randrange(2500, 4000),
+                           noise_slope=rng.randrange(4, 12), core_gain=rng.randrange(24, 40),
+                           edge_shift=rng.randrange(6, 10),
+                           blend=tuple(rng.randrange(64, 128) for _ in range(16)))
+        case.program(old)
+        case.clock_arm(False, delay=1, edges=edges)
+        case.commit(trigger=True)
+        case.reset_wait()
+        case.reset(True, 3, phase=180)
+        case.registers.status = 0
+        case.program(new)
+        case.clock_arm(True)
+        case.commit_either(trigger=restart)
+        case.reset_wait()
+        case.poll_status(model.STATUS_COMMIT_PENDING, 0)
+        refused = case.frame(content(), cfg=old, gate=True)
+        taken = case.frame(content(), cfg=new, gate=True)
+        case.skip_unless(0, refused)
+        case.release()
+        case.wait_out(refused["last_out"])
+        case.skip_unless(1, taken)
+        case.wait_out(taken["last_out"])
+        case.commit_until_taken()
+        case.wait_committed()
+
+    # 21. COMMIT, GRID_WRITE and a read of STATUS in the first ring cycle after a ring reset,
+    # and after a core reset: both requests are refused and both pending bits read 1. After
+    # the core reset the deciding byte (RESP of COMMIT, WADDR_HI of GRID_WRITE, DATA_LO of the
+    # read) comes in the first ring cycle after core_rst_n rises. The reset starts at byte 0
+    # and lasts 22 or 11 core cycles, so it ends 20.4 to 21.3 ns or 10.4 to 11.3 ns after
+    # that byte, and the ring side has seen it for two cycles by then. The next frame shows
+    # that the refused word was not written.
+    case.step()
+    waddr = model.node_address(1, 1)
+    word = legal_word0(rng, case.grid_memory[waddr + 1])
+    for access in ("commit", "grid", "status"):
+        case.reset(True, 3, phase=40)
+        case.registers.status = 0
+        if access == "commit":
+            case.commit()
+        elif access == "grid":
+            case.grid_write(waddr, word, retry=False)
+        else:
+            case.read_status(FENCE_BITS, after_ring_reset | lost)
+        case.wait_probes()
+    case.commit()
+    case.wait_committed()
+    for access, length in (("commit", 22), ("grid", 11), ("status", 11)):
+        case.reset(False, length, phase=100, armed=True, delay=0)
+        case.fence_up()
+        if access == "status":
+            case.read_status(FENCE_BITS | model.STATUS_CONFIGURED, after_ring_reset | lost,
+                             trigger=0)
+        else:
+            if access == "commit":
+                sent = model.encode_reg_write(0, model.REG_CONTROL, model.CONTROL_COMMIT)
+            else:
+                sent = model.encode_grid_write(0, waddr, word)
+            case.send(*case.ring_frame(sent, case.answer(sent), trigger=0))
+        case.reset_wait()
+        case.wait_probes()
+        case.wait_committed()
+    case.read_status(model.STATUS_CONFIGURED, after_ring_reset | lost)
+    frame_and_drain()
     case.step()
     case.end()
     return case
@@ -1200,6 +1485,7 @@
     case.ring_idle(4)
     case.read(model.REG_ID, model.ID_VALUE)
     case.read(model.REG_CONTROL, 0)
+    case.wait_probes()
     case.read_status(0, 0x1F3F)
     case.read(model.REG_BIST_RESULT, 0)
 
--- a/model/kdb_model.py
+++ b/model/kdb_model.py
@@ -739,6 +739,9 @@
     the core. Accepted CONTROL actions and grid writes are appended to
     actions as ("commit",), ("bist_start",) or ("grid_write", waddr, word).
     Pending bits in status decide BUSY; the model does not set them itself.
+    fenced is set by the caller from a reset of either domain until the core
+    has answered its probes. Meanwhile COMMIT and GRID_WRITE are refused and
+    both of their pending bits read 1.
     """
 
     def __init__(self):
@@ -746,6 +749,12 @@
         self.status = 0
         self.bist_result = 0
         self.actions = []
+        self.fenced = False
+
+    def pending(self):
+        """STATUS bits 1:0 as the ring side sees them."""
+        fence = STATUS_COMMIT_PENDING | STATUS_GRID_PENDING if self.fenced else 0
+        return (self.status | fence) & (STATUS_COMMIT_PENDING | STATUS_GRID_PENDING)
 
     def read(self, addr):
         """(data, resp) of a REG_READ."""
@@ -754,7 +763,7 @@
         if addr == REG_CONTROL:
             return 0, RESP_OK
         if addr == REG_STATUS:
-            return self.status & 0x1F3F, RESP_OK
+            return (self.status | self.pending()) & 0x1F3F, RESP_OK
         if addr == REG_BIST_RESULT:
             return self.bist_result & 0x3FFF, RESP_OK
         if addr in WRITE_MASKS:
@@ -772,7 +781,7 @@
         if addr == REG_CONTROL:
             resp = RESP_OK
             if data & CONTROL_COMMIT:
-                if self.status & STATUS_COMMIT_PENDING:
+                if self.pending() & STATUS_COMMIT_PENDING:
                     resp = RESP_BUSY
                 else:
                     self.actions.append(("commit",))
@@ -790,7 +799,7 @@
         """resp of a GRID_WRITE. WADDR bits 15:9 set count as BAD_ADDRESS."""
         if node_from_address(waddr) is None:
             return RESP_BAD_ADDRESS
-        if self.status & STATUS_GRID_PENDING:
+        if self.pending() & STATUS_GRID_PENDING:
             return RESP_BUSY
         self.actions.append(("grid_write", waddr, word))
         return RESP_OK
