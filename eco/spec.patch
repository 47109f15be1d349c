--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -315,7 +315,7 @@
    * - 0x00
      - ``ID``
      - R
-     - 0x4D450001
+     - 0x4D450002
      - constant
    * - 0x04
      - ``CONTROL``
@@ -425,10 +425,10 @@
    * - denominator
      - ``d = 64 * sum r*r - (sum r)^2``
    * - gain
-     - 128 if ``d < 4096``; else 0 if ``n <= 0``; else 255 if ``n >= 2d``;
+     - 128 if ``d < 16384``; else 0 if ``n <= 0``; else 255 if ``n >= 2d``;
        else ``floor(128 n / d)``
    * - offset
-     - ``mc - mr`` if ``d < 4096``; else ``mc - ((gain * mr + 64) >> 7)``;
+     - ``mc - mr`` if ``d < 16384``; else ``mc - ((gain * mr + 64) >> 7)``;
        then limited to -256 to 255
 
 The winner has the lowest cost, and the lowest candidate index among equal
@@ -719,7 +719,7 @@
 
 Release 1.2 is ECO 1 on release 1.1.  It changes the flat limit of the gain
 and offset fit (Block scoring) and the value of ``ID`` (Register ring), and
-nothing else.  The sections above give release 1.1's values.
+nothing else.  The sections above give release 1.2's values.
 
 .. list-table::
    :header-rows: 1
