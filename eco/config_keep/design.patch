--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=random",
       "+test=ahb",
       "+test=reset_race",
-      "+test=link_mask"
+      "+test=link_mask",
+      "+test=config_keep"
     ]
   },
   "spec": "doc/interface.rst",
