--- a/design.json
+++ b/design.json
@@ -72,7 +72,8 @@
       "+test=commit +seed=7",
       "+test=resets +seed=8",
       "+test=resets_core_steps +seed=9",
-      "+test=resets_ring_steps +seed=10"
+      "+test=resets_ring_steps +seed=10",
+      "+test=saturation +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
