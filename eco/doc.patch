--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -502,7 +502,7 @@
    * -
      -
      - 23:16
-     - RANK_RUN: most WRs in a row to one rank while the other has work
+     - RANK_RUN: most WRs in a row to one rank while the other has work (0: 255)
      - RW
      - 32
    * -
@@ -544,7 +544,9 @@
 
 Values are clamped where they are used, and read back as written.
 HIGH is used as at most ENTRIES - 8, and LOW as at most HIGH - 1.
-TCCD_S is used as at least 4, WLAT as 12 to 28, and a timing field of 0 as 1.
+TCCD_S is used as at least 4, WLAT as 12 to 28, RANK_RUN of 0 as 255 (the
+longest run that the field can express), and any other timing field of 0 as
+1.
 
 STATUS.EMPTY falls in the second cycle after a write is taken, and it is 0
 while a line is buffered or a DFI beat is still to come. If the last DFI
