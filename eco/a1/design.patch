--- a/design.json
+++ b/design.json
@@ -68,12 +68,12 @@
       "+test=config",
       "+test=table_full",
       "+test=short_frame",
-      "+test=reset_core",
-      "+test=reset_fabric",
+      "+test=resets",
       "+test=overflow",
       "+test=backpressure",
       "+test=idle",
-      "+test=workload"
+      "+test=workload",
+      "+test=all_tiles"
     ]
   },
   "spec": "doc/specification.rst",
