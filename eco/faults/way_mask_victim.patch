# deliberate test bug: S3 takes the committed-store marks without the way mask, so a disabled way can be chosen as the victim
--- a/eco/way_disable_rtl.patch
+++ b/eco/way_disable_rtl.patch
@@ -188,7 +188,7 @@
 +            // A disabled way reaches S3 as if under repair and holding committed stores, so it
 +            // neither hits, reports a parity error nor becomes a victim. The mask is taken here,
 +            // ahead of the compare, so the tag compare and thread pick gain no gate.
-+            s3_committed <= check_ways | way_disable;
++            s3_committed <= check_ways;
          end
      end
  
