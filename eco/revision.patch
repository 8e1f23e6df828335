diff --git a/model/are_model.py b/model/are_model.py
index bce9dc3..7577bba 100644
--- a/model/are_model.py
+++ b/model/are_model.py
@@ -22,8 +22,11 @@ FORMAT = 0x00
 PEERS = 0x01
 COMMIT = 0x02
 STATUS = 0x03
+REVISION = 0x04
 SEED0 = 0x10
 
+REVISION_VALUE = 0x0201
+
 DONE = 1 << 31
 WRITE = 1 << 30
 HOPS = 64
@@ -409,6 +412,8 @@ class RingNode:
             return 0
         if address == STATUS:
             return self.status()
+        if address == REVISION:
+            return REVISION_VALUE
         if SEED0 <= address < SEED0 + LANES:
             return self.seeds[address - SEED0]
         return None
diff --git a/model/gen_cases.py b/model/gen_cases.py
index e4925d9..e55120b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1270,7 +1270,7 @@ def resets():
 
 
 def ring():
-    case = Case("ring", 109, "ring word rules, register fields, refused commands and ring resets")
+    case = Case("ring", 109, "ring word rules, register fields, refused commands, ring resets and REVISION")
     rng = case.rng
     case.start(m.BF16, 1)
     case.clear_status(m.STATUS_CLK_STICKY)
@@ -1393,6 +1393,9 @@ def ring():
     case.packet([gradient_block(rng, m.BF16, 120)], 0)
     case.configure(m.BF16, 1)
     case.status(SETTLED)
+
+    case.note("REVISION, read-only since release 2.1")
+    revision_reads(case)
     return case
 
 
@@ -1607,6 +1610,71 @@ def error_zero():
     return case
 
 
+def revision_reads(case):
+    rng = case.rng
+    revision_word = m.ring_word(m.REVISION, m.REVISION_VALUE, done=True)
+    readable = [m.FORMAT, m.PEERS] + [m.SEED0 + lane for lane in range(m.LANES)]
+    case.start(m.FP32, 3)
+    case.clear_status()
+
+    # a slot left at count 1 makes a stray load show as slots_dropped
+    slot = rng.randrange(m.SLOTS)
+    contributions = [with_specials(rng, m.FP32, [special_words(m.FP32)["nan"]])]
+    contributions += [gradient_block(rng, m.FP32, rng.randrange(115, 125), zeros=0) for _ in range(2)]
+    case.packet(contributions[:1], slot, rng.randrange(16))
+    status = case.status(SETTLED & ~m.STATUS_LOADED | m.STATUS_NAN_INF)
+
+    case.note("REVISION read by this node")
+    for _ in range(3):
+        assert case.read(m.REVISION) == revision_word
+
+    case.note("REVISION words for later nodes leave with the hop count decremented")
+    for hop in (1, 2, 5, 32, 62, 63):
+        data = rng.randrange(1 << 16)
+        assert case.read(m.REVISION, hop=hop) & ~0xFFFF == m.ring_word(m.REVISION, hop=hop - 1)
+        assert case.write(m.REVISION, data, hop=hop) == m.ring_word(m.REVISION, data, write=True, hop=hop - 1)
+
+    case.note("done REVISION words pass unchanged")
+    for hop in (0, 0, 1, 63):
+        for write in (False, True):
+            word = m.ring_word(m.REVISION, rng.randrange(1 << 16), write=write, hop=hop, done=True)
+            assert case.ring(word) == word
+
+    case.note("addresses one bit from REVISION stay unknown")
+    for address in (0x05, 0x06, 0x07, 0x0C, 0x24, 0x44, 0x84):
+        assert case.read(address) & (m.DONE | m.HOP_MASK) == m.HOP_MASK
+
+    case.note("COMMIT still reads 0")
+    assert case.read(m.COMMIT) == m.ring_word(m.COMMIT, 0, done=True)
+
+    case.note("registers before the writes to REVISION")
+    before = [case.read(address) for address in readable]
+
+    # The last write is zero and every register read here is not, so a write that reached one of
+    # them would show in the read-back. 0x0F07 would clear the sticky bits as a STATUS write.
+    assert all(word & 0xFFFF for word in before)
+
+    case.note("writes to REVISION are refused and leave with hop 63")
+    for data in (0xFFFF, 0x0F07, m.REVISION_VALUE, rng.randrange(1 << 16), 0x0000):
+        word = m.ring_word(m.REVISION, data, write=True)
+        assert case.write(m.REVISION, data) == word | m.HOP_MASK
+        assert case.read(m.REVISION) == revision_word
+
+    # long enough for a COMMIT or a status clear that a write had started by mistake to finish
+    case.sync()
+    case.wait(COMMIT_WAIT)
+
+    case.note("registers after the writes to REVISION")
+    assert [case.read(address) for address in readable] == before
+    case.status(status)
+
+    case.note("the slot completes with the configuration committed at the start")
+    for contribution in contributions[1:]:
+        results = case.packet([contribution], slot, rng.randrange(16))
+    assert len(results) == 1 and results[0].error
+    case.status(status)
+
+
 def bad_result():
     case = Case("bad_result", 112, "one result bit wrong on purpose: the bench must end this case with BENCH FAIL")
     case.start(m.BF16, 1)
