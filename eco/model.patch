--- a/model/bpu_model.py
+++ b/model/bpu_model.py
@@ -13,6 +13,10 @@
 once, while every step still settles before the next. After a later commit
 a case can also move fetch to code off its path: every held block commits,
 the mode and lag change, and a retire flush names the new start.
+
+Chooser mode 3 predicts as mode 0 with the tables frozen. No table is
+written while it is set, and training resumes from the frozen contents once
+the mode leaves 3.
 """
 
 BIQ_ENTRIES = 56
@@ -139,13 +143,24 @@
         self.refetch_pending = False
         self.flush_between = False
 
+    def frozen(self):
+        return self.chooser_mode == 3
+
     # Line predictor fields
     def lp_read(self, sf, way):
         return self.lp.get((sf, way), (0, 0, 0, 0))
 
     def lp_write(self, sf, way, next_sf, next_way, valid, hysteresis):
+        if self.frozen():
+            return
         self.lp[(sf, way)] = (next_sf, next_way, valid, hysteresis)
 
+    # Local histories
+    def lht_write(self, local_slot, history):
+        if self.frozen():
+            return
+        self.lht[local_slot] = history
+
     # Counter tables
     def counters(self, local_history, history, sf):
         local_index = fold(local_history)
@@ -155,6 +170,8 @@
                 [self.cht[global_index * 8 + s] for s in range(8)])
 
     def train(self, entry, slot, taken, local, global_, chooser):
+        if self.frozen():
+            return
         target = 1 if taken else -1
         new_local = saturate(local + target)
         new_global = saturate(global_ + target)
@@ -262,7 +279,7 @@
                     self.overrides += 1
             predicted_taken = mask != 0
 
-            self.lht[local_slot] = ((local_history << 1) | (1 if predicted_taken else 0)) & HISTORY_MASK
+            self.lht_write(local_slot, ((local_history << 1) | (1 if predicted_taken else 0)) & HISTORY_MASK)
 
             entry_record = Entry()
             entry_record.index = self.tail
@@ -328,7 +345,7 @@
                 self.mispredicts.append((entry_record.index, slot, taken))
                 bit = 1 if taken and block_sf(target >> 5) != (sf + 1) & SF_MASK else 0
                 history_after = ((entry_record.history << 1) | bit) & HISTORY_MASK
-                self.lht[local_slot] = ((entry_record.local_history << 1) | bit) & HISTORY_MASK
+                self.lht_write(local_slot, ((entry_record.local_history << 1) | bit) & HISTORY_MASK)
                 self.tail = (entry_record.index + 1) % BIQ_ENTRIES
 
             # A taken exit at another slot reads its counters again now
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -142,6 +142,15 @@
     return Program(byte_address(blocks[0]), b.branches, events)
 
 
+def freeze_move_program():
+    # The move program's cache events come once its tables have settled, and
+    # a flush back to its start leaves code 3.
+    program = move_program()
+    program.cache_events = [(event[0] + 30,) + event[1:] for event in program.cache_events]
+    program.move_target = program.start
+    return program
+
+
 def workload_program():
     # One always-taken exit per block, so that every table settles
     b = Builder()
@@ -260,12 +269,18 @@
         ("mix", mix_program, 1000, (400, 0b100, 8), (800, 0b100, 8)),
         ("global", global_program, 400, (200, 0b010, 5), None),
         ("move", move_program, 100, None, None),
+
+        # Chooser code 3: tables frozen from the switch until the move leaves it
+        ("freeze_mix", mix_program, 1000, (400, 0b110, 8), (800, 0b000, 8)),
+        ("freeze_move", freeze_move_program, 160, (50, 0b110, 0), (130, 0b000, 0)),
+        ("freeze_global", global_program, 400, (200, 0b110, 5), None),
     ]
     for name, build, commits, switch, move in drained:
         program = build()
         if move is not None:
             move = (move[0], program.move_target, move[1], move[2])
         model = DrainedModel(build(), commits, switch, move).run()
+        assert model.switch is None and model.move is None, name + ": switch or move not reached"
         if switch is not None:
             program.switch_commits = switch[0]
             program.switch_mode = switch[1] | (switch[2] << 8)
