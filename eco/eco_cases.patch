--- a/design.json
+++ b/design.json
@@ -60,18 +60,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=reset_core",
-      "+test=reset_ring",
-      "+test=reset_both",
-      "+test=backpressure",
-      "+test=ring",
-      "+test=heavy",
-      "+test=overload",
-      "+test=races",
-      "+test=drr",
-      "+test=idle_wrap",
-      "+test=review"
+      "+test=workload +cases=tests/cases/eco",
+      "+test=reset_core +cases=tests/cases/eco",
+      "+test=reset_ring +cases=tests/cases/eco",
+      "+test=reset_both +cases=tests/cases/eco",
+      "+test=backpressure +cases=tests/cases/eco",
+      "+test=ring +cases=tests/cases/eco",
+      "+test=heavy +cases=tests/cases/eco",
+      "+test=overload +cases=tests/cases/eco",
+      "+test=races +cases=tests/cases/eco",
+      "+test=drr +cases=tests/cases/eco",
+      "+test=idle_wrap +cases=tests/cases/eco",
+      "+test=review +cases=tests/cases/eco"
     ]
   },
   "spec": "doc/plan.rst",
