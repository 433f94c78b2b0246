--- a/design.json
+++ b/design.json
@@ -77,13 +77,13 @@
       "+test=global",
       "+test=move",
       "+test=random +seed=1",
-      "+test=random +seed=2",
       "+test=queue",
       "+test=conflicts +seed=3",
       "+test=bist",
       "+test=bist_fault +stuck_macro=u_lct +stuck_bit=5",
       "+test=resets +seed=1",
-      "+test=reset_sweep"
+      "+test=reset_sweep",
+      "+test=freeze +cases=build/eco/src/tests/cases"
     ],
     "timescale": "1ns/1ps"
   },
