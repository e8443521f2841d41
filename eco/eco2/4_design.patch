--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=resets +seed=8",
       "+test=resets_core_steps +seed=9",
       "+test=resets_ring_steps +seed=10",
-      "+test=saturation +seed=11"
+      "+test=saturation +seed=11",
+      "+test=new_losses +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