diff --git a/model/test_model.py b/model/test_model.py
index d9deb86..55755aa 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -379,6 +379,38 @@ class Ring(unittest.TestCase):
         self.assertTrue(all(model.node.holding is None for model in chain[1:]))
         self.assertEqual(chain[1].ring(word), word | m.DONE)
 
+    def test_revision(self):
+        model = m.Model()
+        for address, data in ((m.FORMAT, 1), (m.PEERS, 0x2A), (m.SEED0, 0x1234), (m.SEED0 + 7, 0xBEEF)):
+            model.ring(m.ring_word(address, data, write=True))
+        model.ring(m.ring_word(m.COMMIT, 0, write=True))
+        model.settle()
+        model.slice.sticky |= m.STATUS_NAN_INF
+        readable = [m.FORMAT, m.PEERS, m.STATUS] + [m.SEED0 + lane for lane in range(m.LANES)]
+        before = [model.ring(m.ring_word(address)) for address in readable]
+        holding = model.node.holding
+
+        # read for this node, for later nodes and already done
+        self.assertEqual(model.ring(m.ring_word(m.REVISION, 0xFFFF)), m.ring_word(m.REVISION, 0x0201, done=True))
+        for hop in (1, 2, 63):
+            self.assertEqual(model.ring(m.ring_word(m.REVISION, 0x5A5A, hop=hop)),
+                             m.ring_word(m.REVISION, 0x5A5A, hop=hop - 1))
+        passing = m.ring_word(m.REVISION, 0x1111, done=True)
+        self.assertEqual(model.ring(passing), passing)
+
+        # writes are refused like those to an unknown address
+        for data in (0x0000, 0xFFFF, 0x0201, 0x0F04):
+            write = m.ring_word(m.REVISION, data, write=True)
+            self.assertEqual(model.ring(write), write | m.HOP_MASK)
+        self.assertEqual(model.ring(m.ring_word(m.REVISION, 0xFFFF, write=True, hop=4)),
+                         m.ring_word(m.REVISION, 0xFFFF, write=True, hop=3))
+        model.settle()
+
+        self.assertEqual([model.ring(m.ring_word(address)) for address in readable], before)
+        self.assertIs(model.node.holding, holding)
+        self.assertEqual(model.slice.loads, 1)
+        self.assertEqual(model.ring(m.ring_word(m.REVISION)) & 0xFFFF, 0x0201)
+
     def test_seed_registers(self):
         model = m.Model()
         model.ring(m.ring_word(m.SEED0 + 7, 0xBEEF, write=True))
