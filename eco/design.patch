diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,7 +67,9 @@
       "+test=backpressure",
       "+test=sequencing",
       "+test=core_reset",
-      "+test=apb"
+      "+test=apb",
+      "+test=first_fail",
+      "+test=trailer_latency"
     ]
   },
   "spec": "doc/specification.rst",
