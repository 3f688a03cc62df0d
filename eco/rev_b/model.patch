--- a/model/mou_model.py
+++ b/model/mou_model.py
@@ -59,6 +59,7 @@
         self.completions = []
         self.counters = dict.fromkeys(
             ("CMD_COUNT", "ISS_COUNT", "CPL_COUNT", "ACK_DROP", "HELD_COUNT", "ILLEGAL"), 0)
+        self.clearing = False
 
     # ------------------------------------------------------------------------
     # Commands
@@ -148,6 +149,8 @@
     # Acknowledgments
     # ------------------------------------------------------------------------
     def ack(self, lane, tag):
+        if self.clearing:
+            return None
         operation = self.in_flight.get(tag)
         if operation is None or lane != (tag & 0x3) or not operation.issued:
             self._count("ACK_DROP")
@@ -169,6 +172,18 @@
         return completion
 
     # ------------------------------------------------------------------------
+    # Core reset
+    # ------------------------------------------------------------------------
+    # Acknowledgments are dropped and not counted from the reset to the end
+    # of the counter clear that follows it.
+    def core_reset(self):
+        self.__init__()
+        self.clearing = True
+
+    def clear_done(self):
+        self.clearing = False
+
+    # ------------------------------------------------------------------------
     # Registers and status
     # ------------------------------------------------------------------------
     def _count(self, name):
--- a/model/test_mou_model.py
+++ b/model/test_mou_model.py
@@ -229,6 +229,54 @@
 
 
 # ----------------------------------------------------------------------------
+# Core reset and counter clear
+# ----------------------------------------------------------------------------
+def test_core_reset_forgets_operations():
+    mou = Mou()
+    send(mou, RELAXED, 1)
+    send(mou, RELEASE, 2)
+    issue_all(mou)
+    assert mou.ack(0, 9) is None
+    mou.core_reset()
+    assert mou.quiescent()
+    assert mou.held(TARGET) == []
+    assert set(mou.counters.values()) == {0}
+
+
+def test_acknowledgments_in_clear_not_counted():
+    mou = Mou()
+    for tag in (1, 2, 3):
+        send(mou, RELAXED, tag)
+    issue_all(mou)
+    mou.core_reset()
+    assert ack(mou, 1) is None
+    assert mou.ack(0, 9) is None
+    assert mou.ack(3, 2) is None
+    assert mou.counters["ACK_DROP"] == 0
+
+    mou.clear_done()
+    assert ack(mou, 2) is None
+    assert mou.counters["ACK_DROP"] == 1
+
+
+def test_taken_and_dropped_after_clear():
+    mou = Mou()
+    send(mou, RELAXED, 1)
+    issue_all(mou)
+    mou.core_reset()
+    assert ack(mou, 1) is None
+    mou.clear_done()
+
+    send(mou, RELAXED, 1)
+    issue_all(mou)
+    assert mou.ack(2, 1) is None
+    assert ack(mou, 1) is not None
+    assert ack(mou, 1) is None
+    assert mou.counters["ACK_DROP"] == 2
+    assert mou.counters["CPL_COUNT"] == 1
+
+
+# ----------------------------------------------------------------------------
 # Bad input
 # ----------------------------------------------------------------------------
 def test_early_release_is_rejected():
