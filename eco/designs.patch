--- a/designs/wdb_top.json
+++ b/designs/wdb_top.json
@@ -70,7 +70,7 @@
       "+test=core_reset",
       "+test=reg_reset",
       "+test=both_reset",
-      "+test=csr+empty_lookups"
+      "+test=csr+empty_lookups+rank_run_zero"
     ]
   },
   "spec": "doc/interface.rst",
