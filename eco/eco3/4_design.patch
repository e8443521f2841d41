--- a/design.json
+++ b/design.json
@@ -74,7 +74,8 @@
       "+test=resets_core_steps +seed=9",
       "+test=resets_ring_steps +seed=10",
       "+test=saturation +seed=11",
-      "+test=new_losses +seed=12"
+      "+test=new_losses +seed=12",
+      "+test=first_beat +seed=13"
     ]
   },
   "spec": "doc/specification.rst",