diff --git a/rtl/are_ring_node.v b/rtl/are_ring_node.v
index af010ac..86a6711 100644
--- a/rtl/are_ring_node.v
+++ b/rtl/are_ring_node.v
@@ -34,6 +34,7 @@ module are_ring_node (
   wire address_commit = in_address == 8'h02;
   wire address_status = in_address == 8'h03;
   wire address_seed = in_address[7:3] == 5'b00010;
+  wire address_revision = in_address == 8'h04;
   wire address_known = address_format | address_peers | address_commit | address_status | address_seed;
 
   // execution
@@ -42,7 +43,8 @@ module are_ring_node (
 
   wire for_node = !in_done & (in_hop == 6'd0);
   wire refused = in_write & ((address_commit & load_pending) | (address_status & clear_pending));
-  wire execute = for_node & address_known & !refused;
+  wire revision_read = for_node & address_revision & !in_write;
+  wire execute = (for_node & address_known & !refused) | revision_read;
   wire write = ring_in_valid & ring_reset_n & execute & in_write;
 
   wire write_format = write & address_format;
@@ -147,6 +149,8 @@ module are_ring_node (
   end
 
   // read data
+  localparam [15:0] REVISION = 16'h0201;
+
   wire [15:0] status_value = {4'd0, status, 4'd0, clk_ready, loaded, load_pending, committed};
   wire [15:0] seed_value = seeds[16*in_address[2:0] +: 16];
 
@@ -161,6 +165,8 @@ module are_ring_node (
       read_value = {9'd0, peers_minus_one};
     end else if (address_status) begin
       read_value = status_value;
+    end else if (address_revision) begin
+      read_value = REVISION;
     end else begin
       read_value = 16'd0;
     end
diff --git a/tb/are_slice_tb.sv b/tb/are_slice_tb.sv
index 8596a44..d1557df 100644
--- a/tb/are_slice_tb.sv
+++ b/tb/are_slice_tb.sv
@@ -936,9 +936,9 @@ module are_slice_tb;
     if (test_name == "")
       fail("no +test=NAME given");
     else
-      file = $fopen({"tests/cases/", test_name, ".txt"}, "r");
+      file = $fopen({"build/eco/patched/tests/cases/", test_name, ".txt"}, "r");
     if (!finished && file == 0)
-      fail({"cannot open tests/cases/", test_name, ".txt"});
+      fail({"cannot open build/eco/patched/tests/cases/", test_name, ".txt"});
     if (!finished)
       $display("NOTE test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
 
diff --git a/tests/cases/ring.txt b/tests/cases/ring.txt
index e4d0085..4a1ee20 100644
--- a/tests/cases/ring.txt
+++ b/tests/cases/ring.txt
@@ -1,5 +1,5 @@
 # generated by model/gen_cases.py from the reference model, do not edit by hand
-# ring word rules, register fields, refused commands and ring resets
+# ring word rules, register fields, refused commands, ring resets and REVISION
 VALID 100
 READY 100
 # configuration: BF16, peer count 1, new seeds
@@ -89,7 +89,7 @@ NOTE unknown addresses leave with done clear
 RING 4004d640
 RINGOUT 7f04d640
 RING 000426c6
-RINGOUT 3f0426c6
+RINGOUT 80040201
 RING 4005f53a
 RINGOUT 7f05f53a
 RING 00059de4
@@ -538,3 +538,196 @@ SYNC
 WAIT 60
 RING 0003704b
 RINGOUT 8003000d
+NOTE REVISION, read-only since release 2.1
+VALID 100
+READY 100
+# configuration: FP32, peer count 3, new seeds
+RING 40000001
+RINGOUT c0000001
+RING 40010002
+RINGOUT c0010002
+RING 4010425a
+RINGOUT c010425a
+RING 40112a9d
+RINGOUT c0112a9d
+RING 4012c457
+RINGOUT c012c457
+RING 401363c0
+RINGOUT c01363c0
+RING 4014a873
+RINGOUT c014a873
+RING 4015313b
+RINGOUT c015313b
+RING 4016a285
+RINGOUT c016a285
+RING 4017c471
+RINGOUT c017c471
+RING 40027435
+RINGOUT c0027435
+SYNC
+WAIT 120
+RING 40030f04
+RINGOUT c0030f04
+SYNC
+WAIT 120
+IN 02 0 fff00000 3c456b383c16663e3b06eb3b6b017fc07fc07fc083b87fc07fc0ff807fc0e8ca
+IN 1e 0 ffffffff 3c0ea5853af14546bc02624b3a62384a3b8be0a9bba0be3f3a8346de3ba63dcf
+IN 39 0 ffffffff 3c42787fba77c00abb3a14823c47abb2bc06275dba97281d3ab0340f3bf1ba76
+IN 34 0 ffffffff 3c8605583bf995683baec5c83c5c23b4bba4269f3bb4a02a3bdf19d17fc00000
+IN 1a 1 000fffff ff80ff805abb7fc07128ff80bb40394fbc2698633bcc7f0e3c06898abbd29206
+SYNC
+WAIT 60
+RING 00031fb9
+RINGOUT 80030109
+NOTE REVISION read by this node
+RING 00040400
+RINGOUT 80040201
+RING 00048580
+RINGOUT 80040201
+RING 0004b2d7
+RINGOUT 80040201
+NOTE REVISION words for later nodes leave with the hop count decremented
+RING 0104fd9f
+RINGOUT 0004fd9f
+RING 4104fa3c
+RINGOUT 4004fa3c
+RING 0204673f
+RINGOUT 0104673f
+RING 42049949
+RINGOUT 41049949
+RING 0504342a
+RINGOUT 0404342a
+RING 45047950
+RINGOUT 44047950
+RING 2004d1c0
+RINGOUT 1f04d1c0
+RING 60048c0c
+RINGOUT 5f048c0c
+RING 3e04ab77
+RINGOUT 3d04ab77
+RING 7e042e39
+RINGOUT 7d042e39
+RING 3f04f2c5
+RINGOUT 3e04f2c5
+RING 7f04e93e
+RINGOUT 7e04e93e
+NOTE done REVISION words pass unchanged
+RING 8004c413
+RINGOUT 8004c413
+RING c00477ad
+RINGOUT c00477ad
+RING 8004a03c
+RINGOUT 8004a03c
+RING c004bb45
+RINGOUT c004bb45
+RING 8104c383
+RINGOUT 8104c383
+RING c104a39b
+RINGOUT c104a39b
+RING bf0426b6
+RINGOUT bf0426b6
+RING ff04e0fe
+RINGOUT ff04e0fe
+NOTE addresses one bit from REVISION stay unknown
+RING 000579aa
+RINGOUT 3f0579aa
+RING 0006a3bb
+RINGOUT 3f06a3bb
+RING 0007c6ae
+RINGOUT 3f07c6ae
+RING 000c483b
+RINGOUT 3f0c483b
+RING 002459e2
+RINGOUT 3f2459e2
+RING 004499c4
+RINGOUT 3f4499c4
+RING 00846c66
+RINGOUT 3f846c66
+NOTE COMMIT still reads 0
+RING 0002e189
+RINGOUT 80020000
+NOTE registers before the writes to REVISION
+RING 00004a3c
+RINGOUT 80000001
+RING 0001f7f0
+RINGOUT 80010002
+RING 0010d040
+RINGOUT 8010425a
+RING 0011320b
+RINGOUT 80112a9d
+RING 00128d37
+RINGOUT 8012c457
+RING 00133955
+RINGOUT 801363c0
+RING 0014a6d5
+RINGOUT 8014a873
+RING 0015b507
+RINGOUT 8015313b
+RING 0016d55c
+RINGOUT 8016a285
+RING 0017d27e
+RINGOUT 8017c471
+NOTE writes to REVISION are refused and leave with hop 63
+RING 4004ffff
+RINGOUT 7f04ffff
+RING 000403ff
+RINGOUT 80040201
+RING 40040f07
+RINGOUT 7f040f07
+RING 0004f4d3
+RINGOUT 80040201
+RING 40040201
+RINGOUT 7f040201
+RING 00046f9a
+RINGOUT 80040201
+RING 4004b1c3
+RINGOUT 7f04b1c3
+RING 00040c69
+RINGOUT 80040201
+RING 40040000
+RINGOUT 7f040000
+RING 0004bbcc
+RINGOUT 80040201
+SYNC
+WAIT 120
+NOTE registers after the writes to REVISION
+RING 0000722d
+RINGOUT 80000001
+RING 0001d173
+RINGOUT 80010002
+RING 0010be3f
+RINGOUT 8010425a
+RING 0011f179
+RINGOUT 80112a9d
+RING 0012af6b
+RINGOUT 8012c457
+RING 0013749f
+RINGOUT 801363c0
+RING 0014e7e8
+RINGOUT 8014a873
+RING 00153b1b
+RINGOUT 8015313b
+RING 0016eee2
+RINGOUT 8016a285
+RING 00171376
+RINGOUT 8017c471
+SYNC
+WAIT 60
+RING 0003cdc6
+RINGOUT 80030109
+NOTE the slot completes with the configuration committed at the start
+IN 02 0 ffc00000 a45dbdef0e6ebc2d51fef4d6ff80ff808363ff807fc0ff802ce97fc07fc01412
+IN 01 0 ffffffff 69e23d7afa503d304eafbbde6444bc959d2fbd14df073d2de2993d8062b83cef
+IN 3a 0 ffffffff 3e8abd07dc6a3d997113baf90095bd803bde3d0b0dd53dbf84adbce4d368bd25
+IN 2e 0 ffffffff 7636bd9b16ae3b40d8b73a17b2423cb1eb603ba638afbd85b3dbbd7612133dde
+IN 19 1 003fffff ff80ff80ff807fc07fc0bd8e7f183d1d49e93d6598133cd1d7efbd96ec733b10
+IN 02 0 fffffff0 bc88bebabc57bf2c3be8eaa93c8f269e398d85793b9494243cda1625ff807fc0
+IN 20 0 ffffffff 3c99527ebd00381bbb8d1869bc3bb0283b55caa0bbde546abae58f503c51472b
+IN 3c 0 ffffffff 3c56f60f3bf4bc0d3c99a206bc4e9617bcb61a8e3b50da7d3bda30933c417a02
+IN 15 0 ffffffff 3caa8a6bbc546362bc85db283bf1f650bbb166263c19a4debb9c896cbc5fd24c
+IN 1a 1 0000000f 2d16ff80ff80366fbcbdff807fc0ff804d65ff80ff80ff80ff807fc03ca5d863
+OUT 42ff f5757469fa65f7563b6f69f2f97def7a6bf54c7cf0ee76705ef0f6757b73fd69
+SYNC
+WAIT 60
+RING 0003b048
+RINGOUT 80030109
